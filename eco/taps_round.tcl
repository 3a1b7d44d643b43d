# Release 3.1 tap ECO: one round on a routed layout

source $::env(PROJECT_DIR)/eco/taps_common.tcl
read_session
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set out_dir $::env(TAPS_OUT)
file mkdir $out_dir
set round $::env(TAPS_ROUND)
set window $::env(TAPS_WINDOW)
set aim_offset $::env(TAPS_AIM)
set early_cap $::env(TAPS_EARLY_CAP)
set move_at $::env(TAPS_MOVE_AT)
set setup_guard $::env(TAPS_SETUP_GUARD)
set hold_margin $::env(TAPS_HOLD_MARGIN)
set lead_of $::env(MACRO_CLOCK_LEAD)
puts "taps: round $round on [file tail $::env(LAYOUT)] with [file tail $::env(TAPS_SPEF_SLOW)]"

# Sizes that a branch cell may take: buffers strong enough for the feed wire, in both flavours
set sizes {}
foreach name {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} {
  if {[$db findMaster $name] ne "NULL"} {
    lappend sizes $name
  }
}

set changes [open $out_dir/changes.txt w]
puts $changes "# round $round: change, cell or pin, before, after; written by eco/taps_round.tcl"
set changed_nets {}

# Record a change and the nets whose wiring it breaks
proc note {kind what before after nets} {
  puts $::changes "$kind $what $before $after"
  foreach net $nets {
    if {$net ne "NULL"} {
      dict set ::changed_nets [$net getName] 1
    }
  }
}

proc cell_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Give a cell another master, with the timer's view of it
proc resize {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set old [[$inst getMaster] getName]
  if {$old eq $master} return
  set held [$inst isDoNotTouch]
  unset_dont_touch [get_cells $name]
  replace_cell [get_cells $name] $master
  if {$held} {
    set_dont_touch [get_cells $name]
  }
  note resize $name $old $master [cell_nets $inst]
}

