# SRAM clock pins

source [file join [file dirname [info script]] clock_report.tcl]

# Return the centre of an instance pin in microns
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Return the nets of the register tree of clk that carry the clock upright and ungated, each with its
# driver's place and latency at SS
proc tree_drivers {} {
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]
  set drivers {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match "macro_clock_buffer_*" [$inst getName]]} continue
      if {[$iterm isOutputSignal] && !$inverted && $net ne $root} {
        set latency [pin_latency [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] clk slow]
        if {$latency ne ""} {
          lappend drivers [list $net {*}[pin_centre $iterm] $latency]
        }
      }
      if {![$iterm isInputSignal]} continue
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
        }
      }
    }
  }
  return $drivers
}

# Connect a macro clock buffer's input to a net, rerouting it when the design is routed
proc move_buffer_input {input net estimate} {
  if {$estimate eq "global_routing"} {
    global_route -start_incremental
  }
  set buffer [get_cells [[$input getInst] getName]]
  unset_dont_touch $buffer
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  set_dont_touch $buffer
  if {$estimate eq "global_routing"} {
    global_route -end_incremental
  }
  estimate_parasitics -$estimate
}

# Feed each SRAM clock pin's buffer from the tree net that brings the clock to the pin earliest by
# the macro's internal latency against the flops within 30 um of the pin. The nets are ranked by their
# drivers' latency and distance, and the best six are tried and timed in turn.
proc tune_macro_clocks {file estimate} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set lead $::env(MACRO_CLOCK_LEAD)
  estimate_parasitics -$estimate
  set drivers [tree_drivers]

  set flops {}
  foreach pin [register_clock_pins clk] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    lappend flops [list $pin [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }

  # Count the buffers on each tree net: every one hangs a long wire on it, which delays the flops
  # behind that net too
  set taps {}
  foreach buffer [$block getInsts] {
    if {[string match "macro_clock_buffer_*" [$buffer getName]] && [[$buffer findITerm A] getNet] ne "NULL"} {
      dict incr taps [[[$buffer findITerm A] getNet] getName]
    }
  }

  set out [open $file w]
  puts $out [format "%-56s %6s %8s %8s %8s  %s" "SRAM clock pin" flops target before after "tree net"]
  foreach buffer [$block getInsts] {
    if {![string match "macro_clock_buffer_*" [$buffer getName]]} continue
    set input [$buffer findITerm A]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set sink $iterm
      }
    }
    set pin [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
    lassign [pin_centre $sink] x y

    set near {}
    foreach flop $flops {
      lassign $flop flop_pin flop_x flop_y
      if {hypot($flop_x - $x, $flop_y - $y) < 30.0} {
        lappend near [pin_latency $flop_pin clk slow]
      }
    }
    if {[llength $near] < 10} {
      set by_distance [lsort -real -index 0 [lmap flop $flops {
        list [expr {hypot([lindex $flop 1] - $x, [lindex $flop 2] - $y)}] [lindex $flop 0]
      }]]
      set near [lmap flop [lrange $by_distance 0 49] { pin_latency [lindex $flop 1] clk slow }]
    }
    set target [expr {[tcl::mathop::+ {*}$near] / [llength $near] - $lead}]

    # Measure the buffer and its wire to the pin on the present net, or else on the nearest one
    lassign [$buffer getLocation] buffer_x buffer_y
    set buffer_x [expr {double($buffer_x) / $units}]
    set buffer_y [expr {double($buffer_y) / $units}]
    set ranked [lsort -real -index 0 [lmap driver $drivers {
      lassign $driver net driver_x driver_y latency
      list [expr {hypot($driver_x - $buffer_x, $driver_y - $buffer_y)}] $net $latency
    }]]
    set present [$input getNet]
    if {$present eq "NULL"} {
      move_buffer_input $input [lindex $ranked 0 1] $estimate
      set present [$input getNet]
    }
    set before [pin_latency $pin clk slow]
    set offset ""
    foreach candidate $ranked {
      lassign $candidate distance net latency
      if {$net eq $present} {
        set offset [expr {$before - $latency - 0.25 * $distance}]
      }
    }
    if {$offset eq ""} {
      set offset 20.0
    }

    # Try the nets that promise the target best, leaving out those that already feed two buffers, and
    # keep the best of them and the present one. A shorter wire on the tree is worth 1 ps in 10 um.
    dict incr taps [$present getName] -1
    set best [list $present $before [expr {abs($before - $target)}]]
    if {abs($before - $target) > 5.0} {
      set ranked [lmap candidate $ranked {
        lassign $candidate distance net latency
        list [expr {abs($latency + $offset + 0.25 * $distance - $target)}] $net $distance
      }]
      set tried 0
      foreach candidate [lsort -real -index 0 $ranked] {
        lassign $candidate - net distance
        if {$net eq $present || ([dict exists $taps [$net getName]] && [dict get $taps [$net getName]] >= 2)} continue
        move_buffer_input $input $net $estimate
        set latency [pin_latency $pin clk slow]
        if {$latency ne "" && abs($latency - $target) + 0.1 * $distance < [lindex $best 2]} {
          set best [list $net $latency [expr {abs($latency - $target) + 0.1 * $distance}]]
        }
        if {[incr tried] == 6} break
      }
    }
    lassign $best net latency
    if {[$input getNet] ne $net} {
      move_buffer_input $input $net $estimate
    }
    dict incr taps [$net getName]
    puts $out [format "%-56s %6d %8.1f %8.1f %8.1f  %s" [get_full_name $pin] [llength $near] $target \
      $before $latency [$net getName]]
  }
  close $out
  puts "clock: SRAM clock pins tuned on [expr {$estimate eq "placement" ? "placed" : "global routing"}] parasitics"
}
