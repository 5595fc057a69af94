# scan clock replaces both functional clocks at their roots
source constraints/grades.tcl

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks scan_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks scan_clk]

# test mode on: the root muxes pass the scan clock
set_case_analysis 1 [get_ports test_mode]
# every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early $early_derate
set_timing_derate -late $late_derate

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source constraints/mean_arrival.tcl
set outside [at_mean_arrival scan_clk]

# shift budget: half the scan period on each side
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $scan_half $shift_inputs
set_input_delay {*}$outside -min 0.0 $shift_inputs
set_output_delay {*}$outside -max $scan_half [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