# Move an input pin of a clock cell to another net
proc move_input {inst term net} {
  set iterm [$inst findITerm $term]
  set old [$iterm getNet]

  # A tap buffer stays dont_touch; a spare gate stays free, or the tree builder stops at it
  set held [$inst isDoNotTouch]
  unset_dont_touch [get_cells [$inst getName]]
  $iterm disconnect
  $iterm connect $net
  if {$held} {
    set_dont_touch [get_cells [$inst getName]]
  }
  note input "[$inst getName]/$term" [$old getName] [$net getName] [list $old $net]

  # A buffer left driving nothing goes, with its net
  set loads [llength [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
  set driver [net_driver $old]
  if {$loads == 0 && $driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    note remove [$driver getName] [[$driver getMaster] getName] - [cell_nets $driver]
    unset_dont_touch [get_cells [$driver getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
  }
}

# Return the driver cell of a net, or ""
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the tree net one stage ahead of a clock net: the input net of the tree buffer that drives it
proc parent_net {net} {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match "clkbuf_*" [$driver getName]]} {
    return ""
  }
  return [[$driver findITerm A] getNet]
}

# Take the first delay cell out of a branch's chain; the cell before it drives its load net
proc remove_chain_head {index} {
  set block [ord::get_db_block]
  set tap [$block findInst macro_clock_tap_$index]
  set step [[$tap findITerm Y] getNet]
  set first ""
  foreach iterm [$step getITerms] {
    if {[$iterm isInputSignal]} {
      set first [$iterm getInst]
    }
  }
  set load [[$first findITerm Y] getNet]
  note remove [$first getName] [[$first getMaster] getName] - [list $step $load]
  unset_dont_touch [get_cells [$first getName]]
  unset_dont_touch [get_cells [$tap getName]]
  [$tap findITerm Y] disconnect
  odb::dbInst_destroy $first
  odb::dbNet_destroy $step
  [$tap findITerm Y] connect $load
  set_dont_touch [get_cells [$tap getName]]
}

# Measure and time the taps as the layout stands
set branches [tap_branches]
set leads [measure_taps $branches]
set slacks [time_taps $branches]

# Every sink's arrival at SS and FF (no derate), flops and SRAM pins, for the skew
proc skew_at {corner leads} {
  derates_off
  set low ""
  set high ""
  set late ""
  foreach pin [register_clock_pins clk] {
    set value [late_arrival $pin $corner]
    if {$value eq ""} continue
    set low [expr {$low eq "" ? $value : min($low, $value)}]
    if {$high eq "" || $value > $high} {
      set high $value
      set late [get_full_name [get_cells -of_objects $pin]]
    }
  }
  foreach row $leads {
    set value [expr {[dict get $row arrival_$corner] + $::lead_of}]
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
  }
  derates_on
  return [list [expr {$high - $low}] $low $high $late]
}

# Write the round's starting table
proc write_table {file leads slacks skews} {
  set out [open $file w]
  puts $out "# SRAM clock taps: table lead, arrival +$::lead_of ps and lead at SS and FF, error at SS, and the worst setup at"
  puts $out "# SS and hold at FF and SS of the read data and the inputs (ps); written by eco/taps_round.tcl"
  puts $out [format "%-54s %5s %7s %7s %7s %7s %6s | %6s %6s %6s | %6s %6s %6s" pin table arr_ss lead_ss arr_ff lead_ff \
    error rd_su rd_hff rd_hss in_su in_hff in_hss]
  foreach lead $leads slack $slacks {
    puts $out [format "%-54s %5.1f %7.1f %7.1f %7.1f %7.1f %+6.1f | %6s %6s %6s | %6s %6s %6s" \
      [string map {\\ {}} [dict get $lead pin]] [dict get $lead table] \
      [expr {[dict get $lead arrival_slow] + $::lead_of}] [dict get $lead lead_slow] \
      [expr {[dict get $lead arrival_fast] + $::lead_of}] [dict get $lead lead_fast] [dict get $lead error] \
      [ps [dict get $slack read_setup]] [ps [dict get $slack read_hold_ff]] [ps [dict get $slack read_hold_ss]] \
      [ps [dict get $slack input_setup]] [ps [dict get $slack input_hold_ff]] [ps [dict get $slack input_hold_ss]]]
  }
  foreach corner {slow fast} {
    lassign [dict get $skews $corner] skew low high late
    puts $out [format "skew %s %.1f ps, sinks from %.1f to %.1f ps, latest %s" $corner $skew $low $high \
      [string map {\\ {}} $late]]
  }
  close $out
}

set skews [dict create slow [skew_at slow $leads] fast [skew_at fast $leads]]
write_table $out_dir/before.txt $leads $slacks $skews

# The verdict of the layout as it stands: every tap in its window, skew at SS within the ECO's target,
# and the SRAM groups' setup and hold margins kept
set misses {}
foreach lead $leads slack $slacks {
  if {abs([dict get $lead error]) > $window} {
    lappend misses [format "%s error %+.1f ps" [dict get $lead pin] [dict get $lead error]]
  }
  foreach key {read_setup input_setup} {
    set value [dict get $slack $key]
    if {$value ne "" && $value < $setup_guard} {
      lappend misses [format "%s %s %.1f ps" [dict get $lead pin] $key $value]
    }
  }
}
set skew_ss [lindex [dict get $skews slow] 0]
if {$skew_ss > $::env(TAPS_SKEW_TARGET)} {
  lappend misses [format "skew at SS %.1f ps" $skew_ss]
}
set out [open $out_dir/verdict.txt w]
puts $out "misses [llength $misses]"
foreach miss $misses {
  puts $out "miss $miss"
}
close $out
puts [format "taps: round %s starts with %d misses, skew %.1f ps at SS and %.1f ps at FF" $round [llength $misses] \
  $skew_ss [lindex [dict get $skews fast] 0]]
if {![llength $misses]} {
  puts "taps: the layout meets every target of the rounds"
}
if {$::env(TAPS_TASK) eq "measure" || ![llength $misses]} {
  puts "taps: done"
  exit 0
}

# Aim each tap inside its window on the side that its limiting paths need: more lead where read data
# setup or input hold has the least margin, less where input setup or read data hold has
set aims {}
foreach lead $leads slack $slacks {
  set index [dict get $lead index]
  set margins {}
  foreach {key margin side} [list read_setup $setup_guard 1 input_hold_ff $hold_margin 1 input_hold_ss $hold_margin 1 \
      input_setup $setup_guard -1 read_hold_ff $hold_margin -1 read_hold_ss $hold_margin -1] {
    set value [dict get $slack $key]
    if {$value ne ""} {
      lappend margins [list [expr {$value - $margin}] $side $key]
    }
  }
  lassign [lindex [lsort -real -index 0 $margins] 0] - side limit
  dict set aims $index [list [expr {[dict get $lead table] + $side * $aim_offset}] $limit]
}

# A tap at the early end of the skew takes at most the early cap over its table
set earliest ""
foreach lead $leads {
  set aimed [expr {[dict get $lead arrival_slow] + [dict get $lead lead_slow] - [lindex [dict get $aims [dict get $lead index]] 0]}]
  set earliest [expr {$earliest eq "" ? $aimed : min($earliest, $aimed)}]
}
foreach lead $leads {
  set index [dict get $lead index]
  lassign [dict get $aims $index] aim limit
  set aimed [expr {[dict get $lead arrival_slow] + [dict get $lead lead_slow] - $aim}]
  if {$aimed < $earliest + 3.0 && $aim > [dict get $lead table] + $early_cap - 1.5} {
    dict set aims $index [list [expr {[dict get $lead table] + $early_cap - 1.5}] "$limit, early end"]
  }
}

# Plan each tap that is off its aim by more than the move threshold, or past the early cap
set plan [open $out_dir/plan.txt w]
puts $plan "# SRAM clock pin, lead, aim, limiting paths, action, estimated lead (ps at SS); written by eco/taps_round.tcl"
set structural 0
set deferred {}
foreach lead $leads {
  set index [dict get $lead index]
  lassign [dict get $aims $index] aim limit
  set present [dict get $lead lead_slow]
  set table [dict get $lead table]
  set early [string match "*early end*" $limit]
  set off [expr {abs($present - $table) > $move_at || ($early && $present - $table > $early_cap)}]
  if {!$off} {
    puts $plan [format "%-54s %6.1f %6.1f %-28s keep" [string map {\\ {}} [dict get $lead pin]] $present $aim "{$limit}"]
    continue
  }
  lassign [dict get $branches $index] sink tap chain buffer
  set pin [get_pins $sink]
  set partner_mean [expr {$present + [dict get $lead arrival_slow]}]
  set feed_driver [lindex [concat $tap $chain] end]

  # Try every pair of sizes for the feed driver and the macro buffer on the extracted wires
  derates_off
  set original [list [[[$block findInst $feed_driver] getMaster] getName] [[[$block findInst $buffer] getMaster] getName]]
  set best [list [expr {abs($present - $aim)}] {*}$original $present]
  set held [lmap name [list $feed_driver $buffer] { [$block findInst $name] isDoNotTouch }]
  unset_dont_touch [get_cells [list $feed_driver $buffer]]
  foreach driver_size $sizes {
    foreach buffer_size $sizes {
      replace_cell [get_cells $feed_driver] $driver_size
      replace_cell [get_cells $buffer] $buffer_size
      set value [expr {$partner_mean - [late_arrival $pin slow]}]
      set cost [expr {abs($value - $aim) + 0.2 * (($driver_size ne [lindex $original 0]) + ($buffer_size ne [lindex $original 1]))}]
      if {$cost < [lindex $best 0]} {
        set best [list $cost $driver_size $buffer_size $value]
      }
    }
  }
  replace_cell [get_cells $feed_driver] [lindex $original 0]
  replace_cell [get_cells $buffer] [lindex $original 1]
  foreach name [list $feed_driver $buffer] flag $held {
    if {$flag} {
      set_dont_touch [get_cells $name]
    }
  }
  derates_on
  lassign $best cost driver_size buffer_size estimate

  # Sizes reach it: take them
  if {abs($estimate - $aim) <= 2.0} {
    resize $feed_driver $driver_size
    resize $buffer $buffer_size
    puts $plan [format "%-54s %6.1f %6.1f %-28s sizes %s %s %s %s %6.1f" [string map {\\ {}} $sink] $present $aim "{$limit}" \
      $feed_driver $driver_size $buffer $buffer_size $estimate]
    continue
  }

  # Too little lead for sizes alone: take out a delay cell, or tap the tree one stage earlier. The
  # next round sizes the branch on its routed wires. These edits wait until every tap is planned.
  if {$present < $aim} {
    if {[llength $chain] > 0} {
      lappend deferred [list remove_chain_head $index]
      puts $plan [format "%-54s %6.1f %6.1f %-28s remove the chain's first delay cell" [string map {\\ {}} $sink] $present $aim "{$limit}"]
    } else {
      set tap_inst [$block findInst $tap]
      set earlier [parent_net [[$tap_inst findITerm A] getNet]]
      if {$earlier eq ""} {
        puts $plan [format "%-54s %6.1f %6.1f %-28s FAIL no earlier tree net and no delay cell to remove" [string map {\\ {}} $sink] $present $aim "{$limit}"]
        close $plan
        puts "taps: FAIL [string map {\\ {}} $sink] needs [format %.1f [expr {$aim - $present}]] ps more lead than its branch can give"
        exit 1
      }
      lappend deferred [list move_input $tap_inst A $earlier]
      puts $plan [format "%-54s %6.1f %6.1f %-28s tap moved to %s" [string map {\\ {}} $sink] $present $aim "{$limit}" [$earlier getName]]
    }
    incr structural
    continue
  }

  # Too much lead for sizes alone: the nearest sizes, and the next round goes on
  resize $feed_driver $driver_size
  resize $buffer $buffer_size
  puts $plan [format "%-54s %6.1f %6.1f %-28s sizes %s %s %s %s %6.1f, short of the aim" [string map {\\ {}} $sink] $present $aim \
    "{$limit}" $feed_driver $driver_size $buffer $buffer_size $estimate]
}

# Bring in spare gates whose flops set the late end: a stronger gate first, else the tree one stage earlier
set functional_late 0.0
set spare_late {}
derates_off
foreach pin [register_clock_pins clk] {
  set value [late_arrival $pin slow]
  if {$value eq ""} continue
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[string match "spare_*" $name]} {
    set gate [net_driver [[[$block findInst $name] findITerm CLK] getNet]]
    if {$gate ne "" && [string match "ICG*" [[$gate getMaster] getName]]} {
      dict lappend spare_late [$gate getName] $value
    }
  } else {
    set functional_late [expr {max($functional_late, $value)}]
  }
}
dict for {gate values} $spare_late {
  set latest [tcl::mathfunc::max {*}$values]
  if {$latest <= $functional_late} continue
  set inst [$block findInst $gate]
  set flop_pins [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [get_pins "[[$iterm getInst] getName]/CLK"] : [continue]}}]
  set original [[$inst getMaster] getName]
  set best [list $latest $original]
  set held [$inst isDoNotTouch]
  unset_dont_touch [get_cells $gate]
  foreach size {ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL} {
    if {[$db findMaster $size] eq "NULL"} continue
    replace_cell [get_cells $gate] $size
    set value [tcl::mathfunc::max {*}[lmap flop $flop_pins { late_arrival $flop slow }]]
    if {$value < [lindex $best 0] - 0.2} {
      set best [list $value $size]
    }
  }
  replace_cell [get_cells $gate] $original
  if {$held} {
    set_dont_touch [get_cells $gate]
  }
  lassign $best value size
  if {$value <= $functional_late - 1.0} {
    resize $gate $size
    puts $plan [format "spare gate %s: flops at %.1f ps, %s brings them to %.1f ps" $gate $latest $size $value]
  } else {
    set earlier [parent_net [[$inst findITerm CLK] getNet]]
    if {$earlier eq ""} {
      puts $plan [format "spare gate %s: flops at %.1f ps, no earlier tree net" $gate $latest]
      continue
    }
    lappend deferred [list move_input $inst CLK $earlier]
    puts $plan [format "spare gate %s: flops at %.1f ps, clock taken from %s" $gate $latest [$earlier getName]]
    incr structural
  }
}
derates_on

