# Release 1.2 ECO: procedures shared by the timing sessions and the edit

# Read a list file, leaving out comments and empty lines
proc read_list {path} {
  set rows {}
  if {$path eq "" || ![file exists $path]} {
    return $rows
  }
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend rows $line
  }
  close $in
  return $rows
}

# Return the database instance terminal of a pin named as the timer names it (INSTANCE/PIN)
proc find_iterm {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set term [string range $name [expr {$slash + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm $term]
}

# Return the centre of an instance terminal in microns
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Return where a delay cell before a load pin goes: beside the pin, out of the pin's own cell. For a
# macro pin that is the channel in front of the edge that holds the pin; the legalizer then takes the
# nearest free site, in the rows at the channel's mouth.
proc delay_location {iterm} {
  lassign [iterm_centre $iterm] x y
  set inst [$iterm getInst]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($units)}]
  set right [expr {[$box xMax] / double($units)}]
  if {[[$inst getMaster] isBlock]} {
    if {abs($x - $left) < abs($x - $right)} {
      set x [expr {$left - 1.0}]
    } else {
      set x [expr {$right + 1.0}]
    }
  }
  return [list $x $y]
}

# Put a chain of delay cells in front of each listed load pin: a row names the pin (as the timer
# names it) and the cells it gets. A pin listed twice gets the larger count. Return the nets whose
# loads changed, the new cells and the pins.
proc insert_delays {rows buffer_cell prefix} {
  set counts {}
  foreach row $rows {
    lassign $row pin count
    if {![string is integer -strict $count] || $count < 1} {
      error "eco: a delay list row without a cell count: $row"
    }
    if {![dict exists $counts $pin] || [dict get $counts $pin] < $count} {
      dict set counts $pin $count
    }
  }
  set changed {}
  set cells {}
  set index 0
  foreach pin [lsort [dict keys $counts]] {
    set iterm [find_iterm $pin]
    if {$iterm eq "NULL"} {
      error "eco: no pin $pin in the layout"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      error "eco: $pin is not a connected input"
    }
    dict set changed [$net getName] 1
    lassign [delay_location $iterm] x y
    for {set step 0} {$step < [dict get $counts $pin]} {incr step} {
      incr index
      set load [sta::db_to_sta_pin $iterm]
      set inst [insert_buffer -buffer_cell $buffer_cell -load_pins [list $load] -location [list $x $y] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index]
      # The router names the cell after the load's module; it takes the flat name of the hold buffers
      set db_inst [sta::sta_to_db_inst $inst]
      if {![$db_inst rename ${prefix}_$index]} {
        error "eco: cannot name the delay cell [$db_inst getName] ${prefix}_$index"
      }
      lappend cells ${prefix}_$index
    }
  }
  return [list [dict keys $changed] $cells [dict keys $counts]]
}

# Legalize only the named cells: the fillers go, every other placed cell is held where it is, and the
# fillers come back in the gaps that are left
proc legalize_only {names fill_cells} {
  set block [ord::get_db_block]
  remove_fillers
  set free {}
  foreach name $names {
    dict set free $name 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  filler_placement $fill_cells
  global_connect
  check_placement
}
