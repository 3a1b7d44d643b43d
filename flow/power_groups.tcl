# Power by group

set stage $::env(POWER_STAGE)
set data_dir $::env(POWER_DIR)
set groups {clock_network clock_gates flops hold_buffers spare_cells logic}
set flavours {RVT LVT SLVT}
array set titles {
  clock_network "clock network" clock_gates "clock gates" flops "flops" hold_buffers "hold buffers"
  spare_cells "spare cells" logic "other logic" macros "macros" physical "taps, fill, decaps"
}

# Return the figures that a session left, or an empty dict
proc read_result {corner} {
  set path [file join $::data_dir power_$corner.dict]
  if {![file exists $path]} {
    return {}
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![string is list $text] || [llength $text] % 2} {
    return {}
  }
  return $text
}

# Write the figures of a session; a later stage writes the report from them
proc write_result {corner result} {
  set file [open [file join $::data_dir power_$corner.dict] w]
  puts $file $result
  close $file
}

# Print one row of power in mW, with its share of a total
proc power_row {out title row total} {
  puts $out [format "%-34s %8d %10.2f %9.3f %9.3f %9.3f %9.3f %5.1f%%" $title [dict get $row cells] \
    [dict get $row area] {*}[lmap part {internal switching leakage total} { expr {[dict get $row $part] * 1e3} }] \
    [expr {$total > 0 ? 100.0 * [dict get $row total] / $total : 0.0}]]
}

