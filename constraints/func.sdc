# CLOCKS
create_clock -name clk_core -period 8.0 [get_ports clk_core]
create_clock -name clk_tb -period 40.0 [get_ports clk_tb]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# MODE
# Scan enable is held low in functional operation, so the clock gates follow their enables
# and the reset synchronizers drive the internal resets.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# STREAM TAP
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set tap_inputs [get_ports tap_* -filter "direction == input"]
set_input_delay {*}$outside -max 3.2 $tap_inputs
set_input_delay {*}$outside -min 0.0 $tap_inputs
set_output_delay {*}$outside -max 3.2 [get_ports tap_tready]
set_output_delay {*}$outside -min 0.0 [get_ports tap_tready]

# VERDICT
set_input_delay {*}$outside -max 3.6 [get_ports verdict_ready]
set_input_delay {*}$outside -min 0.0 [get_ports verdict_ready]
set verdict_outputs [get_ports verdict_* -filter "direction == output"]
set_output_delay {*}$outside -max 3.6 $verdict_outputs
set_output_delay {*}$outside -min 0.0 $verdict_outputs

# REPORT STREAM
set_input_delay {*}$outside -max 4.4 [get_ports report_tready]
set_input_delay {*}$outside -min 0.0 [get_ports report_tready]
set report_outputs [get_ports report_* -filter "direction == output"]
set_output_delay {*}$outside -max 4.4 $report_outputs
set_output_delay {*}$outside -min 0.0 $report_outputs

# RESET AND SCAN PORTS
set core_inputs [get_ports {rst_core_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 4.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# TIME BASE
set outside_tb [at_mean_arrival clk_tb]
set_input_delay {*}$outside_tb -max 16.0 [get_ports tb_seconds[*]]
set_input_delay {*}$outside_tb -min 0.0 [get_ports tb_seconds[*]]
set_input_delay {*}$outside_tb -max 4.0 [get_ports rst_tb_n]
set_input_delay {*}$outside_tb -min 0.0 [get_ports rst_tb_n]

# CROSSING
# The registered Gray count and the running flag cross from clk_tb into the first flop of their
# synchronizers. The clocks are asynchronous, so the path is bounded to one clk_core period
# instead of a setup check, and it has no hold relation.
set sync_inputs [get_pins u_timebase.*stage1_q*/D]
set_max_delay 8.0 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# RESETS
# Both resets are asserted asynchronously and released through a synchronizer of their own
# clock, so their paths have no hold relation. The release leaves the chip within the port
# budget after the mean clock arrival, as at any other port, and must reach the synchronizer's
# first stage by the next edge there. The bound therefore keeps the clock latency at both ends:
# with -ignore_clock_latency it dropped only the capture latency, since the input delay counts
# from a register's arrival, and left the wire 1.1 ns of the period (run 14).
set reset_inputs [get_ports {rst_core_n rst_tb_n}]
set_max_delay 8.0 -from $reset_inputs
set_false_path -hold -from $reset_inputs
