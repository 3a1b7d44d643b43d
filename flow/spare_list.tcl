# Spare cell clusters

# Cells of one cluster: master, count and the name each takes inside the cluster
set spare_mix {
  NAND2x1_ASAP7_75t_L 4 nand
  NOR2x1_ASAP7_75t_L 4 nor
  INVx1_ASAP7_75t_L 4 inv
  AO22x1_ASAP7_75t_L 2 mux
  AOI22x1_ASAP7_75t_L 2 aoi
  BUFx2_ASAP7_75t_L 2 buf
  SDFHx1_ASAP7_75t_L 2 flop
  ICGx2_ASAP7_75t_L 1 gate
  TIELOx1_ASAP7_75t_L 1 tie
  TIEHIx1_ASAP7_75t_L 1 high
}

# Take the cluster list that the environment gives, or the flow's own
set spare_list_file [file join [file dirname [info script]] spare_clusters.txt]
if {[info exists ::env(SPARE_CLUSTERS)] && $::env(SPARE_CLUSTERS) ne ""} {
  set spare_list_file $::env(SPARE_CLUSTERS)
}

# Return {unit clusters clock} for each line of a cluster list, refusing a list whose clusters do
# not add up to its stated total
proc read_spare_clusters {path} {
  if {![file readable $path]} {
    utl::error FLW 970 "spare cells: no cluster list at $path"
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set clusters {}
  set units {}
  set total ""
  set number 0
  foreach line $lines {
    incr number
    set fields [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {[llength $fields] == 0} continue
    if {[llength $fields] == 2 && [lindex $fields 0] eq "total" && [string is integer -strict [lindex $fields 1]]} {
      set total [lindex $fields 1]
      continue
    }
    lassign $fields unit count clock
    if {[llength $fields] != 3 || ![string is integer -strict $count] || $count < 1} {
      utl::error FLW 971 "spare cells: line $number of $path is not 'unit clusters clock': [string trim $line]"
    }
    if {$unit in $units} {
      utl::error FLW 972 "spare cells: unit $unit is listed twice in $path"
    }
    lappend units $unit
    lappend clusters [list $unit $count $clock]
  }
  if {$total eq ""} {
    utl::error FLW 973 "spare cells: $path states no total"
  }
  set sum 0
  foreach entry $clusters {
    incr sum [lindex $entry 1]
  }
  if {$sum != $total} {
    utl::error FLW 974 "spare cells: the clusters of $path add up to $sum, not to its total of $total"
  }
  return $clusters
}

# Return the name of a unit's cluster, which starts every cell and net of it
proc spare_cluster_name {unit index} {
  return "spare_[regsub {^u_} $unit {}]_$index"
}

# Return {cell master role} for every cell of a cluster
proc spare_cells {mix cluster} {
  set cells {}
  foreach {master count role} $mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [list [expr {$count == 1 ? "${cluster}_$role" : "${cluster}_$role$copy"}] $master $role]
    }
  }
  return $cells
}

# Return {cluster unit clock} for every cluster of a list
proc spare_cluster_names {clusters} {
  set names {}
  foreach entry $clusters {
    lassign $entry unit count clock
    for {set index 0} {$index < $count} {incr index} {
      lappend names [list [spare_cluster_name $unit $index] $unit $clock]
    }
  }
  return $names
}

# Return each spare flop of a cluster list with its clock and the gate it sits behind
proc spare_flops_of {path mix} {
  set flops {}
  foreach entry [spare_cluster_names [read_spare_clusters $path]] {
    lassign $entry cluster unit clock
    foreach cell [spare_cells $mix $cluster] {
      if {[lindex $cell 2] eq "flop"} {
        dict set flops [lindex $cell 0] [list $clock ${cluster}_gate]
      }
    }
  }
  return $flops
}

# Cut a set of cell centres into equal shares, halving along the longer side each time
proc shares {points count} {
  if {$count == 1} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set low [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $low / $count}]
  return [concat [shares [lrange $sorted 0 [expr {$cut - 1}]] $low] \
    [shares [lrange $sorted $cut end] [expr {$count - $low}]]]
}

# Return the cell centre of a share nearest its mean, so that a cluster never lands on a macro
proc share_centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set best [lindex $points 0]
  set best_distance ""
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}
