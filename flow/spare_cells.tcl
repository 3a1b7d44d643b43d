# Spare cells

if {![info exists ::env(SPARE_CELLS)] || $::env(SPARE_CELLS) ne "1"} {
  puts "spare cells: none, SPARE_CELLS is not 1"
  return
}
source [file join [file dirname [info script]] spare_list.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# Read the cluster list and find the masters and the ports that the clusters need
set clusters [read_spare_clusters $spare_list_file]
set masters {}
foreach {name count role} $spare_mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 975 "spare cells: the library has no master $name"
  }
  dict set masters $role $master
}
set port_nets {}
foreach port [concat scan_en [lsort -unique [lmap entry $clusters { lindex $entry 2 }]]] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 976 "spare cells: the design has no port $port with a net"
  }
  dict set port_nets $port [$bterm getNet]
}
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]]} {
    utl::error FLW 977 "spare cells: the layout already holds [$inst getName]"
  }
}

# Collect the centres of the placed logic cells of every unit, by the first level of their names
set unit_cells {}
set named {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set slash [string first / $name]
  if {$slash <= 0} continue
  set unit [string range $name 0 [expr {$slash - 1}]]
  dict set named $unit 1
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} continue
  lassign [$inst getLocation] x y
  dict lappend unit_cells $unit \
    [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}
foreach entry $clusters {
  set unit [lindex $entry 0]
  if {![dict exists $named $unit]} {
    utl::error FLW 978 "spare cells: unknown unit $unit, no cell of the layout is named $unit/..."
  }
  if {![dict exists $unit_cells $unit]} {
    utl::error FLW 979 "spare cells: unit $unit has no placed cells"
  }
}

# Note each row's orientation by its height, and the site grid
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $row_orient]]
set first_row [lindex [$block getRows] 0]
set site_width [$first_row getSpacing]
set row_height [[$first_row getSite] getHeight]
set grid_x [lindex [$first_row getOrigin] 0]

# Build each cluster at the centre of its share: a tie cell that holds every logic input and the flops'
# data low, two flops behind their own clock gate, and the logic with open outputs. A second tie cell
# holds the gate's enable high, so that the flops load their low data in every cycle and keep a known
# state: sign-off's equivalence check cannot decide a flop that never loads.
set scan_en [dict get $port_nets scan_en]
set report {}
set placed 0
set flops 0
set area 0.0
foreach entry $clusters {
  lassign $entry unit count clock
  set points [dict get $unit_cells $unit]
  if {[llength $points] < $count} {
    utl::error FLW 979 "spare cells: unit $unit has [llength $points] placed cells for $count clusters"
  }
  set index 0
  foreach share [shares $points $count] {
    set cluster [spare_cluster_name $unit $index]
    lassign [share_centre $share] centre_x centre_y
    set low [odb::dbNet_create $block "${cluster}_low"]
    set high [odb::dbNet_create $block "${cluster}_enable"]
    set gated [odb::dbNet_create $block "${cluster}_gclk"]
    set cells {}
    foreach cell [spare_cells $spare_mix $cluster] {
      lassign $cell cell_name - role
      set inst [odb::dbInst_create $block [dict get $masters $role] $cell_name]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        switch -- $role {
          tie {
            $iterm connect $low
          }
          high {
            $iterm connect $high
          }
          flop {
            switch -- $pin {
              D { $iterm connect $low }
              SE { $iterm connect $scan_en }
              CLK { $iterm connect $gated }
            }
          }
          gate {
            switch -- $pin {
              ENA { $iterm connect $high }
              SE { $iterm connect $scan_en }
              CLK { $iterm connect [dict get $port_nets $clock] }
              GCLK { $iterm connect $gated }
            }
          }
          default {
            if {[$iterm isInputSignal]} {
              $iterm connect $low
            }
          }
        }
      }
      if {$role eq "flop"} {
        incr flops
      } elseif {$role ne "gate"} {
        $inst setDoNotTouch 1
      }
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    # Lay the cells in two rows about the centre, on the site grid. They stay movable: the scan chain
    # then draws each cluster along with its unit in the timed global placement that follows, and
    # detailed placement legalizes them with the rest.
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set half [expr {$width / 2}]
    set row_index [expr {max(0, min([llength $row_ys] - 2, ($centre_y - [lindex $row_ys 0]) / $row_height))}]
    set x [expr {$centre_x - $half / 2}]
    set used 0
    set second 0
    foreach inst $cells {
      if {$used >= $half && !$second} {
        set second 1
        incr row_index
        set x [expr {$centre_x - $half / 2}]
      }
      set y [lindex $row_ys $row_index]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation [expr {$grid_x + (($x - $grid_x) / $site_width) * $site_width}] $y
      $inst setPlacementStatus PLACED
      set step [[$inst getMaster] getWidth]
      incr x $step
      incr used $step
    }
    incr placed [llength $cells]
    lappend report [list $cluster $unit $clock [llength $share] $centre_x $centre_y]
    incr index
  }
  puts [format "spare cells: %-16s %d %s on %s, shares of about %d cells" $unit $count \
    [expr {$count == 1 ? "cluster" : "clusters"}] $clock [expr {[llength $points] / $count}]]
}

# Join the new cells to the supplies
global_connect

# Check the totals against the list and the mix
set cluster_total [llength $report]
set per_cluster 0
set flops_per_cluster 0
foreach {name number role} $spare_mix {
  incr per_cluster $number
  if {$role eq "flop"} {
    set flops_per_cluster $number
  }
}
if {$placed != $cluster_total * $per_cluster || $flops != $cluster_total * $flops_per_cluster} {
  utl::error FLW 974 "spare cells: placed $placed cells and $flops flops in $cluster_total clusters"
}
set units [$block getDbUnitsPerMicron]
if {[info exists ::env(RESULTS_DIR)]} {
  set file [open $::env(RESULTS_DIR)/spare_cells.txt w]
  puts $file "# cluster unit clock share_cells x_um y_um"
  foreach line $report {
    lassign $line cluster unit clock cells x y
    puts $file [format "%s %s %s %d %.2f %.2f" $cluster $unit $clock $cells \
      [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  close $file
}
puts [format "spare cells: %d clusters, %d cells, %d of them flops, %.1f um2" $cluster_total $placed $flops \
  [expr {$area / $units / $units}]]
