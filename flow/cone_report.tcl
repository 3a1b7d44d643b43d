# Failing cones and named paths

source [file join [file dirname [info script]] path_groups.tcl]
source [file join [file dirname [info script]] cone_parse.tcl]

# Return the bank of an endpoint: a register's name without its bit, or a macro's instance
proc bank_of {pin} {
  set name [regsub {/[^/]+$} $pin ""]
  set name [regsub {\$_.*$} $name ""]
  return [regsub {\[[0-9]+\]$} $name ""]
}

# Return the endpoints under a slack, with their slack, from an endpoint report of one group
proc failing_ends {scratch group bound} {
  return [parse_end_report [checks_text $scratch -path_delay max -digits 1 -path_group $group \
    -group_path_count 100000000 -slack_max $bound -format end]]
}

# Return the pins or ports of a list of endpoint names
proc endpoint_objects {names} {
  set found {}
  foreach name $names {
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    lappend found {*}$object
  }
  return $found
}

# Return the largest fanout and the summed wire delay of a full path report with fanout fields
proc path_loads {text} {
  set fanout 0
  foreach line [split $text \n] {
    if {[regexp {^\s+([0-9]+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ [\^v] } $line -> count]} {
      set fanout [expr {max($fanout, $count)}]
    }
  }
  return $fanout
}

# Return the distance in um between the start and end instances of a path
proc path_span {start end} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set points {}
  foreach name [list $start $end] {
    set owner [regsub {/[^/]+$} $name ""]
    set inst [$block findInst $owner]
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
      continue
    }
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      return 0.0
    }
    set box [$port getBBox]
    lappend points [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
  }
  lassign $points from to
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Name the main cause of a path's delay from its report
proc path_cause {path text span} {
  lassign [dict get $path largest] delay kind name cell
  if {[string match "fake*" $cell] && $kind eq "cell"} {
    return [format "SRAM access (%.0f ps)" $delay]
  }
  set fanout [path_loads $text]
  if {$fanout >= 16} {
    return "fan-out ($fanout)"
  }
  if {$span >= 100.0} {
    return [format "wire length (%.0f um across the rows)" $span]
  }
  return "logic depth ([dict get $path depth] cells)"
}

# Read the views, the layout, its constraints and parasitics
set folder $::env(CONE_DIR)
file mkdir $folder
foreach lib $::env(CONE_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [info script]] read_layout.tcl]

# A placed layout has no SPEF yet: its wires are estimated as the flow estimates them, with ideal clocks
if {$::env(CONE_SPEF) eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(CONE_SDC)
  estimate_parasitics -placement
} else {
  read_parasitics $::env(CONE_SPEF)
  set ::clock_tree_built 1
  source $::env(CONE_SDC)
  read_parasitics $::env(CONE_SPEF)
}
define_path_groups
set scratch $folder/scratch.rpt
set cone_limit 20
puts "cones: [file tail $::env(LAYOUT)] with [file tail $::env(CONE_SPEF)] and [file tail $::env(CONE_SDC)]"

# Group the failing setup endpoints of each group into cones by end bank and start bank
set out [open $folder/cones.csv w]
puts $out "group,worst slack (ps),failing endpoints,cone start,cone end,endpoints,cells in the worst endpoint's fan-in,depth,slack (ps),cause"
foreach group [dict keys $::path_groups] {
  set text [checks_text $scratch -path_delay max -digits 1 -path_group $group -group_path_count 1]
  set worst [parse_path_report $text]
  if {![dict size $worst]} {
    puts $out "$group,,0,,,,,,,"
    continue
  }
  set ends [failing_ends $scratch $group 0]
  puts "cones: $group worst [dict get $worst slack] ps, [llength $ends] endpoints fail"
  if {![llength $ends]} {
    puts $out "$group,[dict get $worst slack],0,,,,,,,"
    continue
  }
  set banks [dict create]
  set worst_of [dict create]
  set worst_pin [dict create]
  foreach end $ends {
    lassign $end pin slack
    set bank [bank_of $pin]
    dict lappend banks $bank $pin
    if {![dict exists $worst_of $bank] || $slack < [dict get $worst_of $bank]} {
      dict set worst_of $bank $slack
      dict set worst_pin $bank $pin
    }
  }

  # Report the worst banks, each by its worst endpoint, and count the rest
  set order [lsort -real -stride 2 -index 1 $worst_of]
  set listed 0
  set first 1
  foreach {bank slack} $order {
    if {$listed == $::cone_limit} {
      puts $out ",,,[expr {[dict size $banks] - $listed}] further cones not listed,,,,,,"
      break
    }
    set pins [endpoint_objects [dict get $banks $bank]]
    set end_pin [endpoint_objects [list [dict get $worst_pin $bank]]]
    if {[llength $end_pin] != 1 || [llength $pins] != [llength [dict get $banks $bank]]} {
      error "the endpoints of cone $bank are not found by name"
    }
    set text [checks_text $scratch -path_delay max -digits 1 -to $end_pin -fields {slew cap fanout input_pin}]
    lassign [worst_path $text] path text
    set start [dict get $path startpoint]
    set span [path_span $start [dict get $path endpoint]]
    set cone [llength [get_fanin -to $end_pin -only_cells -flat]]
    set head [expr {$first ? "$group,[dict get $worst slack],[llength $ends]" : ",,"}]
    puts $out "$head,[bank_of $start/x],$bank,[llength $pins],$cone,[dict get $path depth],[dict get $path slack],[path_cause $path $text $span]"
    set first 0
    incr listed
  }
}
close $out

# Report the named paths, each given as a name and a command that returns its report options
source $::env(CONE_NAMED)
set out [open $folder/named.csv w]
puts $out "path,start,end,depth,setup slack (ps),cause"
foreach {name options} $::named_paths {
  puts "cones: timing $name"
  set text [checks_text $scratch -path_delay max -digits 1 {*}[uplevel #0 $options] -fields {slew cap fanout input_pin}]
  lassign [worst_path $text] path text
  if {![dict size $path]} {
    error "named path '$name' matches no path"
  }
  set span [path_span [dict get $path startpoint] [dict get $path endpoint]]
  puts $out "$name,[dict get $path startpoint],[dict get $path endpoint],[dict get $path depth],[dict get $path slack],[path_cause $path $text $span]"
  puts "cones: $name [dict get $path slack] ps"
}
close $out
puts "cones: done"
exit 0
