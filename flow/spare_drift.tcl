# Spare cluster drift: how far each cluster moved from the point where it was placed, and how far each
# unit's cells lie from the nearest cluster of their own, on a finished layout. Distances are
# rectilinear (|dx| + |dy|), in um, between cell centres. Inputs: LAYOUT, SPARE_PLACED (the list that
# the placement step wrote: cluster unit clock share_cells x_um y_um), SPARE_DRIFT_OUT (the table, RST)
# and SPARE_REACH (the distance, um, above which a unit is named as far from its clusters).

source [file join [file dirname [info script]] read_layout.tcl]
set reach $::env(SPARE_REACH)

# The clusters and the points where they were placed
if {![file readable $::env(SPARE_PLACED)]} {
  puts "spare drift: FAIL no placement list at $::env(SPARE_PLACED)"
  exit 1
}
set placed {}
set clock_of_cluster {}
set file [open $::env(SPARE_PLACED)]
set number 0
foreach line [split [read $file] \n] {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} continue
  if {![regexp {^(spare_\S+) (u_\S+) (\S+) ([0-9]+) ([0-9.]+) ([0-9.]+)$} $line -> cluster unit clock cells x y]} {
    puts "spare drift: FAIL line $number of $::env(SPARE_PLACED) is not 'cluster unit clock share_cells x y': $line"
    exit 1
  }
  dict set placed $cluster [list $unit $x $y]
  dict set clock_of_cluster $cluster $clock
}
close $file
if {![dict size $placed]} {
  puts "spare drift: FAIL $::env(SPARE_PLACED) lists no cluster"
  exit 1
}

# The centres of each cluster's cells, and of each unit's logic cells
set members {}
set unit_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} continue
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  if {[regexp {^(spare_.+_[0-9]+)_[a-z]+[0-9]*$} $name -> cluster]} {
    if {![dict exists $placed $cluster]} {
      puts "spare drift: FAIL cell $name belongs to no listed cluster"
      exit 1
    }
    dict lappend members $cluster $centre
    continue
  }
  set slash [string first / $name]
  if {$slash <= 0} continue
  dict lappend unit_cells [string range $name 0 [expr {$slash - 1}]] $centre
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Each cluster: where it was placed, the mean of its cells now, the drift and the spread of its cells
set rows {}
set ends {}
set worst_drift 0.0
dict for {cluster entry} $placed {
  lassign $entry unit x y
  if {![dict exists $members $cluster]} {
    puts "spare drift: FAIL cluster $cluster has no cells in the layout"
    exit 1
  }
  set cells [dict get $members $cluster]
  set end [mean $cells]
  set drift [distance [list $x $y] $end]
  set spread 0.0
  foreach cell $cells {
    set spread [expr {max($spread, [distance $cell $end])}]
  }
  set worst_drift [expr {max($worst_drift, $drift)}]
  dict lappend ends $unit [list $cluster $end]
  lappend rows [format "%-22s %-16s %8.1f %7.1f %8.1f %7.1f %7.1f %7.1f %3d" $cluster $unit $x $y \
    [lindex $end 0] [lindex $end 1] $drift $spread [llength $cells]]
}

# Each unit: for each logic cell the distance to the nearest cluster of its own unit, and to the
# nearest cluster of any unit on the same clock; the farthest cell by each, the 90th percentile of the
# first and the cells beyond the reach
set clock_of_unit {}
set clock_ends {}
dict for {cluster entry} $placed {
  lassign $entry unit
  dict set clock_of_unit $unit [dict get $clock_of_cluster $cluster]
}
dict for {unit list} $ends {
  dict lappend clock_ends [dict get $clock_of_unit $unit] {*}$list
}
set unit_rows {}
set far {}
foreach unit [lsort [dict keys $unit_cells]] {
  set cells [dict get $unit_cells $unit]
  if {![dict exists $ends $unit]} {
    lappend unit_rows [format "%-16s %6d %4d %8s %8s %8s %8s %8s" $unit [llength $cells] 0 - - - - -]
    lappend far "$unit (no cluster)"
    continue
  }
  set own [dict get $ends $unit]
  set any [dict get $clock_ends [dict get $clock_of_unit $unit]]
  set reaches {}
  set worst_any 0.0
  foreach cell $cells {
    set nearest ""
    foreach pair $own {
      set d [distance $cell [lindex $pair 1]]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
      }
    }
    lappend reaches $nearest
    set nearest_any ""
    foreach pair $any {
      set d [distance $cell [lindex $pair 1]]
      if {$nearest_any eq "" || $d < $nearest_any} {
        set nearest_any $d
      }
    }
    set worst_any [expr {max($worst_any, $nearest_any)}]
  }
  set reaches [lsort -real $reaches]
  set worst [lindex $reaches end]
  set p90 [lindex $reaches [expr {int(0.9 * ([llength $reaches] - 1))}]]
  set beyond 0
  foreach d $reaches {
    if {$d > $reach} {
      incr beyond
    }
  }
  lappend unit_rows [format "%-16s %6d %4d %8.1f %8.1f %8d %7.1f%% %8.1f" $unit [llength $cells] [llength $own] \
    $worst $p90 $beyond [expr {100.0 * $beyond / [llength $cells]}] $worst_any]
  if {$worst > $reach} {
    lappend far [format "%s (%.1f um, %d cells)" $unit $worst $beyond]
  }
}

# Write the two tables
set out [open $::env(SPARE_DRIFT_OUT) w]
puts $out "Spare clusters of [file tail $::env(LAYOUT)], written by flow/spare_drift.tcl (make spare-drift)."
puts $out "Distances are rectilinear, in um, between cell centres."
puts $out ""
puts $out "Clusters: placed at (x, y), now at the mean of their cells; drift between the two; spread is the"
puts $out "farthest cell of the cluster from that mean."
puts $out ""
puts $out "::"
puts $out ""
puts $out [format "  %-22s %-16s %8s %7s %8s %7s %7s %7s %3s" cluster unit placed_x placed_y now_x now_y drift spread n]
foreach row $rows {
  puts $out "  $row"
}
puts $out ""
puts $out "Units: for each logic cell the distance to the nearest cluster of its own unit; the farthest"
puts $out "cell (own_far), the 90th percentile (own_p90), the cells farther than $reach um (beyond, count and"
puts $out "share), and the farthest cell from the nearest cluster of any unit on the same clock (any_far)."
puts $out ""
puts $out "::"
puts $out ""
puts $out [format "  %-16s %6s %4s %8s %8s %8s %8s %8s" unit cells clus own_far own_p90 beyond share any_far]
foreach row $unit_rows {
  puts $out "  $row"
}
close $out
puts [format "spare drift: %d clusters, largest drift %.1f um; table in %s" [dict size $placed] $worst_drift \
  $::env(SPARE_DRIFT_OUT)]
if {[llength $far]} {
  puts "spare drift: units with cells more than $reach um from a cluster of their own: [join $far {, }]"
} else {
  puts "spare drift: every unit's cells lie within $reach um of a cluster of their own"
}
puts "spare drift: done"
