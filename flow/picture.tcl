# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Show cells, macros and pins; leave the power grid and tracks out so the placement stays readable
proc draw {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M5" visible false
  gui::set_display_controls "Layers/M6" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Colour the largest units
  set group 0
  foreach unit {u_walk_match u_fence u_regs u_group_tracker u_walker_if u_drain u_queue_store u_complete} {
    select -type Inst -name "$unit/*" -highlight $group
    incr group
  }
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
}

# The picture needs the viewer, which runs without a window here
gui::show draw false
puts "picture: wrote $::env(PICTURE)"
