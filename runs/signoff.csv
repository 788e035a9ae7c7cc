name,figure,value
bokaro,bench_busy_end_ns,33075.3
bokaro,bench_busy_start_ns,2396.83
bokaro,bench_bytes_per_cycle,4.57
bokaro,bench_cycles,31171
bokaro,bench_whole_packet_bytes_per_cycle,0.715
bokaro,cell_area_um2,15343.8
bokaro,core_area_um2,59680.5
bokaro,die_area_um2,62338.9
bokaro,excepted_endpoints,344
bokaro,exceptions,16
bokaro,hold_slack_ns,0.007859
bokaro,max_delays_ns,1
bokaro,period_ns,1.1428
bokaro,power_mw,49.965
bokaro,setup_slack_ns,0.159021
bokaro,synth_cells,89187
bokaro,timed_endpoints,91994
bokaro,wire_length_um,806417
bokaro_eco,bench_busy_end_ns,33075.3
bokaro_eco,bench_busy_start_ns,2396.83
bokaro_eco,bench_bytes_per_cycle,4.57
bokaro_eco,bench_cycles,31171
bokaro_eco,bench_whole_packet_bytes_per_cycle,0.715
bokaro_eco,cell_area_um2,15347.2
bokaro_eco,core_area_um2,59680.5
bokaro_eco,die_area_um2,62338.9
bokaro_eco,excepted_endpoints,344
bokaro_eco,exceptions,16
bokaro_eco,hold_slack_ns,0.007875
bokaro_eco,max_delays_ns,1
bokaro_eco,period_ns,1.1428
bokaro_eco,power_mw,49.9851
bokaro_eco,setup_slack_ns,0.109355
bokaro_eco,synth_cells,88689
bokaro_eco,timed_endpoints,92010
bokaro_eco,wire_length_um,808625
bokaro_eco_metal,bench_busy_end_ns,33075.3
bokaro_eco_metal,bench_busy_start_ns,2396.83
bokaro_eco_metal,bench_bytes_per_cycle,4.57
bokaro_eco_metal,bench_cycles,31171
bokaro_eco_metal,bench_whole_packet_bytes_per_cycle,0.715
bokaro_eco_metal,cell_area_um2,15343.8
bokaro_eco_metal,core_area_um2,59680.5
bokaro_eco_metal,die_area_um2,62338.9
bokaro_eco_metal,excepted_endpoints,344
bokaro_eco_metal,exceptions,16
bokaro_eco_metal,hold_slack_ns,0.007905
bokaro_eco_metal,max_delays_ns,1
bokaro_eco_metal,period_ns,1.1428
bokaro_eco_metal,power_mw,49.9868
bokaro_eco_metal,setup_slack_ns,0.082875
bokaro_eco_metal,synth_cells,88689
bokaro_eco_metal,timed_endpoints,92010
bokaro_eco_metal,wire_length_um,808517
