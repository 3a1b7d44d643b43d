# Activity of the small scan layouts, every pin at the same rate
foreach pin [get_pins -hierarchical *] {
  sta::set_power_pin_activity $pin 2e+08 0.5
}
