source flow/brachium/settings.tcl
source flow/brachium/clock_root.tcl
set_thread_count $threads
load_stage place 0

set block [ord::get_db_block]

# A buffer at every port, the clock pins included. The repairs keep port
# buffers but may take out the ones that placement left on port nets, so
# those are replaced first.
set held_ports {scan_en test_mode}
set placed_buffers {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {[get_name $port] in $held_ports} {
    continue
  }
  set net [[$block findBTerm [get_name $port]] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    lappend placed_buffers [$inst getName]
  }
}
if {[llength $placed_buffers]} {
  remove_buffers {*}$placed_buffers
}
buffer_ports
set hand_built [list [buffer_clock_port fab_clk]]

# The north ports' buffers would be legalized into the channel's mouth,
# and their wires would turn there across the partitions' edge buses.
# They go below the mouth's keep-out instead, so the channel's wires pass it
# straight.
set dbu [$block getDbUnitsPerMicron]
set north_y 0
foreach name [dict keys $corr_places] {
  set north_y [expr {max($north_y, [[[$block findInst $name] getBBox] yMin])}]
}
set buffer_y [expr {$north_y - round(($macro_halo + $mouth_depth + 2.0) * $dbu)}]
set moved 0
foreach port [get_ports $north_ports] {
  set bterm [$block findBTerm [get_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [$inst isFixed]} {
    continue
  }
  set port_x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
  $inst setLocation $port_x $buffer_y
  incr moved
}
puts "north port buffers below the channel's mouth: $moved"

# trunk and partition branches
lappend hand_built {*}[build_trunk] {*}[build_branches]
detailed_placement
foreach inst $hand_built {
  set_dont_touch [$inst getName]
}

# Top and fabric trees below their roots, and below the clock gates that
# synthesis inferred. The partition gates are sinks of the core root, so the
# builder balances them against the top's registers with the partitions'
# insertion delay counted.
set core_root [[[root_mux] findITerm X] getNet]
set hold_needs [dict create]
dict for {gate memory} [memory_gates] {
  foreach corner {fast slow} {
    dict set hold_needs $memory $corner [memory_hold_need [memory_data_pins $memory] $corner]
  }
}
set detached [detach_memory_clocks]
set fabric_root [[[$block findInst u_clk_ctrl.u_fab_mux.u_cell] findITerm X] getNet]
set gated_nets [inferred_gate_nets]

# the bound on skew is an option of the tree builder alone, so it comes from
# the tool layer
set tree_options {}
if {[info exists ::env(CTS_ARGS)]} {
  set tree_options $::env(CTS_ARGS)
}
estimate_parasitics -placement
if {[llength $gated_nets]} {
  clock_tree_synthesis -clk_nets $gated_nets \
    -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size {*}$tree_options
}
set memory_lines [delay_memory_gates $hold_needs]
foreach line $memory_lines {
  puts $line
}
clock_tree_synthesis -clk_nets [list [$core_root getName] [$fabric_root getName]] \
  -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size {*}$tree_options
report_cts -out_file $build_dir/cts_tree.rpt
attach_memory_clocks $detached

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
set_propagated_clock [all_clocks]
add_shift_mode
estimate_parasitics -placement

# scan clock roots
foreach inst [balance_scan_roots] {
  set_dont_touch [$inst getName]
}
detailed_placement

# Shift hold between the core and fabric trees waits for the routed
# rebalance of the scan roots, since the placement estimate moves that gap
# by up to 0.2 ns and padding it now leaves buffers that the rebalance makes
# needless.
set core_registers [all_registers -clock core_clk -cells]
set fabric_registers [all_registers -clock fab_clk -cells]
set_mode shift
set_false_path -hold -from $core_registers -to $fabric_registers
set_false_path -hold -from $fabric_registers -to $core_registers
set_mode func

# repairs behind the tree
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_options

set_mode shift
unset_path_exceptions -hold -from $core_registers -to $fabric_registers
unset_path_exceptions -hold -from $fabric_registers -to $core_registers
set_mode func
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/cts.odb
write_def $build_dir/cts.def

estimate_parasitics -placement
report_checks -path_delay max -scene slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build_dir/cts_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $build_dir/cts_hold.rpt
lassign [clock_figures] clock_lines within_budget
stage_figures cts [concat $clock_lines $memory_lines [memory_figures]]
if {!$within_budget} {
  error "clock insertion is over its budget"
}
