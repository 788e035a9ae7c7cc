name,figure,value
bokaro,bench_busy_end_ns,33074.2
bokaro,bench_busy_start_ns,2395.69
bokaro,bench_bytes_per_cycle,4.57
bokaro,bench_cycles,31170
bokaro,bench_whole_packet_bytes_per_cycle,0.715
bokaro,cell_area_um2,14930.3
bokaro,core_area_um2,59680.5
bokaro,die_area_um2,62338.9
bokaro,excepted_endpoints,1516
bokaro,exceptions,16
bokaro,hold_slack_ns,0.007863
bokaro,max_delays_ns,1
bokaro,period_ns,1.1428
bokaro,power_mw,84.7419
bokaro,setup_slack_ns,0.119844
bokaro,synth_cells,88731
bokaro,timed_endpoints,91794
bokaro,wire_length_um,822612
