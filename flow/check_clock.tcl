# Clock skew and insertion delay

# Read the corner's cell and macro timing, then the clock tree database
set corner $::env(CLOCK_CORNER)
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [info script]] read_layout.tcl]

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
set skew_max $::env(CLOCK_SKEW_MAX)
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

# Return a flop's unit: its first level of hierarchy, or its wrapper at the top
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[string first / $name] > 0} {
    return [lindex [split $name /] 0]
  }
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return "(top)"
}

# Return the clock port of a clock pin and the buffers and inverters on the way to it
proc clock_path {iterm} {
  set net [$iterm getNet]
  set buffers 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $buffers]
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
    } else {
      set input [$driver findITerm A]
      incr buffers
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list none $buffers]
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
    lassign [clock_path $iterm] clock buffers
    dict lappend sinks $clock [list $iterm $kind]
    if {$buffers == 0} {
      dict incr unbuffered $clock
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