if {$stage eq "report"} {
  set failures {}
  set typical [read_result TT]
  set slow [read_result SS]
  foreach {corner result} [list TT $typical SS $slow] {
    if {![dict size $result]} {
      lappend failures "the $corner session left no figures (see its log in $data_dir)"
    }
    if {[dict exists $result failures]} {
      lappend failures {*}[dict get $result failures]
    }
  }

  set report_path $::env(POWER_REPORT)
  set out [open $report_path w]
  puts $out "Power of [expr {[dict exists $typical design] ? [dict get $typical design] : {the design}}] by group"
  puts $out ""
  foreach key {layout spef activity sdc} label {Layout Parasitics "Activity file" Constraints} {
    if {[dict exists $typical $key]} {
      puts $out [format "%-15s %s" "$label:" [dict get $typical $key]]
    }
  }
  foreach {corner result} [list TT $typical SS $slow] {
    if {![dict exists $result libraries]} continue
    set lines {}
    set line ""
    foreach library [dict get $result libraries] {
      if {$line ne "" && [string length "$line $library"] > 88} {
        lappend lines $line
        set line ""
      }
      set line [string trim "$line $library"]
    }
    lappend lines $line
    puts $out [format "%-15s %s" "$corner Liberty:" [join $lines "\n                "]]
  }
  puts $out ""

  # Activity annotation
  if {[dict exists $typical annotated]} {
    lassign [dict get $typical annotated] annotated pins
    puts $out [format "Activity: %d of %d pins annotated (%.2f%%, at least %s%% needed)" $annotated $pins \
      [expr {$pins ? 100.0 * $annotated / $pins : 0.0}] $::env(POWER_ANNOTATED_MIN)]
    puts $out ""
  }

  # Power by group at TT
  if {[dict exists $typical finished]} {
    set rows [dict get $typical groups]
    set total 0.0
    dict for {name row} $rows {
      set total [expr {$total + [dict get $row total]}]
    }
    set specification [dict get $typical macro_specification_mw]
    set line [string repeat - 104]
    puts $out "Power at TT in mW, with the simulated activity and the given parasitics"
    puts $out $line
    puts $out [format "%-34s %8s %10s %9s %9s %9s %9s %6s" group cells "area um2" internal switching leakage \
      total share]
    puts $out $line
    foreach part {cells area internal switching leakage total} {
      set sum($part) 0
    }

    foreach name $groups {
      set row [dict get $rows $name]
      power_row $out $titles($name) $row $total
      foreach part {cells area internal switching leakage total} {
        set sum($part) [expr {$sum($part) + [dict get $row $part]}]
      }
    }
    power_row $out "standard cells" [array get sum] $total
    foreach name {physical macros} title {"taps, fill, decaps" "macros, Liberty"} {
      set row [dict get $rows $name]
      power_row $out $title $row $total
      foreach part {cells area internal switching leakage total} {
        set sum($part) [expr {$sum($part) + [dict get $row $part]}]
      }
    }
    set macros [dict get $rows macros]
    set without_macros [expr {$sum(total) - [dict get $macros total]}]
    puts $out $line
    puts $out [format "%-34s %8d %10.2f %9.3f %9.3f %9.3f %9.3f" "total, macros at Liberty" $sum(cells) $sum(area) \
      {*}[lmap part {internal switching leakage total} { expr {$sum($part) * 1e3} }]]
    puts $out [format "%-34s %8d %10.2f %9s %9s %9s %9.3f" "macros, specification" [dict get $macros cells] \
      [dict get $macros area] - - - $specification]
    puts $out [format "%-34s %8d %10.2f %9s %9s %9s %9.3f" "total, macros at specification" $sum(cells) $sum(area) \
      - - - [expr {$without_macros * 1e3 + $specification}]]
    puts $out $line
    puts $out "Area is that of the cells' outlines. Shares are of the total with macros at Liberty."
    puts $out ""
  }

  # Each macro type at its Liberty figure and at the specification's
  if {[dict exists $typical finished] && [dict size [dict get $typical macro_types]]} {
    puts $out "Macros in mW each: the Liberty figure at TT with the simulated activity, and the specification's"
    puts $out [format "  %-22s %6s %9s %9s %9s %14s" macro count internal switching leakage specification]
    dict for {master row} [dict get $typical macro_types] {
      set count [dict get $row count]
      puts $out [format "  %-22s %6d %9.3f %9.3f %9.3f %14.3f" $master $count \
        {*}[lmap part {internal switching leakage} { expr {[dict get $row $part] * 1e3 / $count} }] \
        [dict get $row specification]]
    }
    puts $out ""
  }

  # Leakage by group and flavour, at TT and at SS
  foreach {corner result} [list TT $typical SS $slow] {
    if {![dict exists $result finished]} continue
    set rows [dict get $result groups]
    set line [string repeat - 104]
    if {$corner eq "TT"} {
      puts $out "Leakage at TT in uW by group and Vt flavour, cells in parentheses"
    } else {
      puts $out "Leakage at SS in uW by group and Vt flavour, cells in parentheses. No activity is read, so each"
      puts $out "state-dependent leakage takes the signal probabilities that the timer propagates from its defaults."
    }
    puts $out $line
    puts $out [format "%-22s %19s %19s %19s %12s" group {*}$flavours total]
    puts $out $line
    foreach part [concat $flavours total] {
      set flavour_leakage($part) 0.0
      set flavour_cells($part) 0
    }
    foreach name $groups {
      set row [dict get $rows $name]
      set cells {}
      foreach flavour $flavours {
        lassign [dict get $row flavours $flavour] number leakage
        lappend cells [format "%9.2f (%7d)" [expr {$leakage * 1e6}] $number]
        set flavour_leakage($flavour) [expr {$flavour_leakage($flavour) + $leakage}]
        incr flavour_cells($flavour) $number
      }
      puts $out [format "%-22s %19s %19s %19s %12.2f" $titles($name) {*}$cells [expr {[dict get $row leakage] * 1e6}]]
      set flavour_leakage(total) [expr {$flavour_leakage(total) + [dict get $row leakage]}]
    }
    puts $out [format "%-22s %19s %19s %19s %12.2f" "standard cells" \
      {*}[lmap flavour $flavours { format "%9.2f (%7d)" [expr {$flavour_leakage($flavour) * 1e6}] $flavour_cells($flavour) }] \
      [expr {$flavour_leakage(total) * 1e6}]]
    set row [dict get $rows macros]
    puts $out [format "%-22s %19s %19s %19s %12.2f" "macros, Liberty" - - - [expr {[dict get $row leakage] * 1e6}]]
    puts $out $line
    if {$corner eq "SS"} {
      puts $out "The macros have one typical Liberty view, so their SS figure is the typical one."
    }
    puts $out ""
  }

  # Comparison with sign-off's table
  if {[dict exists $typical signoff]} {
    set signoff [dict get $typical signoff]
    puts $out "Sign-off's table by group in mW ([dict get $signoff file])"
    puts $out [format "  %-22s %9s %9s %9s %9s %9s %8s" group internal switching leakage total "this run" change]
    set rows [dict get $typical groups]
    foreach name [concat $groups physical macros] {
      set row [dict get $signoff groups $name]
      set own [dict get $rows $name total]
      set theirs [dict get $row total]
      puts $out [format "  %-22s %9.3f %9.3f %9.3f %9.3f %9.3f %8s" $titles($name) \
        {*}[lmap part {internal switching leakage total} { expr {[dict get $row $part] * 1e3} }] [expr {$own * 1e3}] \
        [expr {$theirs > 0 ? [format %+.1f%% [expr {100.0 * ($own - $theirs) / $theirs}]] : "-"}]]
    }
    puts $out [format "  %d rows, %d of them not in this layout; %d instances of this layout not in the table" \
      [dict get $signoff rows] [dict get $signoff unmatched] [dict get $signoff missing]]
    puts $out ""
  }

  # Verdict
  foreach failure $failures {
    puts $out "FAIL $failure"
  }
  if {[dict exists $typical finished]} {
    set own [expr {$sum(total) * 1e3}]
    if {[dict exists $typical signoff]} {
      set theirs [expr {[dict get $typical signoff total] * 1e3}]
      set added [dict get $typical signoff specification_mw]
      puts $out [format "Total %.3f mW with macros at Liberty, sign-off's table %.3f mW (%+.2f%%); with the\
        specification's macro figures added, %.3f mW and %.3f mW" $own $theirs [expr {100.0 * ($own - $theirs) / $theirs}] \
        [expr {$own + $specification}] [expr {$theirs + $added}]]
    } else {
      puts $out [format "Total %.3f mW with macros at Liberty, %.3f mW with the specification's %.3f mW added;\
        no sign-off table given" $own [expr {$own + $specification}] $specification]
    }
  }
  puts $out [expr {[llength $failures] ? "power groups: FAIL" : "power groups: PASS"}]
  close $out

  foreach failure $failures {
    puts "power: FAIL $failure"
  }
  puts "power: wrote $report_path"
  exit [expr {[llength $failures] > 0}]
}

