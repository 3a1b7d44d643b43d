# Placed timing

set reports $::env(REPORTS_DIR)
estimate_parasitics -placement

# Report the worst paths at SS with scan flops, clock gates, derates and uncertainty in
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 30 -format summary > $reports/3_place_setup_summary.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/3_place_setup_paths.rpt
puts "placed: setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
