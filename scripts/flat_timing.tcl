set step timing
if {[info exists ::env(CHECK_STEP)]} {
  set step $::env(CHECK_STEP)
}
set mode func
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
}
set corner slow
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
}
set instances {u_corr0 u_corr1 u_corr2 u_corr3}

# a macro read's wire and skew; the setup uncertainty, which the timer counts
# into its clock skew, comes off before the comparison
set read_budget 0.75

# kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
source flow/common/liberty.tcl

set scene "$step $mode $corner"
set failures 0
proc result {status item text} {
  puts [format "%s %-24s %s" $status $item $text]
  if {$status eq "FAIL"} {
    incr ::failures
  }
}

proc finish {} {
  puts "flat_timing $::scene: [expr {$::failures == 0 ? "all checks passed" : "$::failures check(s) failed"}]"
  exit [expr {$::failures == 0 ? 0 : 1}]
}

# a check that can't run counts as a miss
proc attempt {item body} {
  if {[catch {uplevel #0 $body} message]} {
    result FAIL $item "could not run: [lindex [split $message \n] 0]"
    finish
  }
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name names no file"
  }
  if {![file readable $::env($name)]} {
    error "$name: $::env($name) is missing"
  }
  return $::env($name)
}

proc read_corner_liberty {} {
  foreach file [liberty::files $::corner $::macro_masters] {
    read_liberty $file
  }
}

# wire estimate for a level without extracted parasitics, from its placed or
# routed DEF and shared by both corners
if {$step eq "parasitics"} {
  attempt inputs {
    set level $::env(CHECK_LEVEL)
    set def_file [input_file CHECK_DEF]
    set spef_file $::env(CHECK_SPEF)
  }
  attempt parasitics {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
      read_lef $kit/sg13g2_sram/lef/$master.lef
    }
    read_corner_liberty
    if {$level eq "brachium"} {
      read_lef [input_file CHECK_CORR_LEF]
      read_liberty [input_file CHECK_CORR_LIB]
    }
    read_def $def_file
    read_sdc constraints/$level/func.sdc
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $spef_file
  }
  result PASS parasitics "$level: wires of $def_file estimated from placement into $spef_file"
  finish
}

# flat design at one speed grade: the top's netlist with the partition's
# behind every instance, and the grade's constraints and partition budgets
attempt inputs {
  if {![info exists ::env(CHECK_GRADE)] || $::env(CHECK_GRADE) eq ""} {
    error "CHECK_GRADE names no speed grade"
  }
  set ::GRADE $::env(CHECK_GRADE)
  set scene "$::GRADE MHz $mode $corner"
  source constraints/grades.tcl
  set top_netlist [input_file CHECK_TOP_NETLIST]
  set corr_netlist [input_file CHECK_CORR_NETLIST]
  set top_spef [input_file CHECK_TOP_SPEF]
  set corr_spef [input_file CHECK_CORR_SPEF]
  set sdc_files [list constraints/brachium/$mode.sdc]
  if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
    lappend sdc_files [input_file CHECK_EXTRA_SDC]
  }
}
# the top's inputs spend half the scan period before its own ports, so in
# shift the partition's inputs get more outside than half the period
if {$mode eq "shift"} {
  set outside_budget $partition_shift_input
  set inside_budget $scan_half
} else {
  set outside_budget $partition_outside
  set inside_budget [expr {$core_period - $partition_outside}]
}
set output_hold_budget [expr {-$partition_output_hold}]
puts "inputs: $grade MHz (core_clk $core_period ns), $mode at $corner: $top_netlist $corr_netlist, parasitics $top_spef and $corr_spef (-path [join $instances {, }]), constraints [join $sdc_files {, }]"

attempt design {
  read_corner_liberty
  read_verilog $corr_netlist
  read_verilog $top_netlist
  link_design brachium
  read_spef $top_spef
  foreach instance $instances {
    read_spef -path $instance $corr_spef
  }
}

attempt constraints {
  set ::clock_tree_built 1
  foreach file $sdc_files {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
}

proc plural {count noun} {
  expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}
}

proc ns {value} {
  format %.3f $value
}

