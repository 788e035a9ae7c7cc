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
