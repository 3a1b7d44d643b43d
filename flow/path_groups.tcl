# Path groups and their worst paths

# Return the full names of a list of objects
proc full_names {objects} {
  return [lmap object $objects { get_full_name $object }]
}

# Return the pins of some cells whose library pin has one of the given names
proc cell_pins {cells names} {
  set pins {}
  if {![llength $cells]} {
    return $pins
  }
  foreach name $names {
    lappend pins {*}[get_pins -quiet -of_objects $cells -filter "lib_pin_name == $name"]
  }
  return $pins
}

# Return the ports of a list that are not in another
proc other_ports {ports others} {
  set names [full_names $others]
  return [lmap port $ports {
    if {[get_full_name $port] in $names} continue
    set port
  }]
}

# Put paths into a group and keep the definition, so that the group can be taken out again. A group
# whose start or end points match nothing is an error, because its class would then vanish from the
# reports without a word.
proc add_path_group {name description from to} {
  if {![llength $from]} {
    error "path group $name: its start points match nothing"
  }
  if {![llength $to]} {
    error "path group $name: its end points match nothing"
  }
  group_path -name $name -from $from -to $to
  lappend ::path_group_definitions [list $from $to]
  if {![dict exists $::path_groups $name]} {
    dict set ::path_groups $name $description
  }
}

# Define one group for each class of path, with disjoint start and end points, so that a class with
# much slack is never hidden behind another. Paths that fall in none stay in the timer's own groups,
# which the reports list as the rest.
proc define_path_groups {} {
  if {[info exists ::path_groups]} {
    return
  }
  set ::path_groups {}
  set ::path_group_definitions {}

  # Sort the registers of each clock into flops and SRAM macros
  set macros {}
  foreach clock {clk reg_clk} {
    set flops($clock) {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend macros $cell
      } else {
        lappend flops($clock) $cell
      }
    }
  }
  set macros [lsort -unique $macros]

  # Sort the clock gates by the clock at their clock pin
  set gates(clk) {}
  set gates(reg_clk) {}
  foreach cell [get_cells -quiet -filter "ref_name =~ ICG*"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    foreach clock [full_names [get_property $pin clocks]] {
      if {$clock in {clk reg_clk}} {
        lappend gates($clock) $cell
      }
    }
  }

  # Register ends: flop data pins and clock gate enables, scan inputs apart
  foreach clock {clk reg_clk} {
    set data($clock) [concat [cell_pins $flops($clock) D] [cell_pins $gates($clock) ENA]]
    set scan($clock) [cell_pins $flops($clock) SI]
  }
  set macro_inputs {}
  if {[llength $macros]} {
    foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend macro_inputs $pin
      }
    }
  }

  # Ports: functional data ports and scan ports
  set scan_inputs [get_ports -quiet {scan_in[*]}]
  set scan_outputs [get_ports -quiet {scan_out[*]}]
  set inputs [other_ports [all_inputs -no_clocks] $scan_inputs]
  set outputs [other_ports [all_outputs] $scan_outputs]
  set all_flops [concat $flops(clk) $flops(reg_clk)]

  # Functional paths
  add_path_group in2reg "input to register" $inputs [concat $data(clk) $data(reg_clk)]
  add_path_group reg2reg "register to register" $flops(clk) $data(clk)
  add_path_group reg2reg "register to register" $flops(reg_clk) $data(reg_clk)
  add_path_group reg2out "register to output" $all_flops $outputs
  add_path_group sram2reg "SRAM read data to register" $macros $data(clk)
  add_path_group reg2sram "register to SRAM inputs" $flops(clk) $macro_inputs
  add_path_group sram2sram "SRAM read data to SRAM inputs" $macros $macro_inputs

  # Register port crossing, both directions
  add_path_group reg_clk2clk "crossing from reg_clk to clk" $flops(reg_clk) [concat $data(clk) $macro_inputs]
  add_path_group clk2reg_clk "crossing from clk to reg_clk" [concat $flops(clk) $macros] $data(reg_clk)

  # Scan chains
  set scan_ends [concat $scan(clk) $scan(reg_clk)]
  add_path_group scan_in "scan input to first flop" $scan_inputs $scan_ends
  add_path_group scan_shift "flop to flop through scan input" $all_flops $scan_ends
  add_path_group scan_out "last flop to scan output" $all_flops $scan_outputs

  foreach name [dict keys $::path_groups] {
    if {![sta::is_path_group_name $name]} {
      error "path group $name was not defined"
    }
  }
  puts "paths: [dict size $::path_groups] path groups, [llength $all_flops] flops, [llength $macros] SRAM macros,\
    [llength $gates(clk)] + [llength $gates(reg_clk)] clock gates"
}