# a pin property in ns, or "" where nothing is timed
proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc latest {pins} {
  set found ""
  foreach pin $pins {
    foreach property {arrival_max_rise arrival_max_fall} {
      set time [pin_time $pin $property]
      if {$time ne "" && ($found eq "" || $time > $found)} {
        set found $time
      }
    }
  }
  return $found
}

proc leaf_pins {net direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

# parasitics on every loaded net
attempt parasitics {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S.*)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend missing $name
    }
  }
  regexp {Found (\d+) partially unannotated} $annotation -> partial
  set status [expr {[llength $missing] == 0 && $partial == 0 ? "PASS" : "FAIL"}]
  result $status parasitics "[llength $missing] loaded nets without parasitics, $partial partly annotated[expr {[llength $missing] ? ", first [lindex $missing 0]" : ""}]"
}

# every check by kind
set clock_driver [dict create]
proc drives_clock {instance} {
  set name [get_full_name $instance]
  if {![dict exists $::clock_driver $name]} {
    set found 0
    foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set found 1
      }
    }
    dict set ::clock_driver $name $found
  }
  return [dict get $::clock_driver $name]
}

proc total_of {kind} {
  if {[dict exists $::total $kind]} {
    return [dict get $::total $kind]
  }
  return 0.0
}

proc add_end {kind end} {
  set slack [expr {[$end slack] * 1e9}]
  dict incr ::count $kind
  if {![dict exists $::worst $kind] || $slack < [dict get $::worst $kind]} {
    dict set ::worst $kind $slack
    dict set ::worst_pin $kind [get_full_name [$end pin]]
  }
  if {$slack < 0} {
    dict set ::total $kind [expr {[total_of $kind] + $slack}]
    dict incr ::failing $kind
  }
}

set count [dict create]
set worst [dict create]
set worst_pin [dict create]
set total [dict create]
set failing [dict create]
set setup_ends [dict create]
attempt paths {
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set role [$end check_role]
      if {$role in {recovery removal}} {
        add_end $role $end
        continue
      }
      add_end [expr {$side eq "max" ? "setup" : "hold"}] $end
      if {$side eq "max"} {
        dict set setup_ends [get_full_name [$end pin]] [list [$end slack] [$end data_arrival_time] [$end clk_skew]]
      }
      if {[string match "clock gating*" $role] || [drives_clock [[$end pin] instance]]} {
        add_end [expr {$side eq "max" ? "gating_setup" : "gating_hold"}] $end
      }
    }
  }
}

set kinds {setup hold recovery removal}
if {$mode ne "shift"} {
  lappend kinds gating_setup gating_hold
}
foreach kind $kinds {
  if {![dict exists $count $kind]} {
    result FAIL $kind "no paths"
    continue
  }
  set wns [dict get $worst $kind]
  set tns [total_of $kind]
  set failed [expr {[dict exists $failing $kind] ? "[dict get $failing $kind] of " : ""}]
  result [expr {$wns >= 0 ? "PASS" : "FAIL"}] $kind \
    "WNS [ns $wns] ns, TNS [ns $tns] ns, $failed[dict get $count $kind] endpoints, worst at [dict get $worst_pin $kind]"
}

# macro read data into its capture register
proc capture_pins {pin} {
  set found {}
  set drivers [list $pin]
  for {set depth 0} {$depth < 4 && [llength $drivers]} {incr depth} {
    set next {}
    foreach driver $drivers {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} continue
      foreach load [leaf_pins $net input] {
        set name [get_full_name $load]
        if {[dict exists $::setup_ends $name]} {
          lappend found $name
        } else {
          lappend next {*}[get_pins -of_objects [$load instance] -filter "direction == output"]
        }
      }
    }
    set drivers $next
  }
  return [lsort -unique $found]
}

