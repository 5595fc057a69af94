set options [dict create lanes "" threads 6 blackbox "" clock_gate "" clocks core_clk resets core_rst_n constants {scan_en: 0} wall 600 grade 140]
foreach {name value} $argv {
    dict set options $name $value
}
set level [dict get $options level]
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

# libraries, macros last
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
# the Liberty that sign-off reads, by the project's own query
source flow/common/liberty.tcl
set cell_liberty [liberty::cells slow]
set macro_liberty [lmap macro $macros { liberty::macro $macro slow }]
read_liberty $cell_liberty
foreach file $macro_liberty {
    read_liberty $file
}

# scan flops come in after the floorplan; latches, delay cells, three-state
# drivers and the gate without test enable have no place in the netlist
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

set_thread_count [dict get $options threads]

# registers keep their names and polarity for the equivalence check and the
# scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set sources {}
set list_file [open [dict get $options files]]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend sources $line
    }
}
close $list_file
set rtl_options [list -top $top]
if {[dict get $options lanes] ne ""} {
    lappend rtl_options -parameter LANES=[dict get $options lanes]
}
foreach module [dict get $options blackbox] {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$sources
set_reset_inputs [dict get $options resets]

# inferred clock gates of the top carry the test enable
if {[dict get $options clock_gate] ne ""} {
    set_clock_gating -cells [dict get $options clock_gate]
}

# the port budgets need the sign-off procedure, which the constraints find by
# looking for a program; sdc files here may not do that, so a wrapper sources
# the procedure first and the constraints then skip their search
set env(DESIGN_HOME) [file normalize constraints]
set sdc_dir [dict get $options sdc_dir]
set wrapper [open $out/func_read.sdc w]
puts $wrapper "source [file join $sdc_dir sdc.tcl]"
puts $wrapper "set ::GRADE [dict get $options grade]"
puts $wrapper "source [file normalize [dict get $options sdc]]"
close $wrapper
read_sdc -read_dir $sdc_dir $out/func_read.sdc

set equiv $out/equiv
file mkdir $equiv/in
synthesize -stages $equiv/in/stages
write_netlist $out/synth.v

# reports
report_results > $out/synth.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/synth_timing.rpt

set counts [dict create cells 0 logic 0 buffers 0 ties 0 flops 0 macros 0 clock_gates 0 boxes 0]
set areas [dict create cells 0.0 logic 0.0 flops 0.0 macros 0.0]
set flop_cells [all_registers -cells -edge_triggered]
foreach cell [get_cells *] {
    set area [get_property $cell area]
    set name [get_property $cell ref_name]
    if {$area eq ""} {
        dict incr counts boxes
        continue
    }
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_tie* $name]} {
        dict incr counts ties
    } else {
        if {[string match *lgcp* $name]} {
            dict incr counts clock_gates
        }
        dict incr counts logic
        dict set areas logic [expr {[dict get $areas logic] + $area}]
    }
}
foreach cell $flop_cells {
    if {![get_property $cell is_macro]} {
        dict incr counts flops
        dict set areas flops [expr {[dict get $areas flops] + [get_property $cell area]}]
    }
}
set report [open $out/synth_counts.rpt w]
puts $report [format "%-34s %s" level $level]
puts $report [format "%-34s %s" lanes [dict get $options lanes]]
puts $report [format "%-34s %d" "cells" [dict get $counts cells]]
puts $report [format "%-34s %d" "cells without buffers and ties" [dict get $counts logic]]
puts $report [format "%-34s %d" "buffers" [dict get $counts buffers]]
puts $report [format "%-34s %d" "tie cells" [dict get $counts ties]]
puts $report [format "%-34s %d" "flops" [dict get $counts flops]]
puts $report [format "%-34s %d" "clock gates" [dict get $counts clock_gates]]
puts $report [format "%-34s %d" "macros" [dict get $counts macros]]
puts $report [format "%-34s %d" "black boxes" [dict get $counts boxes]]
puts $report [format "%-34s %.1f" "area of all cells (um2)" [dict get $areas cells]]
puts $report [format "%-34s %.1f" "area without buffers and ties (um2)" [dict get $areas logic]]
puts $report [format "%-34s %.1f" "flop area (um2)" [dict get $areas flops]]
puts $report [format "%-34s %.1f" "macro area (um2)" [dict get $areas macros]]
close $report

# equivalence reference and job, inputs one folder below the job
file mkdir $equiv/source
write_reference -findings $equiv/source/ref.findings $equiv/source/ref.v

# an x in the reference may take any value only where the findings show one
set golden_x free
set findings [open $equiv/source/ref.findings]
foreach line [split [read $findings] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $findings
set clocks [dict get $options clocks]
set job [open $equiv/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \['[join [concat [list $cell_liberty] $macro_liberty] {', '}]'\]"
puts $job "clock: \[[join $clocks {, }]\]"
puts $job "constants: {[dict get $options constants]}"
if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
}
puts $job "golden_x: $golden_x"
if {$golden_x eq "dont_care"} {
    # an x of the reference is matched only with registers free, counted
    # from a reset
    set held [lmap reset [dict get $options resets] { string cat $reset ": 0" }]
    puts $job "mode: reset"
    puts $job "reset: {[join $held {, }]}"
    puts $job "reset_cycles: 4"
}
puts $job "coarse_cells: true"
puts $job "hints: \['in/stages'\]"
puts $job "budget_wall_s: [dict get $options wall]"
puts $job "threads: [dict get $options threads]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'equiv.log'"
close $job
