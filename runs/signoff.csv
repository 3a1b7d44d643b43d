name,figure,value
mizzen_prq,bench_completion_interval_cycles,2
mizzen_prq,bench_cycles,15843
mizzen_prq,bench_icpl_even_interval_cycles,2
mizzen_prq,bench_icpl_odd_interval_cycles,2
mizzen_prq,bench_page_request_interval_cycles,2
mizzen_prq,bench_page_response_interval_cycles,2
mizzen_prq,bench_parked_completion_interval_cycles,1.873
mizzen_prq,bench_request_interval_cycles,2
mizzen_prq,cell_area_um2,12735.5
mizzen_prq,core_area_um2,38817.8
mizzen_prq,die_area_um2,40646.7
mizzen_prq,excepted_endpoints,356
mizzen_prq,exceptions,20
mizzen_prq,hold_slack_ns,0.00726
mizzen_prq,max_delays_ns,15.111
mizzen_prq,period_ns,1.111
mizzen_prq,power_mw,85.0765
mizzen_prq,setup_slack_ns,0.141421
mizzen_prq,synth_cells,63293
mizzen_prq,timed_endpoints,81353
mizzen_prq,wire_length_um,680009
mizzen_prq_1100,bench_completion_interval_cycles,2
mizzen_prq_1100,bench_cycles,16028
mizzen_prq_1100,bench_icpl_even_interval_cycles,2
mizzen_prq_1100,bench_icpl_odd_interval_cycles,2
mizzen_prq_1100,bench_page_request_interval_cycles,2
mizzen_prq_1100,bench_page_response_interval_cycles,2
mizzen_prq_1100,bench_parked_completion_interval_cycles,1.873
mizzen_prq_1100,bench_request_interval_cycles,2
mizzen_prq_1100,cell_area_um2,12744.9
mizzen_prq_1100,core_area_um2,38667.5
mizzen_prq_1100,die_area_um2,40492.9
mizzen_prq_1100,excepted_endpoints,356
mizzen_prq_1100,exceptions,20
mizzen_prq_1100,hold_slack_ns,0.006784
mizzen_prq_1100,max_delays_ns,14.909
mizzen_prq_1100,period_ns,0.909
mizzen_prq_1100,power_mw,98.2278
mizzen_prq_1100,setup_slack_ns,0.071514
mizzen_prq_1100,synth_cells,61320
mizzen_prq_1100,timed_endpoints,81353
mizzen_prq_1100,wire_length_um,675914
mizzen_prq_eco1,bench_completion_interval_cycles,2
mizzen_prq_eco1,bench_cycles,15951
mizzen_prq_eco1,bench_page_request_interval_cycles,2
mizzen_prq_eco1,bench_page_response_interval_cycles,2
mizzen_prq_eco1,bench_parked_completion_interval_cycles,1.875
mizzen_prq_eco1,bench_request_interval_cycles,2
mizzen_prq_eco1,cell_area_um2,12345.9
mizzen_prq_eco1,core_area_um2,38517.4
mizzen_prq_eco1,die_area_um2,40339.4
mizzen_prq_eco1,excepted_endpoints,348
mizzen_prq_eco1,exceptions,20
mizzen_prq_eco1,hold_slack_ns,0.011084
mizzen_prq_eco1,max_delays_ns,15.111
mizzen_prq_eco1,period_ns,1.111
mizzen_prq_eco1,power_mw,84.041
mizzen_prq_eco1,setup_slack_ns,0.098577
mizzen_prq_eco1,synth_cells,62857
mizzen_prq_eco1,timed_endpoints,80453
mizzen_prq_eco1,wire_length_um,650298
mizzen_prq_eco2,bench_completion_interval_cycles,2
mizzen_prq_eco2,bench_cycles,15951
mizzen_prq_eco2,bench_page_request_interval_cycles,2
mizzen_prq_eco2,bench_page_response_interval_cycles,2
mizzen_prq_eco2,bench_parked_completion_interval_cycles,1.875
mizzen_prq_eco2,bench_request_interval_cycles,2
mizzen_prq_eco2,cell_area_um2,12384.8
mizzen_prq_eco2,core_area_um2,38517.4
mizzen_prq_eco2,die_area_um2,40339.4
mizzen_prq_eco2,excepted_endpoints,348
mizzen_prq_eco2,exceptions,20
mizzen_prq_eco2,hold_slack_ns,0.009157
mizzen_prq_eco2,max_delays_ns,15.111
mizzen_prq_eco2,period_ns,1.111
mizzen_prq_eco2,power_mw,84.1053
mizzen_prq_eco2,setup_slack_ns,0.09115
mizzen_prq_eco2,synth_cells,62857
mizzen_prq_eco2,timed_endpoints,80453
mizzen_prq_eco2,wire_length_um,656942
mizzen_prq_w32,bench_completion_interval_cycles,2
mizzen_prq_w32,bench_cycles,15843
mizzen_prq_w32,bench_icpl_even_interval_cycles,2
mizzen_prq_w32,bench_icpl_odd_interval_cycles,2
mizzen_prq_w32,bench_page_request_interval_cycles,2
mizzen_prq_w32,bench_page_response_interval_cycles,2
mizzen_prq_w32,bench_parked_completion_interval_cycles,1.714
mizzen_prq_w32,bench_request_interval_cycles,2
mizzen_prq_w32,cell_area_um2,15565.9
mizzen_prq_w32,core_area_um2,42828.5
mizzen_prq_w32,die_area_um2,44748.4
mizzen_prq_w32,excepted_endpoints,356
mizzen_prq_w32,exceptions,20
mizzen_prq_w32,hold_slack_ns,0.009418
mizzen_prq_w32,max_delays_ns,15.111
mizzen_prq_w32,period_ns,1.111
mizzen_prq_w32,power_mw,86.6182
mizzen_prq_w32,setup_slack_ns,0.132537
mizzen_prq_w32,synth_cells,74298
mizzen_prq_w32,timed_endpoints,100155
mizzen_prq_w32,wire_length_um,818518
mizzen_prq_w32_eco,bench_completion_interval_cycles,2
mizzen_prq_w32_eco,bench_cycles,15951
mizzen_prq_w32_eco,bench_page_request_interval_cycles,2
mizzen_prq_w32_eco,bench_page_response_interval_cycles,2
mizzen_prq_w32_eco,bench_parked_completion_interval_cycles,1.706
mizzen_prq_w32_eco,bench_request_interval_cycles,2
mizzen_prq_w32_eco,cell_area_um2,15470.8
mizzen_prq_w32_eco,core_area_um2,42828.5
mizzen_prq_w32_eco,die_area_um2,44748.4
mizzen_prq_w32_eco,excepted_endpoints,348
mizzen_prq_w32_eco,exceptions,20
mizzen_prq_w32_eco,hold_slack_ns,0.009349
mizzen_prq_w32_eco,max_delays_ns,15.111
mizzen_prq_w32_eco,period_ns,1.111
mizzen_prq_w32_eco,power_mw,86.297
mizzen_prq_w32_eco,setup_slack_ns,0.162406
mizzen_prq_w32_eco,synth_cells,74045
mizzen_prq_w32_eco,timed_endpoints,99387
mizzen_prq_w32_eco,wire_length_um,806328
