set level $::env(SDC_LEVEL)
set grade $::env(SDC_GRADE)
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set step $::env(SDC_STEP)
set out_file $::env(SDC_OUT)

# The routed level at one corner, with the parasitics handed off for it.
# Sign-off resolves the port budgets' reference register in one session a
# corner, and the register nearest the mean clock arrival differs between
# corners, so the hand-off has a copy a corner. With both corners in one
# session and the flow's own extraction read for both, the top's shift hold
# read -0.013 ns at the slow corner, where sign-off reads it met.
source flow/common/liberty.tcl
if {$level eq "corr"} {
  set masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
} else {
  set masters {RM_IHPSG13_1P_512x64_c2_bm_bist}
}
foreach file [liberty::files $corner $masters] {
  read_liberty $file
}
if {$level eq "brachium"} {
  read_liberty $::env(SDC_CORR_VIEWS)/corr_$corner.lib
}
set odb_file build/$level/final.odb
if {[info exists ::env(SDC_ODB)]} {
  set odb_file $::env(SDC_ODB)
}
read_db $odb_file
read_spef $::env(SDC_SPEF_DIR)/${level}_$corner.spef
set ::clock_tree_built 1

proc slack_figures {} {
  list [format %.4f [sta::worst_slack -max]] [format %.4f [sta::worst_slack -min]]
}

proc fail {text} {
  puts "FAIL sdc $::level $::grade $::mode $::corner: $text"
  exit 1
}

# A resolved copy stands alone and reads back to the slacks it was resolved
# at. The session names no grade, so a copy that still relied on the grade
# table would be read at 120 MHz or fail.
if {$step eq "verify"} {
  unset -nocomplain ::env(GRADE)
  set input [open $out_file]
  set text [read $input]
  close $input
  if {![regexp -line {^# slacks (\S+) (\S+)$} $text -> setup hold]} {
    fail "$out_file has no slacks line"
  }
  if {[regexp -line {^\s*source\s.*$} $text sourced]} {
    fail "$out_file still sources a file: $sourced"
  }
  read_sdc $out_file
  set_propagated_clock [all_clocks]
  set measured [slack_figures]
  if {$measured ne [list $setup $hold]} {
    fail "slacks $measured read back, $setup $hold when resolved"
  }
  puts "PASS sdc $level $grade $mode $corner: $out_file reads back to setup and hold slacks $measured ns"
  exit 0
}

# Sign-off's effective constraints of this mode and corner name the register
# it counted each port budget from; the copy takes that register, so that it
# states the budgets as sign-off judged them.
set input [open $::env(SDC_SIGNOFF_SDC)]
set signoff_lines [split [read $input] \n]
close $input
set signoff_pins [dict create]
foreach line $signoff_lines {
  if {[regexp {\-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set signoff_pins $clock $pin 1
  }
}

# This session finds the registers' clock arrivals with the sign-off tool's
# own procedure for the mean; sign-off's register must lie within
# arrival_tolerance of that mean here too. Sessions differ in the cell views
# they read and in their timer, so the nearest register itself may differ.
set arrival_tolerance 0.010
source constraints/mean_arrival.tcl
rename at_mean_arrival measured_at_mean_arrival
set answers [dict create]
proc at_mean_arrival {clock} {
  set words [measured_at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    fail "no reference register for $clock, so its budgets would count from the ideal edge"
  }
  set nearest [get_full_name [lindex $words [expr {$index + 1}]]]
  if {![dict exists $::signoff_pins $clock]} {
    fail "sign-off's constraints ($::env(SDC_SIGNOFF_SDC)) name no reference register for $clock"
  }
  set theirs [dict keys [dict get $::signoff_pins $clock]]
  if {[llength $theirs] != 1} {
    fail "sign-off's constraints name [llength $theirs] reference registers for $clock: [join $theirs {, }]"
  }
  set pin [lindex $theirs 0]
  set arrivals [::clock_arrival::sinks $clock]
  if {[dict size $arrivals] != 1} {
    fail "[dict size $arrivals] corners loaded, one expected"
  }
  set times [lindex $arrivals 1]
  set mean [::clock_arrival::mean $times]
  set found ""
  dict for {sink time} $times {
    if {[get_full_name $sink] eq $pin} {
      set found $time
      break
    }
  }
  if {$found eq ""} {
    fail "sign-off's reference register $pin for $clock is no rising-edge register of $clock here"
  }
  set gap [expr {abs($found - $mean)}]
  set note [format "%s: sign-off's register %s at %.4f ns, mean %.4f ns, %.4f ns apart; nearest here %s" \
    $clock $pin $found $mean $gap $nearest]
  if {$gap > $::arrival_tolerance} {
    fail "$note; over the tolerance of $::arrival_tolerance ns"
  }
  dict set ::notes $clock $note
  lset words [expr {$index + 1}] $pin
  dict set ::answers $clock $words
  return $words
}
set notes [dict create]
set ::GRADE $grade
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]
if {[dict size $answers] == 0} {
  fail "no clock was resolved"
}

# the grade table's figures at this grade, written once in place of the
# first line that sources the table
proc grade_lines {} {
  set table [interp create]
  $table eval [list set ::GRADE $::grade]
  set before [$table eval {info globals}]
  $table eval {source constraints/grades.tcl}
  set lines [list "# speed grade $::grade MHz, from constraints/grades.tcl"]
  foreach name [lsort [$table eval {info globals}]] {
    if {$name in $before || $name eq "grade_table"} continue
    lappend lines [list set $name [$table eval [list set ::$name]]]
  }
  interp delete $table
  return $lines
}
set grade_written 0

proc resolved_lines {file} {
  set input [open $file]
  set lines [split [string trimright [read $input] \n] \n]
  close $input
  set result {}
  foreach line $lines {
    if {[regexp {^\s*source\s+constraints/mean_arrival\.tcl\s*$} $line]} continue
    if {[regexp {^\s*source\s+constraints/grades\.tcl\s*$} $line]} {
      if {!$::grade_written} {
        lappend result {*}[grade_lines]
        set ::grade_written 1
      }
      continue
    }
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
puts $output "# $level $mode at $grade MHz and the $corner corner, the port budgets counted from the registers that sign-off resolved there"
puts $output "# slacks [slack_figures]"
puts $output [join $lines \n]
close $output
dict for {clock note} $notes {
  puts "resolved $level $grade $mode $corner $note"
}
puts "PASS sdc $level $grade $mode $corner: $out_file, on $odb_file"
