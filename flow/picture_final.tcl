# Routed layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Return the centre of a set of instances in microns
proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count / $::units}] [expr {$y / $count / $::units}]]
}

# Group the logic cells by unit and the macros by their wrapper
set unit_cells {}
set macros {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    continue
  }
  if {[regexp {^(u_[a-z_]+)/} $name -> unit]} {
    dict lappend unit_cells $unit $inst
  }
}

# Return a short label for a macro, which the README's legend spells out
proc macro_label {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {g_pair\[(\d+)\]\.g_word\[(\d+)\]} $name -> pair word]} {
    return "Q$pair.$word"
  }
  regexp {^u_([a-z_]+)/u_([a-z_]+)\.} $name -> unit store
  return [dict get {
    complete/link LK complete/record_high RH complete/record_low RL cpl_queue/store_hi CH
    cpl_queue/store_lo CL fence/store_hi FH fence/store_lo FL group_tracker/table_hi GH
    group_tracker/table_lo GL
  } $unit/$store]
}

proc draw {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Layers/M7" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Colour the units and name each at the centre of its cells
  set group 0
  foreach unit {u_walk_match u_fence u_regs u_group_tracker u_walker_if u_drain u_queue_store u_complete} {
    select -type Inst -name "$unit/*" -highlight $group
    lassign [centre [dict get $::unit_cells $unit]] x y
    add_label -position [list $x $y] -anchor center -color white -size 14 [string range $unit 2 end]
    incr group
  }

  # Name each macro by its unit and store
  foreach inst $::macros {
    lassign [centre [list $inst]] x y
    add_label -position [list $x $y] -anchor center -color white -size 10 [macro_label [$inst getName]]
  }
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
}

# The picture needs the viewer, which runs without a window here
gui::show draw false
puts "picture: wrote $::env(PICTURE)"
