# Release 3.1 tap ECO: shared procedures

source $::env(PROJECT_DIR)/flow/macro_clock.tcl
source $::env(PROJECT_DIR)/eco/eco2_common.tcl

# Read the cell and macro views at both corners, the layout, and each corner's parasitics
proc read_session {} {
  define_corners slow fast
  foreach lib $::env(TAPS_LIBS_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(TAPS_LIBS_FAST) {
    read_liberty -corner fast $lib
  }
  source $::env(PROJECT_DIR)/flow/read_layout.tcl
  set ::clock_tree_built 1
  source $::env(TAPS_SDC)
  foreach corner {slow fast} {
    set spef $::env(TAPS_SPEF_[string toupper $corner])
    if {![file exists $spef]} {
      puts "taps: FAIL no parasitics at $spef"
      exit 1
    }
    read_corner_parasitics $corner $spef
  }
  source $::env(MACRO_TAP_TABLE)
}

# Read one corner's SPEF with the divider that it declares
proc read_corner_parasitics {corner file} {
  set in [open $file r]
  set divider /
  while {[gets $in line] >= 0 && ![string match "\*NAME_MAP*" $line]} {
    regexp {^\*DIVIDER (\S)} $line -> divider
  }
  close $in
  if {[info commands sta::set_path_divider] ne ""} {
    sta::set_path_divider $divider
  }
  read_spef -corner $corner $file
  if {[info commands sta::set_path_divider] ne ""} {
    sta::set_path_divider /
  }
}

# Derates of the constraints, taken off while clock arrivals are measured, as the clock check does
proc derates_off {} {
  unset_timing_derate
}

proc derates_on {} {
  set in [open $::env(TAPS_SDC)]
  while {[gets $in line] >= 0} {
    if {[string match "set_timing_derate *" [string trim $line]]} {
      eval [string trim $line]
    }
  }
  close $in
}

# Return the tap branches, index => {sram_pin tap delay_cells macro_buffer}, from the names the
# flow gives them
proc tap_branches {} {
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    if {![regexp {^macro_clock_buffer_(\d+)$} [$inst getName] -> index]} continue
    set sink ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set tap [$block findInst macro_clock_tap_$index]
    if {$sink eq "" || $tap eq "NULL"} {
      puts "taps: FAIL the tap branch $index has no SRAM pin or no tap buffer"
      exit 1
    }
    set chain {}
    set net [[$tap findITerm Y] getNet]
    while {![string match "macro_clock_feed_*" [$net getName]]} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq "" || [llength $chain] > 16} {
        puts "taps: FAIL the tap branch $index does not reach its feed net"
        exit 1
      }
      lappend chain [$next getName]
      set net [[$next findITerm Y] getNet]
    }
    dict set branches $index [list $sink [$tap getName] $chain [$inst getName]]
  }
  return $branches
}

# Return the lead that the tap table gives a macro
proc table_lead {macro} {
  foreach {pattern lead} $::macro_tap_leads {
    if {[string match $pattern $macro]} {
      return $lead
    }
  }
  return $::env(MACRO_CLOCK_LEAD)
}

# Return the data input pins of a macro that one of its clock pins captures
proc captured_inputs {pin} {
  set cell [get_cells -of_objects $pin]
  set clock_name [get_property $pin lib_pin_name]
  set inputs {}
  foreach data [get_pins -of_objects $cell -filter "direction == input"] {
    set name [get_property $data lib_pin_name]
    if {$name in {clk rclk wclk}} continue
    if {$clock_name eq "rclk" && ![regexp {^r} $name]} continue
    if {$clock_name eq "wclk" && ![regexp {^w} $name]} continue
    lappend inputs $data
  }
  return $inputs
}

# Return the worst slack (ps) of the paths through some options, or "" where there is none
proc worst_of {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Return the late rising clock arrival (ps) of a pin at a corner, as the clock check takes it. A
# clock gate's arcs differ by their conditions, so the early arrival behind a gate is shorter.
proc late_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  return ""
}

proc arrival_at {pin corner} {
  set value [late_arrival $pin $corner]
  if {$value eq ""} {
    puts "taps: FAIL no clock arrival at [get_full_name $pin] at $corner"
    exit 1
  }
  return $value
}

# Measure every tap: its arrival and lead at both corners and its error against the table at SS.
# The partner flops of each pin are found once and kept in ::partners.
proc measure_taps {branches} {
  derates_off
  set rows {}
  dict for {index branch} $branches {
    lassign $branch sink
    set pin [get_pins $sink]
    if {![info exists ::partners($index)]} {
      set ::partners($index) [partner_flops $pin]
    }
    set macro [regsub {/[^/]+$} $sink ""]
    set row [dict create index $index pin $sink table [table_lead $macro]]
    foreach corner {slow fast} {
      set values {}
      foreach flop $::partners($index) {
        set latency [late_arrival $flop $corner]
        if {$latency ne ""} {
          lappend values $latency
        }
      }
      set arrival [arrival_at $pin $corner]
      dict set row arrival_$corner $arrival
      dict set row lead_$corner [expr {[mean $values] - $arrival}]
    }
    dict set row error [expr {[dict get $row lead_slow] - [dict get $row table]}]
    lappend rows $row
  }
  derates_on
  return $rows
}

# Time each tap's paths with the constraints' derates: setup at SS and hold at both corners of its
# read data (paths launched at the pin) and of its inputs
proc time_taps {branches} {
  set rows {}
  dict for {index branch} $branches {
    lassign $branch sink
    set pin [get_pins $sink]
    set inputs [captured_inputs $pin]
    set row [dict create index $index]
    dict set row read_setup [worst_of -from $pin -path_delay max -scenes slow]
    dict set row read_hold_ff [worst_of -from $pin -path_delay min -scenes fast]
    dict set row read_hold_ss [worst_of -from $pin -path_delay min -scenes slow]
    dict set row input_setup [worst_of -to $inputs -path_delay max -scenes slow]
    dict set row input_hold_ff [worst_of -to $inputs -path_delay min -scenes fast]
    dict set row input_hold_ss [worst_of -to $inputs -path_delay min -scenes slow]
    lappend rows $row
  }
  return $rows
}

# Return the clock arrival (ps, no derate) of every flop at SS, by group, and the latest sinks
proc latest_sinks {count} {
  derates_off
  set sinks {}
  foreach pin [register_clock_pins clk] {
    set latency [late_arrival $pin slow]
    if {$latency eq ""} continue
    lappend sinks [list [get_full_name [get_cells -of_objects $pin]] $latency]
  }
  derates_on
  return [lrange [lsort -real -decreasing -index 1 $sinks] 0 [expr {$count - 1}]]
}

# Format a slack, or a dash where no path exists
proc ps {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}
