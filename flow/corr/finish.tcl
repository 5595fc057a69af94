source flow/corr/settings.tcl
source flow/corr/macro_clock.tcl
set_thread_count $backend_threads
load_stage_corners eco

filler_placement $fill_cells
global_connect
check_placement

save_stage final
write_verilog $build/final.v

exec klayout -zz -rd def_file=$build/final.def -rd out_file=$build/final.gds \
    -rd lefs=[join [concat $tech_lef $cell_lef $macro_lefs]] \
    -rd gds_files=[join [concat $cell_gds $macro_gds]] \
    -rd map_file=$layer_map -r flow/common/stream.py >@ stdout 2>@ stderr

# the router's check with the fill in place
set violations [router_violations $build/final_drc.rpt]

# timing on extracted wires: setup at the slow corner, hold at the fast one
extract_for_timing $build/final.spef
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout slew} -digits 3 > $build/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout slew} -digits 3 > $build/final_hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build/final_limits.rpt
report_clock_skew -scenes slow -digits 3 > $build/final_skew.rpt
lassign [check_macro_clocks] macro_lines late_macros
set insertion [write_stage_figures final [concat [list [format "router violations           %d" $violations]] \
    $macro_lines [macro_clock_report]]]

if {$violations > 0} {
    error "$violations router violations in the final layout"
}
if {$insertion > $insertion_limit} {
    error "clock insertion $insertion ns is over the budget of $insertion_limit ns"
}
if {[llength $late_macros]} {
    error "macros clocked after their capture rows: $late_macros"
}
