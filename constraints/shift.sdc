# Mizzen-PRQ scan shift mode

# Clocks, both driven by the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Propagate the clocks once the tree is built; until then they are ideal
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Select the scan inputs of every flop, open every clock gate and idle the macros (0 in functional mode).
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains 0 to 14 on clk and 15 on reg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 3000 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_clock -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_clock -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[15]}]

# Functional ports of the core domain
set core_inputs [get_ports {rx_valid rx_data[*] rx_guest[*] tx_ready walk_req_credit walk_rsp_valid \
  walk_rsp_data[*] cmd_valid cmd_data[*] mem_wr_ready rst_n}]
set core_outputs [get_ports {rx_ready tx_valid tx_data[*] walk_req_valid walk_req_data[*] \
  walk_rsp_credit cmd_ready cmd_done_valid cmd_done_tag[*] mem_wr_valid mem_wr_addr[*] \
  mem_wr_data[*] mem_wr_strb[*]}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Functional ports of the register domain
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 3000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 3000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Resets
# Each reset is asynchronous and enters a two-flop synchronizer of its domain, so its hold check means
# nothing. The setup side is bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Register port crossing
# The tester's two clocks have no fixed phase, and the functional paths between the domains carry nothing
# while the chains shift, so hold between them means nothing. The setup side keeps one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
