# LAYOUT MARGIN
# The distance check, pending the customer's approval, joins the copy-issue
# logic as a metal-only change from the spares. Placement, repair, the tree
# and routing hold every register that the check's nets reach 20 ps inside
# the clock, the most that the change cost any of them in its trial on the
# first layout of this base.
set issue_margin 20.0
set issue_period [get_property [get_clocks core_clk] period]
set issue_endpoints [get_pins -quiet {
  u_copy.g_ctx*.source_address_q*/D
  u_copy.g_ctx*.remain_q*/D
  u_copy.g_ctx*.state_q*/D
  u_copy.g_ctx*.position_q*/D
  u_copy.g_ctx*.count_q*/D
  u_copy.g_ctx*.source_row_q*/D
  u_copy.g_ctx*.steady_q*/D
  u_copy.g_ctx*.use_row_q*/D
  u_copy.g_ctx*.read_q*/D
  u_copy.g_ctx*.last_q*/D
  u_copy.g_ctx*.full_q*/D
  u_copy.g_ctx*.combiner_q*/D
  u_copy.g_ctx*.kept_q*/D
  u_copy.g_ctx*.kept_tag_q*/D
  u_copy.g_queue*.u_queue.entry_q*/D
  u_copy.g_queue*.u_queue.free*/D
  u_copy.g_queue*.u_queue.count_q*/D
  u_copy.u_sched.*/D
  u_copy.write_*_q*/D
  u_copy.chunk_*_q*/D
  u_copy.g_out_entry*.data_q*/D
}]
if {[llength $issue_endpoints] == 0} {
  error "the layout margin matches no endpoint"
}
puts "layout margin: [llength $issue_endpoints] copy-issue endpoints held $issue_margin ps inside the clock"
set_max_delay [expr {$issue_period - $issue_margin}] -to $issue_endpoints

# Input budgets count from the register clock pin nearest the tree's mean
# arrival. Sign-off picks and times that pin a few ps apart from the flow's
# extracted wires, and the hold of an input that meets a register near its
# port had 6 ps less slack there. Layout therefore repairs the hold of every
# budgeted input 10 ps early.
set port_hold_margin 10.0
set fabric_reference [at_mean_arrival fabric_clk]
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$fabric_reference -min -$port_hold_margin \
  [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tid[*] s_axis_tlast scan_in[0]}]
set_input_delay {*}$core_reference -min -$port_hold_margin \
  [get_ports {m_axis_tready scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
