# Utilization, threshold voltage and hold buffers

source [file join [file dirname [info script]] read_layout.tcl]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
set faults 0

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

# Compare the starting utilization, from the synthesized areas over this core, with its target
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set start [expr {100.0 * ($::env(OUTLINE_CELL_AREA) + $::env(OUTLINE_MACRO_AREA)) / $core_area}]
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
