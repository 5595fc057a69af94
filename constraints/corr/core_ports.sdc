# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source constraints/mean_arrival.tcl
set outside [at_mean_arrival core_clk]

# partition budget: the top takes 5.0 ns of each port path, the partition
# keeps 3.33 ns; the top's drivers and receivers are registers
set core_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 5.0 [all_outputs]

# Output hold budget: an output changes no earlier than 0.05 ns after the
# mean clock at any corner, so the top's own hold margin at the partition's
# pins does not rest on this layout's padding.
set_output_delay {*}$outside -min -0.05 [all_outputs]
