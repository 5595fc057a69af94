set design corr
set build build/corr
if {[info exists ::env(BUILD_DIR)]} {
    set build $::env(BUILD_DIR)
}
set sdc constraints/corr/func.sdc
# the layout is closed against the faster speed grade, whose constraints
# the 120 MHz grade's contain (constraints/grades.tcl)
set ::GRADE 140

set_thread_count 6

# kit files
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# technology and cell views of the flow platform, the ones sign-off reads
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set macro_lefs [lmap master $macro_masters { string cat $kit/sg13g2_sram/lef/$master.lef }]

# corners: the cells' and SRAMs' Liberty that sign-off reads
source flow/common/liberty.tcl
proc corner_liberty {corner} {
    return [liberty::files $corner $::macro_masters]
}

# floorplan
set site CoreSite
set row_height 3.78
set target_utilization 0.54
# outline fixed at RTL freeze: 228 rows of 3.78 um and 3602 sites of 0.48 um,
# a die of 1738.56 x 869.40 um (53.7% at the floorplan, runs/005-rtl-freeze.rst)
set frozen_rows_sites {228 3602}
set core_margin_x 4.80
set core_margin_y 3.78
set macro_halo_x 10.08
set macro_halo_y 7.56
set macro_gap 10.08
set capture_band 22.68
set pin_layer Metal4

# flops and their scan twins
set scan_twins [dict create \
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]
set scan_chains 3
set scan_chain_limit 750

# cells that placement and repair must not add; scan flops may be resized
# among themselves
set dont_use_cells {sg13g2_sdfbbp_1 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
set max_fanout 8

# placement
set place_density 0.62

# back end
set backend_threads 8

# clock tree: leaves drive at most the fanout limit, the registers' clock
# arrivals spread over at most the skew bound, and the latest sink is due
# within the 2.2 ns insertion budget with the late derate at the slow corner
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8

# A cluster of eight registers needs no more than a sg13g2_buf_4, as in
# release 1.2's tree; left to choose, the builder drove 104 clusters with
# sg13g2_buf_8 on the platform's Liberty, for 0.4 mW more a partition.
set clock_leaf_buffer sg13g2_buf_4
set clock_max_skew 0.15
set insertion_limit [expr {2.2 * 1.05}]

# Macro clocks: a chain of buffers from the branch net to each macro's
# clock pins, a stage every 800 um, and a lead over its writers that covers
# their hold need and a margin. The margin is the placement estimate's gap
# at the macro inputs (runs/018). Write and BIST paths must keep 0.3 ns of
# setup at slow after the lead.
set macro_chain_buffer sg13g2_buf_8
set macro_chain_stage_length 800.0
set macro_lead_margin 0.125
set macro_setup_floor 0.3

# What the chains cannot give comes from delay stages ahead of the
# registers' tree. Each adds about 0.13 ns at slow, and eight fit between
# the tree's own 1.1 ns and the 2.31 ns budget.
set clock_delay_buffer sg13g2_buf_4
set clock_delay_limit 8

# Hold repairs mend only the ends that miss their margin. Each margin is
# the 95th percentile of the gap between the stage's parasitic estimate and
# sign-off's extraction over the hold ends under 0.4 ns (runs/018); the
# switch is an option of the layout tool's repair, so it comes from the
# tool layer.
set cts_hold_margin 0.065
set global_route_hold_margin 0.035
set hold_options {}
if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
    set hold_options $::env(HOLD_REPAIR_ARGS)
}

# routing layers and global-route derating
set signal_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# The global router derates every layer by 0.3, the kit's usual value,
# and Metal3 by 0.25. Detailed routing of this block takes seconds, the
# heavier derating that placement assumes left a track of overflow on
# Metal3, and so did 0.3 at one tile of the bin capture logic once the
# macro clock chains came in (runs/018), with Metal3 a fifth used.
set route_layer_adjustments {Metal2 0.3 Metal3 0.25 Metal4 0.3 Metal5 0.3}
set antenna_cell sg13g2_antennanp
set antenna_margin 30

# detailed routing starts only from global routes that nearly meet timing
set global_route_setup_limit -0.1
set global_route_hold_limit -0.02

# Routed wires are extracted with the rules that sign-off reads, and the
# ECO mends the hold ends under its margin. Nothing follows the ECO, so its
# margin is the largest gap between this extraction and sign-off's over the
# hold ends under 0.4 ns (runs/018), not a percentile as in the earlier
# stages.
set extraction_rules $platform/rcx_patterns.rules
set eco_hold_margin 0.06

# fill cells only: decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# the GDS: the kit's layouts of cells and macros, on the kit's layer map
set cell_gds $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set macro_gds [lmap master $macro_masters { string cat $kit/sg13g2_sram/gds/$master.gds }]
set layer_map $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

proc make_corr_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1
    make_tracks TopMetal2
}

