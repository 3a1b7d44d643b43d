# Utilization, threshold voltage and hold buffers

source [file join [file dirname [info script]] read_layout.tcl]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
set faults 0

# Read the spare cell clusters of a layout that carries them. The spare cells count in the
# utilization but not in the SLVT and hold-buffer shares, which they would dilute.
set spare_layout [expr {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) eq "1"}]
set spares {}
if {$spare_layout} {
  source [file join [file dirname [info script]] spare_list.tcl]
  foreach entry [spare_cluster_names [read_spare_clusters $spare_list_file]] {
    foreach cell [spare_cells $spare_mix [lindex $entry 0]] {
      dict set spares [lindex $cell 0] [lrange $cell 1 2]
    }
  }
}
set spare_area 0.0

# Sum the cells by kind, leaving out fill and decaps
set cells 0
set cell_area 0.0
set fast_cells 0
set hold_cells 0
set hold_area 0.0
set tap_area 0.0
set macro_area 0.0
set hold_pattern $::env(HOLD_BUFFER_NAMES)
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[physical_only $master]} {
    if {[$master getType] eq "CORE_WELLTAP" || [string match "TAPCELL*" [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    }
  } elseif {$spare_layout && [string match "spare_*" [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
      incr fast_cells
    }
    if {[string match $hold_pattern [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
}
if {$cells == 0} {
  puts "cells: FAIL the layout holds no cells"
  exit 1
}
puts [format "cells: core %.1f um2, cells %d (%.1f um2), taps %.1f um2, macros %.1f um2" \
  $core_area $cells $cell_area $tap_area $macro_area]

# Hold the spare cells to their clusters: every cell of the list on its master, the logic, the tie
# cells and the tie nets dont_touch, the flops and clock gates free for the tree builder, the logic
# outputs open, and no other cell named as a spare
if {$spare_layout} {
  set spare_faults {}
  set open_outputs 0
  set logic_cells 0
  set found 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "spare_*" $name]} continue
    if {![dict exists $spares $name]} {
      lappend spare_faults "$name is named as a spare but is no cell of the list"
      continue
    }
    incr found
    lassign [dict get $spares $name] master role
    if {[[$inst getMaster] getName] ne $master} {
      lappend spare_faults "$name is a [[$inst getMaster] getName], not a $master"
    }
    set held [expr {$role ni {flop gate}}]
    if {[$inst isDoNotTouch] != $held} {
      lappend spare_faults "$name is [expr {$held ? "not dont_touch" : "dont_touch, which stops the tree builder"}]"
    }
    if {$role in {tie high}} {
      set net [[lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : [continue]}
      }] 0] getNet]
      if {$net eq "NULL" || ![$net isDoNotTouch]} {
        lappend spare_faults "the net of $name is not dont_touch"
      }
    } elseif {$role ni {flop gate}} {
      incr logic_cells
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
          incr open_outputs
        } elseif {[$iterm isOutputSignal]} {
          lappend spare_faults "$name drives [[$iterm getNet] getName]"
        }
      }
    }
  }
  if {$found != [dict size $spares]} {
    lappend spare_faults "[expr {[dict size $spares] - $found}] of the [dict size $spares] spare cells of the list are missing"
  }
  foreach fault [lrange $spare_faults 0 9] {
    puts "cells: FAIL spare cells: $fault"
  }
  if {[llength $spare_faults] > 10} {
    puts "cells: FAIL spare cells: [expr {[llength $spare_faults] - 10}] more faults"
  }
  if {[llength $spare_faults] > 0} {
    incr faults
  } else {
    puts [format "cells: ok   spare cells %d of %d (%.1f um2), %d open outputs on %d logic cells" \
      $found [dict size $spares] $spare_area $open_outputs $logic_cells]
    puts "cells: the spare cells count in the utilization, not in the cell count or the SLVT and hold-buffer shares"
  }
}

# Compare the spare area that the outline counted with the spare cells placed
set outline_spare 0.0
if {$spare_layout} {
  if {![info exists ::env(OUTLINE_SPARE_AREA)] || ![string is double -strict $::env(OUTLINE_SPARE_AREA)]} {
    puts "cells: FAIL the outline states no spare cell area (OUTLINE_SPARE_AREA)"
    incr faults
  } elseif {abs($::env(OUTLINE_SPARE_AREA) - $spare_area) > 0.05} {
    puts [format "cells: FAIL the outline counts %s um2 of spare cells, the layout holds %.1f um2" \
      $::env(OUTLINE_SPARE_AREA) $spare_area]
    incr faults
  } else {
    set outline_spare $::env(OUTLINE_SPARE_AREA)
  }
}

# Compare the starting utilization, from the synthesized areas over this core, with its target. The
# spare cells are placed after synthesis, so the outline adds their area to the synthesized area.
set utilization [expr {100.0 * ($cell_area + $spare_area + $tap_area + $macro_area) / $core_area}]
set start [expr {100.0 * ($::env(OUTLINE_CELL_AREA) + $outline_spare + $::env(OUTLINE_MACRO_AREA)) / $core_area}]
set target $::env(OUTLINE_UTILIZATION)
puts [format "cells: utilization %.1f%% (cells, taps and macros over the core)" $utilization]
if {abs($start - $target) > 0.5} {
  puts [format "cells: FAIL starting utilization %.1f%%, target %s%%" $start $target]
  incr faults
} else {
  puts [format "cells: ok   starting utilization %.1f%%, target %s%%" $start $target]
}

# Count the SLVT share of the cells
set fast_share [expr {100.0 * $fast_cells / $cells}]
if {$fast_share > $::env(SLVT_SHARE_MAX)} {
  puts [format "cells: FAIL SLVT on %d of %d cells, %.1f%%, above %s%%" \
    $fast_cells $cells $fast_share $::env(SLVT_SHARE_MAX)]
  incr faults
} else {
  puts [format "cells: ok   SLVT on %d of %d cells, %.1f%%, limit %s%%" \
    $fast_cells $cells $fast_share $::env(SLVT_SHARE_MAX)]
}

# Sum the hold buffers' share of the cell area
set hold_share [expr {100.0 * $hold_area / $cell_area}]
if {$hold_share >= $::env(HOLD_AREA_MAX)} {
  puts [format "cells: FAIL %d hold buffers, %.1f um2, %.2f%% of the cell area, not under %s%%" \
    $hold_cells $hold_area $hold_share $::env(HOLD_AREA_MAX)]
  incr faults
} else {
  puts [format "cells: ok   %d hold buffers, %.1f um2, %.2f%% of the cell area, under %s%%" \
    $hold_cells $hold_area $hold_share $::env(HOLD_AREA_MAX)]
}
puts [format "cells: hold buffers are %.1f%% of the %d cells (no limit on the count)" \
  [expr {100.0 * $hold_cells / $cells}] $cells]

set figures [format "utilization %.1f%%, starting %.1f%%, SLVT %.1f%%, hold buffers %.2f%%" \
  $utilization $start $fast_share $hold_share]
if {$faults > 0} {
  puts "cells check: FAIL $figures"
  exit 1
}
puts "cells check: PASS $figures"
