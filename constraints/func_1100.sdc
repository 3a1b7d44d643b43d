# Mizzen-PRQ functional mode, 1,100 MHz grade

# Clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]

# Propagate the clocks once the tree is built; until then they are ideal
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Hold the scan muxes and clock gate test pins in capture position (0 here, 1 in shift mode).
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# RX
set_input_delay {*}$core_clock -max 445 [get_ports {rx_valid rx_data[*] rx_guest[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {rx_valid rx_data[*] rx_guest[*]}]
set_output_delay {*}$core_clock -max 445 [get_ports rx_ready]
set_output_delay {*}$core_clock -min 0 [get_ports rx_ready]

# TX
set_input_delay {*}$core_clock -max 445 [get_ports tx_ready]
set_input_delay {*}$core_clock -min 0 [get_ports tx_ready]
set_output_delay {*}$core_clock -max 445 [get_ports {tx_valid tx_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {tx_valid tx_data[*]}]

# Walker request and response
set_input_delay {*}$core_clock -max 555 [get_ports {walk_req_credit walk_rsp_valid walk_rsp_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {walk_req_credit walk_rsp_valid walk_rsp_data[*]}]
set_output_delay {*}$core_clock -max 555 [get_ports {walk_req_valid walk_req_data[*] walk_rsp_credit}]
set_output_delay {*}$core_clock -min 0 [get_ports {walk_req_valid walk_req_data[*] walk_rsp_credit}]

# Command
set_input_delay {*}$core_clock -max 555 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core_clock -max 555 [get_ports {cmd_ready cmd_done_valid cmd_done_tag[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {cmd_ready cmd_done_valid cmd_done_tag[*]}]

# Memory write
set_input_delay {*}$core_clock -max 500 [get_ports mem_wr_ready]
set_input_delay {*}$core_clock -min 0 [get_ports mem_wr_ready]
set_output_delay {*}$core_clock -max 500 [get_ports {mem_wr_valid mem_wr_addr[*] mem_wr_data[*] mem_wr_strb[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {mem_wr_valid mem_wr_addr[*] mem_wr_data[*] mem_wr_strb[*]}]

# Register port
set_input_delay {*}$register_clock -max 2000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_clock -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_clock -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_clock -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Resets
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$register_clock 0 [get_ports reg_rst_n]

# Each reset is asynchronous and enters a two-flop synchronizer of its domain, so its hold check means
# nothing. The setup side is bounded to one period of that domain so the first stage still sees a clean edge.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Register port crossing
# The request and acknowledge levels cross through two-flop synchronizers, and the address, write data and
# read data are held words that the synchronized levels qualify. Hold between the unrelated clocks means
# nothing, and the setup side is bounded to one core period so a held word settles before it is sampled.
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Scan ports, chain 15 on reg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock 0 [get_ports $core_scan_in]
set_input_delay {*}$register_clock 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core_clock 0 [get_ports $core_scan_out]
set_output_delay {*}$register_clock 0 [get_ports {scan_out[15]}]

# The chains carry data only while scan_en is 1, and the specification gives the scan ports a budget in
# shift mode alone. Here they are bounded to one core period, like the resets, so that they stay timed.
set_max_delay 909 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 909 -ignore_clock_latency -to [get_ports {scan_out[*]}]
