source flow/settings.tcl
source flow/common.tcl

set ::clock_tree_built 1
open_stage_corners 5_1_route_global
set_thread_count $threads

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1

save_stage 5_2_route_detail

# REPORTS
# Timing from the extracted wires, which the timer reads back as SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_route_detail.spef
read_spef $results/5_2_route_detail.spef
report_design_area
foreach clock {core_clk fabric_clk} {
  clock_summary $clock $results/5_2_endpoints_$clock.rpt
}
corner_summary
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
