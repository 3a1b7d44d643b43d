name,figure,value
mizzen_prq,bench_cycles,7321
mizzen_prq,bench_parked_completion_interval_cycles,2
mizzen_prq,cell_area_um2,13114.6
mizzen_prq,core_area_um2,38069.1
mizzen_prq,die_area_um2,39880.5
mizzen_prq,excepted_endpoints,348
mizzen_prq,exceptions,20
mizzen_prq,hold_slack_ns,0.006035
mizzen_prq,max_delays_ns,15.111
mizzen_prq,period_ns,1.111
mizzen_prq,setup_slack_ns,0.187518
mizzen_prq,synth_cells,64120
mizzen_prq,timed_endpoints,81757
mizzen_prq,wire_length_um,638563
