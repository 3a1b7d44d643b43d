# South edge pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Read the pin order
set order {}
set file [open $::env(PIN_ORDER_FILE)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line index interface pin layer
  lappend order [list $pin $layer]
}
close $file
set count [llength $order]
if {$count != [llength [$block getBTerms]]} {
  utl::error FLW 901 "pin order lists $count pins, the design has [llength [$block getBTerms]]"
}

# Spread the pins evenly over the edge, 2 um in from each corner
set margin [expr {2 * $units}]
set span [expr {[$die dx] - 2 * $margin}]
set pitch [expr {double($span) / $count}]
puts "pins: $count on the south edge at [format %.3f [expr {$pitch / $units}]] um"

# Place each pin on the nearest track of its layer. The depth covers the layer's minimum area.
set depth 0.192
set index 0
foreach entry $order {
  lassign $entry pin layer
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set tracks [$grid getGridX]
  set wanted [expr {[$die xMin] + $margin + ($index + 0.5) * $pitch}]
  set first [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $first}]
  set x [expr {$first + round(($wanted - $first) / $step) * $step}]
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $units}]
  place_pin -pin_name $pin -layer $layer -location [list [expr {double($x) / $units}] [expr {$depth / 2}]] \
    -pin_size [list $width $depth] -force_to_die_boundary
  incr index
}
