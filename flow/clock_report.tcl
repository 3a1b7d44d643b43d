# Clock and stage reports

source [file join [file dirname [info script]] path_groups.tcl]

# Return the clock's latency at a pin for a rising clock edge, midway between early and late
proc pin_latency {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Return the register clock pins of a clock, without macros and clock gates
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock] || [string match "ICG*" [[$inst getMaster] getName]]} continue
    lappend pins $pin
  }
  return $pins
}

# Return the SRAM clock pins on a clock
proc macro_clock_pins {clock} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# Write the latency of each flop group and SRAM clock pin, and the skew that counts the SRAMs'
# internal latency, at each corner
proc clock_report {file} {
  set lead $::env(MACRO_CLOCK_LEAD)
  set out [open $file w]
  set summary {}
  foreach clock {clk reg_clk} {
    set flops [register_clock_pins $clock]
    set macros [expr {$clock eq "clk" ? [macro_clock_pins clk] : {}}]
    foreach corner {slow fast} {
      set groups {}
      set all {}
      foreach pin $flops {
        set latency [pin_latency $pin $clock $corner]
        if {$latency eq ""} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        set group [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
        dict lappend groups $group $latency
        lappend all $latency
      }
      if {![llength $all]} {
        puts $out "$clock $corner: no propagated latency at the registers"
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      set low [tcl::mathfunc::min {*}$all]
      set high [tcl::mathfunc::max {*}$all]
      puts $out "Clock $clock, corner $corner: [llength $all] flops, latency min [format %.1f $low] mean [format %.1f $mean] max [format %.1f $high] ps"
      puts $out [format "  %-20s %7s %8s %8s %8s" group flops min mean max]
      foreach group [lsort [dict keys $groups]] {
        set values [dict get $groups $group]
        puts $out [format "  %-20s %7d %8.1f %8.1f %8.1f" $group [llength $values] \
          [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
          [tcl::mathfunc::max {*}$values]]
      }
      if {[llength $macros]} {
        puts $out [format "  %-48s %8s %8s %8s" "SRAM clock pin" latency "+$lead" "vs mean"]
        foreach pin $macros {
          set latency [pin_latency $pin $clock $corner]
          if {$latency eq ""} {
            puts $out "  [get_full_name $pin] has no clock"
            continue
          }
          set effective [expr {$latency + $lead}]
          set low [expr {min($low, $effective)}]
          set high [expr {max($high, $effective)}]
          puts $out [format "  %-48s %8.1f %8.1f %8.1f" [get_full_name $pin] $latency $effective \
            [expr {$effective - $mean}]]
        }
      }
      set skew [expr {$high - $low}]
      puts $out "  skew across flops and SRAM clock pins [format %.1f $skew] ps, insertion [format %.1f $mean] ps"
      puts $out ""
      lappend summary "$clock $corner skew [format %.1f $skew] insertion [format %.1f $mean]"
    }
  }
  close $out
  foreach line $summary {
    puts "clock: $line"
  }
}

# Print the figures of a stage: setup at SS, hold at FF and SS, area, hold buffers and SLVT share, and
# write the worst path of each path group
proc stage_report {stage} {
  set reports $::env(REPORTS_DIR)
  set setup_wns [sta::worst_slack -max]
  set setup_tns [sta::total_negative_slack -max]
  report_checks -path_delay max -group_path_count 20 -format summary > $reports/${stage}_setup_summary.rpt
  report_checks -path_delay min -group_path_count 20 -format summary > $reports/${stage}_hold_summary.rpt
  stage_path_report $stage
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  set hold_wns [sta::worst_slack -min]
  set hold_tns [sta::total_negative_slack -min]

  set cells 0
  set slvt 0
  set area 0.0
  set hold_area 0.0
  set hold_cells 0
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set area [expr {$area + $cell_area}]
    if {[string match "*_ASAP7_75t_SL" $name]} {
      incr slvt
    }
    if {[string match "hold*" [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  set line [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, cells %d, area %.1f um2, hold buffers %d (%.1f%% of area), SLVT %.1f%% of cells" \
    $stage $setup_wns $setup_tns $hold_wns $hold_tns $cells $area $hold_cells \
    [expr {100.0 * $hold_area / $area}] [expr {100.0 * $slvt / $cells}]]
  puts $line
  set out [open $reports/${stage}_figures.txt w]
  puts $out $line
  foreach corner {slow fast} {
    puts $out [format "  %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  close $out
}
