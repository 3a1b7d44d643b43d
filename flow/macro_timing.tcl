# SRAM timing by path group, by macro and by input class

# One mode at one corner of a finished layout, in a session of its own, as sign-off times them. For
# every path group: the worst setup (at SS) and hold slack and the endpoints under 0 and under the
# repair margin. For every SRAM macro: the same for its inputs, split into address, write data,
# enables and write masks, and the worst setup and hold of the paths that its read data starts.
source [file join [file dirname [info script]] path_groups.tcl]

set mode $::env(MACRO_MODE)
set corner $::env(MACRO_CORNER)
set spef $::env(MACRO_SPEF)
set out_file $::env(MACRO_OUT)
set margin $::env(MACRO_MARGIN)

proc fail {message} {
  puts "macro timing: FAIL $message"
  exit 1
}

foreach needed [concat $::env(MACRO_LIBS) $spef $::env(MACRO_SDC)] {
  if {![file exists $needed]} {
    fail "$needed does not exist"
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [info script]] read_layout.tcl]
read_parasitics $spef
set ::clock_tree_built 1
source $::env(MACRO_SDC)
read_parasitics $spef
define_path_groups
puts "macro timing: $mode at $corner, [file tail $::env(LAYOUT)] with [file tail $spef]"

# The checks of this corner: setup is judged at SS only
set checks {min}
if {$corner eq "SS"} {
  set checks {max min}
}

# Return the slack (ps) of each endpoint under a bound, for a check and optionally one group
proc endpoint_slacks {delay bound {group ""}} {
  set options [list -path_delay $delay -slack_max $bound -group_path_count 1000000 -endpoint_path_count 1]
  if {$group ne ""} {
    lappend options -path_group $group
  }
  set result {}
  foreach path_end [find_timing_paths {*}$options] {
    set name [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $result $name] || $slack < [dict get $result $name]} {
      dict set result $name $slack
    }
  }
  return $result
}

# Return the worst slack (ps) of a check in a group, or "" where the group has no path
proc group_worst {delay group} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -path_group $group] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set out [open $out_file w]
puts $out "# written by flow/macro_timing.tcl: kind mode corner check name worst_ps under_0 under_margin"
set kind_name {max setup min hold}

# Path groups
foreach group [dict keys $::path_groups] {
  foreach delay $checks {
    set worst [group_worst $delay $group]
    if {$worst eq ""} {
      puts $out [format "group %s %s %s %s - 0 0" $mode $corner [dict get $kind_name $delay] $group]
      continue
    }
    set ends [endpoint_slacks $delay $margin $group]
    set under0 [llength [lmap {name slack} $ends { if {$slack >= 0} continue; set name }]]
    puts $out [format "group %s %s %s %s %.1f %d %d" $mode $corner [dict get $kind_name $delay] $group $worst \
      $under0 [dict size $ends]]
  }
}

# Input classes of the macros, by library pin name
proc input_class {pin_name} {
  switch -regexp -- $pin_name {
    {^(addr_in|raddr_in|waddr_in)} { return address }
    {^(wd_in|wdata_in)} { return write_data }
    {^(we_in|ce_in|wen_in|ren_in)} { return enable }
    {^wmask_in} { return write_mask }
  }
  return ""
}

# Return whether a pin's net is driven by a tie cell: such an input has no path to time
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match "TIE*" [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Every macro input as an endpoint, and its read data as start points
set macros 0
set classes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  incr macros
  set cell [get_cells [$inst getName]]
  set name [get_full_name $cell]
  foreach delay $checks {
    set check [dict get $kind_name $delay]
    set by_class {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} continue
      set lib_pin [get_property $pin lib_pin_name]
      set class [input_class $lib_pin]
      if {$class eq ""} {
        fail "input $lib_pin of $name is in no class"
      }
      set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
      if {$slack eq "INF"} {
        # No timed path reaches it in this mode: a tie cell or the mode's case analysis holds it
        set how [expr {[tied [$inst findITerm [get_property $pin lib_pin_name]]] ? "tied" : "constant"}]
        puts $out [format "untimed %s %s %s %s %s" $mode $corner $check [get_full_name $pin] $how]
        continue
      }
      if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
        fail "input [get_full_name $pin] has no $check slack (the timer gives '$slack')"
      }
      dict lappend by_class $class $slack
      dict lappend by_class all $slack
      if {$delay eq "min" && $slack < $margin} {
        puts $out [format "pin %s %s %s %s %.1f %s %s" $mode $corner $check [get_full_name $pin] $slack $class \
          [$master getName]]
      }
    }
    dict for {class slacks} $by_class {
      set worst [tcl::mathfunc::min {*}$slacks]
      set under0 [llength [lsearch -all -inline -not [lmap s $slacks { expr {$s < 0} }] 0]]
      set under [llength [lsearch -all -inline -not [lmap s $slacks { expr {$s < $margin} }] 0]]
      puts $out [format "macro_in %s %s %s %s:%s %.1f %d %d" $mode $corner $check $name $class $worst $under0 \
        $under]
    }
    # Read data: the worst path that each output starts
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
      if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} continue
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      puts $out [format "macro_out %s %s %s %s - 0 0" $mode $corner $check $name]
    } else {
      puts $out [format "macro_out %s %s %s %s %.1f %d %d" $mode $corner $check $name $worst \
        [expr {$worst < 0}] [expr {$worst < $margin}]]
    }
  }
}
if {$macros != 17} {
  fail "$macros macros in the layout, expected 17"
}
close $out
puts "macro timing: $mode at $corner done"
