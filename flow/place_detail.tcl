source flow/settings.tcl
source flow/common.tcl

open_stage 3_2_scan_stitch
read_sdc $margin_sdc
set_thread_count $threads

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# LEGALIZE
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
foreach clock {core_clk fabric_clk} {
  clock_summary $clock $results/3_3_endpoints_$clock.rpt
  report_checks -path_delay max -path_group $clock -group_path_count 5 -fields {fanout} -digits 1 \
    > $results/3_3_paths_$clock.rpt
}
report_worst_slack -min -digits 1

save_stage 3_3_place_detail
