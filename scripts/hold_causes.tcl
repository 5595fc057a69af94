# inputs
set def_file $::env(CAUSES_DEF)
set spef_file $::env(CAUSES_SPEF)
set chain_file $::env(CAUSES_CHAINS)
set out_file $::env(CAUSES_OUT)

# the tree's skew bound and the hold repairs' margin, in ns
set skew_bound 0.15
set repair_margin 0.10
if {[info exists ::env(CAUSES_MARGIN)]} {
  set repair_margin $::env(CAUSES_MARGIN)
}

# libraries
set masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
source flow/common/liberty.tcl
foreach file [liberty::files fast $masters] {
  read_liberty $file
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $masters {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef
}
read_def $def_file

# parasitics
# With CAUSES_RCX_RULES set, the routed wires are extracted and written to
# CAUSES_SPEF first, for builds that have no sign-off extraction.
if {[info exists ::env(CAUSES_RCX_RULES)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CAUSES_RCX_RULES)
  write_spef $spef_file
  set parasitics "extracted here with [file tail $::env(CAUSES_RCX_RULES)], read back from [file tail $spef_file]"
} else {
  set parasitics "read from [file tail $spef_file]"
}
read_spef $spef_file

# constraints
# The SDC sources its port budgets by relative path, so the script must run
# from the repository.
set ::clock_tree_built 1
read_sdc constraints/corr/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# One worst hold path, read from its report: the launch and capture clock
# arrivals, the clock buffers on each side, the hold buffers' cell delays and
# the terms of the required time.
proc read_path {text start_name end_name} {
  set section launch
  set path [dict create launch_buffers {} capture_buffers {} hold_delay 0.0 hold_count 0 crpr 0.0]
  foreach line [split $text \n] {
    if {$section eq "launch" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      dict set path arrival $time
      set section capture
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*)$} $line -> delay time description]} {
      switch -regexp -matchvar match -- $description {
        {^[v^] input external delay} {
          dict set path launch [expr {$time - $delay}]
        }
        {^clock uncertainty} {
          dict set path uncertainty $delay
        }
        {^clock reconvergence pessimism} {
          dict set path crpr $delay
        }
        {^library hold time} {
          dict set path hold_time $delay
        }
        {^[v^] (\S+)/(\S+) \(} {
          lassign $match - instance pin
          if {[string match clkbuf_* $instance] && $pin eq "X"} {
            dict lappend path ${section}_buffers $instance
          } elseif {$section eq "launch" && $instance eq $start_name && $pin eq "CLK"} {
            dict set path launch $time
          } elseif {$section eq "launch" && [string match hold* $instance] && $pin eq "X"} {
            dict set path hold_delay [expr {[dict get $path hold_delay] + $delay}]
            dict incr path hold_count
          } elseif {$section eq "capture" && $instance eq $end_name && $pin eq "CLK"} {
            dict set path capture $time
          }
        }
      }
      continue
    }
    if {![dict exists $path required] && [regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> time]} {
      dict set path required $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> time]} {
      dict set path slack $time
    }
  }
  return $path
}

# common leading clock buffers, so the depth of the deepest shared clock net (port net 0)
proc shared_depth {launch capture} {
  set depth 0
  foreach launch_buffer $launch capture_buffer $capture {
    if {$launch_buffer eq "" || $launch_buffer ne $capture_buffer} {
      break
    }
    incr depth
  }
  return $depth
}

