# Port budgets in a timing model

set model $::env(BUDGET_LIBERTY)
set sdc $::env(BUDGET_SDC)
set netlist $::env(BUDGET_NETLIST)
set report_file $::env(BUDGET_REPORT)
set design $::env(DESIGN_NAME)

proc stop {message} {
  puts "liberty budget: FAIL $message"
  exit 1
}

foreach path [list $model $sdc $netlist {*}$::env(BUDGET_DRIVER_LIBS)] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
puts "liberty budget: model [file tail $model], constraints [file tail $sdc], netlist [file tail $netlist]"

# Interfaces by port prefix. The clocks, resets and scan ports have no port budget.
set interfaces {
  rx {rx_} tx {tx_} walker {walk_req_ walk_rsp_} command {cmd_} memory_write {mem_wr_} register {reg_}
}
set unbudgeted {clk reg_clk rst_n reg_rst_n scan_en scan_in scan_out}

# Read the mean clock arrival at the registers from the model's header
set file [open $model]
set header [gets $file]
close $file
set arrival {}
foreach clock {clk reg_clk} {
  if {![regexp "\\m$clock (-?\[0-9.\]+) ps" $header -> value]} {
    stop "the header of [file tail $model] gives no mean clock arrival for $clock"
  }
  dict set arrival $clock $value
}

# Read clocks, uncertainty, port delays, drive and load of the mode from its constraints. The file is
# run in an interpreter of its own, in which the commands only record their arguments.
set reader [interp create]
$reader eval {
  set clocks {}
  set delays {}
  set setup_uncertainty {}
  set driver {}
  set output_load {}

  proc options {words} {
    set valued {-name -period -clock -reference_pin -lib_cell -pin -waveform}
    set found {}
    set positional {}
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      if {$word in $valued} {
        dict set found $word [lindex $words [incr index]]
      } elseif {[string match -* $word] && ![string is double $word]} {
        dict set found $word 1
      } else {
        lappend positional $word
      }
    }
    return [list $found $positional]
  }

  proc create_clock {args} {
    lassign [options $args] found positional
    dict set ::clocks [dict get $found -name] [list [dict get $found -period] [lindex $positional 0]]
  }

  proc set_clock_uncertainty {args} {
    lassign [options $args] found positional
    if {[dict exists $found -setup]} {
      set ::setup_uncertainty [lindex $positional 0]
    }
  }

  proc port_delay {direction words} {
    lassign [options $words] found positional
    if {[dict exists $found -min] && ![dict exists $found -max]} return
    lappend ::delays [list $direction [lindex $positional 1] [dict get $found -clock] [lindex $positional 0]]
  }
  proc set_input_delay {args} { port_delay input $args }
  proc set_output_delay {args} { port_delay output $args }

  proc set_driving_cell {args} {
    lassign [options $args] found positional
    set ::driver [list [dict get $found -lib_cell] [dict get $found -pin]]
  }

  proc set_load {args} {
    lassign [options $args] found positional
    if {[lindex $positional 1] eq "all_outputs"} {
      set ::output_load [lindex $positional 0]
    }
  }

  proc get_ports {patterns} { return $patterns }
  proc all_outputs {} { return all_outputs }
  proc all_inputs {} { return all_inputs }
  proc all_clocks {} { return all_clocks }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  proc source {path} {}
  proc unknown {args} {}
}
set file [open $sdc]
set constraints [read $file]
close $file
if {[catch {$reader eval $constraints} message]} {
  stop "cannot read [file tail $sdc]: $message"
}
foreach name {clocks delays setup_uncertainty driver output_load} {
  set $name [$reader eval [list set ::$name]]
}
interp delete $reader
if {![dict size $clocks] || $setup_uncertainty eq "" || $driver eq "" || $output_load eq ""} {
  stop "[file tail $sdc] gives no clocks, setup uncertainty, driving cell or output load"
}
dict for {clock entry} $clocks {
  puts "liberty budget: clock $clock period [lindex $entry 0] ps, mean arrival at the registers\
    [dict get $arrival $clock] ps"
}
puts "liberty budget: setup uncertainty $setup_uncertainty ps, inputs driven by [lindex $driver 0],\
  outputs loaded with $output_load fF"

