set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set step $::env(SDC_STEP)
set out_file $::env(SDC_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# the routed level at both corners, as its back end timed it
set corner_cells [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
set corner_macros [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
if {$level eq "corr"} {
  set masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
} else {
  set masters {RM_IHPSG13_1P_512x64_c2_bm_bist}
}
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_cells $corner].lib
  foreach master $masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_[dict get $corner_macros $corner].lib
  }
  if {$level eq "brachium"} {
    read_liberty -corner $corner $::env(SDC_CORR_VIEWS)/corr_$corner.lib
  }
}
read_db build/$level/final.odb
read_spef build/$level/final.spef
set ::clock_tree_built 1

proc slack_figures {} {
  list [format %.4f [sta::worst_slack -max]] [format %.4f [sta::worst_slack -min]]
}

proc fail {text} {
  puts "FAIL sdc $::level $::mode: $text"
  exit 1
}

# a resolved copy reads back to the slacks it was resolved at
if {$step eq "verify"} {
  set input [open $out_file]
  regexp -line {^# slacks (\S+) (\S+)$} [read $input] -> setup hold
  close $input
  read_sdc $out_file
  set_propagated_clock [all_clocks]
  set measured [slack_figures]
  if {$measured ne [list $setup $hold]} {
    fail "slacks $measured read back, $setup $hold when resolved"
  }
  puts "PASS sdc $level $mode: $out_file reads back to setup and hold slacks $measured ns"
  exit 0
}

# The port budgets ask the sign-off tool's procedure for the register nearest
# the mean clock arrival. It is wrapped here to note each answer, which the
# copy then carries as plain words.
source constraints/mean_arrival.tcl
rename at_mean_arrival measured_at_mean_arrival
set answers [dict create]
proc at_mean_arrival {clock} {
  set words [measured_at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    fail "no reference register for $clock, so its budgets would count from the ideal edge"
  }
  lset words [expr {$index + 1}] [get_full_name [lindex $words [expr {$index + 1}]]]
  dict set ::answers $clock $words
  return $words
}
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]

proc resolved_lines {file} {
  set input [open $file]
  set lines [split [string trimright [read $input] \n] \n]
  close $input
  set result {}
  foreach line $lines {
    if {[regexp {^\s*source\s+constraints/mean_arrival\.tcl\s*$} $line]} continue
    if {[regexp {^\s*source\s+(\S+\.sdc)\s*$} $line -> sourced]} {
      lappend result {*}[resolved_lines $sourced]
      continue
    }
    while {[regexp {\[at_mean_arrival\s+(\w+)\]} $line match clock]} {
      if {![dict exists $::answers $clock]} {
        fail "$clock was not resolved"
      }
      set index [string first $match $line]
      set line [string replace $line $index [expr {$index + [string length $match] - 1}] "{[dict get $::answers $clock]}"]
    }
    lappend result $line
  }
  return $result
}

set lines [resolved_lines constraints/$level/$mode.sdc]
set output [open $out_file w]
puts $output "# $level $mode, with the reference registers resolved on the routed layout"
puts $output "# slacks [slack_figures]"
puts $output [join $lines \n]
close $output
dict for {clock words} $answers {
  puts "resolved $level $mode $clock: $words"
}
puts "PASS sdc $level $mode: $out_file"
