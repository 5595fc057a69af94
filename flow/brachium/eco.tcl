source flow/brachium/settings.tcl
source flow/brachium/clock_root.tcl
set_thread_count $threads
load_stage route

set block [ord::get_db_block]

# setup and hold on the extracted wires of the routed layout
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco_before.spef
read_spef $build_dir/eco_before.spef
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set shift_before [sta::worst_slack -min -scene shift_fast]

# Port buffers' wires are estimated longer than they route, so a few input
# paths lose hold from global route to the extracted layout. They get their
# buffers here, and only the nets that the buffers and the moved cells touch
# are routed again.
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# the scan roots balanced again on the extracted wires
lassign [rebalance_scan_roots] scan_line rebalanced_nets
puts $scan_line

# partition outputs over the fanout limit, buffered at their pins, with a
# diode beside each buffer as the route stage puts beside every gate that a
# partition drives
set diode_master [[ord::get_db] findMaster $antenna_cell]
set dbu [$block getDbUnitsPerMicron]
set output_buffers 0
foreach {name place} $corr_places {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set gates 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $antenna_cell} {
        incr gates
      }
    }
    if {$gates <= $max_fanout} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $partition_output_buffer \
      -buffer_name partition_output -net_name partition_output -location [list $x $y]]
    set diode [odb::dbInst_create $block $diode_master partition_output_diode[incr output_buffers]]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $diode setPlacementStatus PLACED
  }
}
puts "partition outputs over $max_fanout gates, buffered at their pins: $output_buffers"
repair_design

repair_timing -setup -setup_margin $eco_setup_margin

set_mode shift
source constraints/mean_arrival.tcl
set outside [at_mean_arrival scan_clk]
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -min [expr {-$eco_shift_input_margin}] $shift_inputs
set_mode func
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options
set_mode shift
set_input_delay {*}$outside -min 0.0 $shift_inputs
set_mode func
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && \
      [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique [concat $touched $rebalanced_nets]]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
check_antennas -report_file $build_dir/eco_antenna.rpt

write_db $build_dir/eco.odb
write_def $build_dir/eco.def

set channel [open $build_dir/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
lassign [clock_figures] clock_lines
stage_figures eco [concat [list \
  [format "setup before the ECO        %.3f ns" $setup_before] \
  [format "hold before the ECO         %.3f ns, shift %.3f ns" $hold_before $shift_before] \
  "partition outputs buffered  $output_buffers" \
  $scan_line \
  "nets routed again           [llength $touched]" \
  "router violations          $violations"] $clock_lines]
