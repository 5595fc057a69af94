source flow/corr/settings.tcl
set_thread_count $backend_threads
load_stage_corners cts

foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# overflow from the router's final congestion table
with_output_to_variable route_text {global_route -congestion_report_file $build/route_congestion.rpt -verbose}
puts $route_text
set overflow 0
regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_text -> overflow

# repairs on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $global_route_hold_margin {*}$hold_options
detailed_placement
global_route -end_incremental

repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement
global_connect

# judge the global routes
estimate_parasitics -global_routing
write_stage_figures global_route [list [format "global route overflow       %d tracks" $overflow]]
set setup_slack [sta::worst_slack -max -scene slow]
set hold_slack [sta::worst_slack -min -scene fast]
if {$overflow > 0 || $setup_slack < $global_route_setup_limit || $hold_slack < $global_route_hold_limit} {
    save_stage global_route
    error "global routes not fit for detailed routing: overflow $overflow, setup $setup_slack ns, hold $hold_slack ns"
}

proc route_in_detail {} {
    global_connect
    detailed_route -output_drc $::build/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -droute_end_iter 64 -verbose 1
    save_stage route
}

route_in_detail

write_verilog $build/route.v

set violations [router_violations $build/route_check.rpt]
extract_for_timing $build/route.spef
write_stage_figures route [list [format "router violations           %d" $violations]]
