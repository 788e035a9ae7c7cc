# CLOCKS
create_clock -name core_clk -period 1142.8 [get_ports core_clk]
create_clock -name fabric_clk -period 1000.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 35.0 [get_clocks core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8.0 [get_clocks {core_clk fabric_clk}]

# MODE
# Functional mode holds the test inputs low: scan flops take D and the reset
# synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM macros have a typical view only, so their delays carry 10% either
# way and their setup and hold checks grow by 10%. A cell_delay derate does
# not reach the check arcs, and the checks are timed with the late factor
# for setup and the early one for hold.
set macros [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
set_timing_derate -early -cell_check 1.10 $macros
set_timing_derate -late -cell_check 1.10 $macros

source /opt/signoff/sdc.tcl

# FABRIC INTERFACE
set fabric [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tid[*] s_axis_tlast}]
set fabric_outputs [get_ports {s_axis_tready s_axis_room[*]}]
set_input_delay {*}$fabric -max 400.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 400.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# HOST INTERFACE
set core [at_mean_arrival core_clk]
set host_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tid[*] m_axis_tlast}]
set_input_delay {*}$core -max 500.0 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 500.0 $host_outputs
set_output_delay {*}$core -min 0.0 $host_outputs

# SCAN PORTS
# Scan ports carry nothing in functional mode. They get the budgets of their
# chain's interface so that no port is left untimed.
set_input_delay {*}$fabric -max 400.0 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric -max 400.0 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$core -max 500.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 500.0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# RESETS
# Both resets are asserted asynchronously and clear the first two flops of each
# reset synchronizer, the only flops with an asynchronous clear. The bound keeps
# their release within one fabric period, and hold has no meaning for an
# asynchronous edge.
set resets [get_ports {core_rst_n fabric_rst_n}]
set_max_delay 1000.0 -ignore_clock_latency -from $resets -to [all_registers -async_pins]
set_false_path -hold -from $resets -to [all_registers -async_pins]


# CLOCK CROSSINGS
# The clocks are asynchronous. Gray pointers, entry flags and staging RAM data
# cross through synchronizers or under synchronized pointers, so each path is
# bounded to one fabric period rather than cut, and hold across unrelated
# edges is not checked.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
