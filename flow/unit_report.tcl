# Cells, flops and area of each unit

set platform $::env(PLATFORM_DIR)
suppress_message ORD 2011
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

# Sum each top-level instance, with the macros apart from the logic
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set totals {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
  if {![dict exists $totals $unit]} {
    dict set totals $unit {cells 0 flops 0 area 0.0 macros 0 macro_area 0.0}
  }
  set figures [dict get $totals $unit]
  if {[$master isBlock]} {
    dict incr figures macros
    dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
  } else {
    dict incr figures cells
    if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
      dict incr figures flops
    }
    dict set figures area [expr {[dict get $figures area] + $area}]
  }
  dict set totals $unit $figures
}

# Print the table, largest unit first
set out [open $::env(UNIT_REPORT) w]
set header [format "%-20s %8s %8s %10s %7s %10s" unit cells flops "area um2" macros "macro um2"]
puts $out $header
puts $header
set rows {}
dict for {unit figures} $totals {
  lappend rows [list $unit {*}[dict values $figures]]
}
set sums {0 0 0.0 0 0.0}
foreach row [lsort -real -decreasing -index 3 $rows] {
  lassign $row unit cells flops area macros macro_area
  set line [format "%-20s %8d %8d %10.1f %7d %10.1f" $unit $cells $flops $area $macros $macro_area]
  puts $out $line
  puts $line
  set sums [lmap total $sums value [lrange $row 1 end] { expr {$total + $value} }]
}
set line [format "%-20s %8d %8d %10.1f %7d %10.1f" total {*}$sums]
puts $out $line
puts $line

# Count the SLVT share of the cells
set slvt 0
foreach inst [$block getInsts] {
  if {[string match "*_ASAP7_75t_SL" [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / [lindex $sums 0]}]
set line [format "SLVT cells %d of %d, %.1f%%" $slvt [lindex $sums 0] $share]
puts $out $line
puts $line
close $out

# Hold the SLVT share to its target
if {$share > 35.0} {
  utl::error FLW 960 [format "SLVT cells are %.1f%% of all, more than 35%%" $share]
}