proc column_mean {rows class index} {
  set values [lmap row $rows {expr {[lindex $row 0] eq $class ? [lindex $row $index] : [continue]}}]
  if {![llength $values]} {
    return -
  }
  return [format %.3f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

proc histogram {values width} {
  if {![llength $values]} {
    return [list "no values"]
  }
  set low [expr {floor([tcl::mathfunc::min {*}$values] / $width)}]
  set high [expr {floor([tcl::mathfunc::max {*}$values] / $width)}]
  set counts [dict create]
  foreach value $values {
    dict incr counts [expr {int(floor($value / $width) - $low)}]
  }
  set lines {}
  for {set bin 0} {$bin <= $high - $low} {incr bin} {
    set count [expr {[dict exists $counts $bin] ? [dict get $counts $bin] : 0}]
    set from [expr {($low + $bin) * $width}]
    lappend lines [format "%7.3f %7.3f %5d %s" $from [expr {$from + $width}] $count [string repeat # [expr {min($count, 60)}]]]
  }
  return $lines
}

# register D chains of the census
set channel [open $chain_file]
gets $channel
set chains {}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "register_d"} {
    lappend chains $fields
  }
}
close $channel

set classes {skew late_launch short_path input_port none}
foreach class $classes {
  dict set chain_count $class 0
  dict set buffer_count $class 0
  dict set examples $class {}
}
set rows {}
set chain_skews {}
set chain_effective_skews {}
set failures {}
foreach chain $chains {
  lassign $chain - buffers - root_net - ends

  # the chain's first hold buffers, on its root net
  set net [$block findNet $root_net]
  set hold_pins {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match hold* $name] && [$iterm isInputSignal]} {
      lappend hold_pins [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }

  # worst hold path through them to each register D end
  set best ""
  foreach end [regexp -all -inline {\S+/D(?=\s|$)} $ends] {
    set instance [$block findInst [file dirname $end]]
    if {$instance eq "NULL" || [$instance findITerm CLK] eq "NULL"} {
      continue
    }
    set paths [find_timing_paths -path_delay min -through $hold_pins -to [get_pins $end] -group_path_count 1]
    if {![llength $paths]} {
      continue
    }
    set slack [[lindex $paths 0] slack]
    if {$best eq "" || $slack < [lindex $best 1]} {
      set best [list $end $slack [[[[lindex $paths 0] path] start_path] pin]]
    }
  }
  if {$best eq ""} {
    lappend failures "$root_net: no timed hold path through the chain to a register D"
    continue
  }
  lassign $best end - start_pin
  set from_port [expr {[$start_pin instance] eq [sta::top_instance]}]
  if {$from_port} {
    set start [get_full_name $start_pin]
    set start_name $start
  } else {
    set start_name [get_full_name [$start_pin instance]]
    set start $start_name/CLK
  }
  set end_name [string map {\\ ""} [file dirname $end]]
  sta::with_output_to_variable text [list report_checks -path_delay min -through $hold_pins -to [get_pins $end] \
    -format full_clock_expanded -fields {input_pin} -digits 6]
  set path [read_path $text $start_name $end_name]
  set missing {}
  foreach key {launch capture arrival uncertainty hold_time required slack} {
    if {![dict exists $path $key]} {
      lappend missing $key
    }
  }
  if {[llength $missing]} {
    lappend failures "$root_net: no $missing in the report of the path to $end"
    continue
  }
  dict with path {}
  set data [expr {$arrival - $launch - $hold_delay}]
  set need [expr {$required - $launch - $data}]
  set skew [expr {$capture - $launch}]
  set effective_skew [expr {$skew + $crpr}]
  set same_leaf [expr {[llength $launch_buffers] && $launch_buffers eq $capture_buffers}]
  set shared [shared_depth $launch_buffers $capture_buffers]

  # cause
  # A chain that meets hold and the margin without its buffers has no cause
  # (none). A late launch is one clocked later than its capture by more than
  # the tree's bound.
  set target [expr {$need + $repair_margin}]
  if {$target <= 0} {
    set class none
  } elseif {$from_port} {
    set class input_port
  } elseif {$effective_skew > $skew_bound || ($effective_skew > 0 && $effective_skew >= 0.5 * $target)} {
    set class skew
  } elseif {-$effective_skew > $skew_bound} {
    set class late_launch
  } else {
    set class short_path
  }
  dict incr chain_count $class
  dict incr buffer_count $class $buffers
  lappend chain_skews $skew
  lappend chain_effective_skews $effective_skew
  set row [list $class $buffers $hold_count $start $end \
    [format %.4f $launch] [format %.4f $capture] [format %.4f $skew] [format %.4f $crpr] \
    [format %.4f $data] [format %.4f $hold_delay] [format %.4f $hold_time] [format %.4f $uncertainty] \
    [format %.4f $need] [format %.4f $target] [format %.4f $slack] $same_leaf $shared \
    [llength $launch_buffers] [llength $capture_buffers] [lindex $capture_buffers end]]
  lappend rows $row
}
set rows [lsort -index 13 -real -decreasing $rows]
foreach row $rows {
  set class [lindex $row 0]
  if {[llength [dict get $examples $class]] < 5} {
    dict lappend examples $class $row
  }
}

# register to register hold paths under 0.3 ns at fast, the worst path per endpoint
# The hold uncertainty is taken from the chains' reports, which every path here shares.
if {![info exists uncertainty]} {
  error "no chain was timed, so the hold uncertainty is unknown"
}
# Read every path end before asking for a pin's arrival, because that query
# frees the path ends of the search.
set pairs {}
set macro_ends 0
foreach path_end [find_timing_paths -path_delay min -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -slack_max 0.3 -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$path_end check_role] ne "hold"} {
    continue
  }
  set pins [[$path_end path] pins]
  set start_pin [[[$path_end path] start_path] pin]
  set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start_pin] + 1}]]
  set capture_pin [[$path_end target_clk_path] pin]
  if {[get_name [[$start_pin instance] cell]] in $masters || [get_name [[$capture_pin instance] cell]] in $masters} {
    incr macro_ends
    continue
  }
  set capture [sta::time_sta_ui [[$path_end target_clk_path] arrival]]
  set required [sta::time_sta_ui [$path_end data_required_time]]
  set hold_time [sta::time_sta_ui [$path_end margin]]
  lappend pairs [list $clock_pin $capture [expr {$required - $hold_time - $uncertainty}]]
}
set pair_skews {}
set pair_effective_skews {}
foreach pair $pairs {
  lassign $pair clock_pin capture credited
  set launch [get_property $clock_pin arrival_min_rise]
  lappend pair_skews [expr {$capture - $launch}]
  lappend pair_effective_skews [expr {$credited - $launch}]
}