if {$corner eq "slow" && $mode ne "shift"} {
  attempt macro_reads {
    set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    if {[llength $macros] == 0} {
      error "no macros found"
    }
  }
  foreach macro $macros {
    set name [get_full_name $macro]
    set worst_slack ""
    foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} continue
      set slack [pin_time $pin slack_max]
      if {$slack ne "" && ($worst_slack eq "" || $slack < $worst_slack)} {
        set worst_slack $slack
        set worst_read $pin
      }
    }
    if {$worst_slack eq ""} {
      result FAIL read "$name: no timed read path"
      continue
    }
    attempt read {
      set capture ""
      foreach candidate [capture_pins $worst_read] {
        if {$capture eq "" || [lindex [dict get $setup_ends $candidate] 0] < [lindex [dict get $setup_ends $capture] 0]} {
          set capture $candidate
        }
      }
      if {$capture eq ""} {
        error "no capture register behind [get_full_name $worst_read]"
      }
      lassign [dict get $setup_ends $capture] - arrival clock_skew
      set wire [expr {$arrival * 1e9 - [latest [list $worst_read]]}]
      set skew [expr {$clock_skew * 1e9 - $setup_uncertainty}]
    }
    set used [expr {$wire + $skew}]
    set status [expr {$worst_slack >= 0 && $used <= $read_budget ? "PASS" : "FAIL"}]
    result $status read "$name: slack [ns $worst_slack] ns, wire [ns $wire] and skew [ns $skew] ns against $read_budget, from [get_full_name $worst_read] into $capture"
  }
}

