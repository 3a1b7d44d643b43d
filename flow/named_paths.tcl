# Paths named in the timing budget and the grade's record

# Return the registers and macros whose names match a pattern
proc registers_named {pattern} {
  set found {}
  foreach cell [all_registers -edge_triggered] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no register matches $pattern"
  }
  return $found
}

# Each entry is a name and a command that returns the path's report options
set named_paths {
  "fence loop, into the fence's flops" {list -to [cell_pins [registers_named u_fence/*] D]}
  "walk response to TX, response register onwards" {list -from [registers_named u_walker_if/response*] \
    -to [registers_named u_walk_match/*]}
  "walk response to TX, TX beat to the port" {list -to [get_ports {tx_valid tx_data[*]}]}
  "mem_wr_ready into the drain's first clock gate" {list -from [get_ports mem_wr_ready] -to [get_pins u_drain/u_first_gate.u_icg/ENA]}
  "rx_ready from the core reset synchronizer" {list -from [registers_named u_core_reset.stage2*] -to [get_ports rx_ready]}
  "open-group table, input cone" {list -to [registers_named u_group_tracker/u_table_*]}
  "open-group table, read cone" {list -from [registers_named u_group_tracker/u_table_*]}
  "request records into the walk table's park-list gate" {list -from [registers_named u_complete/u_record_*] -to [get_pins u_walk_match/u_park_write_gate.u_icg/ENA]}
  "drain staged write address" {list -to [cell_pins [registers_named u_drain/stage_addr*] D]}
}
