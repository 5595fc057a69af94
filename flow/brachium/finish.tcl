source flow/brachium/settings.tcl
source flow/brachium/clock_root.tcl
set_thread_count $threads
load_stage eco

# fill and supply
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

exec klayout -zz -rd def_file=$build_dir/final.def -rd out_file=$build_dir/final.gds \
  -rd lefs=[join [lmap path [concat $tech_lef $cell_lef $macro_lefs] { file normalize $path }]] \
  -rd gds_files=[join [lmap path [concat $cell_gds $macro_gds] { file normalize $path }]] \
  -rd map_file=$layer_map -r flow/common/stream.py >@ stdout 2>@ stderr

# the router's check with the fill in place
drt::check_drc -output_file $build_dir/final_drc.rpt
set file [open $build_dir/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set antenna_violations [check_antennas -report_file $build_dir/final_antenna.rpt]

# final timing on extracted wires, clocks propagated
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_checks -path_delay max -scene slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build_dir/final_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -format full_clock_expanded \
  -digits 3 > $build_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_drv.rpt
report_clock_skew -scenes slow > $build_dir/final_skew.rpt

lassign [clock_figures] clock_lines within_budget
stage_figures final [concat \
  [list "router violations          $violations" "antenna violations         $antenna_violations"] \
  $clock_lines]
if {!$within_budget} {
  error "clock insertion is over its budget"
}
