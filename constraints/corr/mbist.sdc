source constraints/grades.tcl

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]

# the march runs on the functional clock with scan off, so mbist times the
# same paths as func; the bist_* ports carry the march commands at full rate
set_case_analysis 0 [get_ports test_mode]
# scan shift off in functional operation
set_case_analysis 0 [get_ports scan_en]

source constraints/corr/core_ports.sdc