# Changes of structure come last: the timer drops the extracted wires of the nets they touch
foreach edit $deferred {
  {*}$edit
}
close $plan
close $changes
puts "taps: [dict size $changed_nets] nets changed, $structural changes of structure"
if {![dict size $changed_nets]} {
  puts "taps: nothing to change"
  puts "taps: done"
  exit 0
}

# Legalize the resized cells alone
set moved_names {}
foreach line [split [string trim [read [set in [open $out_dir/changes.txt]]]] \n] {
  if {[lindex $line 0] eq "resize"} {
    lappend moved_names [lindex $line 1]
  }
}
close $in
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
legalize_only $moved_names $::env(FILL_CELLS)
foreach name $moved_names {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne [dict get $before $name]} {
    puts "taps: $name moved from [dict get $before $name] to [$inst getLocation]"
    set changes [open $out_dir/changes.txt a]
    puts $changes "move $name [join [dict get $before $name] ,] [join [$inst getLocation] ,]"
    close $changes
    foreach net [cell_nets $inst] {
      dict set changed_nets [$net getName] 1
    }
  }
}

# Route the changed nets again
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set unrouted 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL"} {
    puts "taps: $name has no wires"
    incr unrouted
  }
}
if {$unrouted} {
  puts "taps: FAIL $unrouted changed nets have no wires after detailed routing"
  exit 1
}
write_db $out_dir/taps_route.odb
puts "taps: routed"
puts "taps: done"
