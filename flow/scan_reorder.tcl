# Scan chain order by clock leaf

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Return the scan input pin that a net reaches through buffers and inverters. Placement repair puts
# inverter pairs on some scan nets, and a walk through buffers alone stopped there, leaving the rest
# of the chain in its placed order.
proc next_scan_input {net} {
  set queue [list $net]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "SDF*" $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && ![string match "scan_out_*" [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

# Return an instance's place in microns
proc place_of {inst} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Return the members of a list of {inst x y} in nearest-neighbour order from a place
proc nearest_order {members x y} {
  set order {}
  while {[llength $members]} {
    set best 0
    set best_distance ""
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend order $member
    lassign $member - x y
  }
  return $order
}

# Reorder the inside of each chain so that flops on one clock leaf follow each other, with the
# first and last flop of every chain kept. A shift between flops on one leaf meets hold without a
# delay cell, while one between leaves carries their skew.
set moved 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set inputs [next_scan_input $net]
    if {[llength $inputs] == 0} break
    if {[llength $inputs] > 1} {
      utl::error FLW 960 "chain $chain forks at [$net getName]"
    }
    set flop [[lindex $inputs 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $flops] < 3} continue

  # Group the inside flops by the net at their clock pin, then visit the groups nearest first
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set groups {}
  foreach flop [lrange $flops 1 end-1] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $flop {*}[place_of $flop]]
  }
  set centres {}
  dict for {leaf members} $groups {
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 1]}]
      set y [expr {$y + [lindex $member 2]}]
    }
    lappend centres [list $leaf [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  lassign [place_of $first] x y
  set order [list $first]
  foreach centre [nearest_order $centres $x $y] {
    foreach member [nearest_order [dict get $groups [lindex $centre 0]] $x $y] {
      lappend order [lindex $member 0]
      lassign $member - x y
    }
  }
  lappend order $last
  puts "scan: chain $chain, [llength $order] flops on [dict size $groups] clock nets"

  # Feed each scan input from the output of the flop before it
  for {set index 1} {$index < [llength $order]} {incr index} {
    set scan_input [[lindex $order $index] findITerm SI]
    set source [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
    if {[$scan_input getNet] ne $source} {
      $scan_input disconnect
      $scan_input connect $source
      incr moved
    }
  }
}

# Remove the buffers and inverters that fed scan inputs alone and now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
}
puts "scan: $moved scan inputs moved to keep clock leaves together, $removed idle buffers and inverters removed"
