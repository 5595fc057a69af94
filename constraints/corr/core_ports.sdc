# variation
set_timing_derate -early $early_derate
set_timing_derate -late $late_derate

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source constraints/mean_arrival.tcl
set outside [at_mean_arrival core_clk]

# partition budget: the top takes partition_outside of each port path (5.0 ns
# at 120 MHz, 4.29 at 140), the partition keeps the rest; the top's drivers
# and receivers are registers
set core_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $partition_outside $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max $partition_outside [all_outputs]

# Output hold budget: an output changes no earlier than 0.05 ns after the
# mean clock at any corner, so the top's own hold margin at the partition's
# pins does not rest on this layout's padding.
set_output_delay {*}$outside -min $partition_output_hold [all_outputs]
