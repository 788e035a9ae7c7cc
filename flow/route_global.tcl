source flow/settings.tcl
source flow/common.tcl

set ::clock_tree_built 1
open_stage_corners 4_1_cts
read_sdc $margin_sdc
set_thread_count $threads

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_report_file $results/5_1_congestion.rpt -verbose

# REPAIR
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_1_congestion.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_design_area
foreach clock {core_clk fabric_clk} {
  clock_summary $clock $results/5_1_endpoints_$clock.rpt
}
corner_summary
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 5_1_route_global