# Find the budget of a port: the last delay whose pattern matches it, as in the constraints
proc port_budget {port direction} {
  set budget {}
  foreach entry $::delays {
    lassign $entry side patterns clock value
    if {$side ne $direction} continue
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
        set budget [list $clock $value]
      }
    }
  }
  return $budget
}

# Find the inputs that the netlist never reads and the outputs that it ties to a constant
set file [open $netlist]
set text [read $file]
close $file
set tied {}
foreach {match net} [regexp -all -inline {TIE(?:HI|LO)x\w+\s+\S+\s*\(\s*\.[HL]\(\s*([^()\s]+)\s*\)\s*\)} $text] {
  dict set tied $net 1
}
proc connected {net} {
  return [expr {[string first "($net)" $::text] >= 0}]
}

# Wrap the model in a top whose ports carry its pins' names
read_liberty $model
foreach library $::env(BUDGET_DRIVER_LIBS) {
  read_liberty $library
}
set cell [get_lib_cells */$design]
if {[llength $cell] != 1} {
  stop "[file tail $model] holds no cell $design"
}
set buses {}
set directions {}
set pin_direction {}
foreach pin [get_lib_pins [get_full_name $cell]/*] {
  set name [get_property $pin name]
  set direction [get_property $pin direction]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
    set base $name
  }
  dict set directions $base $direction
  dict set pin_direction $name $direction
}
set wrapper [file rootname $report_file]_top.v
set file [open $wrapper w]
puts $file "module ${design}_model_top ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
  set range ""
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  puts $file "  [dict get $directions $base] $range$base;"
}
puts $file "  $design u_block ([join [lmap base [dict keys $buses] {string cat . $base ( $base )}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design ${design}_model_top
puts "liberty budget: [dict size $pin_direction] pins in the model"

# Count every port of the netlist's top, so that a pin missing from the model is seen
if {![regexp "module $design \\((\[^;\]*)\\);" $text -> header]} {
  stop "no module $design in [file tail $netlist]"
}
set netlist_ports [llength [split $header ,]]
set bit_count 0
foreach {match msb lsb} [regexp -all -inline {(?:input|output|inout)\s+\[(\d+):(\d+)\]} $text] {
  incr bit_count [expr {abs($msb - $lsb)}]
}
set netlist_bits [expr {$netlist_ports + $bit_count}]
if {$netlist_bits != [dict size $pin_direction]} {
  stop "the netlist's top has $netlist_bits port bits, the model [dict size $pin_direction] pins"
}

# Constrain each interface port so that its slack is its margin against the budget. An input arrives
# at the mean clock arrival plus the external delay; an output is required by the mean clock arrival
# less its external delay.
dict for {clock entry} $clocks {
  create_clock -name $clock -period [lindex $entry 0] [get_ports [lindex $entry 1]]
}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous {*}[concat {*}[lmap clock [dict keys $clocks] {list -group $clock}]]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_load $output_load [all_outputs]
set members {}
set skipped {}
dict for {pin direction} $pin_direction {
  set base [regsub {\[\d+\]$} $pin ""]
  if {$base in $unbudgeted} {
    lappend skipped $pin
    continue
  }
  set owner ""
  dict for {interface prefixes} $interfaces {
    foreach prefix $prefixes {
      if {[string match $prefix* $pin]} {
        set owner $interface
      }
    }
  }
  if {$owner eq ""} {
    stop "port $pin belongs to no interface"
  }
  set budget [port_budget $pin $direction]
  if {$budget eq ""} {
    stop "port $pin has no $direction delay with -max in [file tail $sdc]"
  }
  lassign $budget clock external
  set mean [dict get $arrival $clock]
  if {$direction eq "input"} {
    set_driving_cell -lib_cell [lindex $driver 0] -pin [lindex $driver 1] [get_ports $pin]
    set_input_delay -clock $clock -max [expr {$mean + $external}] [get_ports $pin]
  } else {
    set_output_delay -clock $clock -max [expr {$external - $mean}] [get_ports $pin]
  }
  dict lappend members $owner [list $pin $direction $clock $external]
}
puts "liberty budget: not compared, having no port budget: [join [lsort -dictionary $skipped] { }]"

# Compare each interface's worst pin with its budget
set faults 0
set lines {}
lappend lines [format "%-13s %-7s %-4s %5s %5s %6s  %-20s %9s %9s %9s %9s" interface clock side ports timed \
  unused "worst pin" "model ps" "need ps" "budget ps" "margin ps"]
set unused_ports {}
foreach interface [dict keys $interfaces] {
  if {![dict exists $members $interface]} {
    stop "no port of the $interface interface in the model"
  }
  set entries [dict get $members $interface]
  foreach side {input output} {
    set ports 0
    set timed 0
    set unused 0
    set worst {}
    foreach entry $entries {
      lassign $entry pin direction clock external
      if {$direction ne $side} continue
      incr ports
      set slack [get_property [get_ports $pin] slack_max]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        if {$side eq "input" && ![connected $pin]} {
          incr unused
          lappend unused_ports $pin
          continue
        }
        if {$side eq "output" && [dict exists $tied $pin]} {
          incr unused
          lappend unused_ports $pin
          continue
        }
        puts "liberty budget: FAIL $side $pin has no arc in the model, and the netlist uses it"
        incr faults
        continue
      }
      incr timed
      if {$worst eq "" || $slack < [lindex $worst 1]} {
        set worst [list $pin $slack $clock $external]
      }
    }
    if {!$ports} continue
    if {$worst eq ""} {
      lappend lines [format "%-13s %-7s %-4s %5d %5d %6d  %-20s" $interface - [dict get {input in output out} $side] \
        $ports $timed $unused "(no timed port)"]
      continue
    }
    lassign $worst pin slack clock external
    set period [lindex [dict get $clocks $clock] 0]
    set mean [dict get $arrival $clock]
    set budget [expr {$period - $setup_uncertainty - $external}]
    set need [expr {$budget - $slack}]
    set raw [expr {$side eq "input" ? $need - $mean : $need + $mean}]
    lappend lines [format "%-13s %-7s %-4s %5d %5d %6d  %-20s %9.1f %9.1f %9.1f %9.1f" $interface $clock \
      [dict get {input in output out} $side] $ports $timed $unused $pin $raw $need $budget $slack]
    if {$slack < 0} {
      puts "liberty budget: FAIL $interface $side $pin needs [format %.1f $need] ps of a [format %.1f $budget]\
        ps budget"
      incr faults
    }
  }
}

# Write the report
set file [open $report_file w]
puts $file "Port budgets in [file tail $model]

Each input pin's setup arc and each output pin's clock-to-output arc, to the clock that
[file tail $sdc] names for the port, read back from the model with propagated clocks. Inputs are
driven by [lindex $driver 0] and outputs carry $output_load fF, as [file tail $sdc] gives.

  model    setup time at the input pin, the driver's delay included, or clock to output,
           both from the clock pin
  need     the same, counted from the mean clock arrival at the registers that the model's
           header gives (clk [dict get $arrival clk] ps, reg_clk [dict get $arrival reg_clk] ps)
  budget   the period less the setup uncertainty and the port's external delay
  margin   budget less need
  unused   inputs that the netlist never reads and outputs that it ties to a constant,
           which have no arc

Hold is not compared.
"
puts $file [join $lines "\n"]
puts $file ""
puts $file "Unused ports: [join [lsort -dictionary $unused_ports] { }]"
puts $file "Not compared: [join [lsort -dictionary $skipped] { }]"
close $file
puts [join $lines "\n"]
puts "liberty budget: wrote $report_file"

if {$faults} {
  puts "liberty budget: FAIL $faults faults in [file tail $model]"
  exit 1
}
puts "liberty budget: PASS [file tail $model], every interface within its budget"
