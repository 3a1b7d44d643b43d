# Clock gates and the flops behind them

# Read a netlist, or a layout as the other checks do
set input $::env(GATE_NETLIST)
if {![file exists $input] || [file size $input] == 0} {
  puts "gate report: FAIL no netlist at $input; run make synth or give GATE_NETLIST"
  exit 1
}
if {[file extension $input] in {.odb .def}} {
  set ::env(LAYOUT) $input
  source [file join [file dirname [info script]] read_layout.tcl]
} else {
  suppress_message ORD 2011
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  if {[catch {read_verilog $input; link_design $::env(DESIGN_NAME)} message]} {
    puts "gate report: FAIL $input does not read as a netlist of $::env(DESIGN_NAME): $message"
    exit 1
  }
  set block [ord::get_db_block]
}

# Return the unit of an instance: its first level of hierarchy
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[string first / $name] > 0} {
    return [lindex [split $name /] 0]
  }
  return "(top)"
}

# Return the nearest clock gate that drives a clock pin, through buffers and inverters
proc gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match "ICG*" [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Tell the gates that the RTL places, whose cell sits in a clock gate wrapper, from those of synthesis
proc source_of {gate} {
  return [expr {[regexp {[./]u_icg$} [string map {\\ {}} [$gate getName]]] ? "rtl" : "synthesis"}]
}

# Count the flops behind each gate, and those behind none
set gates {}
set ungated {}
set flops 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} continue
  incr flops
  set unit [unit_of [$inst getName]]
  set gate [gate_of [$inst findITerm CLK]]
  if {$gate eq ""} {
    dict incr ungated $unit
  } else {
    dict incr gates $gate
  }
}
if {$flops == 0} {
  puts "gate report: FAIL $input holds no flops"
  exit 1
}

# Find the gates that drive no flop, and those that sit behind another gate
set chained 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} continue
  if {![dict exists $gates $inst]} {
    dict set gates $inst 0
  }
  if {[gate_of [$inst findITerm CLK]] ne ""} {
    incr chained
  }
}

# Sum by source and by unit
set counts {rtl {} synthesis {}}
set units {}
dict for {gate count} $gates {
  set source [source_of $gate]
  dict lappend counts $source $count
  set unit [unit_of [$gate getName]]
  dict update units $unit figures {
    dict incr figures ${source}_gates
    dict incr figures ${source}_flops $count
  }
}
dict for {unit count} $ungated {
  dict update units $unit figures {
    dict incr figures ungated $count
  }
}

# Return least, median and most of a list of counts
proc spread {values} {
  if {[llength $values] == 0} {
    return [list - - -]
  }
  set sorted [lsort -integer $values]
  set middle [expr {[llength $sorted] / 2}]
  if {[llength $sorted] % 2} {
    set median [lindex $sorted $middle]
  } else {
    set median [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
  }
  return [list [lindex $sorted 0] $median [lindex $sorted end]]
}

# Write the report
set out [open $::env(GATE_REPORT) w]
proc line {text} {
  puts $::out $text
  puts $text
}

line "gate report: [file tail $input], $flops flops"
line [format "%-10s %6s %8s %6s %7s %6s %12s" source gates flops least median most "no flop"]
set gated 0
foreach source {rtl synthesis} {
  set values [dict get $counts $source]
  set behind [expr {[llength $values] ? [tcl::mathop::+ {*}$values] : 0}]
  set empty [llength [lsearch -all -exact $values 0]]
  incr gated $behind
  line [format "%-10s %6d %8d %6s %7s %6s %12d" $source [llength $values] $behind {*}[spread $values] $empty]
}
set none [expr {$flops - $gated}]
line [format "%-10s %6s %8d" "no gate" "" $none]
line [format "gate report: %d of %d flops gated (%.1f%%), %d gates behind another gate" \
  $gated $flops [expr {100.0 * $gated / $flops}] $chained]

line ""
line [format "%-20s %10s %10s %10s %10s %10s" unit "rtl gates" "rtl flops" "syn gates" "syn flops" ungated]
foreach unit [lsort [dict keys $units]] {
  set figures [dict get $units $unit]
  set row [lmap key {rtl_gates rtl_flops synthesis_gates synthesis_flops ungated} {
    expr {[dict exists $figures $key] ? [dict get $figures $key] : 0}
  }]
  line [format "%-20s %10d %10d %10d %10d %10d" $unit {*}$row]
}
close $out
