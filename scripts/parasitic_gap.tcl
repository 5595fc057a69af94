# Hold slack at the fast corner of one routed layout under each parasitic
# estimate that the flow's repairs use, against the extraction that sign-off
# reads. A positive gap is an estimate that reads more slack than sign-off.
#
# GAP_LEVEL     corr or brachium
# GAP_ODB       the routed database
# GAP_SPEF      sign-off's parasitics at the fast corner
# GAP_OUT       the summary; the ends go to the same name with .tsv
set level $::env(GAP_LEVEL)
set out_file $::env(GAP_OUT)
source flow/common/liberty.tcl

if {$level eq "corr"} {
  set masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
} else {
  set masters {RM_IHPSG13_1P_512x64_c2_bm_bist}
}
foreach file [liberty::files fast $masters] {
  read_liberty $file
}
if {$level eq "brachium"} {
  read_liberty $::env(GAP_CORR_LIB)
}
read_db $::env(GAP_ODB)
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# ends within reach of any margin
set window 0.4
proc end_slacks {} {
  with_output_to_variable text {report_checks -path_delay min -format end -group_path_count 1000000 \
    -slack_max $::window -digits 4}
  set slacks [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> end required arrival slack]} {
      dict set slacks $end $slack
    }
  }
  return $slacks
}

proc macro_end {end} {
  set slash [string last / $end]
  if {$slash < 0} {
    return 0
  }
  set inst [[ord::get_db_block] findInst [string range $end 0 [expr {$slash - 1}]]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# the estimates
estimate_parasitics -placement
set placement [end_slacks]
global_route -allow_congestion
estimate_parasitics -global_routing
set global [end_slacks]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef [file rootname $out_file].spef
read_spef [file rootname $out_file].spef
set flow_extracted [end_slacks]
read_spef $::env(GAP_SPEF)
set extracted [end_slacks]

set lines {}
set rows {}
lappend lines "hold slack at fast, $level, ends under $window ns in sign-off's extraction"
foreach {name estimate kind} [list placement $placement all placement $placement macro \
    "global route" $global all "global route" $global macro "extraction" $flow_extracted all] {
  set gaps {}
  dict for {end slack} $extracted {
    if {$kind eq "macro" && ![macro_end $end]} {
      continue
    }
    if {[dict exists $estimate $end]} {
      lappend gaps [expr {[dict get $estimate $end] - $slack}]
    } else {
      lappend gaps [expr {$window - $slack}]
    }
  }
  set gaps [lsort -real $gaps]
  set count [llength $gaps]
  if {!$count} {
    error "no hold ends under $window ns"
  }
  set p50 [lindex $gaps [expr {int(0.50 * ($count - 1))}]]
  set p95 [lindex $gaps [expr {int(0.95 * ($count - 1))}]]
  set p99 [lindex $gaps [expr {int(0.99 * ($count - 1))}]]
  lappend lines [format "%-13s %-5s %5d ends, gap min %.3f, median %.3f, 95%% %.3f, 99%% %.3f, max %.3f ns" \
    $name $kind $count [lindex $gaps 0] $p50 $p95 $p99 [lindex $gaps end]]
}
dict for {end slack} $extracted {
  set row [list $end $slack]
  foreach estimate [list $placement $global $flow_extracted] {
    lappend row [expr {[dict exists $estimate $end] ? [dict get $estimate $end] : "over"}]
  }
  lappend rows [join $row \t]
}
set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
set channel [open [file rootname $out_file].tsv w]
puts $channel [join [list end extracted placement global_route flow_extraction] \t]
puts $channel [join $rows \n]
close $channel
puts [join $lines \n]
