# Clock skew and insertion delay

# Read the corner's cell and macro timing, then the clock tree database
set corner $::env(CLOCK_CORNER)
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [info script]] read_layout.tcl]

# Read the spare cell clusters of a layout that carries them. Their flops are sinks like any other,
# each behind its cluster's own gate on the cluster's clock.
set spare_layout [expr {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) eq "1"}]
set spare_flops {}
if {$spare_layout} {
  source [file join [file dirname [info script]] spare_list.tcl]
  set spare_flops [spare_flops_of $spare_list_file $spare_mix]
}
set spare_seen {}

# Propagate the clocks through the tree without derates
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set lead $::env(MACRO_CLOCK_LEAD)

# A layout with a tap table has each SRAM's lead judged against it. The taps are tuned on global
# routes, and detailed routing moved the grade's leads by up to 24 ps from there, so a lead may stray
# by 25 ps; skew and insertion are judged as tightly as ever.
set tap_table [expr {[info exists ::env(MACRO_TAP_TABLE)] && $::env(MACRO_TAP_TABLE) ne ""}]
set tap_tolerance 25
if {[info exists ::env(CLOCK_TAP_TOLERANCE)] && $::env(CLOCK_TAP_TOLERANCE) ne ""} {
  set tap_tolerance $::env(CLOCK_TAP_TOLERANCE)
}
if {$tap_table} {
  source $::env(MACRO_TAP_TABLE)
  source [file join [file dirname [info script]] macro_clock.tcl]
}
set skew_max $::env(CLOCK_SKEW_MAX)
if {$corner eq "slow" && [info exists ::env(CLOCK_SKEW_SLOW_MAX)] && $::env(CLOCK_SKEW_SLOW_MAX) ne ""} {
  set skew_max $::env(CLOCK_SKEW_SLOW_MAX)
}
set insertion_max $::env(CLOCK_INSERTION_MAX)
set faults 0

proc fault {message} {
  say "FAIL $message"
  incr ::faults
}

# Print a line, and write it to the hand-off clock report when one is asked for
set report ""
if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
  set report [open $::env(CLOCK_REPORT) a]
}

proc say {text} {
  puts "clock: $text"
  if {$::report ne ""} {
    puts $::report $text
  }
}

# Return the late rising arrival of the clock at a pin, in ps
proc arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return ""
  }
  set value [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $value] && abs($value) < 1e9 ? $value : ""}]
}

# Return a flop's unit: its first level of hierarchy, or its wrapper at the top. Spare flops form a
# group of their own.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {$::spare_layout && [string match "spare_*" $name]} {
    return "(spare)"
  }
  if {[string first / $name] > 0} {
    return [lindex [split $name /] 0]
  }
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return "(top)"
}

# Return the clock port of a clock pin, the buffers and inverters on the way to it, and its gates
proc clock_path {iterm} {
  set net [$iterm getNet]
  set buffers 0
  set gates {}
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $buffers $gates]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set kind [[$driver getMaster] getName]
    if {[string match "ICG*" $kind]} {
      set input [$driver findITerm CLK]
      lappend gates [$driver getName]
    } else {
      set input [$driver findITerm A]
      incr buffers
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list none $buffers $gates]
}

# Collect the flop and SRAM clock pins of each clock, and count those that no buffer drives
set sinks {}
set unbuffered {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pins {}
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend pins [list $iterm sram]
      }
    }
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    lappend pins [list [$inst findITerm CLK] flop]
  }
  foreach entry $pins {
    lassign $entry iterm kind
    lassign [clock_path $iterm] clock buffers gates
    if {$spare_layout && [string match "spare_*" [$inst getName]]} {
      set name [$inst getName]
      if {![dict exists $spare_flops $name]} {
        fault "$name is named as a spare but is no spare flop of the list"
      } else {
        lassign [dict get $spare_flops $name] spare_clock spare_gate
        if {$clock ne $spare_clock || [lindex $gates 0] ne $spare_gate} {
          fault "spare flop $name is clocked from $clock through [expr {[llength $gates] ? [join $gates ,] : "no gate"}], not from $spare_clock through $spare_gate"
        } else {
          dict incr spare_seen $spare_clock
        }
      }
    }
    dict lappend sinks $clock [list $iterm $kind]
    if {$buffers == 0} {
      dict incr unbuffered $clock
    }
  }
}

# Count the spare flops of each clock against the list
if {$spare_layout} {
  set expected {}
  dict for {name entry} $spare_flops {
    dict incr expected [lindex $entry 0]
  }
  dict for {clock count} $expected {
    set seen [expr {[dict exists $spare_seen $clock] ? [dict get $spare_seen $clock] : 0}]
    if {$seen != $count} {
      fault "$seen spare flops on $clock, the list gives $count"
    } else {
      say "$clock has all $count spare flops of the list, each behind its own spare gate, judged with the other sinks"
    }
  }
}

# A clock none of whose flops and SRAMs sits behind a buffer has no tree
set clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
foreach clock $clocks {
  if {[dict exists $sinks $clock] && [dict exists $unbuffered $clock] &&
      [dict get $unbuffered $clock] == [llength [dict get $sinks $clock]]} {
    say "FAIL no clock tree on $clock: no buffer drives any of its [dict get $unbuffered $clock] clock pins"
    puts "clock check: FAIL at $corner, the layout has no clock tree"
    exit 1
  }
  if {[dict exists $unbuffered $clock]} {
    say "$clock reaches [dict get $unbuffered $clock] flop or SRAM clock pins through no buffer"
  }
}

