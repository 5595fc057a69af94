source flow/corr/settings.tcl
load_stage pdn

set block [ord::get_db_block]

# buffer trees from synthesis are rebuilt by placement
set buffers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
    }
}
if {[llength $buffers]} {
    remove_buffers {*}$buffers
}

global_placement -timing_driven -density $place_density

# read capture registers: each goes next to the macro pin that feeds it, in
# its group's band of rows; detailed placement makes the spots legal
foreach group [$block getGroups] {
    if {![string match capture_* [$group getName]]} continue
    set band [lindex [[$group getRegion] getBoundaries] 0]
    foreach flop [$group getInsts] {
        set pin [feeding_macro_pin $flop]
        if {$pin eq ""} continue
        lassign [$pin getAvgXY] found pin_x pin_y
        set width [[$flop getMaster] getWidth]
        set x [expr {min(max($pin_x - $width / 2, [$band xMin]), [$band xMax] - $width)}]
        if {abs($pin_y - [$band yMin]) < abs($pin_y - [$band yMax])} {
            set y [$band yMin]
        } else {
            set y [expr {[$band yMax] - [[$flop getMaster] getHeight]}]
        }
        $flop setLocation $x $y
    }
}

# scan chains by location: the core is cut into one strip a chain, each
# strip walked up and down in columns, so both ends of a chain lie at the
# south edge next to the scan pins
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set flop_count [llength $flops]
set chain_length [expr {($flop_count + $scan_chains - 1) / $scan_chains}]
if {$chain_length > $scan_chain_limit} {
    error "$flop_count flops need chains of $chain_length, over $scan_chain_limit"
}

set by_x [lsort -integer -index 0 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lrange $by_x [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    set columns [expr {2 * max(1, int(round(sqrt([llength $strip] / 40.0))))}]
    set column_size [expr {([llength $strip] + $columns - 1) / $columns}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set members [lrange $strip [expr {$column * $column_size}] [expr {($column + 1) * $column_size - 1}]]
        if {$column % 2 == 0} {
            lappend order {*}[lsort -integer -index 1 $members]
        } else {
            lappend order {*}[lsort -integer -decreasing -index 1 $members]
        }
    }
    lappend chains [lmap entry $order { lindex $entry 2 }]
}

# the chains run from the east, where the scan pins are
set chains [lreverse $chains]
set stitch_report {}
set unloaded {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop [lindex $chains $chain] {
        [$flop findITerm SCD] connect $previous
        set q [$flop findITerm Q]
        if {[$q getNet] eq "NULL"} {
            set net [odb::dbNet_create $block scan_[$flop getName]]
            $q connect $net
        }
        set previous [$q getNet]
    }
    # a chain that ends on a flop of an output port gets a buffer of its
    # own, so that no two ports share a net
    if {[llength [$previous getBTerms]]} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] scan_out_buffer_$chain]
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block scan_out_net_$chain]
        [$buffer findITerm X] connect $previous
        lassign [$flop getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    lappend unloaded [[$scan_out getNet] getName]
    $scan_out disconnect
    $scan_out connect $previous
    lappend stitch_report [format "chain %d  %4d flops  scan_in\[%d\] to scan_out\[%d\]" $chain [llength [lindex $chains $chain]] $chain $chain]
}

# the constant that held the scan outputs low goes, with the buffers that
# are left without a load
while {[llength $unloaded]} {
    set net [$block findNet [lindex $unloaded 0]]
    set unloaded [lrange $unloaded 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set drivers {}
            break
        }
        lappend drivers [$iterm getInst]
    }
    foreach driver $drivers {
        if {![regexp {^sg13g2_(buf|inv|tie)} [[$driver getMaster] getName]]} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend unloaded [[$iterm getNet] getName]
            }
        }
        odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# a constant net that still carries a scan output's name would read as the
# port's in the netlist
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [$block findNet "scan_out\[$chain\]"]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        $net rename scan_constant_$chain
    }
}

set report [open $build/scan_chains.rpt w]
puts $report [join $stitch_report \n]
close $report

# scan map: a row a chain, then a row a flop in shift order
set map [open $build/scan_map.tsv w]
puts $map "# chain\tindex\tscan_in\tscan_out\tclock\tlength"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    puts $map "chain\t$chain\tscan_in\[$chain\]\tscan_out\[$chain\]\tcore_clk\t[llength [lindex $chains $chain]]"
}
puts $map "# flop\tchain\tposition\tinstance"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set position 0
    foreach flop [lindex $chains $chain] {
        puts $map "flop\t$chain\t$position\t[$flop getName]"
        incr position
    }
}
close $map

global_connect
save_stage global
write_verilog $build/global.v
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
    exit
}

# repair; scan_en is held by case analysis in func, so it is freed for the
# repair to give it a buffer tree
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
detailed_placement
check_placement

global_connect
save_stage place
write_verilog $build/place.v
