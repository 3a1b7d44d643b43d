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
          ![string match "macro_clock_*" [[$iterm getInst] getName]]} {
        set leaf 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match "macro_clock_*" [$inst getName]]} continue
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

# Connect a tap buffer's input to a net, with a number of delay buffers behind it, and reroute when
# the design is routed. On the placed design the tap buffer moves beside the net's driver at the
# given point; the delay buffers stand beside the tap buffer.
proc move_buffer_input {input net estimate place delays} {
  if {$estimate eq "global_routing"} {
    global_route -start_incremental
  }
  set tap [$input getInst]
  unset_dont_touch [get_cells [$tap getName]]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  if {[llength $place]} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $place x y
    $tap setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  }
  set_delays $tap $delays
  set_dont_touch [get_cells [$tap getName]]
  if {$estimate eq "global_routing"} {
    global_route -end_incremental
  }
  estimate_parasitics -$estimate
}

# Put a number of delay buffers between a tap buffer and the long wire to its macro's buffer
proc set_delays {tap count} {
  set block [ord::get_db_block]
  regexp {macro_clock_tap_(\d+)} [$tap getName] -> index
  set feed [$block findNet "macro_clock_feed_$index"]
  foreach old [$block getInsts] {
    if {[string match "macro_clock_delay_${index}_*" [$old getName]]} {
      unset_dont_touch [get_cells [$old getName]]
      odb::dbInst_destroy $old
    }
  }
  foreach old [$block getNets] {
    if {[string match "macro_clock_step_${index}_*" [$old getName]]} {
      odb::dbNet_destroy $old
    }
  }
  set output [$tap findITerm Y]
  $output disconnect
  for {set step 1} {$step <= $count} {incr step} {
    set delay [odb::dbInst_create $block [$tap getMaster] "macro_clock_delay_${index}_$step"]
    $delay setLocation {*}[$tap getLocation]
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block "macro_clock_step_${index}_$step"]
    $net setSigType CLOCK
    $output connect $net
    [$delay findITerm A] connect $net
    set output [$delay findITerm Y]
  }
  $output connect $feed
  foreach delay [$block getInsts] {
    if {[string match "macro_clock_delay_${index}_*" [$delay getName]]} {
      set_dont_touch [get_cells [$delay getName]]
    }
  }
}

# Return the number of delay buffers behind a tap buffer
proc delay_count {tap} {
  regexp {macro_clock_tap_(\d+)} [$tap getName] -> index
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "macro_clock_delay_${index}_*" [$inst getName]]} {
      incr count
    }
  }
  return $count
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