# Read the corner's Liberty of every flavour, then the layout
set started [clock seconds]
set corner $stage
set failures {}
set result [dict create corner $corner design $::env(DESIGN_NAME) layout $::env(LAYOUT) sdc $::env(POWER_SDC)]
set libraries $::env(POWER_LIBS)
dict set result libraries [lmap library $libraries { file tail $library }]
foreach library $libraries {
  read_liberty $library
}
source [file join [file dirname [info script]] read_layout.tcl]

# Read the parasitics and the activity at TT
if {$corner eq "TT"} {
  set spef $::env(POWER_SPEF)
  set activity $::env(POWER_ACTIVITY)
  dict set result spef $spef
  dict set result activity $activity
  if {![file exists $spef]} {
    lappend failures "no parasitics at '$spef'"
  }
  if {![file exists $activity]} {
    lappend failures "no activity file at '$activity'"
  }
  if {[llength $failures]} {
    dict set result failures $failures
    write_result $corner $result
    foreach failure $failures {
      puts "power: FAIL $failure"
    }
    exit 1
  }
  read_spef $spef
  puts "power: parasitics from [file tail $spef]"
}

# Take the port drive and load from the constraints, then drop the clocks. A defined clock gives every
# pin of its network the full clock rate, gated branches included, in place of the simulated activity.
source $::env(POWER_SDC)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
delete_clock [all_clocks]
if {![llength $clock_ports]} {
  lappend failures "the constraints define no clock on a port, so the clock network cannot be traced"
}
puts "power: clock ports [join $clock_ports {, }]"

