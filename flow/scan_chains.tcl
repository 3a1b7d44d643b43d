# Scan chain order

source [file join [file dirname [info script]] read_layout.tcl]
set chains $::env(SCAN_CHAINS)
set faults 0

# Read the spare flops of a layout that carries them, with the clock of each; each must sit in a
# chain of that clock alone
set spare_layout [expr {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) eq "1"}]
set spare_flops {}
if {$spare_layout} {
  source [file join [file dirname [info script]] spare_list.tcl]
  dict for {name entry} [spare_flops_of $spare_list_file $spare_mix] {
    dict set spare_flops $name [lindex $entry 0]
  }
}
set spare_chained 0

# Return the scan inputs and output ports that a net reaches through buffers and inverters, with
# the inversions on the way
proc loads {net} {
  set found {}
  set nets [list [list $net 0]]
  for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach entry $nets {
      lassign $entry current inversions
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port $bterm $inversions]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        set kind [[$cell getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match "SDF*" $kind]} {
          lappend found [list flop $cell $inversions]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $kind]} {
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

# Follow each chain from scan_in through the SI pins to scan_out
set report [open $::env(CHAIN_LIST) w]
puts $report "# chain clock flops inversions first last"
set plusargs [list "+chains=$chains"]
set chained 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "scan: FAIL chain $chain has no scan_in"
    incr faults
    continue
  }
  set net [$port getNet]
  set flops {}
  set clocks {}
  set inversions 0
  set ended 0
  while {1} {
    set next {}
    set ports {}
    foreach entry [loads $net] {
      lassign $entry kind object count
      if {$kind eq "flop"} {
        lappend next [list $object $count]
      } elseif {[$object getName] eq "scan_out\[$chain\]"} {
        lappend ports $count
      }
    }
    if {[llength $next] > 1} {
      puts "scan: FAIL chain $chain forks after [llength $flops] flops"
      incr faults
      break
    }
    if {[llength $next] == 0} {
      if {[llength $ports] == 1} {
        incr inversions [lindex $ports 0]
        set ended 1
      } else {
        puts "scan: FAIL chain $chain stops after [llength $flops] flops, short of scan_out\[$chain\]"
        incr faults
      }
      break
    }
    lassign [lindex $next 0] flop count
    if {[lsearch -exact $flops $flop] >= 0} {
      puts "scan: FAIL chain $chain loops back to [$flop getName]"
      incr faults
      break
    }
    lappend flops $flop
    dict set clocks [clock_of [$flop findITerm CLK]] 1
    incr inversions [expr {$count + 1}]
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      puts "scan: FAIL chain $chain stops at [$flop getName], whose QN is open"
      incr faults
      break
    }
  }
  if {!$ended} continue
  set length [llength $flops]
  incr chained $length
  if {$spare_layout} {
    set spares 0
    foreach flop $flops {
      if {[dict exists $spare_flops [$flop getName]]} {
        incr spares
        set own [dict get $spare_flops [$flop getName]]
        if {[dict keys $clocks] ne [list $own]} {
          puts "scan: FAIL spare flop [$flop getName] of $own is in chain $chain on [join [dict keys $clocks] ,]"
          incr faults
        }
      }
    }
    incr spare_chained $spares
    lappend plusargs "+spares$chain=$spares"
  }
  set first [expr {$length ? [[lindex $flops 0] getName] : "-"}]
  set last [expr {$length ? [[lindex $flops end] getName] : "-"}]
  puts $report "$chain [join [dict keys $clocks] ,] $length $inversions $first $last"
  lappend plusargs "+length$chain=$length" "+invert$chain=[expr {$inversions % 2}]"
  puts "scan: chain $chain on [join [dict keys $clocks] ,], $length flops, $inversions inversions"
}
close $report

# Check that every scan flop sits on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  puts "scan: FAIL $chained flops on chains, $scan_flops scan flops in the layout"
  incr faults
}
if {$spare_layout} {
  if {$spare_chained != [dict size $spare_flops]} {
    puts "scan: FAIL $spare_chained spare flops on chains, the list gives [dict size $spare_flops]"
    incr faults
  } else {
    puts "scan: all $spare_chained spare flops of the list sit in chains"
  }
}
set file [open $::env(CHAIN_PLUSARGS) w]
puts $file [join $plusargs "\n"]
close $file

if {$faults > 0} {
  puts "scan: FAIL $faults faults in the chain order"
  exit 1
}
puts "scan: $chains chains hold all $scan_flops scan flops"
