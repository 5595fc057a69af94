# inputs
set design brachium
set build_dir build/brachium
set netlist $build_dir/synth.v
set func_sdc constraints/brachium/func.sdc
set shift_sdc constraints/brachium/shift.sdc
# the layout is closed against the faster speed grade, whose constraints
# the 120 MHz grade's contain (constraints/grades.tcl)
set ::GRADE 140
set threads 6

set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# technology and cell views of the flow platform, the ones sign-off reads
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set dump_master RM_IHPSG13_1P_512x64_c2_bm_bist
set corr_master corr
set macro_lefs [list \
  $kit_ref/sg13g2_sram/lef/$dump_master.lef \
  build/corr/corr.lef]
# the cells' and the dump SRAM's Liberty that sign-off reads, then the
# partition's timing view
source flow/common/liberty.tcl
proc top_liberty {corner} {
  return [concat [liberty::files $corner [list $::dump_master]] [list build/corr/corr_$corner.lib]]
}
set slow_libs [top_liberty slow]
set fast_libs [top_liberty fast]
set dont_use {sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp}

# floorplan
set site CoreSite
set die_margin 25.0
set spine_height 600.0
set channel_width 50.0
set macro_halo 10.0
# soft keep-outs below the north channel's mouth and along the dump
# buffers' pin edges
set mouth_margin 100.0
set mouth_depth 60.0
set pin_band_depth 20.0
set pin_band_reach 60.0
set corr_places {
  u_corr0 {north west R0}
  u_corr1 {north east MY}
  u_corr2 {south west MX}
  u_corr3 {south east R180}
}
set dump_orientation {north R0 south MX}

# pins
set west_ports {core_clk core_rst_n in_valid in_ready in_data[*]}
set east_ports {res_valid res_bin[*] res_data[*]}
set north_ports {fab_clk fab_rst_n ahb_* scan_clk test_mode scan_en scan_in[*] scan_out[*]}
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}

# routing
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set supply_layers {TopMetal1 TopMetal2}
# Metal2 and Metal3 keep more of their tracks than in the partition,
# because the north ports' wires fill the mouth of the channel between the
# north partitions
set layer_adjustments {Metal2 0.25 Metal3 0.25 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set antenna_cell sg13g2_antennanp
set antenna_margin 30

# fill cells only: decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# layouts merged into the GDS
set cell_gds $kit_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set macro_gds [list $kit_ref/sg13g2_sram/gds/$dump_master.gds build/corr/final.gds]
set layer_map $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
set extraction_rules $platform/rcx_patterns.rules

# wire estimates per micron, correlated to the extraction rules that sign-off
# uses; TopMetal1 takes the technology LEF's sheet values at its least width
set layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
  TopMetal1 1.28049E-05 1.10770E-04
}
set signal_wire_rc {2.07259E-03 1.73072E-04}
set clock_wire_rc {2.48603E-03 1.44812E-04}

# power grid
set rail_width 0.44
set ring_width 8.0
# TopMetal2 wider than 5 um needs 5 um of space
set ring_spacing 5.0
set ring_offset 2.0
set top_strap_width 10.0
set top_strap_pitch 60.0
set spine_strap_width 2.2
set spine_strap_pitch 75.6
set sram_strap_width 2.0
set sram_strap_pitch 12.0

# clock root, with the partition gates at the corners of a square about it
# and the top's group gates in a row through it
set root_spacing 12.0
set group_gate_pitch 10.0
set memory_gate_gap 4.0

# delay behind a memory's gate; its write paths must keep this much setup
set memory_delay_buffer sg13g2_buf_2
set memory_delay_limit 12
set memory_setup_floor 0.3

# clock tree, with a buffered trunk from the west pin to the root and one
# buffer on each partition branch
set trunk_buffer sg13g2_buf_8
set trunk_spacing 300.0
set branch_buffer sg13g2_buf_8
set branch_rows 6
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set scan_delay_buffer sg13g2_buf_2
set scan_delay_limit 40
set scan_delay_step 0.02
set partition_pin_budget 2.3
set top_sink_budget 4.5

# Hold repairs behind the tree keep a small margin, and the ECO on the
# routed layout mends what the routed wires take from it. The dump memories'
# clocks come ahead of their registers by their hold need and a larger
# margin, since their inputs are the most numerous hold ends.
set hold_margin 0.05
set memory_hold_margin 0.1
set eco_hold_margin 0.03

