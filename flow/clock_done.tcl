# Clock tree completion

source [file join [file dirname [info script]] macro_clock.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Give each SRAM clock pin a buffer of its own beside the macro, fed by a tap buffer that drives the
# long wire from the tree, so that neither the pin's load nor that wire lands on the tree. The buffers
# are legalized before they are tuned, because rows end short of the channels between the macros,
# and the tap buffers again once tuning has placed them beside their tree nets' drivers.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [pin_centre $iterm] x y
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  set tap [odb::dbInst_create $block $buffer_master "macro_clock_tap_$index"]
  set net [odb::dbNet_create $block "macro_clock_net_$index"]
  set feed [odb::dbNet_create $block "macro_clock_feed_$index"]
  $net setSigType CLOCK
  $feed setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  [$tap findITerm Y] connect $feed
  [$buffer findITerm A] connect $feed
  foreach cell [list $buffer $tap] {
    $cell setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $cell setPlacementStatus PLACED
  }
  incr index
}
detailed_placement
tune_macro_clocks $::env(REPORTS_DIR)/4_macro_clock.rpt placement
detailed_placement
estimate_parasitics -placement
foreach buffer [$block getInsts] {
  if {[string match "macro_clock_*" [$buffer getName]]} {
    set_dont_touch [get_cells [$buffer getName]]
  }
}

# Keep the flops of one clock leaf together in the scan chains
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# Time the ports against the built tree, then repair setup and hold at both corners
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
stage_report 4_cts_unrepaired
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report and save
clock_report $::env(REPORTS_DIR)/4_clock.rpt
stage_report 4_cts
write_def $::env(RESULTS_DIR)/4_1_cts.def
