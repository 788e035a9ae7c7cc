name,figure,value
bokaro,bench_busy_end_ns,33075.3
bokaro,bench_busy_start_ns,2396.83
bokaro,bench_bytes_per_cycle,4.57
bokaro,bench_cycles,31171
bokaro,bench_whole_packet_bytes_per_cycle,0.715
bokaro,cell_area_um2,15148.7
bokaro,core_area_um2,59680.5
bokaro,die_area_um2,62338.9
bokaro,excepted_endpoints,344
bokaro,exceptions,16
bokaro,hold_slack_ns,0.004994
bokaro,max_delays_ns,1
bokaro,period_ns,1.1428
bokaro,power_mw,49.7353
bokaro,setup_slack_ns,0.114405
bokaro,synth_cells,89153
bokaro,timed_endpoints,91982
bokaro,wire_length_um,824552
bokaro_eco,bench_busy_end_ns,33075.3
bokaro_eco,bench_busy_start_ns,2396.83
bokaro_eco,bench_bytes_per_cycle,4.57
bokaro_eco,bench_cycles,31171
bokaro_eco,bench_whole_packet_bytes_per_cycle,0.715
bokaro_eco,cell_area_um2,15103.8
bokaro_eco,core_area_um2,59680.5
bokaro_eco,die_area_um2,62338.9
bokaro_eco,excepted_endpoints,982
bokaro_eco,exceptions,18
bokaro_eco,hold_slack_ns,0.009277
bokaro_eco,max_delays_ns,1
bokaro_eco,period_ns,1.1428
bokaro_eco,power_mw,49.6651
bokaro_eco,setup_slack_ns,0.053771
bokaro_eco,synth_cells,89638
bokaro_eco,timed_endpoints,91858
bokaro_eco,wire_length_um,832531
