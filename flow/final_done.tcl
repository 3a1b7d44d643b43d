# Final timing

source [file join [file dirname [info script]] clock_report.tcl]

# Read the extracted parasitics at each corner; the stock report reads them for one
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(FLOW_SDC)
stage_report 6_final
clock_report $::env(REPORTS_DIR)/6_clock.rpt
