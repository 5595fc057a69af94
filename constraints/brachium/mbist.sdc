source constraints/grades.tcl

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]

# fabric clock
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks fab_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks fab_clk]

# the march runs on the functional clocks with scan off, so mbist times the
# same paths as func, the broadcast to all 16 macros among them
set_case_analysis 0 [get_ports test_mode]
# scan shift off while the march runs
set_case_analysis 0 [get_ports scan_en]

source constraints/brachium/ports.sdc
