name,figure,value
bokaro,bench_busy_end_ns,33075.3
bokaro,bench_busy_start_ns,2396.83
bokaro,bench_bytes_per_cycle,4.57
bokaro,bench_cycles,31171
bokaro,bench_whole_packet_bytes_per_cycle,0.715
bokaro,cell_area_um2,15019.3
bokaro,core_area_um2,59680.5
bokaro,die_area_um2,62338.9
bokaro,excepted_endpoints,1854
bokaro,exceptions,16
bokaro,hold_slack_ns,0.007653
bokaro,max_delays_ns,1
bokaro,period_ns,1.1428
bokaro,power_mw,49.454
bokaro,setup_slack_ns,0.108992
bokaro,synth_cells,89379
bokaro,timed_endpoints,91847
bokaro,wire_length_um,825682
bokaro_eco,bench_busy_end_ns,33075.3
bokaro_eco,bench_busy_start_ns,2396.83
bokaro_eco,bench_bytes_per_cycle,4.57
bokaro_eco,bench_cycles,31171
bokaro_eco,bench_whole_packet_bytes_per_cycle,0.715
bokaro_eco,cell_area_um2,15046.2
bokaro_eco,core_area_um2,59680.5
bokaro_eco,die_area_um2,62338.9
bokaro_eco,excepted_endpoints,1884
bokaro_eco,exceptions,16
bokaro_eco,hold_slack_ns,0.007653
bokaro_eco,max_delays_ns,1
bokaro_eco,period_ns,1.1428
bokaro_eco,power_mw,49.5061
bokaro_eco,setup_slack_ns,0.040281
bokaro_eco,synth_cells,88995
bokaro_eco,timed_endpoints,91871
bokaro_eco,wire_length_um,832459
