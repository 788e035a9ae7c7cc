source flow/settings.tcl
source flow/common.tcl

set ::clock_tree_built 1
open_stage_corners 5_1_route_global
read_sdc $margin_sdc
set_thread_count $threads

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete -force $results/5_2_route_drc.rpt
detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1

# LEFT MARKERS
# The router can end with a few markers where wires crowd the pins of a
# staging RAM (minimum area on M4). The wires of the nets that a marker
# names are removed and routed again, which has cleared them, up to three
# times.
proc marked_nets {file} {
  set nets {}
  if {[file exists $file]} {
    set in [open $file]
    foreach {all name} [regexp -all -inline {net:(\S+)} [read $in]] {
      dict set nets $name 1
    }
    close $in
  }
  dict keys $nets
}

set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
  set nets [marked_nets $results/5_2_route_drc.rpt]
  if {[llength $nets] == 0} {
    break
  }
  puts "round $round: routing [llength $nets] nets again: [join $nets]"
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1
}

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