# Take the groups out again, so that the stage's saved constraints do not carry them on
proc remove_path_groups {} {
  if {![info exists ::path_groups]} {
    return
  }
  foreach definition $::path_group_definitions {
    lassign $definition from to
    unset_path_exceptions -from $from -to $to
  }
  unset ::path_groups ::path_group_definitions
}

# Return a pin's instance, or the port itself
proc pin_owner {pin cell} {
  if {$cell in {in out}} {
    return $pin
  }
  return [string range $pin 0 [expr {[string last / $pin] - 1}]]
}

# Parse one full path report. Every line must be known, so that a changed report format stops the
# script rather than giving a wrong table. Return an empty dict where the group has no path.
proc parse_path_report {text {scene ""}} {
  set plain {
    {clock network delay (propagated)} {clock network delay (ideal)} {clock uncertainty}
    {clock reconvergence pessimism} {library setup time} {library hold time} {clock gating setup time}
    {clock gating hold time} {output external delay} {max_delay} {min_delay} {data arrival time}
    {data required time} {slack (MET)} {slack (VIOLATED)}
  }
  set path {}
  set rows {}
  set section header
  foreach line [split $text \n] {
    set trimmed [string trim $line]
    if {$trimmed eq "" || [regexp {^-+$} $trimmed]} continue
    if {$trimmed eq "No paths found."} {
      return {}
    }
    if {[regexp {^(Startpoint|Endpoint): (\S+)} $line -> key name]} {
      dict set path [string tolower $key] $name
      continue
    }
    if {[regexp {^Path Group: (.+)$} $line -> group]} {
      dict set path group $group
      continue
    }
    if {[regexp {^Path Type: (max|min)$} $line]} continue
    if {[regexp {^Corner: (\S+)$} $line -> corner]} {
      if {$corner ne $scene} {
        error "asked for scene '$scene', the report gives corner $corner"
      }
      continue
    }
    if {[regexp {^\s+\(.*\)$} $line] && $section eq "header"} continue
    if {[regexp {^(Fanout\s+)?(Cap\s+)?(Slew\s+)?Delay\s+Time\s+Description$} $trimmed]} {
      set section arrival
      continue
    }

    # Split a row into its leading numbers and its description
    set numbers {}
    set words [regexp -all -inline {\S+} $trimmed]
    while {[llength $words] && [string is double -strict [lindex $words 0]]} {
      set words [lassign $words number]
      lappend numbers $number
    }
    set description [join $words " "]
    if {![llength $numbers]} {
      error "unparsed report line: $line"
    }
    if {[regexp {^([\^v]) (\S+) \((.+)\)$} $description -> edge pin cell]} {
      if {$section eq "arrival"} {
        if {[llength $numbers] < 2} {
          error "unparsed report line: $line"
        }
        lappend rows [list [lindex $numbers end-1] $pin $cell]
      }
      continue
    }
    if {[regexp {^[\^v] input external delay$} $description] ||
        [regexp {^clock \S+ \((rise|fall) edge\)$} $description] || $description in $plain} {
      if {$description eq "data arrival time"} {
        set section required
      }
      if {[string match "slack *" $description]} {
        dict set path slack [lindex $numbers end]
      }
      continue
    }
    error "unparsed report line: $line"
  }
  foreach key {startpoint endpoint group slack} {
    if {![dict exists $path $key]} {
      error "the report has no $key"
    }
  }
  if {![llength $rows]} {
    error "the report of [dict get $path endpoint] has no data path"
  }

  # Count the cells between start and end, and find the largest single delay. A row on the same
  # instance as the row before is a cell arc; any other row is the wire into its pin.
  set start [dict get $path startpoint]
  set end [dict get $path endpoint]
  set depth 0
  set largest {}
  set largest_delay -1e30
  set previous ""
  foreach row $rows {
    lassign $row delay pin cell
    set owner [pin_owner $pin $cell]
    if {$cell eq "in"} {
      set what [list input $pin]
    } elseif {$owner eq $previous} {
      set what [list cell $owner $cell]
      if {$owner ne $start && $owner ne $end} {
        incr depth
      }
    } elseif {$previous eq ""} {
      set what {}
    } else {
      set what [list wire $pin]
    }
    if {[llength $what] && $delay > $largest_delay} {
      set largest_delay $delay
      set largest $what
    }
    set previous $owner
  }
  dict set path depth $depth
  dict set path largest [list $largest_delay {*}$largest]
  return $path
}

