# Release 1.2 ECO timing session

# One mode at one corner, as sign-off times them, with the SRAMs' derived timing views. The session
# reads the release 1.1 layout and its parasitics, puts in the delay cells listed so far, and then
# lists the hold endpoints that are still short of their margin (ECO_TASK list), or times a finished
# layout as it is (ECO_TASK check).
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set task $::env(ECO_TASK)
set out_dir $::env(ECO_OUT)
file mkdir $out_dir
set tag "${mode}_${corner}"
source $::env(PROJECT_DIR)/eco/eco2_common.tcl

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
source $::env(PROJECT_DIR)/flow/read_layout.tcl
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

# Endpoints that a routed layout found short get a larger margin of their own
set watch {}
foreach row [read_list $::env(ECO_WATCH)] {
  lassign $row endpoint margin
  dict set watch $endpoint $margin
}

# Return endpoint => worst slack (ps) of the paths under a slack bound
proc failing_endpoints {delay bound} {
  set result {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $bound -group_path_count 1000000 \
    -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    set name [get_full_name [$path_end pin]]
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

# Put in the delay cells listed so far
lassign [insert_delays [read_list $::env(ECO_INSERT)] $::env(ECO_BUFFER) $::env(ECO_PREFIX)] changed cells pins
puts "eco: [llength $cells] delay cells put in before [llength $pins] pins"

# The delay of one cell at this corner, as the chains give it: the smallest, and the mean. A cell
# that no clocked path reaches in this mode (after a spare flop, whose gate is closed) gives none.
set delays {}
foreach name $cells {
  set times {}
  foreach pin {Y A} {
    foreach edge {rise fall} {
      set time [get_property [get_pins $name/$pin] arrival_min_$edge]
      if {![string is double -strict $time] || abs($time) > 1e9} {
        set times {}
        break
      }
      lappend times $time
    }
    if {![llength $times]} break
  }
  if {[llength $times] != 4} continue
  lassign $times y_rise y_fall a_rise a_fall
  lappend delays [expr {min($y_rise - $a_rise, $y_fall - $a_fall)}]
}
if {[llength $delays]} {
  set smallest [tcl::mathfunc::min {*}$delays]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
} else {
  set smallest ""
  set mean ""
}

# The hold endpoints still short of their margin; each gets the cells that its deficit needs
set bound $hold_margin
foreach margin [dict values $watch] {
  set bound [expr {max($bound, $margin)}]
}
set short 0
set out [open $out_dir/short_$tag.txt w]
puts $out "# endpoint slack_ps margin_ps macro_or_cell"
dict for {endpoint slack} [failing_endpoints min $bound] {
  set margin $hold_margin
  if {[dict exists $watch $endpoint]} {
    set margin [dict get $watch $endpoint]
  }
  if {$slack >= $margin} continue

  # Keep a port to the flow's repair margin: the stage's larger margin covers the stray of its own
  # delay cells, and no delay cell goes before a port
  if {[string first / $endpoint] < 0} {
    if {$slack >= $::env(ECO_REPAIR_MARGIN)} {
      puts [format "eco: port %s at %.2f ps, within the flow's %s ps and left as it is" $endpoint $slack \
        $::env(ECO_REPAIR_MARGIN)]
      continue
    }
    puts "eco: FAIL hold at the port $endpoint, which no delay cell can mend"
    exit 1
  }
  set iterm [find_iterm $endpoint]
  if {$iterm eq "NULL"} {
    puts "eco: FAIL no pin $endpoint in the layout"
    exit 1
  }
  set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "cell"}]
  puts $out [format "%s %.2f %.1f %s" $endpoint $slack $margin $kind]
  incr short
}
close $out

set summary [format "eco: %s at %s, %d delay cells (one gives %s ps, %s on average), hold worst %.1f ps, setup worst %.1f ps, %d endpoints short of the margin" \
  $mode $corner [llength $cells] [expr {$smallest eq "" ? "-" : [format %.1f $smallest]}] \
  [expr {$mean eq "" ? "-" : [format %.1f $mean]}] [worst_slack min] [worst_slack max] $short]
puts $summary
set out [open $out_dir/summary_$tag.txt w]
puts $out $summary
puts $out "delay_min [expr {$smallest eq "" ? "-" : $smallest}]"
puts $out "setup_worst [worst_slack max]"
close $out
puts "eco: done"
