# Hand-off views

set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)

# Read one corner's libraries alone, so that a timing model carries that corner's delays only
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "slow"}]
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the constraints of a mode on the built tree. The port drivers are left out of a timing model,
# which would count the driving cell into every arc.
proc read_mode {sdc drivers} {
  set file [open $sdc]
  set text [read $file]
  close $file
  if {!$drivers} {
    set text [join [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\M}] "\n"]
  }
  set copy $::env(RESULTS_DIR)/handoff_[file tail $sdc]
  set file [open $copy w]
  puts $file $text
  close $file
  set ::clock_tree_built 1
  source $copy
  set_propagated_clock [all_clocks]
}

switch $view {
  liberty {
    read_mode $::env(FLOW_SDC) 0
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set name [dict get {slow ss fast ff} $corner]
    write_timing_model -library_name ${design}_$name $out/${design}_$name.lib
    puts "handoff: wrote ${design}_$name.lib"
  }
  sdc {
    set mode $::env(HANDOFF_MODE)
    read_mode $::env(PROJECT_SDC_DIR)/$mode.sdc 1
    read_spef $::env(RESULTS_DIR)/6_final.spef
    write_sdc $out/${design}_$mode.sdc
    puts "handoff: wrote ${design}_$mode.sdc"
  }
  abstract {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    puts "handoff: wrote $design.lef"
  }
}
