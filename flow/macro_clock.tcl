# SRAM clock pins

source [file join [file dirname [info script]] clock_report.tcl]

# Return the centre of an instance pin in microns
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Return the nets of the register tree of clk that carry the clock upright and ungated to other
# buffers, each with its driver's place and latency at SS and FF. Leaf nets are left out: a long wire
# there would slow their flops, and its delay after detailed routing strays furthest from the
# global-routing estimate.
proc tree_drivers {} {
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]
  set drivers {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] &&
          ![string match "macro_clock_buffer_*" [[$iterm getInst] getName]]} {
        set leaf 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match "macro_clock_buffer_*" [$inst getName]]} continue
      if {[$iterm isOutputSignal] && !$inverted && !$leaf && $net ne $root} {
        set driver_pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set latency [dict create slow [pin_latency $driver_pin clk slow] fast [pin_latency $driver_pin clk fast]]
        if {"" ni [dict values $latency]} {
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

# Return the clock pins of the flops that exchange data with an SRAM clock pin's ports: those that
# drive its address, data and enables, and those that its read data reaches
proc partner_flops {pin} {
  set block [ord::get_db_block]
  set cell [get_cells -of_objects $pin]
  set clock_name [get_property $pin lib_pin_name]
  set inputs {}
  set outputs {}
  foreach data [get_pins -of_objects $cell] {
    set name [get_property $data lib_pin_name]
    if {$name in {clk rclk wclk}} continue
    if {$clock_name eq "rclk" && ![regexp {^r} $name]} continue
    if {$clock_name eq "wclk" && ![regexp {^w} $name]} continue
    if {[get_property $data direction] eq "output"} {
      lappend outputs $data
    } else {
      lappend inputs $data
    }
  }
  set flops {}
  if {[llength $inputs]} {
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      lappend flops [get_full_name [get_cells -quiet -of_objects $start]]
    }
  }
  if {[llength $outputs]} {
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      lappend flops [get_full_name [get_cells -quiet -of_objects $end]]
    }
  }
  set pins {}
  foreach name [lsort -unique $flops] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    lappend pins [get_pins "$name/CLK"]
  }
  return $pins
}

# Return the mean of a list
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Feed each SRAM clock pin's buffer from the tree net that brings the clock to the pin ahead of the
# flops that exchange data with the SRAM by the macro's internal latency, at SS and at FF alike. Tree
# delays scale unevenly between the corners, so a tap is judged by its worse error of the two. The
# nets are ranked by their drivers' latency and distance, and the best eight are tried and timed.
proc tune_macro_clocks {file estimate} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set lead $::env(MACRO_CLOCK_LEAD)
  set corners {slow fast}
  estimate_parasitics -$estimate
  set drivers [tree_drivers]

  # Count the buffers on each tree net: every one hangs a long wire on it, which delays the flops
  # behind that net too
  set taps {}
  foreach buffer [$block getInsts] {
    if {[string match "macro_clock_buffer_*" [$buffer getName]] && [[$buffer findITerm A] getNet] ne "NULL"} {
      dict incr taps [[[$buffer findITerm A] getNet] getName]
    }
  }

  set out [open $file w]
  puts $out [format "%-52s %6s %15s %15s %15s %7s  %s" "SRAM clock pin" flops "target SS/FF" "before SS/FF" \
    "after SS/FF" "wire um" "tree net"]
  foreach buffer [$block getInsts] {
    if {![string match "macro_clock_buffer_*" [$buffer getName]]} continue
    set input [$buffer findITerm A]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set sink $iterm
      }
    }
    set pin [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]

    # Aim at the mean latency of the partner flops at each corner
    set partners [partner_flops $pin]
    set target {}
    foreach corner $corners {
      set values {}
      foreach flop $partners {
        set latency [pin_latency $flop clk $corner]
        if {$latency ne ""} {
          lappend values $latency
        }
      }
      if {![llength $values]} {
        error "clock: [get_full_name $pin] exchanges data with no clocked flop"
      }
      dict set target $corner [expr {[mean $values] - $lead}]
    }

    # Rank the tree nets by their drivers' distance from the buffer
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

    # Measure the present tap, and the wire and buffer beyond its driver, at both corners
    set before [dict create]
    foreach corner $corners {
      dict set before $corner [pin_latency $pin clk $corner]
    }
    set wire [dict create slow 0.25 fast 0.15]
    set offset [dict create slow 20.0 fast 12.0]
    foreach candidate $ranked {
      lassign $candidate distance net latency
      if {$net ne $present} continue
      foreach corner $corners {
        dict set offset $corner [expr {[dict get $before $corner] - [dict get $latency $corner] - \
          [dict get $wire $corner] * $distance}]
      }
    }

    # Try the nets that promise the targets best, leaving out those that already feed two buffers,
    # and keep the best of them and the present one. A shorter wire is worth 2 ps in 10 um, since
    # the delay of a long one after detailed routing strays most from the estimate.
    dict incr taps [$present getName] -1
    set present_distance 0.0
    foreach candidate $ranked {
      if {[lindex $candidate 1] eq $present} {
        set present_distance [lindex $candidate 0]
      }
    }
    set best [list $present $before [expr {[tap_error $before $target] + 0.2 * $present_distance}] \
      $present_distance]
    if {[tap_error $before $target] > 5.0} {
      set ranked [lmap candidate $ranked {
        lassign $candidate distance net latency
        set guess [dict create]
        foreach corner $corners {
          dict set guess $corner [expr {[dict get $latency $corner] + [dict get $offset $corner] + \
            [dict get $wire $corner] * $distance}]
        }
        list [expr {[tap_error $guess $target] + 0.2 * $distance}] $net $distance
      }]
      set tried 0
      foreach candidate [lsort -real -index 0 $ranked] {
        lassign $candidate - net distance
        if {$net eq $present || ([dict exists $taps [$net getName]] && [dict get $taps [$net getName]] >= 2)} continue
        move_buffer_input $input $net $estimate
        set measured [dict create]
        foreach corner $corners {
          dict set measured $corner [pin_latency $pin clk $corner]
        }
        if {"" ni [dict values $measured]} {
          set cost [expr {[tap_error $measured $target] + 0.2 * $distance}]
          if {$cost < [lindex $best 2]} {
            set best [list $net $measured $cost $distance]
          }
        }
        if {[incr tried] == 8} break
      }
    }
    lassign $best net latency - distance
    if {[$input getNet] ne $net} {
      move_buffer_input $input $net $estimate
    }
    dict incr taps [$net getName]
    puts $out [format "%-52s %6d %7.1f/%-7.1f %7.1f/%-7.1f %7.1f/%-7.1f %7.1f  %s" [get_full_name $pin] \
      [llength $partners] [dict get $target slow] [dict get $target fast] [dict get $before slow] \
      [dict get $before fast] [dict get $latency slow] [dict get $latency fast] $distance [$net getName]]
  }
  close $out
  puts "clock: SRAM clock pins tuned at SS and FF on [expr {$estimate eq "placement" ? "placed" : "global routing"}] parasitics"
}

# Return the worse of a tap's errors at the two corners, in ps
proc tap_error {latency target} {
  set error 0.0
  dict for {corner value} $target {
    set error [expr {max($error, abs([dict get $latency $corner] - $value))}]
  }
  return $error
}
