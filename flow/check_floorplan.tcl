# Floorplan and scan checks

set platform $::env(PLATFORM_DIR)
suppress_message ORD 2011
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults 0

proc um {value} {
  return [expr {$value / $::units}]
}

proc fault {message} {
  puts "check: FAIL $message"
  incr ::faults
}

proc pass {message} {
  puts "check: ok   $message"
}

# Outline: a 2:1 die with the core 2 um inside it
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
if {abs($aspect - 2.0) > 0.02} {
  fault [format "die %.2f x %.2f um is not 2:1" $width $height]
} else {
  pass [format "die %.2f x %.2f um, 2:1" $width $height]
}
set insets [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
if {[tcl::mathfunc::min {*}$insets] < 2.0 || [tcl::mathfunc::max {*}$insets] > 2.3} {
  fault "core inset $insets um, not 2 um"
} else {
  pass "core inset $insets um"
}

# Utilization: synthesized cells and macros over the core start at the target
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {100.0 * ($::env(OUTLINE_CELL_AREA) + $::env(OUTLINE_MACRO_AREA)) / $core_area}]
set target $::env(OUTLINE_UTILIZATION)
if {abs($start - $target) > 0.5} {
  fault [format "starting utilization %.1f%%, target %s%%" $start $target]
} else {
  pass [format "starting utilization %.1f%%" $start]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
pass [format "placed utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * $placed_area / $core_area}]]

# Macros: in the north band, pins (left edge of the master) facing a channel or the logic
set band $::env(MACRO_BAND)
set channel $::env(MACRO_CHANNEL)
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set flush_north 0
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set orientation [$macro getOrient]
  if {[$box yMin] < [$core yMax] - ($band + 0.05) * $units} {
    fault "$name reaches below the north $band um"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "$name lies outside the core"
  }
  if {[$core yMax] - [$box yMax] < 0.05 * $units} {
    incr flush_north
  }

  # R0 puts the pins on the west edge, MY on the east edge
  if {$orientation eq "R0"} {
    set pin_edge [$box xMin]
    set side -1
  } elseif {$orientation eq "MY"} {
    set pin_edge [$box xMax]
    set side 1
  } else {
    fault "$name is $orientation; macros stand upright, R0 or MY"
    continue
  }
  if {($side < 0 && $pin_edge - [$core xMin] < $channel * $units) ||
      ($side > 0 && [$core xMax] - $pin_edge < $channel * $units)} {
    fault "$name has its pins against the core edge"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set facing [$other getBBox]
    if {[$facing yMax] <= [$box yMin] || [$facing yMin] >= [$box yMax]} continue
    set gap [expr {$side < 0 ? $pin_edge - [$facing xMax] : [$facing xMin] - $pin_edge}]
    if {$gap >= 0 && $gap < $channel * $units} {
      fault [format "%s faces %s across %.2f um, less than %s um" $name [$other getName] [um $gap] $channel]
    }
  }
}
pass "[llength $macros] macros checked, $flush_north flush with the north core edge"

# Keep-outs: no row enters a macro's halo, so channels hold no cells
set halo_x [expr {$::env(MACRO_ROWS_HALO_X) * $units}]
set halo_y [expr {$::env(MACRO_ROWS_HALO_Y) * $units}]
set intrusions 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x + 1 && [$box xMin] < [$keep xMax] + $halo_x - 1 &&
        [$box yMax] > [$keep yMin] - $halo_y + 1 && [$box yMin] < [$keep yMax] + $halo_y - 1} {
      incr intrusions
    }
  }
}
if {$intrusions > 0} {
  fault "$intrusions rows enter a macro keep-out"
} else {
  pass "no row enters a macro keep-out"
}

# Pins: all on the south edge, in the committed order, alternating M3 and M5
set order {}
set file [open $::env(PIN_ORDER_FILE)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lappend order [lrange $line 2 3]
}
close $file
set bterms [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}
}]
if {[llength $bterms] != [llength $order]} {
  fault "[llength $bterms] pins, the pin order lists [llength $order]"
}
set last_x -1
set misplaced 0
set missing 0
foreach entry $order {
  lassign $entry name layer
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    if {[incr missing] <= 10} {
      fault "pin $name is missing"
    }
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set on [[$box getTechLayer] getName]
      if {[$box yMin] != [$die yMin]} {
        fault "pin $name is not on the south edge"
        incr misplaced
      } elseif {$on ne $layer} {
        fault "pin $name is on $on, not $layer"
        incr misplaced
      } elseif {[$box xMin] <= $last_x} {
        fault "pin $name is out of order"
        incr misplaced
      }
      set last_x [$box xMin]
    }
  }
}
if {$missing > 10} {
  fault "[expr {$missing - 10}] more pins are missing"
}
if {$misplaced == 0 && $missing == 0} {
  pass "[llength $order] pins on the south edge in order, on M3 and M5"
}

# Routing layers of the flow's settings
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  fault "signals route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
} else {
  pass "signals route on M2 to M7"
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
foreach layer {M1 M2 M5 M6 M8 M9} {
  if {$layer ni $supply_layers} {
    fault "the grid has no $layer"
  }
}
pass "grid layers: $supply_layers"

# Clock domain of a flop, found by walking its clock net back to a port
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match "ICG*" [[$driver getMaster] getName]] ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

# The pins that a net reaches directly or through buffers and inverters (placement adds both), each
# with the number of inversions on the way
proc reached {net} {
  set found {}
  set nets [list [list $net 0]]
  for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach entry $nets {
      lassign $entry current inversions
      foreach bterm [$current getBTerms] {
        lappend found [list port $bterm $inversions]
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend found [list pin $iterm $inversions]
        set cell [$iterm getInst]
        set kind [[$cell getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $kind]} {
          set output [$cell findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next_nets [list [$output getNet] [expr {$inversions + [regexp {^(CK)?INV} $kind]}]]
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

# Scan chains: follow each from scan_in through the SI pins to scan_out
set chains $::env(SCAN_CHAINS)
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fault "chain $chain has no scan_in"
    continue
  }
  set net [$port getNet]
  set clocks {}
  set length 0
  set last ""
  set reaches 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next ""
    foreach entry [reached $net] {
      lassign $entry kind pin inversions
      if {$inversions % 2} continue
      if {$kind eq "port"} {
        if {[$pin getName] eq "scan_out\[$chain\]"} {
          set reaches 1
        }
      } elseif {[[$pin getMTerm] getName] eq "SI"} {
        set next [$pin getInst]
      }
    }
    if {$next eq ""} break
    dict set clocks [clock_of $next] 1
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  incr chained $length
  set expected [expr {$chain == $chains - 1 ? "reg_clk" : "clk"}]
  if {[dict keys $clocks] ne [list $expected]} {
    fault "chain $chain crosses or misses its domain: [dict keys $clocks], expected $expected"
  }
  if {$last ne "" && [regexp {(^|[./])stage1\M} [$last getName]]} {
    fault "chain $chain ends on a synchronizer's first stage"
  }
  if {!$reaches} {
    fault "chain $chain does not end at scan_out\[$chain\]"
  }
  puts "check:      chain $chain on [dict keys $clocks], $length flops"
}
if {$chained != $scan_flops} {
  fault "$chained flops on chains, $scan_flops scan flops in the design"
} else {
  pass "$chains chains hold all $scan_flops scan flops"
}

if {$faults > 0} {
  puts "check: $faults floorplan and scan faults"
  exit 1
}
puts "check: floorplan and scan checks pass"