set summary {}
foreach clock $clocks {
  if {![dict exists $sinks $clock]} {
    fault "$clock reaches no flop or SRAM"
    continue
  }

  # Take the arrival at every sink, adding the internal latency at an SRAM pin
  set groups {}
  set low ""
  set high ""
  set srams {}
  set unclocked 0
  foreach entry [dict get $sinks $clock] {
    lassign $entry iterm kind
    set value [arrival $iterm]
    if {$value eq ""} {
      incr unclocked
      continue
    }
    if {$kind eq "sram"} {
      set value [expr {$value + $lead}]
      lappend srams [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $value]
    } else {
      dict lappend groups [unit_of [[$iterm getInst] getName]] $value
    }
    set low [expr {$low eq "" ? $value : min($low, $value)}]
    set high [expr {$high eq "" ? $value : max($high, $value)}]
  }
  if {$unclocked > 0} {
    fault "$clock has no arrival at $unclocked of its clock pins"
  }
  if {$low eq ""} {
    fault "$clock has no arrival at any pin"
    continue
  }

  # Report each flop group
  set flop_values [concat {*}[dict values $groups]]
  set flop_mean [expr {[llength $flop_values] ? [tcl::mathop::+ {*}$flop_values] / [llength $flop_values] : 0.0}]
  say [format "%s at %s, flop groups (ps)" $clock $corner]
  say [format "  %-24s %6s %8s %8s %8s %8s" group flops min mean max skew]
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    set group_low [tcl::mathfunc::min {*}$values]
    set group_high [tcl::mathfunc::max {*}$values]
    say [format "  %-24s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $values] $group_low \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $group_high [expr {$group_high - $group_low}]]
    if {$group_high > $insertion_max} {
      fault [format "%s group %s reaches %.1f ps, above %s ps" $clock $group $group_high $insertion_max]
    }
  }

  # Report each SRAM clock pin, against the mean of the flops
  if {[llength $srams] > 0} {
    say [format "%s at %s, %d SRAM clock pins with %s ps internal latency (ps)" $clock $corner \
      [llength $srams] $lead]
    say [format "  %-56s %8s %8s" "SRAM clock pin" arrival "vs mean"]
    foreach sram [lsort -index 0 $srams] {
      lassign $sram name value
      say [format "  %-56s %8.1f %+8.1f" [string map {\\ {}} $name] $value [expr {$value - $flop_mean}]]
      if {$value > $insertion_max} {
        fault [format "%s reaches %.1f ps, above %s ps" $name $value $insertion_max]
      }
    }
  }

  # Hold each SRAM clock pin to the lead that the tap table gives it, at the corners the table sets
  # the leads at: the lead is the mean arrival at the flops that exchange data with the macro, less
  # the pin's own arrival, and may stray by the tap tolerance
  if {$tap_table && [llength $srams] > 0 && $corner in $::macro_tap_corners} {
    say [format "%s at %s, SRAM clock taps against the tap table, tolerance %s ps (ps)" $clock $corner $tap_tolerance]
    say [format "  %-56s %8s %8s %8s %8s" "SRAM clock pin" partners table lead error]
    foreach sram [lsort -index 0 $srams] {
      lassign $sram name value
      set macro [regsub {/[^/]+$} [string map {\\ {}} $name] ""]
      set wanted $lead
      foreach {pattern table_lead} $::macro_tap_leads {
        if {[string match $pattern $macro]} {
          set wanted $table_lead
          break
        }
      }
      set partners {}
      foreach flop [partner_flops [get_pins $name]] {
        set time [get_property $flop arrival_max_rise]
        if {[string is double -strict $time] && abs($time) < 1e9} {
          lappend partners $time
        }
      }
      if {![llength $partners]} {
        fault "$name exchanges data with no clocked flop, so its tap cannot be judged"
        continue
      }
      set measured [expr {[tcl::mathop::+ {*}$partners] / [llength $partners] - ($value - $lead)}]
      say [format "  %-56s %8d %8.1f %8.1f %+8.1f" [string map {\\ {}} $name] [llength $partners] $wanted \
        $measured [expr {$measured - $wanted}]]
      if {abs($measured - $wanted) > $tap_tolerance} {
        fault [format "%s leads its partner flops by %.1f ps, the tap table gives %s ps" $name $measured $wanted]
      }
    }
  }

  # Judge the skew across the clock's flops and SRAM pins
  set skew [expr {$high - $low}]
  if {$skew > $skew_max} {
    fault [format "%s skew %.1f ps across flops and SRAM pins, above %s ps" $clock $skew $skew_max]
  }
  say [format "%s at %s, skew %.1f ps (limit %s), insertion %.1f to %.1f ps (limit %s)" \
    $clock $corner $skew $skew_max $low $high $insertion_max]
  lappend summary [format "%s skew %.1f insertion %.1f ps" $clock $skew $high]
}

set verdict [expr {$faults > 0 ? "FAIL" : "PASS"}]
puts "clock check: $verdict at $corner, [join $summary {, }]"
if {$report ne ""} {
  puts $report "Verdict at $corner: $verdict, [join $summary {, }]"
  puts $report ""
  close $report
}
exit [expr {$faults > 0}]
