# Each SRAM is clocked ahead of the registers that write it. Its clock pins
# leave the tree before it is built and hang on a buffer chain of their own,
# which branches from the deepest tree net that the macro's writers share
# where that gives the lead, and from the partition's clock input otherwise.

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc partition_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
}

proc macro_clock_iterms {macro} {
    set iterms {}
    foreach pin [get_pins -of_objects [get_cells [escaped [$macro getName]]] -filter "is_clock==1"] {
        lappend iterms [$macro findITerm [get_property $pin lib_pin_name]]
    }
    return $iterms
}

# inputs that logic drives, the write and BIST pins apart
proc macro_inputs {macro kind} {
    set pins {}
    foreach iterm [$macro getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match *_CLK $name]} {
            continue
        }
        set bist [string match *_BIST_* $name]
        if {$kind eq "all" || ($kind eq "bist") == $bist} {
            lappend pins [get_pins [escaped [$macro getName]]/$name]
        }
    }
    return $pins
}

proc macro_writers {macro} {
    set writers {}
    foreach pin [get_fanin -to [macro_inputs $macro all] -startpoints_only -flat] {
        set name [get_full_name $pin]
        if {[string match */CLK $name]} {
            lappend writers [[ord::get_db_block] findInst [string range $name 0 end-4]]
        }
    }
    if {![llength $writers]} {
        error "[$macro getName]: no register writes it"
    }
    return $writers
}

proc rising_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising core_clk arrival at $pin"
    }
    return [list $early $late]
}