# Count the endpoints whose slack is below the margin, from an endpoint report of one group or all
proc count_near_ends {text margin {group ""}} {
  set count 0
  foreach line [split $text \n] {
    set trimmed [string trim $line]
    if {$trimmed eq "" || [regexp {^-+$} $trimmed] || $trimmed eq "No paths found."} continue
    if {[regexp {^(max_delay/setup|min_delay/hold) group (.+)$} $trimmed -> kind name]} {
      if {$group ne "" && $name ne $group} {
        error "asked for the endpoints of group $group, the report gives group $name"
      }
      continue
    }
    if {[regexp {^Required\s+Actual$} $trimmed] || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $trimmed]} continue
    if {[regexp {^\S+ \(.+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $trimmed \
          -> required actual slack]} {
      if {$slack < $margin} {
        incr count
      }
      continue
    }
    error "unparsed endpoint line: $line"
  }
  return $count
}

# Return the text of a timing report, written through a scratch file. A timer may write its warnings
# into the report; each is printed once and taken out, and an error stops the report.
proc checks_text {scratch args} {
  report_checks {*}$args > $scratch
  set in [open $scratch r]
  set text [read $in]
  close $in
  file delete $scratch
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\[(WARNING|INFO) [A-Z]+-[0-9]+\]} $line]} {
      if {![info exists ::path_messages($line)]} {
        set ::path_messages($line) 1
        puts "paths: the timer says: $line"
      }
      continue
    }
    if {[regexp {^\[ERROR } $line]} {
      error "the timer failed: $line"
    }
    lappend lines $line
  }
  return [join $lines \n]
}

# Report the worst path of each group for setup or hold. Return one row per group (group,
# description, startpoint, endpoint, depth, slack, largest delay and endpoints under the margin) and
# the text of the paths. The timer's own groups follow as the rest, where any path is left in them.
proc report_path_groups {check scratch {scene ""}} {
  set side [dict get {setup max hold min} $check]
  set margin 50
  set options [list -path_delay $side -digits 1]
  if {$scene ne ""} {
    lappend options -scenes $scene
  }

  # Find the timer's own groups that still hold paths
  set text [checks_text $scratch {*}$options -group_path_count 1 -format end]
  count_near_ends $text $margin
  set rest {}
  foreach line [split $text \n] {
    if {[regexp {^(max_delay/setup|min_delay/hold) group (.+)$} [string trim $line] -> kind group] &&
        ![dict exists $::path_groups $group]} {
      lappend rest $group
    }
  }

  set rows {}
  set paths ""
  foreach group [concat [dict keys $::path_groups] $rest] {
    if {![sta::is_path_group_name $group]} {
      error "path group $group does not exist"
    }
    set description [expr {[dict exists $::path_groups $group] ? [dict get $::path_groups $group] : "rest"}]
    set text [checks_text $scratch {*}$options -path_group $group -group_path_count 1 \
      -fields {slew cap fanout input_pin}]
    set path [parse_path_report $text $scene]
    append paths "Group $group ($description), worst $check path\n$text\n"
    if {![dict size $path]} {
      lappend rows [list $group $description "" "" "" "" "" 0]
      continue
    }
    if {[dict get $path group] ne $group} {
      error "asked for group $group, the report gives [dict get $path group]"
    }
    set ends [checks_text $scratch {*}$options -path_group $group -group_path_count 100000000 \
      -slack_max $margin -format end]
    lappend rows [list $group $description [dict get $path startpoint] [dict get $path endpoint] \
      [dict get $path depth] [dict get $path slack] [dict get $path largest] [count_near_ends $ends $margin $group]]
  }
  return [list $rows $paths]
}

# Describe the largest delay of a path, with its names as literals for reStructuredText if asked
proc describe_largest {largest {literal 0}} {
  lassign $largest delay kind name cell
  if {$literal} {
    set name "``$name``"
    set cell "``$cell``"
  }
  switch $kind {
    cell {
      return [format "%.1f in %s %s" $delay $cell $name]
    }
    wire {
      return [format "%.1f on the wire to %s" $delay $name]
    }
    input {
      return [format "%.1f in the drive of %s" $delay $name]
    }
  }
  error "no delay found on the data path"
}