# chains
set columns {class buffers path_buffers launch capture launch_clock capture_clock capture_minus_launch crpr \
  data_delay hold_buffer_delay hold_time uncertainty need repair_target slack same_leaf shared_depth \
  launch_depth capture_depth capture_leaf_buffer}
set channel [open [file rootname $out_file].tsv w]
puts $channel [join $columns \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel

# summary
set lines {}
lappend lines "hold chains at register D pins of [file tail $def_file], fast corner, parasitics $parasitics"
lappend lines "[llength $chains] chains in [file tail $chain_file], [llength $rows] timed"
foreach failure $failures {
  lappend lines "not timed: $failure"
}
lappend lines ""
lappend lines [format "%-12s %7s %8s %10s %10s %10s %10s" class chains buffers need target "hold delay" skew]
set total_chains 0
set total_buffers 0
foreach class $classes {
  set means {}
  foreach index {13 14 10 7} {
    lappend means [column_mean $rows $class $index]
  }
  lappend lines [format "%-12s %7d %8d %10s %10s %10s %10s" $class [dict get $chain_count $class] [dict get $buffer_count $class] {*}$means]
  incr total_chains [dict get $chain_count $class]
  incr total_buffers [dict get $buffer_count $class]
}
lappend lines [format "%-12s %7d %8d" total $total_chains $total_buffers]
lappend lines "need, target (need plus the ${repair_margin} ns margin), hold delay (the hold buffers' own delay on the path) and skew (capture less launch) are means in ns"
set unneeded [llength [lmap row $rows {expr {[lindex $row 14] <= 0 ? 1 : [continue]}}]]
set margin_only [llength [lmap row $rows {expr {[lindex $row 13] <= 0 && [lindex $row 14] > 0 ? 1 : [continue]}}]]
lappend lines "chains that meet hold without their buffers, margin included: $unneeded"
lappend lines "chains that meet hold without their buffers but not the ${repair_margin} ns margin: $margin_only"
if {[llength $rows]} {
  set largest_need [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 13}]]
  if {$largest_need < 0} {
    lappend lines [format "every chain meets hold without its buffers while the margin stays under %.3f ns" [expr {-$largest_need}]]
  } else {
    lappend lines [format "the largest need is %.3f ns, so some chains miss hold without their buffers at any margin" $largest_need]
  }
}
lappend lines ""
lappend lines "capture minus launch clock arrival of the chains, ns"
lappend lines {*}[histogram $chain_skews 0.025]
lappend lines ""
lappend lines "capture minus launch clock arrival of [llength $pair_skews] register to register hold paths under 0.3 ns slack, ns"
lappend lines "($macro_ends paths to or from SRAMs left out)"
lappend lines {*}[histogram $pair_skews 0.025]
lappend lines ""
lappend lines "the same less the pessimism removed on the shared clock path (CRPR), chains then register paths, ns"
lappend lines {*}[histogram $chain_effective_skews 0.025]
lappend lines ""
lappend lines {*}[histogram $pair_effective_skews 0.025]
lappend lines ""
lappend lines "examples"
foreach class $classes {
  foreach row [dict get $examples $class] {
    lappend lines [join $row " "]
  }
}
set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