# Feed each SRAM clock pin from the tree net that brings the clock to the pin ahead of the flops
# that exchange data with the SRAM by the macro's internal latency, at SS and at FF alike. Tree delays
# scale unevenly between the corners, so a tap is judged by its worse error of the two. Each pin has
# a buffer beside the macro that drives the pin, and a tap buffer that drives the long wire to it,
# with up to two delay buffers behind it for finer steps (a layout may allow more, MACRO_TAP_DELAYS). On the placed design the tap buffer stands
# beside the driver of the net it taps, so the tree sees one input and no long wire, and its balance
# holds. On global routes the tap buffers stay where they were legalized, and only nets driven within
# 20 um of one are tried. The nets and delay counts are ranked by the latency that their drivers'
# latency, the distance and the delays promise, and the best sixteen are tried and timed.
proc tune_macro_clocks {file estimate} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set corners {slow fast}
  set most_delays 2
  if {[info exists ::env(MACRO_TAP_DELAYS)] && $::env(MACRO_TAP_DELAYS) ne ""} {
    set most_delays $::env(MACRO_TAP_DELAYS)
  }
  # Taps that one tree net may feed
  set most_taps 4
  if {[info exists ::env(MACRO_TAP_FANOUT)] && $::env(MACRO_TAP_FANOUT) ne ""} {
    set most_taps $::env(MACRO_TAP_FANOUT)
  }

  # A layout may give each SRAM its own lead, and the corners it is set at, in a tap table
  set leads {}
  set aimed $corners
  if {[info exists ::env(MACRO_TAP_TABLE)] && $::env(MACRO_TAP_TABLE) ne ""} {
    source $::env(MACRO_TAP_TABLE)
    set leads $::macro_tap_leads
    set aimed $::macro_tap_corners
  }
  set movable [expr {$estimate eq "placement"}]
  set wire [expr {$movable ? {slow 0.9 fast 0.55} : {slow 0.25 fast 0.15}}]
  set stage {slow 18.0 fast 11.0}
  estimate_parasitics -$estimate
  set drivers [tree_drivers]

  # Count the tap buffers on each tree net, so that the taps spread over the tree
  set taps {}
  foreach tap [$block getInsts] {
    if {[string match "macro_clock_tap_*" [$tap getName]] && [[$tap findITerm A] getNet] ne "NULL"} {
      dict incr taps [[[$tap findITerm A] getNet] getName]
    }
  }

  set out [open $file w]
  puts $out [format "%-52s %6s %15s %15s %15s %7s  %s" "SRAM clock pin" flops "target SS/FF" "before SS/FF" \
    "after SS/FF" "wire um" "tree net, delay buffers"]
  set tap_names {}
  foreach tap [$block getInsts] {
    if {[string match "macro_clock_tap_*" [$tap getName]]} {
      lappend tap_names [$tap getName]
    }
  }
  foreach tap_name $tap_names {
    set tap [$block findInst $tap_name]
    set input [$tap findITerm A]
    regexp {macro_clock_tap_(\d+)} [$tap getName] -> index
    set buffer [$block findInst "macro_clock_buffer_$index"]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set sink $iterm
      }
    }
    set pin [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]

    # Aim at the mean latency of the partner flops at each corner that the lead is set at
    set lead $::env(MACRO_CLOCK_LEAD)
    set macro [get_full_name [get_cells -of_objects $pin]]
    foreach {pattern value} $leads {
      if {[string match $pattern $macro]} {
        set lead $value
        break
      }
    }
    set partners [partner_flops $pin]
    set target {}
    foreach corner $aimed {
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

    # Rank the tree nets by the length of the wire that the tap would add: from the driver to the
    # macro's buffer on the placed design, from the driver to the tap buffer on global routes
    set from [expr {$movable ? $buffer : $tap}]
    lassign [$from getLocation] from_x from_y
    set from_x [expr {double($from_x) / $units}]
    set from_y [expr {double($from_y) / $units}]
    set ranked {}
    set places {}
    foreach driver $drivers {
      lassign $driver net driver_x driver_y latency
      set distance [expr {hypot($driver_x - $from_x, $driver_y - $from_y)}]
      if {!$movable && $distance > 20.0 && $net ne [$input getNet]} continue
      lappend ranked [list $distance $net $latency]
      dict set places [$net getName] [list $driver_x $driver_y]
    }
    set ranked [lsort -real -index 0 $ranked]
    set present [$input getNet]
    if {$present eq "NULL"} {
      set present [lindex $ranked 0 1]
      move_buffer_input $input $present $estimate [dict get $places [$present getName]] 0
    }
    set present_delays [delay_count $tap]
    lassign [$tap getLocation] tap_x tap_y
    set here [list [expr {double($tap_x) / $units}] [expr {double($tap_y) / $units}]]

    # Measure the present tap, and the wire and buffers beyond its driver, at both corners
    set before [dict create]
    foreach corner $corners {
      dict set before $corner [pin_latency $pin clk $corner]
    }
    set offset [dict create slow 40.0 fast 25.0]
    set present_distance 0.0
    foreach candidate $ranked {
      lassign $candidate distance net latency
      if {$net ne $present} continue
      set present_distance $distance
      foreach corner $corners {
        dict set offset $corner [expr {[dict get $before $corner] - [dict get $latency $corner] - \
          [dict get $wire $corner] * $distance - [dict get $stage $corner] * $present_delays}]
      }
    }

    # Try the nets that promise the targets best, leaving out those that already feed most_taps, and
    # keep the best of them and the present one. A shorter wire is worth 1 ps in 10 um, since the
    # delay of a long one after detailed routing strays most from the estimate.
    dict incr taps [$present getName] -1
    set best [list $present $before [expr {[tap_error $before $target] + 0.1 * $present_distance}] \
      $present_distance $present_delays]
    if {[tap_error $before $target] > 5.0} {
      set options {}
      foreach candidate $ranked {
        lassign $candidate distance net latency
        for {set delays 0} {$delays <= $most_delays} {incr delays} {
          set guess [dict create]
          foreach corner $corners {
            dict set guess $corner [expr {[dict get $latency $corner] + [dict get $offset $corner] + \
              [dict get $wire $corner] * $distance + [dict get $stage $corner] * $delays}]
          }
          lappend options [list [expr {[tap_error $guess $target] + 0.1 * $distance}] $net $distance $delays]
        }
      }
      set tried 0
      foreach option [lsort -real -index 0 $options] {
        lassign $option - net distance delays
        if {$net eq $present && $delays == $present_delays} continue
        if {$net ne $present && [dict exists $taps [$net getName]] && [dict get $taps [$net getName]] >= $most_taps} continue
        move_buffer_input $input $net $estimate [expr {$movable ? [dict get $places [$net getName]] : $here}] $delays
        set measured [dict create]
        foreach corner $corners {
          dict set measured $corner [pin_latency $pin clk $corner]
        }
        if {"" ni [dict values $measured]} {
          set cost [expr {[tap_error $measured $target] + 0.1 * $distance}]
          if {$cost < [lindex $best 2]} {
            set best [list $net $measured $cost $distance $delays]
          }
        }
        if {[incr tried] == 16} break
      }
    }
    lassign $best net latency - distance delays
    if {[$input getNet] ne $net || [delay_count $tap] != $delays} {
      move_buffer_input $input $net $estimate [expr {$movable ? [dict get $places [$net getName]] : $here}] $delays
    }
    dict incr taps [$net getName]
    set aim_fast [expr {[dict exists $target fast] ? [format %.1f [dict get $target fast]] : "-"}]
    puts $out [format "%-52s %6d %7.1f/%-7s %7.1f/%-7.1f %7.1f/%-7.1f %7.1f  %s +%d" [get_full_name $pin] \
      [llength $partners] [dict get $target slow] $aim_fast [dict get $before slow] \
      [dict get $before fast] [dict get $latency slow] [dict get $latency fast] $distance [$net getName] $delays]
  }
  close $out
  puts "clock: SRAM clock pins tuned at SS and FF on [expr {$movable ? "placed" : "global routing"}] parasitics"
}

# Return the worse of a tap's errors at the two corners, in ps
proc tap_error {latency target} {
  set error 0.0
  dict for {corner value} $target {
    set error [expr {max($error, abs([dict get $latency $corner] - $value))}]
  }
  return $error
}