# partition ports, against the mean clock of their own partition
proc mean_clock {instance} {
  set times {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match $instance/* [get_full_name $pin]]} continue
    if {[get_property [$pin instance] is_memory]} continue
    set early [pin_time $pin arrival_min_rise]
    set late [pin_time $pin arrival_max_rise]
    if {$early ne "" && $late ne ""} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  if {[llength $times] == 0} {
    error "$instance: no clocked register"
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc earliest {pins} {
  set found ""
  foreach pin $pins {
    foreach property {arrival_min_rise arrival_min_fall} {
      set time [pin_time $pin $property]
      if {$time ne "" && ($found eq "" || $time < $found)} {
        set found $time
      }
    }
  }
  return $found
}

proc least_slack {pins property} {
  set found ""
  foreach pin $pins {
    set slack [pin_time $pin $property]
    if {$slack ne "" && ($found eq "" || $slack < $found)} {
      set found $slack
    }
  }
  return $found
}

set slack_property [expr {$corner eq "fast" ? "slack_min" : "slack_max"}]
set timed_ports 0
foreach instance $instances {
  attempt ports {
    set mean [mean_clock $instance]
    set buses [dict create]
    foreach boundary [get_pins $instance/*] {
      set port [string range [get_full_name $boundary] [string length $instance/] end]
      set direction [get_property $boundary direction]
      set inner [get_nets -quiet $instance/$port]
      set outer [get_nets -quiet -of_objects $boundary]
      if {$inner eq "" || $outer eq ""} continue
      if {[lsearch -exact [lmap pin [leaf_pins $inner input] { sta::is_clock $pin }] 1] >= 0} continue
      set first ""
      if {$direction eq "input"} {
        set pins [leaf_pins $inner input]
        set position [latest $pins]
      } else {
        set pins [leaf_pins $outer input]
        set position [latest [leaf_pins $inner output]]
        set first [earliest [leaf_pins $inner output]]
      }
      set slack [least_slack $pins $slack_property]
      set bus [regsub {\[\d+\]$} $port ""]
      dict lappend buses $bus [list $direction $slack $position $first]
    }
  }
  dict for {bus bits} $buses {
    set direction [lindex $bits 0 0]
    set slack ""
    set position ""
    set first ""
    set need ""
    foreach bit $bits {
      lassign $bit - bit_slack bit_position bit_first
      if {$bit_slack ne "" && ($slack eq "" || $bit_slack < $slack)} {
        set slack $bit_slack
      }
      if {$bit_position ne "" && ($position eq "" || $bit_position > $position)} {
        set position $bit_position
      }
      # an output's earliest change after the mean clock, and the earliest
      # change that the top's paths from it allow before they miss hold
      if {$bit_first ne "" && ($first eq "" || $bit_first < $first)} {
        set first $bit_first
      }
      if {$bit_first ne "" && $bit_slack ne ""} {
        set bit_need [expr {$bit_first - $bit_slack}]
        if {$need eq "" || $bit_need > $need} {
          set need $bit_need
        }
      }
    }
    set item "$instance/$bus"
    if {$slack eq ""} {
      result NOTE port "$item $direction, [plural [llength $bits] bit], untimed"
      continue
    }
    incr timed_ports
    set text "$item $direction, [plural [llength $bits] bit], [expr {$corner eq "fast" ? "hold" : "setup"}] slack [ns $slack] ns"
    set status [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    if {$corner ne "fast" && $position ne ""} {
      set offset [expr {$position - $mean}]
      if {$direction eq "input"} {
        append text ", reaches the pin [ns $offset] ns after the mean clock, against [ns $outside_budget] outside"
        set over [expr {$offset > $outside_budget}]
      } else {
        append text ", leaves the pin [ns $offset] ns after the mean clock, against [ns $inside_budget] inside"
        set over [expr {$offset > $inside_budget}]
      }
      if {$over && $status eq "PASS"} {
        set status NOTE
        append text " (over the budget, met flat)"
      }
    }
    # the output hold budget promises the top that an output changes no
    # earlier than that after the mean clock; where the top's paths
    # allow changes only later than that, they rely on more than the
    # budget, and an output that changes earlier breaks it
    if {$corner eq "fast" && $direction eq "output" && $first ne "" && $need ne ""} {
      set first_offset [expr {$first - $mean}]
      set need_offset [expr {$need - $mean}]
      append text ", changes the pin [ns $first_offset] ns after the mean clock at the earliest; the top's paths allow changes from [ns $need_offset] ns, and the budget promises no change before [ns $output_hold_budget]"
      if {$first_offset < $output_hold_budget} {
        set status FAIL
        append text " (earlier than the budget)"
      } elseif {$need_offset > $output_hold_budget && $status eq "PASS"} {
        set status NOTE
        append text " (the top relies on more than the budget, met flat)"
      }
    }
    result $status port $text
  }
}
if {$timed_ports == 0} {
  result FAIL ports "no partition port is timed"
}

# worst paths for the run record
if {[info exists ::env(CHECK_PATHS)]} {
  attempt worst_paths {
    with_output_to_variable worst_paths {
      report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 3
      report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 3
    }
    set channel [open $::env(CHECK_PATHS) w]
    puts $channel $worst_paths
    close $channel
  }
}

# full reports for the hand-off, one file a kind
proc report_file {name} {
  set file [file join $::env(CHECK_REPORTS) brachium_${::grade}_${::mode}_${::corner}_$name.rpt]
  set channel [open $file w]
  puts $channel "$::mode at $::corner, $::grade MHz (core_clk $::core_period ns): $::top_netlist with $::corr_netlist, parasitics $::top_spef and $::corr_spef"
  close $channel
  return $file
}

if {[info exists ::env(CHECK_REPORTS)] && $::env(CHECK_REPORTS) ne ""} {
  attempt reports {
    file mkdir $::env(CHECK_REPORTS)
    set report [report_file setup]
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> $report
    set report [report_file hold]
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> $report
    set report [report_file recovery_removal]
    report_checks -path_delay max -path_group asynchronous -group_path_count 10 -format full_clock_expanded \
      -digits 3 >> $report
    report_checks -path_delay min -path_group asynchronous -group_path_count 10 -format full_clock_expanded \
      -digits 3 >> $report

    # the gates' enables are setup and hold checks of the cells themselves,
    # in their clock's group
    set gate_pins {}
    foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp*" *] {
      foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
          lappend gate_pins $pin
        }
      }
    }
    set report [report_file gating]
    set channel [open $report a]
    puts $channel "[llength $gate_pins] enable pins of integrated clock gates"
    close $channel
    if {[llength $gate_pins]} {
      report_checks -path_delay max -to $gate_pins -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 3 >> $report
      report_checks -path_delay min -to $gate_pins -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 3 >> $report
    }

    set report [report_file check_types]
    report_check_types -max_delay -min_delay -recovery -removal -clock_gating_setup -clock_gating_hold \
      -max_slew -max_capacitance -max_fanout -min_pulse_width -digits 3 >> $report
    report_check_types -violators -verbose -max_delay -min_delay -recovery -removal \
      -clock_gating_setup -clock_gating_hold -digits 3 >> $report
  }
}

finish