proc set_corr_parasitics {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_routing_layers -signal $::signal_layers
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# the macro output that feeds a flop's data pin, directly or through up to
# two cells
proc feeding_macro_pin {flop} {
    set data [$flop findITerm D]
    if {$data eq "NULL"} {
        return ""
    }
    set nets [list [$data getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[[$driver getMaster] isBlock]} {
                    return $iterm
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return ""
}

# a stage starts from the database of the one before
proc load_stage {stage {corner slow}} {
    foreach file [corner_liberty $corner] {
        read_liberty $file
    }
    read_db $::build/$stage.odb
    read_sdc $::sdc
    set_corr_parasitics
    set_dont_use $::dont_use_cells
    set_max_fanout $::max_fanout [current_design]
}

# the back end times setup at the slow corner and hold at the fast one, in
# one session; once the tree stands, clocks are propagated and the port
# budgets count from the mean clock arrival
proc load_stage_corners {stage {tree_built 1}} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach file [corner_liberty $corner] {
            read_liberty -corner $corner $file
        }
    }
    read_db $::build/$stage.odb
    set ::clock_tree_built $tree_built
    read_sdc $::sdc
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_corr_parasitics
    set_dont_use $::dont_use_cells
    set_max_fanout $::max_fanout [current_design]
}

# figures of a stage behind the clock tree, in build/corr/STAGE_figures.txt
proc write_stage_figures {stage {extra {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_count 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
        incr cell_count
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }

    with_output_to_variable latency {report_clock_latency -scenes slow -digits 3}
    set insertion_min 0.0
    set insertion_max 0.0
    regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $latency -> insertion_min insertion_max
    set spread [register_clock_spread]

    set lines {}
    lappend lines [format "stage                       %s" $stage]
    lappend lines [format "cells                       %d (no fill)" $cell_count]
    lappend lines [format "cell area                   %.1f um2" $cell_area]
    lappend lines [format "setup WNS (slow)            %.3f ns" [expr {min(0.0, [sta::worst_slack -max -scene slow])}]]
    lappend lines [format "setup TNS (slow)            %.3f ns" [sta::total_negative_slack -max -scene slow]]
    lappend lines [format "worst setup slack (slow)    %.3f ns" [sta::worst_slack -max -scene slow]]
    lappend lines [format "hold WNS (fast)             %.3f ns" [expr {min(0.0, [sta::worst_slack -min -scene fast])}]]
    lappend lines [format "hold TNS (fast)             %.3f ns" [sta::total_negative_slack -min -scene fast]]
    lappend lines [format "worst hold slack (fast)     %.3f ns" [sta::worst_slack -min -scene fast]]
    lappend lines [format "worst hold slack (slow)     %.3f ns" [sta::worst_slack -min -scene slow]]
    lappend lines [format "clock latency (slow)        %.3f to %.3f ns" $insertion_min $insertion_max]
    lappend lines [format "register clock spread       %.3f ns (slow, macros aside)" $spread]
    lappend lines {*}$extra
    set file [open $::build/${stage}_figures.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    return $insertion_max
}

# late arrival of the rising clock at a pin, at the slow corner
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising core_clk arrival at $pin"
    }
    return $late
}

# late clock arrivals of the registers at the slow corner, max less min;
# the macros are left out, since they are clocked early on purpose
proc register_clock_spread {} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend arrivals [clock_arrival [$inst getName]/CLK]
        }
    }
    expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

# each macro's clock against its capture row, at the slow corner: the
# macro must be clocked no later than the registers that take its read data
proc check_macro_clocks {} {
    set lines {}
    set late_macros {}
    foreach group [[ord::get_db_block] getGroups] {
        if {![string match capture_* [$group getName]]} continue
        set captures {}
        set macro ""
        foreach flop [$group getInsts] {
            set pin [feeding_macro_pin $flop]
            if {$pin eq ""} continue
            set macro [$pin getInst]
            lappend captures [clock_arrival [$flop getName]/CLK]
        }
        if {$macro eq ""} continue
        set macro_arrivals {}
        foreach iterm [$macro getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {[string match *_CLK $pin_name]} {
                lappend macro_arrivals [clock_arrival [$macro getName]/$pin_name]
            }
        }
        set macro_late [tcl::mathfunc::max {*}$macro_arrivals]
        set capture_early [tcl::mathfunc::min {*}$captures]
        lappend lines [format "macro clock %-56s %.3f ns, capture row %.3f to %.3f ns" \
            [$macro getName] $macro_late $capture_early [tcl::mathfunc::max {*}$captures]]
        if {$macro_late > $capture_early} {
            lappend late_macros [$macro getName]
        }
    }
    return [list $lines $late_macros]
}

# extracted parasitics reach the timer through a SPEF file
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
    read_spef $spef
}

# the router's own check of the wires in the database
proc router_violations {report_file} {
    drt::check_drc -output_file $report_file
    set report [open $report_file]
    set violations [regexp -all {violation type} [read $report]]
    close $report
    return $violations
}

proc save_stage {stage} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
}
