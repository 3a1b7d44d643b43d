# Placed timing

set reports $::env(REPORTS_DIR)

# Buffer each input port that the port buffering of global placement left driving logic directly. It
# leaves out an input whose arrival the constraints make late (mem_wr_ready arrives 500 ps into the
# cycle), and a port then drives cells deep in the block. Clock inputs, unread ports and ports that drive
# only buffers stay as they are.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  if {[$port getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set logic 0
  foreach load $loads {
    if {![regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
      incr logic
    }
  }
  if {$logic == 0} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name port_buffer
  # Timing repair after the clock tree would take the buffer out again to gain setup on the late input
  set buffer [[lindex [$net getITerms] 0] getInst]
  set_dont_touch [get_cells [$buffer getName]]
  puts "placed: buffered input port [$port getName] with [$buffer getName], which drove [llength $loads] cells"
  incr added
}
puts "placed: $added input ports buffered after the port buffering"

# Move the spare clusters to where their units stand after the timed placement
if {[info exists ::env(SPARE_RECENTRE)] && $::env(SPARE_RECENTRE) eq "1"} {
  source [file join [file dirname [info script]] spare_recentre.tcl]
}

estimate_parasitics -placement

# Report the worst paths at SS with scan flops, clock gates, derates and uncertainty in
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 30 -format summary > $reports/3_place_setup_summary.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/3_place_setup_paths.rpt
puts "placed: setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