# Apply the activity. Its file calls the timer's per-pin setters, which this tool lacks, so they are
# defined here over set_power_activity; the file gives transitions per second.
if {$corner eq "TT"} {
  set per_second [sta::time_ui_sta 1.0]
  if {![llength [info commands sta::set_power_pin_activity]]} {
    proc sta::set_power_pin_activity {pin density duty} {
      set_power_activity -pins $pin -density [expr {$density * $::per_second}] -duty $duty
    }
  }
  if {![llength [info commands sta::set_power_input_port_activity]]} {
    proc sta::set_power_input_port_activity {port density duty} {
      set_power_activity -input_ports $port -density [expr {$density * $::per_second}] -duty $duty
    }
  }
  namespace eval ::so {}
  source $activity
  puts "power: activity from [file tail $activity]"
}

# Sort the masters into kinds
proc master_kind {master cell} {
  if {[$master isBlock]} {
    return macro
  }
  if {[physical_only $master]} {
    return physical
  }
  if {$cell eq "NULL"} {
    return none
  }
  if {[get_property $cell is_clock_gate]} {
    return gate
  }
  if {[get_property $cell is_sequential]} {
    return flop
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return buffer
  }
  return logic
}

set kinds {}
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set master_name [$master getName]
  if {![dict exists $kinds $master_name]} {
    dict set kinds $master_name [master_kind $master [$inst liberty_cell]]
  }
}

# Trace the clock network from the clock ports through buffers, inverters and clock gates
set clock_cells {}
set nets {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend nets [$bterm getNet]
  }
}
set seen {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [dict get $kinds [[$inst getMaster] getName]]
    if {$kind eq "buffer" || ($kind eq "gate" && [[$iterm getMTerm] getName] eq "CLK")} {
      dict set clock_cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# Put each instance in a group, the first rule that holds
proc group_of {name kind} {
  switch $kind {
    macro { return macros }
    physical { return physical }
  }
  if {[string match $::env(POWER_SPARE_NAMES) $name]} {
    return spare_cells
  }
  switch $kind {
    gate { return clock_gates }
    flop { return flops }
  }
  if {($kind eq "buffer" && [dict exists $::clock_cells $name]) || [string match macro_clock_* $name]} {
    return clock_network
  }
  if {[string match $::env(POWER_HOLD_NAMES) $name]} {
    return hold_buffers
  }
  return logic
}

# Sum the power of each group, split by flavour
set scene [sta::cmd_scene]
foreach name [concat $groups macros physical] {
  dict set rows $name [dict create cells 0 area 0.0 internal 0.0 switching 0.0 leakage 0.0 total 0.0]
  foreach flavour $flavours {
    dict set rows $name flavours $flavour {0 0.0}
  }
}
set group_of_name {}
set unknown_flavour {}
set no_liberty {}
set macro_types {}
set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  set master [$db_inst getMaster]
  set master_name [$master getName]
  set kind [dict get $kinds $master_name]
  set group [group_of $name $kind]
  dict set group_of_name [string map {\\ {}} $name] $group
  if {$kind eq "none"} {
    dict incr no_liberty $master_name
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
  set row [dict get $rows $group]
  dict incr row cells
  foreach part {area internal switching leakage total} {
    dict set row $part [expr {[dict get $row $part] + [set $part]}]
  }
  if {$group ni {macros physical}} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> suffix]} {
      set flavour [dict get {R RVT L LVT SL SLVT} $suffix]
      lassign [dict get $row flavours $flavour] number flavour_leakage
      dict set row flavours $flavour [list [incr number] [expr {$flavour_leakage + $leakage}]]
    } else {
      dict incr unknown_flavour $master_name
    }
  }
  dict set rows $group $row
  if {$group eq "macros"} {
    set type [dict create count 0 internal 0.0 switching 0.0 leakage 0.0]
    if {[dict exists $macro_types $master_name]} {
      set type [dict get $macro_types $master_name]
    }
    dict incr type count
    foreach part {internal switching leakage} {
      dict set type $part [expr {[dict get $type $part] + [set $part]}]
    }
    dict set macro_types $master_name $type
  }

  # Count the pins that carry an activity of their own
  if {$corner eq "TT" && [$inst liberty_cell] ne "NULL"} {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      incr pins
      if {[lindex [get_property $pin activity] 2] eq "user"} {
        incr annotated
      }
    }
  }
}
dict set result groups $rows
puts "power: [llength [sta::network_leaf_instances]] instances in [dict size $rows] groups at $corner"

