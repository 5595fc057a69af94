source flow/brachium/settings.tcl
source flow/brachium/clock_root.tcl
set_thread_count $threads
set build_dir build/brachium-eco1
load_stage eco1

# The ECO took fill out only where its cells now stand, so filling adds
# nothing unless a gap was left.
set block [ord::get_db_block]
set fill_before [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^sg13g2_fill_}]]
filler_placement $fill_cells
set fill_after [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^sg13g2_fill_}]]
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

# the new registers' clock arrival at slow against the other sinks of their
# leaf, and against the registers that they exchange data with
set new_registers {
  {u_ahb_slave.ctrl\[3\]$_DFFE_PN0P_} {u_ahb_slave.ctrl\[4\]$_DFFE_PN0P_} {u_ahb_slave.bist_end$_DFF_PN0_}
}
set partners {
  {u_ahb_slave.ctrl\[2\]$_DFFE_PN0P_} {u_ahb_slave.write_ctrl$_DFF_PN0_} {u_ahb_slave.hrdata\[3\]$_DFFE_PN0P_}
  {u_ahb_slave.hrdata\[12\]$_DFFE_PN0P_} {u_ahb_slave.irq$_DFF_PN0_} {u_ahb_slave.bist_armed$_DFF_PN0_}
}
proc arrival_mid {inst {pin CLK}} {
  lassign [clock_arrival [$inst getName]/$pin fab_clk slow] early late
  return [expr {($early + $late) / 2.0}]
}
set lines {}
foreach name $new_registers {
  set inst [$block findInst $name]
  set leaf [[$inst findITerm CLK] getNet]
  set own [arrival_mid $inst]
  set mates {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      lappend mates [expr {[arrival_mid [$iterm getInst] [[$iterm getMTerm] getName]] - $own}]
    }
  }
  set others [lmap partner $partners { expr {[arrival_mid [$block findInst $partner]] - $own} }]
  lappend lines [format "%-36s %-24s %d sinks, insertion %.3f ns, leaf skew %+.3f to %+.3f ns, data partners %+.3f to %+.3f ns" \
    $name [$leaf getName] [llength $mates] $own [tcl::mathfunc::min {*}$mates] [tcl::mathfunc::max {*}$mates] \
    [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others]]
}
set file [open $build_dir/final_new_registers.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

lassign [clock_figures] clock_lines within_budget
stage_figures final [concat \
  [list "fill cells added by filling [expr {$fill_after - $fill_before}]" \
    "router violations          $violations" "antenna violations         $antenna_violations"] \
  $clock_lines]
if {!$within_budget} {
  error "clock insertion is over its budget"
}
