# Release 3.1 tap ECO: measure the SRAM clock taps of a routed layout

source $::env(PROJECT_DIR)/eco/taps_common.tcl
read_session
set out_dir $::env(TAPS_OUT)
file mkdir $out_dir
puts "taps: measuring [file tail $::env(LAYOUT)] with [file tail $::env(TAPS_SPEF_SLOW)] and [file tail $::env(TAPS_SPEF_FAST)]"

set branches [tap_branches]
set leads [measure_taps $branches]
set slacks [time_taps $branches]

# Taps: arrival (internal latency counted) and lead at both corners, error at SS, and the paths
set out [open $out_dir/taps.txt w]
puts $out "# SRAM clock pin, table lead, arrival +$::env(MACRO_CLOCK_LEAD) ps and lead at SS and FF, error at SS, then the worst"
puts $out "# setup at SS and hold at FF and SS of its read data and of its inputs (ps); written by eco/taps_measure.tcl"
puts $out [format "%-54s %5s %7s %7s %7s %7s %6s | %6s %6s %6s | %6s %6s %6s" pin table arr_ss lead_ss arr_ff lead_ff error \
  rd_su rd_hff rd_hss in_su in_hff in_hss]
foreach lead $leads slack $slacks {
  set lead_of [expr {$::env(MACRO_CLOCK_LEAD)}]
  puts $out [format "%-54s %5.1f %7.1f %7.1f %7.1f %7.1f %+6.1f | %6s %6s %6s | %6s %6s %6s" \
    [string map {\\ {}} [dict get $lead pin]] [dict get $lead table] \
    [expr {[dict get $lead arrival_slow] + $lead_of}] [dict get $lead lead_slow] \
    [expr {[dict get $lead arrival_fast] + $lead_of}] [dict get $lead lead_fast] [dict get $lead error] \
    [ps [dict get $slack read_setup]] [ps [dict get $slack read_hold_ff]] [ps [dict get $slack read_hold_ss]] \
    [ps [dict get $slack input_setup]] [ps [dict get $slack input_hold_ff]] [ps [dict get $slack input_hold_ss]]]
}
close $out

# Latest flops at SS, and the latest of each group
set latest [latest_sinks 100000]
set groups {}
foreach sink $latest {
  lassign $sink name value
  set name [string map {\\ {}} $name]
  set group [expr {[string match "spare_*" $name] ? "(spare)" : [lindex [split $name /] 0]}]
  if {![dict exists $groups $group]} {
    dict set groups $group [list $name $value]
  }
}
set out [open $out_dir/latest.txt w]
puts $out "# latest flop clock arrivals at SS (ps, no derate), by group and overall; written by eco/taps_measure.tcl"
dict for {group entry} $groups {
  puts $out [format "group %-18s %7.1f %s" $group [lindex $entry 1] [lindex $entry 0]]
}
foreach sink [lrange $latest 0 24] {
  puts $out [format "sink %7.1f %s" [lindex $sink 1] [string map {\\ {}} [lindex $sink 0]]]
}
close $out
puts "taps: wrote $out_dir/taps.txt and $out_dir/latest.txt"
puts "taps: done"