# Check that every cell has a power view and a flavour, and that no group with cells draws nothing
dict for {master count} $no_liberty {
  lappend failures "no Liberty at $corner for $master, used $count times"
}
dict for {master count} $unknown_flavour {
  lappend failures "no known Vt flavour for $master, used $count times"
}
foreach name [concat $groups macros] {
  set row [dict get $rows $name]
  if {[dict get $row cells] > 0 && [dict get $row total] <= 0.0} {
    lappend failures "$titles($name) at $corner come out with no power, though the layout has [dict get $row cells]"
  }
}

# Take each macro at the specification's figure from the limits
if {$corner eq "TT"} {
  set figures {}
  set file [open $::env(POWER_LIMITS)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)\s*$} $line -> master figure]} {
      dict set figures $master $figure
    }
  }
  close $file
  set specification 0.0
  dict for {master row} $macro_types {
    if {![dict exists $figures $master]} {
      lappend failures "no figure for macro $master in [file tail $::env(POWER_LIMITS)]"
      dict set macro_types $master specification 0.0
      continue
    }
    dict set macro_types $master specification [dict get $figures $master]
    set specification [expr {$specification + [dict get $row count] * [dict get $figures $master]}]
  }
  dict set result macro_types $macro_types
  dict set result macro_specification_mw $specification

  # Judge the activity annotation
  dict set result annotated [list $annotated $pins]
  set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
  puts [format "power: %d of %d pins annotated (%.2f%%)" $annotated $pins $share]
  if {$share < $::env(POWER_ANNOTATED_MIN)} {
    lappend failures [format "activity annotates %.2f%% of the pins, under %s%%" $share $::env(POWER_ANNOTATED_MIN)]
  }

  # Sum sign-off's table by this layout's groups
  set table $::env(POWER_SIGNOFF_TABLE)
  if {$table ne "" && ![file exists $table]} {
    lappend failures "no sign-off table at '$table'"
  } elseif {$table ne ""} {
    set signoff [dict create file $table rows 0 unmatched 0 total 0.0 specification_mw 0.0]
    foreach name [concat $groups macros physical] {
      dict set signoff groups $name [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
    }
    set file [open $table]
    set header [gets $file]
    if {$header ne [join {instance cell internal_w switching_w leakage_w total_w} \t]} {
      lappend failures "sign-off table '$table' has an unknown header: $header"
    } else {
      set found {}
      while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
          lappend failures "sign-off table '$table' has an unparsed line: $line"
          break
        }
        lassign $fields name cell internal switching leakage total
        dict incr signoff rows
        dict set signoff total [expr {[dict get $signoff total] + $total}]
        if {[dict exists $figures $cell]} {
          dict set signoff specification_mw [expr {[dict get $signoff specification_mw] + [dict get $figures $cell]}]
        }
        if {![dict exists $group_of_name $name]} {
          dict incr signoff unmatched
          continue
        }
        dict set found $name 1
        set group [dict get $group_of_name $name]
        foreach part {internal switching leakage total} {
          dict set signoff groups $group $part [expr {[dict get $signoff groups $group $part] + [set $part]}]
        }
      }
      dict set signoff missing [expr {[dict size $group_of_name] - [dict size $found]}]
      dict set result signoff $signoff
      puts [format "power: sign-off's table sums to %.3f mW over %d rows" [expr {[dict get $signoff total] * 1e3}] \
        [dict get $signoff rows]]
    }
    close $file
  }
}

foreach name [concat $groups macros] {
  set row [dict get $rows $name]
  puts [format "power: %-14s %7d cells %9.3f mW, leakage %9.3f uW" $name [dict get $row cells] \
    [expr {[dict get $row total] * 1e3}] [expr {[dict get $row leakage] * 1e6}]]
}
foreach failure $failures {
  puts "power: FAIL $failure"
}
dict set result failures $failures
dict set result finished [expr {[clock seconds] - $started}]
write_result $corner $result
puts "power: $corner session done in [dict get $result finished] s"
