# Speed grades of the block: one layout signed off at 120 and at 140 MHz.
# Every constraint file takes its period and budgets from here. The grade is
# the variable GRADE (Tcl, else the environment), which each sign-off mode
# names and the flow sets to the grade that the layout is closed against;
# with neither, the grade is 120.
set grade_table {
    120 {core_period 8.333 partition_outside 5.0}
    140 {core_period 7.143 partition_outside 4.29}
}
if {[info exists ::GRADE]} {
    set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
} else {
    set grade 120
}
if {![dict exists $grade_table $grade]} {
    error "unknown speed grade '$grade': the grades are [dict keys $grade_table]"
}

# the core clock and the partition's port split, which follow the grade;
# the partition keeps the rest of each port path from the mean clock
set core_period [dict get $grade_table $grade core_period]
set partition_outside [dict get $grade_table $grade partition_outside]

# the same at every grade
set fab_period 16.667
set scan_period 40.0
set setup_uncertainty 0.25
set hold_uncertainty 0.05
set early_derate 0.95
set late_derate 1.05
# the top's ports: the channelizer's and the integrator's clock to output,
# setup and wires, which do not shrink with the period
set bin_budget 3.8
set result_budget 3.3
set ahb_budget 8.3
# a partition output changes no earlier than this after the mean clock
set partition_output_hold -0.05
# scan shift: half the scan period on each side of a port path; the
# partition's shift inputs get 6 ns more for the top's own wires and its
# reset's test-mode bypass
set scan_half [expr {$scan_period / 2.0}]
set partition_shift_input [expr {$scan_half + 6.0}]
