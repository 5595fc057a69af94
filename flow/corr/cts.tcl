source flow/corr/settings.tcl
source flow/corr/macro_clock.tcl
set_thread_count $backend_threads
load_stage_corners place 0

# every port that switches meets a buffer of its own, which the top's
# timing views and its wires can rely on
buffer_ports
detailed_placement

# what each macro's inputs need of its clock's lead, with ideal clocks
estimate_parasitics -placement
set needs [dict create]
foreach macro [partition_macros] {
    foreach corner {fast slow} {
        dict set needs [$macro getName] $corner [macro_hold_need $macro $corner]
    }
}

# the macros' clock pins stay out of the tree, or the builder pads them to
# the registers' latency
foreach macro [partition_macros] {
    foreach iterm [macro_clock_iterms $macro] {
        $iterm disconnect
    }
}

# a bound on skew is an option of the tree builder, not of OpenROAD, so it
# comes from the tool layer (CTS_ARGS); the spread is checked below
set tree_options {}
if {[info exists ::env(CTS_ARGS)]} {
    set tree_options $::env(CTS_ARGS)
}
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
    -sink_clustering_buffer $clock_leaf_buffer {*}$tree_options
report_cts -out_file $build/cts_tree.rpt

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macro clock chains: the deepest shared tree net first, the clock input
# last; a branch is kept once the derated lead covers the need and margin
# at both corners
set chains [dict create]
set macro_index 0
foreach macro [partition_macros] {
    set name [$macro getName]
    set writers [macro_writers $macro]
    dict set chains $name writers $writers
    dict set chains $name target [list \
        [expr {[dict get $needs $name fast] + $macro_lead_margin}] \
        [expr {[dict get $needs $name slow] + $macro_lead_margin}]]
    lassign [dict get $chains $name target] target_fast target_slow
    incr macro_index
    set tried {}
    foreach branch [shared_clock_nets $writers] {
        set chain [build_macro_chain $macro $branch macro_clock${macro_index}_[expr {[llength $tried] + 1}]]
        estimate_parasitics -placement
        set lead_fast [macro_lead $macro $writers fast]
        set lead_slow [macro_lead $macro $writers slow]
        lappend tried [format "%s %.3f/%.3f" [$branch getName] $lead_fast $lead_slow]
        if {($lead_fast >= $target_fast && $lead_slow >= $target_slow) || [llength [$branch getBTerms]]} {
            break
        }
        remove_macro_chain $macro $chain
    }
    dict set chains $name stages $chain
    dict set chains $name branch [$branch getName]
    dict set chains $name tried $tried
}

# Macros on the clock input that still lack lead get it from a delay ahead
# of the registers' tree, which moves every register alike and keeps the
# skew. The registers' insertion delay grows by as much, within its budget.
set block [ord::get_db_block]
set clock_input [[$block findBTerm core_clk] getNet]
set tree_inputs {}
foreach iterm [$clock_input getITerms] {
    if {[$iterm isInputSignal] && ![string match macro_clock* [[$iterm getInst] getName]]} {
        lappend tree_inputs [escaped [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }
}
set delay_stages 0
while {$delay_stages < $clock_delay_limit} {
    set short 0
    dict for {name chain} $chains {
        set macro [$block findInst $name]
        lassign [dict get $chain target] target_fast target_slow
        if {[macro_lead $macro [dict get $chain writers] fast] < $target_fast
            || [macro_lead $macro [dict get $chain writers] slow] < $target_slow} {
            set short 1
        }
    }
    if {!$short} {
        break
    }
    insert_buffer -load_pins [get_pins $tree_inputs] -buffer_cell $clock_delay_buffer \
        -buffer_name clock_delay[incr delay_stages] -net_name clock_delay$delay_stages \
        -location [net_source_location $clock_input]
    set_dont_touch clock_delay$delay_stages
    estimate_parasitics -placement
}

set chain_lines [list [format "delay stages ahead of the registers' tree: %d" $delay_stages]]
dict for {name chain} $chains {
    set macro [[ord::get_db_block] findInst $name]
    set lead_fast [macro_lead $macro [dict get $chain writers] fast]
    set lead_slow [macro_lead $macro [dict get $chain writers] slow]
    foreach buffer [dict get $chain stages] {
        set_dont_touch [$buffer getName]
    }
    lappend chain_lines [format "macro %-50s need %.3f fast, %.3f slow; with margin %.3f, %.3f; lead %.3f, %.3f; branches tried (lead fast/slow): %s" \
        $name [dict get $needs $name fast] [dict get $needs $name slow] {*}[dict get $chain target] \
        $lead_fast $lead_slow [join [dict get $chain tried] {; }]]
}
foreach line $chain_lines {
    puts $line
}
detailed_placement
estimate_parasitics -placement

# repairs behind the tree
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $cts_hold_margin {*}$hold_options
detailed_placement
check_placement

global_connect
save_stage cts
write_verilog $build/cts.v

estimate_parasitics -placement
lassign [check_macro_clocks] macro_lines late_macros
set report_lines [macro_clock_report]
set insertion [write_stage_figures cts [concat $macro_lines $chain_lines $report_lines]]
set spread [register_clock_spread]
if {$spread > $clock_max_skew} {
    error "registers' clocks spread over $spread ns, more than the bound of $clock_max_skew ns"
}
if {$insertion > $insertion_limit} {
    error "clock insertion $insertion ns is over the budget of $insertion_limit ns"
}
if {[llength $late_macros]} {
    error "macros clocked after their capture rows: $late_macros"
}
