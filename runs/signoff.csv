name,figure,value
gunwale_hsr,bench_cycles,11129
gunwale_hsr,bench_quad_rate_permille,920
gunwale_hsr,bench_workload_end_ns,9900
gunwale_hsr,bench_workload_start_ns,17
gunwale_hsr,cell_area_um2,13889.3
gunwale_hsr,core_area_um2,31120.1
gunwale_hsr,die_area_um2,32755.4
gunwale_hsr,excepted_endpoints,20
gunwale_hsr,exceptions,10
gunwale_hsr,hold_slack_ns,0.001831
gunwale_hsr,max_delays_ns,12.6667
gunwale_hsr,period_ns,0.888889
gunwale_hsr,power_mw,119.443
gunwale_hsr,setup_slack_ns,-0.02685
gunwale_hsr,synth_cells,83670
gunwale_hsr,timed_endpoints,59238
gunwale_hsr,wire_length_um,600275
