# Recovery timing session

# One mode at one corner, as sign-off times them. The session reads the release layout and its
# parasitics, applies the hold buffers removed and the cells swapped so far, and then either finds
# the removed buffers that a hold path still needs (ECO_TASK hold) or swaps cells to RVT within the
# setup guard band (ECO_TASK swap).
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set task $::env(ECO_TASK)
set out_dir $::env(ECO_OUT)
file mkdir $out_dir
set tag "${mode}_${corner}"

# Read the corner's views, the layout, its parasitics and constraints
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
source $::env(PROJECT_DIR)/flow/read_layout.tcl
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
  read_lef $::env(ECO_RVT_LEF)
}
source $::env(PROJECT_DIR)/flow/path_groups.tcl
if {![file exists $::env(ECO_SPEF)]} {
  puts "eco: FAIL no parasitics at $::env(ECO_SPEF)"
  exit 1
}
read_parasitics $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(ECO_SDC)
read_parasitics $::env(ECO_SPEF)
puts "eco: $task in $mode mode at $corner, [file tail $layout] with [file tail $::env(ECO_SPEF)]"

set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_target $::env(ECO_SETUP_TARGET)

# Endpoints that a routed layout of an earlier round found under the margin get a larger one
set watch {}
set bound $hold_margin
if {[info exists ::env(ECO_WATCH)] && $::env(ECO_WATCH) ne "" && [file exists $::env(ECO_WATCH)]} {
  set in [open $::env(ECO_WATCH)]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line endpoint margin
    dict set watch $endpoint $margin
    set bound [expr {max($bound, $margin)}]
  }
  close $in
}

# Return endpoint => worst slack (ps) of the paths under a slack bound
proc failing_endpoints {delay bound} {
  set result {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $bound -group_path_count 1000000 \
    -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    set name [get_full_name [$path_end endpoint]]
    if {![dict exists $result $name] || $slack < [dict get $result $name]} {
      dict set result $name $slack
    }
  }
  return $result
}

# Return the worst slack (ps) of a check over the whole design
proc worst_slack {delay} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Check a finished layout as it is: every hold endpoint under the bound, and the worst setup
if {$task eq "check"} {
  set out [open $out_dir/check_$tag.txt w]
  puts $out [format "# worst setup %.1f ps, worst hold %.1f ps" [worst_slack max] [worst_slack min]]
  dict for {endpoint slack} [failing_endpoints min $::env(ECO_CHECK_BOUND)] {
    puts $out [format "%s %.2f" $endpoint $slack]
  }
  close $out
  puts [format "eco: check of %s at %s, worst setup %.1f ps, worst hold %.1f ps" $mode $corner \
    [worst_slack max] [worst_slack min]]
  puts "eco: done"
  exit 0
}

# Take the hold paths below the margin before any change
set base_hold [failing_endpoints min $bound]
puts [format "eco: before, hold worst %.1f ps, %d endpoints under %s ps, %d endpoints watched" [worst_slack min] \
  [dict size $base_hold] $bound [dict size $watch]]

# Swap the cells listed so far
set swapped {}
if {$::env(ECO_SWAP) ne "" && [file exists $::env(ECO_SWAP)]} {
  set in [open $::env(ECO_SWAP)]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      puts "eco: FAIL cannot swap $name to $master_name"
      exit 1
    }
    dict set swapped $name [[$inst getMaster] getName]
    $inst swapMaster $master
  }
  close $in
}
puts "eco: [dict size $swapped] cells swapped"

# Return the hold buffers of the layout, leaving out any that drives a port
proc hold_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(HOLD_BUFFER_NAMES) [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    lappend names [$inst getName]
  }
  return $names
}

