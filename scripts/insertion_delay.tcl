set level $::env(CHECK_LEVEL)
set instances {u_corr0 u_corr1 u_corr2 u_corr3}

# budgets before the 5% late derate, and the limit after it
set late_derate 1.05
set partition_budget 2.2
set partition_pin_budget 2.3
set top_budget 4.5
set sink_limit 5.1

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/common/liberty.tcl
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

set failures 0
proc result {status item text} {
  puts [format "%s %-28s %s" $status $item $text]
  if {$status eq "FAIL"} {
    incr ::failures
  }
}

proc finish {} {
  puts "insertion_delay $::level: [expr {$::failures == 0 ? "all checks passed" : "$::failures check(s) failed"}]"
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

# clock arrival at every flop and macro clock pin, at the slow corner with
# the mode's derates and propagated clocks
set latency_file $::env(CHECK_LATENCIES)
if {![info exists ::env(CHECK_JUDGE_ONLY)]} {
  attempt inputs {
    set sdc_files [list constraints/[expr {$level eq "corr" ? "corr" : "brachium"}]/func.sdc]
    if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
      lappend sdc_files [input_file CHECK_EXTRA_SDC]
    }
    switch $level {
      corr {
        set netlists [list [input_file CHECK_CORR_NETLIST]]
        set spefs [list [input_file CHECK_CORR_SPEF] {}]
      }
      brachium {
        set netlists [list [input_file CHECK_TOP_NETLIST]]
        set spefs [list [input_file CHECK_TOP_SPEF] {}]
        set partition_view [input_file CHECK_CORR_LIB]
      }
      flat {
        set netlists [list [input_file CHECK_CORR_NETLIST] [input_file CHECK_TOP_NETLIST]]
        set spefs [list [input_file CHECK_TOP_SPEF] {}]
        foreach instance $instances {
          lappend spefs [input_file CHECK_CORR_SPEF] [list -path $instance]
        }
      }
      default {
        error "unknown level '$level'"
      }
    }
  }
  puts "inputs: [join $netlists {, }], parasitics [join [lsort -unique [dict keys $spefs]] {, }], constraints [join $sdc_files {, }]"

  attempt design {
    foreach file [liberty::files slow $macro_masters] {
      read_liberty $file
    }
    if {[info exists partition_view]} {
      read_liberty $partition_view
    }
    foreach netlist $netlists {
      read_verilog $netlist
    }
    link_design [expr {$level eq "corr" ? "corr" : "brachium"}]
    foreach {spef options} $spefs {
      read_spef {*}$options $spef
    }
    set ::clock_tree_built 1
    foreach file $sdc_files {
      read_sdc $file
    }
    set_propagated_clock [all_clocks]
  }

  attempt sinks {
    set sinks [dict create]
    foreach clock [all_clocks] {
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        dict set sinks [get_full_name $pin] [list $pin [get_name $clock]]
      }
    }
    foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
      foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {![get_property $pin is_clock]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0} continue
        dict set sinks [get_full_name $pin] [list $pin [get_name [lindex $clocks 0]]]
      }
    }
    if {[dict size $sinks] == 0} {
      error "no clocked flop or macro pin"
    }
    set channel [open $latency_file w]
    dict for {name sink} $sinks {
      lassign $sink pin clock
      set latency [get_property $pin arrival_max_rise]
      if {![string is double -strict $latency] || abs($latency) > 1e6} {
        set latency ""
      }
      set cell [get_property [$pin instance] ref_name]
      if {$cell eq "corr"} {
        set group partition_pin
      } elseif {$level eq "flat" && [regexp {^(u_corr\d)/} $name -> instance]} {
        set group $instance
      } elseif {$level eq "corr"} {
        set group partition
      } else {
        set group top
      }
      puts $channel [join [list $level $group $clock $name $latency] \t]
    }
    close $channel
  }
}

# groups of sinks against their budgets
attempt latencies {
  set groups [dict create]
  set channel [open $latency_file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] file_level group clock pin latency
    if {$file_level ne $level} continue
    dict lappend groups "$group $clock" [list $pin $latency]
  }
  close $channel
}

proc judge {item sinks limit description} {
  if {[llength $sinks] == 0} {
    return
  }
  set latest ""
  set earliest ""
  set unreached 0
  foreach sink $sinks {
    lassign $sink pin latency
    if {$latency eq ""} {
      incr unreached
      continue
    }
    if {$latest eq "" || $latency > $latest} {
      set latest $latency
      set latest_pin $pin
    }
    if {$earliest eq "" || $latency < $earliest} {
      set earliest $latency
    }
  }
  if {$latest eq ""} {
    result FAIL $item "[llength $sinks] sinks, none of them reached by the clock"
    return
  }
  set status [expr {$latest <= $limit && $unreached == 0 ? "PASS" : "FAIL"}]
  set count [llength $sinks]
  set text [format "%d sink%s, latest %.3f ns at %s, earliest %.3f ns, against %.2f ns (%s)" \
    $count [expr {$count == 1 ? "" : "s"}] $latest $latest_pin $earliest $limit $description]
  if {$unreached} {
    append text ", $unreached not reached by the clock"
  }
  result $status $item $text
}

proc expect_group {key} {
  if {![dict exists $::groups $key]} {
    result FAIL "$::level:[join $key :]" "no sinks"
    return {}
  }
  return [dict get $::groups $key]
}

proc derated {budget} {
  format "%.1f ns budget with the %.0f%% late derate" $budget [expr {($::late_derate - 1) * 100}]
}

switch $level {
  corr {
    judge "corr:core_clk" [expect_group {partition core_clk}] [expr {$partition_budget * $late_derate}] \
      [derated $partition_budget]
  }
  brachium {
    set pins [expect_group {partition_pin core_clk}]
    foreach pin [lsort -index 0 $pins] {
      judge "brachium:[lindex $pin 0]" [list $pin] [expr {$partition_pin_budget * $late_derate}] \
        [derated $partition_pin_budget]
    }
    set times [lsearch -all -inline -not [lmap pin $pins { lindex $pin 1 }] {}]
    if {[llength $times] == [llength $instances]} {
      set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
      result NOTE "brachium:partition_pin_skew" [format "%.3f ns between the %d partition clock pins" $skew [llength $times]]
    } else {
      result FAIL "brachium:partition_pin_skew" "[llength $times] of [llength $instances] partition clock pins reached"
    }
    foreach clock {core_clk fab_clk} {
      judge "brachium:$clock" [expect_group [list top $clock]] [expr {$top_budget * $late_derate}] \
        [derated $top_budget]
    }
  }
  flat {
    foreach instance $instances {
      judge "flat:core_clk:$instance" [expect_group [list $instance core_clk]] $sink_limit "limit at every sink"
    }
    judge "flat:core_clk:top" [expect_group {top core_clk}] $sink_limit "limit at every sink"
    judge "flat:fab_clk" [expect_group {top fab_clk}] $sink_limit "limit at every sink"
  }
}

finish
