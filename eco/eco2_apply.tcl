# Release 1.2 ECO edit: the delay cells of the list, placed and routed on the release 1.1 database

source $::env(PROJECT_DIR)/eco/eco2_common.tcl
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
puts "eco: [file tail $::env(ECO_START)], [llength [$block getInsts]] instances"
if {[$db findMaster $::env(ECO_BUFFER)] eq "NULL"} {
  puts "eco: FAIL the layout has no $::env(ECO_BUFFER)"
  exit 1
}

# Take every cell's place before the edit
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Put in the delay cells, each at the pin it feeds
lassign [insert_delays [read_list $::env(ECO_INSERT)] $::env(ECO_BUFFER) $::env(ECO_PREFIX)] changed cells pins
puts "eco: [llength $cells] delay cells put in before [llength $pins] pins, [llength $changed] nets lose a load"

# Legalize the new cells alone
legalize_only $cells $::env(FILL_CELLS)

# No cell of the release moved; report how far each new cell lies from its pin
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $before $name]} {
    puts "eco: cell $name moved"
    incr moved
  }
}
if {$moved} {
  puts "eco: FAIL $moved cells of the release moved"
  exit 1
}
set far 0.0
set out [open $::env(ECO_REPORTS)/eco2_delay_cells.txt w]
puts $out "# delay cell, x and y (um), distance to the pin it serves (um); written by eco/eco2_apply.tcl"
foreach name $cells {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  # Follow the chain to its load pin
  set net [[$inst findITerm Y] getNet]
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  lassign [iterm_centre $load] px py
  set distance [expr {abs($x - $px) + abs($y - $py)}]
  set far [expr {max($far, $distance)}]
  puts $out [format "%s %.2f %.2f %.1f" $name $x $y $distance]
}
close $out
puts [format "eco: delay cells placed, the farthest %.1f um from the pin it feeds" $far]

# Route the changed nets: their wires go, the new nets have none, and the router adds them to its routes
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/eco2_congestion.rpt
write_db $::env(ECO_OUT)/eco_1_grt.odb

# Congestion before detailed routing: the gcell edges over capacity, and which of them lie in a
# channel between two macros side by side
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($units)} }]
  }
}
proc in_channel {x y macros} {
  foreach a $macros {
    foreach b $macros {
      lassign $a ax0 ay0 ax1 ay1
      lassign $b bx0 by0 bx1 by1
      if {$bx0 >= $ax1 && $bx0 - $ax1 <= 10.0 && $x >= $ax1 && $x <= $bx0 &&
          $y >= max($ay0, $by0) && $y <= min($ay1, $by1)} {
        return 1
      }
    }
  }
  return 0
}
set edges 0
set in_channels 0
set report $::env(ECO_REPORTS)/eco2_congestion.rpt
if {[file exists $report]} {
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      incr edges
      incr in_channels [in_channel [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $macros]
    }
  }
  close $in
}
puts "eco: global route, $edges gcell edges over capacity, $in_channels of them in the macro channels"

detailed_route -output_drc $::env(ECO_REPORTS)/eco2_route_drc.rpt -droute_end_iter 64 -verbose 1
set unrouted 0
foreach name [concat $changed [lmap cell $cells { [[[$block findInst $cell] findITerm Y] getNet] getName }]] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  puts "eco: FAIL $unrouted changed nets have no wires after detailed routing"
  exit 1
}
write_db $::env(ECO_OUT)/eco_2_route.odb
puts "eco: routed"