# Remove the listed hold buffers: their loads join the buffer's input net. Each load pin keeps the
# buffers that it passed, so that a failing path names them.
set removing {}
if {$::env(ECO_REMOVE) eq "all"} {
  set removing [hold_buffers]
} elseif {$::env(ECO_REMOVE) ne ""} {
  set in [open $::env(ECO_REMOVE)]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lappend removing [lindex $line 0]
  }
  close $in
}
# Take each buffer's own delay at this corner before it goes
set delay_of {}
foreach name $removing {
  set rise [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
  set fall [expr {[get_property [get_pins $name/Y] arrival_min_fall] - [get_property [get_pins $name/A] arrival_min_fall]}]
  dict set delay_of $name [expr {max(0.0, min($rise, $fall))}]
}

set passed {}
foreach name $removing {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco: FAIL no hold buffer $name"
    exit 1
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set upstream {}
  set input_pin [string map {\\ {}} [[$inst findITerm A] getName]]
  if {[dict exists $passed $input_pin]} {
    set upstream [dict get $passed $input_pin]
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    set pin [string map {\\ {}} [$iterm getName]]
    set through [concat $name $upstream]
    if {[dict exists $passed $pin]} {
      set through [concat [dict get $passed $pin] $through]
    }
    dict set passed $pin $through
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
puts "eco: [llength $removing] hold buffers removed"
set out [open $out_dir/removed_$tag.txt w]
foreach name $removing {
  puts $out $name
}
close $out

# Return the removed buffers on a path, from its load pins
proc removed_on {path_end} {
  set found {}
  foreach point [$path_end points] {
    set name [string map {\\ {}} [get_full_name [$point pin]]]
    if {[dict exists $::passed $name]} {
      lappend found {*}[dict get $::passed $name]
    }
  }
  return [lsort -unique $found]
}

if {$task eq "hold"} {
  # Keep every removed buffer on a hold path that fell under the margin and under its slack before
  set keep {}
  set failing 0
  set worst ""
  foreach path_end [find_timing_paths -path_delay min -slack_max $bound -group_path_count 1000000 \
    -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    set name [get_full_name [$path_end endpoint]]
    set margin $hold_margin
    if {[dict exists $watch $name]} {
      set margin [dict get $watch $name]
    }
    if {$slack >= $margin} continue
    if {[dict exists $base_hold $name] && $slack >= [dict get $base_hold $name] - 0.05} continue
    incr failing
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set on_path [removed_on $path_end]
    if {![llength $on_path]} {
      puts [format "eco: hold %.1f ps at %s with no removed buffer on its path" $slack $name]
    }

    # Keep back the slowest removed buffers on the path until their delays cover its deficit
    set target $margin
    if {[dict exists $base_hold $name]} {
      set target [expr {min($margin, [dict get $base_hold $name])}]
    }
    set deficit [expr {$target - $slack + 1.0}]
    set ordered [lsort -real -decreasing -index 1 [lmap buffer $on_path { list $buffer [dict get $delay_of $buffer] }]]
    foreach entry $ordered {
      lassign $entry buffer delay
      if {[dict exists $keep $buffer]} {
        set deficit [expr {$deficit - $delay}]
      }
    }
    foreach entry $ordered {
      lassign $entry buffer delay
      if {$deficit <= 0} break
      if {[dict exists $keep $buffer]} continue
      dict set keep $buffer 1
      set deficit [expr {$deficit - $delay}]
    }
  }
  # List the remaining hold buffers whose worst path would still meet the margin without them
  set may_go {}
  foreach name [hold_buffers] {
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set rise [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    set fall [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
    set delay [expr {max($rise, $fall)}]
    if {[get_property $output slack_min] - $delay >= $hold_margin + 2.0} {
      lappend may_go $name
    }
  }
  set out [open $out_dir/may_go_$tag.txt w]
  puts $out [join $may_go \n]
  close $out

  set out [open $out_dir/keep_$tag.txt w]
  foreach buffer [dict keys $keep] {
    puts $out $buffer
  }
  close $out
  set summary [format "eco: %s at %s, hold worst %.1f ps, setup worst %.1f ps, %d hold endpoints made worse under %s ps, %d removed buffers kept" \
    $mode $corner [worst_slack min] [worst_slack max] $failing $hold_margin [dict size $keep]]
  puts $summary
  set out [open $out_dir/summary_$tag.txt w]
  puts $out $summary
  close $out
  set out [open $out_dir/failing_$tag.txt w]
  puts $out $failing
  close $out
}

if {$task eq "swap"} {
  # Return the RVT twin of a cell, or nothing for cells that stay
  proc rvt_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem]} {
      return ""
    }
    return [[ord::get_db] findMaster ${stem}R]
  }

  # Find the clock network: every cell that a clock reaches before a register's clock pin
  set clock_cells {}
  set nets {}
  foreach port {clk reg_clk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $clock_cells [$inst getName]]} continue
        if {[regexp {^(BUF|INV|CKINV|ICG|HB)} [$master getName]]} {
          dict set clock_cells [$inst getName] 1
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  puts "eco: [dict size $clock_cells] cells on the clock network stay as they are"

  # Return the pins that break a slew or capacitance limit, from the timer's own report
  proc electrical_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
      set first [lindex [regexp -inline {\S+} $line] 0]
      if {$first ne "" && [llength [get_pins -quiet $first]]} {
        lappend pins $first
      }
    }
    return [lsort -unique $pins]
  }

  puts "eco: [llength [electrical_violators]] pins over a slew or capacitance limit before the swap"

  # Swap every other logic cell and flop to RVT
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $clock_cells $name] || [string match "macro_clock_*" $name] || [$inst isDoNotTouch]} continue
    if {[physical_only [$inst getMaster]] || [regexp {^(TIE|FILL|DECAP|TAP)} [[$inst getMaster] getName]]} continue
    set twin [rvt_twin $inst]
    if {$twin eq "" || $twin eq "NULL"} continue
    dict set candidates $name [[$inst getMaster] getName]
    $inst swapMaster $twin
  }
  puts "eco: [dict size $candidates] cells swapped to RVT"

  # Give back the original cell on paths under the setup target, largest arcs first, until the
  # estimated gain covers the path's deficit; from the tenth round on, every swapped cell on the path
  for {set round 1} {$round <= 30} {incr round} {
    set reverted 0
    set paths [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 1000000 \
      -endpoint_path_count 1]
    if {![llength $paths]} break
    foreach path_end $paths {
      set deficit [expr {$setup_target - [$path_end slack] * 1e12}]
      set arcs {}
      set previous ""
      foreach point [$path_end points] {
        set pin [$point pin]
        set arrival [expr {[$point arrival] * 1e12}]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set inst_name [get_full_name [$pin instance]]
          if {[dict exists $candidates $inst_name]} {
            lappend arcs [list $inst_name [expr {$arrival - $previous}]]
          }
        }
        set previous $arrival
      }
      set gained 0.0
      foreach arc [lsort -real -decreasing -index 1 $arcs] {
        lassign $arc inst_name delay
        if {$round < 10 && $gained >= $deficit} break
        if {![dict exists $candidates $inst_name]} continue
        set inst [$block findInst $inst_name]
        $inst swapMaster [[ord::get_db] findMaster [dict get $candidates $inst_name]]
        dict unset candidates $inst_name
        set gained [expr {$gained + 0.3 * $delay}]
        incr reverted
      }
    }
    puts [format "eco: swap round %d, %d paths under %s ps, %d cells given back" $round [llength $paths] \
      $setup_target $reverted]
    if {$reverted == 0} break
  }

  # Give back the drivers of nets that now break a slew or capacitance limit
  for {set round 1} {$round <= 5} {incr round} {
    set reverted 0
    foreach pin [electrical_violators] {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
        set inst_name [get_full_name [$driver instance]]
        if {[dict exists $candidates $inst_name]} {
          set inst [$block findInst $inst_name]
          $inst swapMaster [[ord::get_db] findMaster [dict get $candidates $inst_name]]
          dict unset candidates $inst_name
          incr reverted
        }
      }
    }
    puts "eco: electrical round $round, $reverted drivers given back"
    if {$reverted == 0} break
  }
  puts "eco: [llength [electrical_violators]] pins over a slew or capacitance limit\
    (slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count])"

  set out [open $out_dir/swap.txt w]
  puts $out "# instance new_master old_master"
  foreach name [lsort [dict keys $candidates]] {
    set inst [$block findInst $name]
    puts $out "$name [[$inst getMaster] getName] [dict get $candidates $name]"
  }
  close $out
  set summary [format "eco: %s at %s, %d cells swapped to RVT, setup worst %.1f ps, hold worst %.1f ps" \
    $mode $corner [dict size $candidates] [worst_slack max] [worst_slack min]]
  puts $summary
  set out [open $out_dir/summary_swap.txt w]
  puts $out $summary
  close $out
}
puts "eco: done"