# library hold and uncertainty less the data's own delay from its launch
# clock pin, at the worst input; read with ideal clocks
proc macro_hold_need {macro corner} {
    set need ""
    foreach pin [macro_inputs $macro all] {
        with_output_to_variable text [list report_checks -path_delay min -scene $corner -to $pin -digits 4]
        if {![regexp {(-?[0-9.]+)\s+[-0-9.]+\s+library hold time} $text -> hold]} {
            continue
        }
        regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival
        set uncertainty 0.0
        regexp {(-?[0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text -> uncertainty
        set pin_need [expr {$hold + $uncertainty - $arrival}]
        if {$need eq "" || $pin_need > $need} {
            set need $pin_need
        }
    }
    if {$need eq ""} {
        error "[$macro getName]: no hold check at its inputs"
    }
    return $need
}

# clock nets from the clock input down to a register's clock pin
proc clock_path_nets {inst} {
    set nets {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set nets [linsert $nets 0 $net]
        if {[llength [$net getBTerms]]} {
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        # a register group's clock gate passes its clock on from CLK
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $nets
}

# tree nets that every writer's clock passes, the deepest first
proc shared_clock_nets {writers} {
    set shared [clock_path_nets [lindex $writers 0]]
    foreach writer [lrange $writers 1 end] {
        set path [clock_path_nets $writer]
        set common {}
        foreach a $shared b $path {
            if {$a eq "" || $a ne $b} {
                break
            }
            lappend common $a
        }
        set shared $common
    }
    return [lreverse $shared]
}

proc net_source_location {net} {
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [microns [$box xMin]] [microns [$box yMin]]]
        }
    }
    error "[$net getName] has no driver"
}

proc clock_pin_location {macro} {
    set box [[lindex [macro_clock_iterms $macro] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Buffers from the branch net to the clock pins, the first beside the
# branch's driver and the rest spread evenly along the way. The branch net
# then carries no long wire: on the clock input, whose driver the
# constraints model as a small buffer, four such wires slowed the
# registers' tree by 0.3 ns at slow.
proc build_macro_chain {macro branch tag} {
    set iterms [macro_clock_iterms $macro]
    foreach iterm $iterms {
        $iterm connect $branch
    }
    lassign [net_source_location $branch] x0 y0
    lassign [clock_pin_location $macro] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {max(1, int(ceil($distance / $::macro_chain_stage_length)))}]
    set pins [lmap iterm $iterms { string cat [$macro getName] / [[$iterm getMTerm] getName] }]
    set chain {}
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set share [expr {double($stage - 1) / $stages}]
        set x [expr {$x0 + ($x1 - $x0) * $share}]
        set y [expr {$y0 + ($y1 - $y0) * $share}]
        set buffer [insert_buffer -load_pins [get_pins [lmap pin $pins { escaped $pin }]] \
            -buffer_cell $::macro_chain_buffer -buffer_name ${tag}_$stage -net_name ${tag}_$stage \
            -location [list $x $y]]
        lappend chain [[ord::get_db_block] findInst [get_full_name $buffer]]
    }
    return $chain
}

proc remove_macro_chain {macro chain} {
    set branch [[[lindex $chain 0] findITerm A] getNet]
    foreach iterm [macro_clock_iterms $macro] {
        $iterm disconnect
    }
    foreach buffer $chain {
        set output [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    return $branch
}

# how far the macro's clock comes ahead of its writers', each with its own
# derate: the writers' earliest against the macro's latest
proc macro_lead {macro writers corner} {
    set writer_early ""
    foreach writer $writers {
        set early [lindex [rising_arrival [escaped [$writer getName]]/CLK $corner] 0]
        if {$writer_early eq "" || $early < $writer_early} {
            set writer_early $early
        }
    }
    set macro_late ""
    foreach iterm [macro_clock_iterms $macro] {
        set late [lindex [rising_arrival [escaped [$macro getName]]/[[$iterm getMTerm] getName] $corner] 1]
        if {$macro_late eq "" || $late > $macro_late} {
            set macro_late $late
        }
    }
    return [expr {$writer_early - $macro_late}]
}

proc worst_slack_to {pins corner path_delay} {
    with_output_to_variable text [list report_checks -path_delay $path_delay -scene $corner \
        -to $pins -format end -group_path_count 100000 -digits 4]
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        error "no $path_delay paths to [llength $pins] pins at $corner"
    }
    return $worst
}

proc read_capture_slack {macro corner} {
    with_output_to_variable text [list report_checks -path_delay max -scene $corner \
        -through [get_pins [escaped [$macro getName]]/*DOUT*] -format end -digits 4]
    if {![regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
        error "[$macro getName]: no read path"
    }
    return $slack
}

# the lead, hold, write and BIST setup, and read capture of every macro,
# derated, at both corners
proc macro_chain {macro} {
    set chain {}
    set net [[lindex [macro_clock_iterms $macro] 0] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match macro_clock* [$driver getName]]} {
            break
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return [list [llength $chain] [$net getName]]
}

proc macro_clock_report {} {
    set lines {}
    foreach macro [partition_macros] {
        set name [$macro getName]
        set writers [macro_writers $macro]
        set lead_fast [macro_lead $macro $writers fast]
        set lead_slow [macro_lead $macro $writers slow]
        set hold_fast [worst_slack_to [macro_inputs $macro all] fast min]
        set write_slow [worst_slack_to [macro_inputs $macro write] slow max]
        set bist_slow [worst_slack_to [macro_inputs $macro bist] slow max]
        set read_slow [read_capture_slack $macro slow]
        set read_fast [read_capture_slack $macro fast]
        lappend lines [format "macro %-50s %s, %d writers, chain of %d from %s" \
            $name [[$macro getMaster] getName] [llength $writers] {*}[macro_chain $macro]]
        lappend lines [format "macro %-50s lead %.3f fast, %.3f slow; input hold %.3f fast" \
            $name $lead_fast $lead_slow $hold_fast]
        lappend lines [format "macro %-50s write setup %.3f, BIST setup %.3f slow; read capture setup %.3f slow, %.3f fast at %.3f ns" \
            $name $write_slow $bist_slow $read_slow $read_fast [get_property [get_clocks core_clk] period]]
        if {min($write_slow, $bist_slow) < $::macro_setup_floor} {
            error [format "%s: its write or BIST paths keep only %.3f ns of setup at slow" $name [expr {min($write_slow, $bist_slow)}]]
        }
    }
    return $lines
}
