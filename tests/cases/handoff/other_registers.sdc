# A bad input for the hand-off's constraint check: sign-off's effective
# constraints as if it had counted the top's port budgets from registers far
# from the mean clock arrival (a late core register behind the partition
# clock gates, an early register of the AHB slave). The check must fail on it.
set_input_delay 0.000000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_clk_ctrl.g_part[3].run_count[0]$_DFFE_PP0P_/CLK}] [get_ports {in_valid}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hresp$_DFFE_PN0P_/CLK}] [get_ports {ahb_hsel}]
