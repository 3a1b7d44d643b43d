# Spare clusters moved to their units' timed placement

source [file join [file dirname [info script]] spare_list.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clusters [read_spare_clusters $spare_list_file]

# Collect the centres of every unit's placed logic cells and the cells of every cluster
set unit_cells {}
set cluster_cells {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  if {[regexp {^(spare_.*_[0-9]+)_[a-z]+[0-9]*$} $name -> cluster]} {
    dict lappend cluster_cells $cluster $inst
    continue
  }
  set slash [string first / $name]
  if {$slash <= 0 || [$master getType] ne "CORE" || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} continue
  lassign [$inst getLocation] x y
  dict lappend unit_cells [string range $name 0 [expr {$slash - 1}]] \
    [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# Shift each cluster whole to the centre of its unit's share, by whole sites and by pairs of rows so
# that every cell keeps its row's orientation
set first_row [lindex [$block getRows] 0]
set site_width [$first_row getSpacing]
set pair [expr {2 * [[$first_row getSite] getHeight]}]
set core [$block getCoreArea]
set report {}
set moved 0.0
foreach entry $clusters {
  lassign $entry unit count clock
  if {![dict exists $unit_cells $unit]} {
    utl::error FLW 980 "spare cells: unit $unit has no placed cells to move its clusters to"
  }
  set points [dict get $unit_cells $unit]
  set index 0
  foreach share [shares $points $count] {
    set cluster [spare_cluster_name $unit $index]
    if {![dict exists $cluster_cells $cluster]} {
      utl::error FLW 981 "spare cells: the layout has no cells of cluster $cluster"
    }
    set cells [dict get $cluster_cells $cluster]
    set left ""
    set right ""
    set bottom ""
    set top ""
    foreach inst $cells {
      set box [$inst getBBox]
      set left [expr {$left eq "" ? [$box xMin] : min($left, [$box xMin])}]
      set right [expr {$right eq "" ? [$box xMax] : max($right, [$box xMax])}]
      set bottom [expr {$bottom eq "" ? [$box yMin] : min($bottom, [$box yMin])}]
      set top [expr {$top eq "" ? [$box yMax] : max($top, [$box yMax])}]
    }
    lassign [share_centre $share] centre_x centre_y
    set dx [expr {round(($centre_x - ($left + $right) / 2.0) / $site_width) * $site_width}]
    set dy [expr {round(($centre_y - ($bottom + $top) / 2.0) / $pair) * $pair}]
    set dx [expr {max([$core xMin] - $left, min([$core xMax] - $right, $dx))}]
    set dx [expr {$dx / $site_width * $site_width}]
    while {$bottom + $dy < [$core yMin]} {
      incr dy $pair
    }
    while {$top + $dy > [$core yMax]} {
      incr dy -$pair
    }
    foreach inst $cells {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
      $inst setPlacementStatus PLACED
    }
    set moved [expr {max($moved, double(abs($dx) + abs($dy)) / $units)}]
    lappend report [list $cluster $unit $clock [llength $share] $centre_x $centre_y]
    incr index
  }
}

# Write the clusters' new places for the drift report
if {[info exists ::env(RESULTS_DIR)]} {
  set file [open $::env(RESULTS_DIR)/spare_cells.txt w]
  puts $file "# cluster unit clock share_cells x_um y_um (moved to the timed placement)"
  foreach line $report {
    lassign $line cluster unit clock cells x y
    puts $file [format "%s %s %s %d %.2f %.2f" $cluster $unit $clock $cells \
      [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  close $file
}
puts [format "spare cells: %d clusters moved to their units' timed placement, the farthest by %.1f um" \
  [llength $report] $moved]
