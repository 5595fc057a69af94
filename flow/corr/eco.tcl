source flow/corr/settings.tcl
set_thread_count $backend_threads
load_stage_corners route

set block [ord::get_db_block]

# hold on the extracted wires of the routed layout
extract_for_timing $build/eco_before.spef
set hold_before [sta::worst_slack -min -scene fast]
with_output_to_variable ends_before {report_checks -path_delay min -scene fast -format end \
    -group_path_count 100000 -slack_max $eco_hold_margin -digits 3}
set misses [regexp -all -line {\((MET|VIOLATED)\)\s*$} $ends_before]

# buffers go in at the ends under the margin, and only the nets that they
# and the moved cells touch are routed again
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options
detailed_placement
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched $net
        }
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
global_connect
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/eco_antenna.rpt
save_stage eco
write_verilog $build/eco.v

set violations [router_violations $build/eco_check.rpt]
extract_for_timing $build/eco.spef
write_stage_figures eco [list \
    [format "hold before the ECO         %.3f ns (fast), %d ends under %.3f ns" $hold_before $misses $eco_hold_margin] \
    [format "nets routed again           %d" [llength $touched]] \
    [format "router violations           %d" $violations]]
