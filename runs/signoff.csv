name,figure,value
gunwale_hsr,bench_cycles,11274
gunwale_hsr,bench_quad_rate_permille,990
gunwale_hsr,bench_workload_end_ns,10029
gunwale_hsr,bench_workload_start_ns,17
gunwale_hsr,cell_area_um2,12780.5
gunwale_hsr,core_area_um2,28226.9
gunwale_hsr,die_area_um2,29785.2
gunwale_hsr,excepted_endpoints,8
gunwale_hsr,exceptions,8
gunwale_hsr,hold_slack_ns,-0.008602
gunwale_hsr,max_delays_ns,12.6667
gunwale_hsr,period_ns,0.888889
gunwale_hsr,power_mw,105.502
gunwale_hsr,setup_slack_ns,-0.113747
gunwale_hsr,synth_cells,78772
gunwale_hsr,timed_endpoints,56472
gunwale_hsr,wire_length_um,528407