# Setup is repaired on global routes with no margin, and the detailed
# routes of an input port path into the bridge's core half came out about
# 0.05 ns slower at the faster grade. The ECO repairs setup on the extracted
# wires first, with a small margin for the final extraction.
set eco_setup_margin 0.03

# A chip's flat timing counts the shift inputs' hold budget from the mean
# clock over both levels, which lies about 0.05 ns ahead of the top's own
# mean at the fast corner, so the ECO judges those inputs with more in hand.
set eco_shift_input_margin 0.06

# The partitions' timing views give their outputs no fanout limit, so the
# repairs leave a net such as a partition's out_valid into the result merge
# on the partition's port driver alone. The ECO buffers each partition
# output with more gates than the kit cells' limit at its pin.
set max_fanout 8
set partition_output_buffer sg13g2_buf_4

# Hold repair pads only the ends that miss its margin. Left to itself it
# keeps slack in hand at ends that already meet it too, which added some
# 500 buffers after global route for four ends under the margin. The switch
# is an option of the layout tool's repair alone, so it comes from the tool
# layer.
set hold_options {}
if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
  set hold_options $::env(HOLD_REPAIR_ARGS)
}

# The top's cells take up an eighth of its free core, so its repairs may
# spend more area on period than the layout tool's default price allows.
# The price is the tool's own setting and comes from the tool layer.
set opt_config {}
if {[info exists ::env(TOP_OPT_CONFIG)]} {
  set opt_config $::env(TOP_OPT_CONFIG)
}

# placement
set place_density 0.55
set setup_margin 0.0

# scan
set scan_chains {
  12 core_clk
  13 core_clk
  14 core_clk
  15 fab_clk
}
set scan_chain_limit 750
set scan_column_width 40.0
set scan_cells {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set sync_first_stages {*sync.stage1* *reset.stage1*}

proc wire_estimates {} {
  foreach {layer resistance capacitance} $::layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -resistance [lindex $::signal_wire_rc 0] -capacitance [lindex $::signal_wire_rc 1]
  set_wire_rc -clock -resistance [lindex $::clock_wire_rc 0] -capacitance [lindex $::clock_wire_rc 1]
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

# Setup is repaired at the slow corner and hold at the fast one, in one
# session. Behind the tree the SDC is read again, so that the port budgets
# count from the mean clock arrival.
proc load_stage {stage {tree_built 1}} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $::build_dir/$stage.odb
  set ::clock_tree_built $tree_built
  read_sdc -mode func $::func_sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
    add_shift_mode
  }
  set_dont_use $::dont_use
  if {[llength $::opt_config]} {
    set_opt_config {*}$::opt_config
  }
  wire_estimates
}

# Shift joins as a mode of its own at the fast corner, so that the hold
# repairs also see the scan clock, which reaches both trees, and the reset
# bypass of test mode. Its scene must stand before its SDC is read, or the
# port budgets find no clock arrival.
proc add_shift_mode {} {
  set_mode shift
  define_scene shift_fast -mode shift -liberty $::fast_libs
  set_mode func
  read_sdc -mode shift $::shift_sdc
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}

proc stage_figures {stage {extra {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set lines [list \
    [format "stage                      %s" $stage] \
    [format "cells                      %d (no fill)" $cells] \
    [format "cell area                  %.0f um2" $area] \
    [format "setup WNS (slow)           %.3f ns" [expr {min(0.0, [sta::worst_slack -max -scene slow])}]] \
    [format "setup TNS (slow)           %.3f ns" [sta::total_negative_slack -max -scene slow]] \
    [format "worst setup slack (slow)   %.3f ns" [sta::worst_slack -max -scene slow]] \
    [format "hold WNS (fast)            %.3f ns" [expr {min(0.0, [sta::worst_slack -min -scene fast])}]] \
    [format "hold TNS (fast)            %.3f ns" [sta::total_negative_slack -min -scene fast]] \
    [format "worst hold slack (fast)    %.3f ns" [sta::worst_slack -min -scene fast]] \
    [format "worst hold slack (slow)    %.3f ns" [sta::worst_slack -min -scene slow]]]
  if {"shift_fast" in [lmap scene [sta::scenes] { $scene name }]} {
    lappend lines [format "worst hold slack (shift)   %.3f ns" [sta::worst_slack -min -scene shift_fast]]
  }
  lappend lines {*}$extra
  set file [open $::build_dir/${stage}_figures.txt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
