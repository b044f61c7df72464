# CLOCKS
# The tester clock replaces both functional clocks during shift.
create_clock -name clk_scan -period 40.0 [get_ports {clk_core clk_tb}]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# MODE
# Scan enable is held high for the whole shift, which opens every clock gate and takes the
# internal resets straight from their pins.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 10.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
