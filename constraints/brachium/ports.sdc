# variation
set_timing_derate -early $early_derate
set_timing_derate -late $late_derate

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source constraints/mean_arrival.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# bins from the channelizer
set bin_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_outside -max $bin_budget $bin_inputs
set_input_delay {*}$core_outside -min 0.0 $bin_inputs
set_output_delay {*}$core_outside -max $bin_budget [get_ports in_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports in_ready]

# results to the integrator
set result_outputs [get_ports {res_valid res_bin[*] res_data[*]}]
set_output_delay {*}$core_outside -max $result_budget $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# host bus
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay {*}$fab_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fab_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs

# scan ports: chains 0 to 14 lie in the core tree, chain 15 in the fabric tree
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max $bin_budget $core_scan
set_input_delay {*}$core_outside -min 0.0 $core_scan
set_output_delay {*}$core_outside -max $bin_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fab_outside -max $ahb_budget [get_ports {scan_in[15]}]
set_input_delay {*}$fab_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fab_outside -max $ahb_budget [get_ports {scan_out[15]}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {scan_out[15]}]

# test controls are static in every mode and held by case analysis
set_input_delay {*}$core_outside -max $bin_budget [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -max $bin_budget [get_ports scan_clk]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_clk]

# the fabric reset is released on a fab_clk edge by the bus master's system
# and timed like the bus
set_input_delay {*}$fab_outside -max $ahb_budget [get_ports fab_rst_n]
set_input_delay {*}$fab_outside -min 0.0 [get_ports fab_rst_n]

# the core reset is asserted asynchronously and only reaches its two
# synchronizers, in the core and in the fabric domain
set_max_delay $core_period -from [get_ports core_rst_n]
# an asynchronous assertion has no hold relation to the clock
set_false_path -hold -from [get_ports core_rst_n]

# core to fabric: status levels and the bridge's handshake into
# synchronizers, and its held read data, qualified by the synchronized
# acknowledge
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# fabric to core: control levels into synchronizers and the bridge's held
# request, qualified by its synchronized request toggle
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
