# Global route completion

source [file join [file dirname [info script]] macro_clock.tcl]

# Time the ports against the tree as routed: the reference register of the port budgets was chosen
# on the placed tree, and repairs since have moved the mean clock arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Tune the SRAM clock pins again on routed clock wires, which the placement estimate prices too slow
# on long trunks, then repair the hold that moved with them
tune_macro_clocks $::env(REPORTS_DIR)/5_1_macro_clock.rpt global_routing

# Repair the scan inputs' hold with 20 ps more in hand. Each reaches its first flop through an input
# buffer alone, and the register that stands for the mean clock arrival moves once the design is
# routed and extracted, by up to 15 ps on these paths. The constraints are read again afterwards.
set core_clock [at_mean_arrival clk]
for {set chain 0} {$chain < $::env(SCAN_CHAINS) - 1} {incr chain} {
  set_input_delay {*}$core_clock -min -20 [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}[at_mean_arrival reg_clk] -min -20 [get_ports "scan_in\[[expr {$::env(SCAN_CHAINS) - 1}]\]"]
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
source $::env(FLOW_SDC)
estimate_parasitics -global_routing

# Report and save
stage_report 5_1_grt
clock_report $::env(REPORTS_DIR)/5_1_clock.rpt
write_def $::env(RESULTS_DIR)/5_1_grt.def
