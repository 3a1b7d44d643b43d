# Hold buffers by path class

# Read one corner's cell and macro timing, then the layout
set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [info script]] read_layout.tcl]

# Find the hold buffers by name
set pattern $::env(HOLD_BUFFER_NAMES)
set buffers {}
foreach inst [$block getInsts] {
  if {[string match $pattern [$inst getName]]} {
    lappend buffers $inst
  }
}
if {[llength $buffers] == 0} {
  puts "hold classes: FAIL no instance matches the hold buffer names '$pattern' in [file tail $layout]"
  exit 1
}
puts "hold classes: [llength $buffers] hold buffers in [file tail $layout], $mode mode, $corner corner"

# Count the cells with logic and their area, as the cell check does
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] / $units * [$master getHeight] / $units}]
}

# Time the mode on the built tree. Extracted parasitics are read from a SPEF; a layout that has
# none yet is priced from its global routes or its placement. They are read before the constraints,
# whose port budgets take the register nearest the mean clock arrival.
set parasitics $::env(HOLD_SPEF)
if {$parasitics in {global_routing placement}} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -$parasitics
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  puts "hold classes: FAIL no parasitics at '$parasitics'"
  exit 1
}
set ::clock_tree_built 1
source $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
puts "hold classes: parasitics from [file tail $parasitics]"

# Tell the kinds of cell that end a trace
proc kind_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
    return buffer
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} {
    return register
  }
  return logic
}

# Return what drives a net, back through buffers and inverters: {kind object}
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none $net]
    }
    set inst [$driver getInst]
    set kind [kind_of $inst]
    if {$kind ne "buffer"} {
      return [list $kind $driver]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list none $driver]
    }
    set net [$input getNet]
  }
  return [list none $net]
}

# Return every load that a net reaches forward through buffers and inverters: {kind object} each,
# with a scan flop's SI pin as the kind 'scan'
proc loads_of {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port $bterm]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [kind_of $inst]
        if {$kind eq "buffer"} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } elseif {$kind eq "register" && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list scan $iterm]
        } else {
          lappend found [list $kind $iterm]
        }
      }
    }
    set nets $next
  }
  return $found
}

# Return the clock port behind an instance pin's cell: the register's clock, or clk for a macro
proc domain_of {iterm} {
  set inst [$iterm getInst]
  foreach name {CLK clk rclk wclk} {
    set clock_pin [$inst findITerm $name]
    if {$clock_pin ne "NULL"} {
      return [clock_of $clock_pin]
    }
  }
  return none
}

# Return the odb object and kind at a timing path's start or end pin
proc timing_point {pin} {
  set block [ord::get_db_block]
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    return [list port [$block findBTerm $name]]
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    return [list none $name]
  }
  set inst [$iterm getInst]
  set kind [kind_of $inst]
  if {$kind eq "register" && [[$iterm getMTerm] getName] eq "SI"} {
    return [list scan $iterm]
  }
  return [list $kind $iterm]
}

# Sort each buffer by the ends of its chain. A start or end inside logic is taken from the worst
# hold path through the buffer.
set out [open $::env(HOLD_OUT) w]
puts $out "# cells $cells cell_area_um2 [format %.3f $cell_area] mode $mode corner $corner parasitics [file tail $parasitics]"
puts $out [join {"# buffer" master area_um2 class start end slack_ps startpoint endpoint hold_buffers_ps \
  start_ps capture_ps crpr_ps hold_time_ps} "\t"]
set counts {}
foreach inst $buffers {
  set name [$inst getName]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
  set input [$inst findITerm A]
  set output [$inst findITerm Y]

  set start [list none {}]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set start [source_of [$input getNet]]
  }
  set ends {}
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set ends [loads_of [$output getNet]]
  }

  # Find the worst hold path through the buffer
  set slack ""
  set startpoint "-"
  set endpoint "-"
  set worst ""
  foreach path_end [find_timing_paths -path_delay min -through [get_pins "$name/Y"] -group_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  set parts [lrepeat 5 -]
  if {$worst ne "" && abs([$worst slack]) < 1e-3} {
    set slack [format %.2f [expr {[$worst slack] * 1e12}]]
    set startpoint [get_full_name [$worst startpoint]]
    set endpoint [get_full_name [$worst endpoint]]

    # Sum the hold buffers' own delays on the path, and take its start and clock arrivals and hold time
    set delay 0.0
    set previous ""
    foreach point [$worst points] {
      set pin [$point pin]
      set arrival [$point arrival]
      if {$previous ne "" && [string match $pattern [get_full_name [$pin instance]]] \
        && [get_property $pin direction] eq "output"} {
        set delay [expr {$delay + $arrival - $previous}]
      }
      set previous $arrival
    }
    set start_arrival [[lindex [$worst points] 0] arrival]
    set parts [lmap value [list $delay $start_arrival [$worst target_clk_delay] \
      [$worst check_crpr] [$worst margin]] { format %.2f [expr {$value * 1e12}] }]
    if {[lindex $start 0] ni {port register macro}} {
      set start [timing_point [$worst startpoint]]
    }
  }

  # Take the end kinds from the loads, or from the timing path where every load is logic
  set end_kinds {}
  set end_domains {}
  foreach load $ends {
    lassign $load kind object
    if {$kind in {scan register macro port}} {
      dict set end_kinds $kind 1
      if {$kind in {scan register}} {
        dict set end_domains [domain_of $object] 1
      }
    }
  }
  if {[dict size $end_kinds] == 0 && $worst ne ""} {
    lassign [timing_point [$worst endpoint]] kind object
    if {$kind in {scan register macro port}} {
      dict set end_kinds $kind 1
      if {$kind in {scan register}} {
        dict set end_domains [domain_of $object] 1
      }
    }
  }

  lassign $start start_kind start_object
  set start_domain none
  if {$start_kind eq "register"} {
    set start_domain [domain_of $start_object]
  }

  # Name the class, the first rule that holds
  if {[dict exists $end_kinds scan]} {
    set class scan_shift
  } elseif {$start_kind eq "macro"} {
    set class sram_read
  } elseif {[dict exists $end_kinds macro]} {
    set class sram_write_address
  } elseif {$start_kind eq "port"} {
    set class input_port
  } elseif {[dict exists $end_kinds port]} {
    set class output_port
  } elseif {$start_kind eq "register" && [dict exists $end_kinds register]} {
    if {[llength [dict keys $end_domains]] == 1 && [lindex [dict keys $end_domains] 0] eq $start_domain} {
      set class register
    } else {
      set class crossing
    }
  } else {
    set class untraced
  }
  dict incr counts $class
  puts $out [join [list $name [$master getName] [format %.4f $area] $class $start_kind \
    [join [lsort [dict keys $end_kinds]] ,] [expr {$slack eq "" ? "-" : $slack}] $startpoint $endpoint \
    {*}$parts] "\t"]
}
close $out

dict for {class count} $counts {
  puts "hold classes: $class $count"
}
puts "hold classes: wrote [file tail $::env(HOLD_OUT)]"