# Print a summary line for each group and return the lines
proc print_path_rows {label rows} {
  set lines [list "$label: worst path of each group (ps), and endpoints with less than 50 ps"]
  foreach row $rows {
    lassign $row group description start end depth slack largest near
    if {$start eq ""} {
      lappend lines [format "  %-12s no path" $group]
    } else {
      lappend lines [format "  %-12s slack %8.1f  depth %3d  ends<50 %6d  %s -> %s  largest: %s" \
        $group $slack $depth $near $start $end [describe_largest $largest]]
    }
  }
  foreach line $lines {
    puts "paths: $line"
  }
  return $lines
}

# Write the rows of a check as a reStructuredText table, one line a group
proc write_path_table {file title rows} {
  set out [open $file w]
  puts $out $title
  puts $out [string repeat - [string length $title]]
  puts $out ""
  puts $out ".. csv-table::"
  puts $out "   :header: group, startpoint, endpoint, depth, slack (ps), largest contributor (ps), endpoints under 50 ps"
  puts $out ""
  foreach row $rows {
    lassign $row group description start end depth slack largest near
    if {$start eq ""} {
      set cells [list "$description (``$group``)" "no path" -- -- -- -- 0]
    } else {
      set cells [list "$description (``$group``)" "``$start``" "``$end``" $depth \
        [format %.1f $slack] [describe_largest $largest 1] $near]
    }
    puts $out "   [join [lmap cell $cells { string cat \" [string map {\" \"\"} $cell] \" }] {, }]"
  }
  puts $out ""
  close $out
}

# Write the worst setup path of each group at SS and the worst hold path at FF and SS, for a stage of
# the flow. The groups are taken out again afterwards, so that the stage's saved constraints, which
# the next stage reads, do not carry them.
proc stage_path_report {stage} {
  set reports $::env(REPORTS_DIR)
  define_path_groups
  foreach {check scenes} {setup slow hold {fast slow}} {
    set summary {}
    set paths ""
    foreach scene $scenes {
      lassign [report_path_groups $check $reports/${stage}_paths.part $scene] rows text
      lappend summary {*}[print_path_rows "$stage $check at $scene" $rows] ""
      append paths $text
    }
    set out [open $reports/${stage}_${check}_paths.rpt w]
    puts $out [join $summary \n]
    puts -nonewline $out $paths
    close $out
  }
  remove_path_groups
}

# Read a SPEF file. Names in this design hold slashes of their own, so a timer that splits names at
# its path divider takes the file's own divider while it reads.
proc read_parasitics {file} {
  if {[info commands sta::set_path_divider] eq ""} {
    read_spef $file
    return
  }
  set in [open $file r]
  set divider /
  while {[gets $in line] >= 0 && ![string match "\*NAME_MAP*" $line]} {
    regexp {^\*DIVIDER (\S)} $line -> divider
  }
  close $in
  sta::set_path_divider $divider
  read_spef $file
  sta::set_path_divider /
}

# Report one mode at one corner of a finished layout
proc report_finished_layout {} {
  set mode $::env(PATHS_MODE)
  set corner $::env(PATHS_CORNER)
  set spef $::env(PATHS_SPEF)
  set folder $::env(PATHS_DIR)
  foreach needed [concat $::env(PATHS_LIBS) $spef $::env(PATHS_SDC)] {
    if {![file exists $needed]} {
      error "$needed does not exist"
    }
  }
  file mkdir $folder

  # Read the corner's views, the layout, its constraints and parasitics. The parasitics are read
  # before the constraints too, so that the port budgets' reference register is chosen on them.
  foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
  }
  source [file join [file dirname [info script]] read_layout.tcl]
  read_parasitics $spef
  set ::clock_tree_built 1
  source $::env(PATHS_SDC)
  read_parasitics $spef
  puts "paths: $mode at $corner, [file tail $::env(LAYOUT)] with [file tail $spef]"

  define_path_groups
  foreach check $::env(PATHS_CHECKS) {
    set name ${mode}_${corner}_${check}
    lassign [report_path_groups $check $folder/$name.part] rows paths
    set summary [print_path_rows "$mode $check at $corner" $rows]
    set out [open $folder/${name}_paths.rpt w]
    puts $out [join $summary \n]
    puts $out ""
    puts -nonewline $out $paths
    close $out
    write_path_table $folder/$name.rst "Mode $mode, $check at $corner" $rows
  }
}

if {[info level] == 0 && [info exists ::env(PATHS_MODE)]} {
  if {[catch report_finished_layout message]} {
    puts "paths: FAIL $message"
    exit 1
  }
  puts "paths: $::env(PATHS_MODE) at $::env(PATHS_CORNER) done"
}
