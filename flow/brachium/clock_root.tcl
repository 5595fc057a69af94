proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# the functional clock port behind a register's clock pin, through buffers,
# inverters, clock gates and the root muxes' functional input
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set iterm ""
    foreach pin {CLK A0 A} {
      if {[$driver findITerm $pin] ne "NULL"} {
        set iterm [$driver findITerm $pin]
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc place_on_row {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set dbu_x [expr {round($x * $dbu)}]
  set dbu_y [expr {round($y * $dbu)}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [[$inst getMaster] getWidth]
    if {$dbu_x < [$box xMin] || $dbu_x + $width > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $dbu_y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $row
      set nearest $distance
    }
  }
  if {$best eq ""} {
    error "no row under [$inst getName] at $x $y"
  }
  set box [$best getBBox]
  set pitch [$best getSpacing]
  set column [expr {round(double($dbu_x - [$box xMin]) / $pitch)}]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {[$box xMin] + $column * $pitch}] [$box yMin]
  $inst setPlacementStatus FIRM
}

# core root at the die centre: the core clock mux with the four partition
# gates beside it, each on the side of its own partition
proc place_core_root {centre_x centre_y} {
  set block [ord::get_db_block]
  set core_mux ""
  foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match *clk_ctrl* [$inst getName]] && [$inst findITerm S] ne "NULL"} {
      set core_mux $inst
    }
  }
  if {$core_mux eq ""} {
    error "no clock mux on core_clk under clk_ctrl"
  }
  place_on_row $core_mux $centre_x $centre_y
  puts "clock root: [$core_mux getName] at the die centre"
  foreach {name place} $::corr_places {
    lassign $place row side
    set gate [driver_of [[[$block findInst $name] findITerm core_clk] getNet]]
    if {$gate eq "NULL" || [$gate findITerm GCLK] eq "NULL"} {
      error "$name is not clocked by a clock gate"
    }
    set x [expr {$centre_x + ($side eq "west" ? -$::root_spacing : $::root_spacing)}]
    set y [expr {$centre_y + ($row eq "north" ? $::root_spacing : -$::root_spacing)}]
    place_on_row $gate $x $y
    puts "clock root: [$gate getName] for $name"
  }

  # The gates of the top's own register groups stand in a row through the
  # root, so that the spine's long branches run only behind an open gate.
  # A memory's clock runs always, so the gate of its registers stands beside
  # the memory's clock pin, at the end of that branch.
  set partition_gates {}
  foreach {name place} $::corr_places {
    lappend partition_gates [partition_gate $name]
  }
  set memory_gates [memory_gates]
  set root_net [[$core_mux findITerm X] getNet]
  set group_gates {}
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] ne "NULL" && $inst ni $partition_gates && ![dict exists $memory_gates $inst]} {
      lappend group_gates $inst
    }
  }
  set group_gates [lsort -command compare_names $group_gates]
  set index 0
  foreach gate $group_gates {
    set side [expr {$index % 2 ? 1 : -1}]
    set x [expr {$centre_x + $side * ($::root_spacing + $::group_gate_pitch * ($index / 2 + 1))}]
    place_on_row $gate $x $centre_y
    puts "clock root: [$gate getName] beside the root"
    incr index
  }
  dict for {gate memory} $memory_gates {
    lassign [beside_clock_pin $memory] x y
    place_on_row $gate $x $y
    puts "clock gate: [$gate getName] beside the clock pin of [$memory getName]"
  }
  if {$index == 0 || [dict size $memory_gates] == 0} {
    error "the top's register groups have no clock gates on the core root"
  }
}

# the clock pins of a memory macro, from its timing view
proc memory_clock_pins {inst} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells [get_full_name_of $inst]]] {
    if {[get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc get_full_name_of {inst} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] [$inst getName]]
}

# memory macros of the top, and the clock gate of the registers that drive
# each one's inputs
proc memory_gates {} {
  set block [ord::get_db_block]
  set gates [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![get_property [get_cells [get_full_name_of $inst]] is_memory]} {
      continue
    }
    set found {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set cell [driver_of [$iterm getNet]]
      while {$cell ne "NULL" && [$cell findITerm CLK] eq "NULL" && [$cell findITerm A] ne "NULL" && [$cell findITerm X] ne "NULL"} {
        set cell [driver_of [[$cell findITerm A] getNet]]
      }
      if {$cell eq "NULL" || [$cell findITerm CLK] eq "NULL" || [$cell findITerm GCLK] ne "NULL"} {
        continue
      }
      set gate [driver_of [[$cell findITerm CLK] getNet]]
      while {$gate ne "NULL" && [$gate findITerm GCLK] eq "NULL" && [$gate findITerm A] ne "NULL"} {
        set gate [driver_of [[$gate findITerm A] getNet]]
      }
      if {$gate ne "NULL" && [$gate findITerm GCLK] ne "NULL"} {
        lappend found $gate
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
      error "[$inst getName]: its input registers sit behind [llength $found] clock gates, not one"
    }
    dict set gates [lindex $found 0] $inst
  }
  return $gates
}

# a point on the rows just outside a macro's halo, facing its clock pin
proc beside_clock_pin {inst} {
  set iterm [$inst findITerm [get_property [lindex [memory_clock_pins $inst] 0] lib_pin_name]]
  set box [$iterm getBBox]
  set pin_x [microns_of [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [microns_of [expr {([$box yMin] + [$box yMax]) / 2}]]
  set outline [$inst getBBox]
  set low [microns_of [$outline yMin]]
  set high [microns_of [$outline yMax]]
  set offset [expr {$::macro_halo + $::memory_gate_gap}]
  if {$pin_y - $low < $high - $pin_y} {
    return [list $pin_x [expr {$low - $offset - 3.78}]]
  }
  return [list $pin_x [expr {$high + $offset}]]
}

proc compare_names {first second} {
  return [string compare [$first getName] [$second getName]]
}

# fabric mux at the middle of the registers that it clocks
proc place_fabric_mux {} {
  set block [ord::get_db_block]
  set fabric_mux ""
  foreach iterm [[[$block findBTerm fab_clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match *clk_ctrl* [$inst getName]] && [$inst findITerm S] ne "NULL"} {
      set fabric_mux $inst
    }
  }
  if {$fabric_mux eq ""} {
    error "no clock mux on fab_clk under clk_ctrl"
  }
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    if {[clock_source $inst] ne "fab_clk"} {
      continue
    }
    lassign [$inst getLocation] x y
    incr count
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {$count == 0} {
    error "no register on the fabric clock"
  }
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {$sum_x / double($count) / $dbu}]
  set y [expr {$sum_y / double($count) / $dbu}]
  place_on_row $fabric_mux $x $y
  puts [format "clock root: %s at %.1f %.1f, the middle of %d fabric registers" [$fabric_mux getName] $x $y $count]
}

# back from a partition clock pin through its branch buffer to its gate
proc partition_gate {name} {
  set cell [driver_of [[[[ord::get_db_block] findInst $name] findITerm core_clk] getNet]]
  while {$cell ne "NULL" && [$cell findITerm GCLK] eq "NULL" && [$cell findITerm A] ne "NULL"} {
    set cell [driver_of [[$cell findITerm A] getNet]]
  }
  if {$cell eq "NULL" || [$cell findITerm GCLK] eq "NULL"} {
    error "$name is not clocked by a clock gate"
  }
  return $cell
}

# on from a partition gate through the root buffers to the core root mux
proc root_mux {} {
  set cell [driver_of [[[partition_gate [lindex $::corr_places 0]] findITerm CLK] getNet]]
  while {$cell ne "NULL" && [$cell findITerm S] eq "NULL" && [$cell findITerm A] ne "NULL"} {
    set cell [driver_of [[$cell findITerm A] getNet]]
  }
  if {$cell eq "NULL" || [$cell findITerm S] eq "NULL"} {
    error "no root mux ahead of the partition clock gates"
  }
  return $cell
}

# the outputs of the clock gates that synthesis inferred, which need trees
# of their own
proc inferred_gate_nets {} {
  set partition_gates {}
  foreach {name place} $::corr_places {
    lappend partition_gates [[partition_gate $name] getName]
  }
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$inst getName] in $partition_gates || [$output getNet] eq "NULL"} {
      continue
    }
    lappend nets [[$output getNet] getName]
  }
  return $nets
}

proc microns_of {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Each trunk buffer goes in right behind the west pin, so the buffers are
# made from the root outward.
proc build_trunk {} {
  set block [ord::get_db_block]
  lassign [[root_mux] getLocation] root_x root_y
  set root_x [microns_of $root_x]
  set root_y [microns_of $root_y]
  set count [expr {int(($root_x - $::trunk_spacing / 2.0) / $::trunk_spacing)}]
  set buffers {}
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$root_x - $index * $::trunk_spacing}]
    set port_net [[$block findBTerm core_clk] getNet]
    set buffer [insert_buffer -net [$port_net getName] -buffer_cell $::trunk_buffer \
      -buffer_name core_trunk -net_name core_trunk -location [list $x $root_y]]
    set inst [$block findInst [get_full_name $buffer]]
    place_on_row $inst $x $root_y
    lappend buffers $inst
  }
  puts "clock trunk: [llength $buffers] buffers, $::trunk_spacing um apart, from the west pin to the root"
  return $buffers
}

# one buffer on each partition branch, beside its gate and mirrored about
# the root, so that the four branches match
proc build_branches {} {
  set block [ord::get_db_block]
  lassign [[root_mux] getLocation] root_x root_y
  set root_x [microns_of $root_x]
  set root_y [microns_of $root_y]
  set row_height [microns_of [[[lindex [$block getRows] 0] getSite] getHeight]]
  set buffers {}
  foreach {name place} $::corr_places {
    lassign $place row side
    set net [[[$block findInst $name] findITerm core_clk] getNet]
    set x [expr {$root_x + ($side eq "west" ? -$::root_spacing : $::root_spacing)}]
    set y [expr {$root_y + ($row eq "north" ? 1 : -1) * $::branch_rows * $row_height}]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::branch_buffer \
      -buffer_name ${name}_branch -net_name ${name}_gated -location [list $x $y]]
    set inst [$block findInst [get_full_name $buffer]]
    place_on_row $inst $x $y
    lappend buffers $inst
  }
  puts "clock branches: [llength $buffers] buffers beside the partition gates"
  return $buffers
}

# early and late arrival of a rising core or fabric clock at a pin
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at $pin"
  }
  return [list $early $late]
}

# the partition's own insertion delay at a clock slew, from the rising
# max_clock_tree_path table of its Liberty view
proc partition_latency {liberty slew} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  set at [string first max_clock_tree_path $text $start]
  if {$start < 0 || $at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "$liberty gives no max_clock_tree_path on core_clk"
  }
  set values [split $values ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> slews]} {
    error "$liberty has no index for $template"
  }
  set slews [split $slews ,]
  set last [expr {[llength $slews] - 2}]
  for {set index 0} {$index < $last && $slew > [lindex $slews $index+1]} {incr index} {}
  lassign [lrange $slews $index $index+1] low high
  lassign [lrange $values $index $index+1] at_low at_high
  return [expr {$at_low + ($at_high - $at_low) * ($slew - $low) / ($high - $low)}]
}

# registers of a clock, without macros and clock gates
proc clock_sinks {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [get_property $inst is_memory] || [get_pins -quiet [get_full_name $inst]/GCLK] ne ""} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# insertion at the slow corner, where mid lies halfway between the early and
# late arrival and so leaves out the derates
proc clock_figures {} {
  set lines {}
  set liberty [lsearch -inline $::slow_libs *corr_slow.lib]
  set pin_late {}
  set pin_mid {}
  set latencies {}
  foreach {name place} $::corr_places {
    lassign [clock_arrival $name/core_clk core_clk slow] early late
    lappend pin_late $late
    lappend pin_mid [expr {($early + $late) / 2.0}]
    set slew [get_property [get_pins $name/core_clk] slew_max_rise]
    lappend latencies [partition_latency $liberty $slew]
    lappend lines [format "partition pin %-8s          %.3f ns mid, %.3f ns late, slew %.3f ns" \
      $name [lindex $pin_mid end] $late $slew]
  }
  set partition_latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set pin_skew [expr {[tcl::mathfunc::max {*}$pin_late] - [tcl::mathfunc::min {*}$pin_late]}]
  set pin_worst [tcl::mathfunc::max {*}$pin_mid]
  lappend lines [format "partition pins, latest       %.3f ns mid (budget %.1f)" $pin_worst $::partition_pin_budget]
  lappend lines [format "partition pins, skew         %.3f ns" $pin_skew]
  lappend lines [format "partition insertion (lib)    %.3f ns" $partition_latency]
  set pin_mean [expr {[tcl::mathop::+ {*}$pin_mid] / [llength $pin_mid]}]

  foreach clock {core_clk fab_clk} {
    set mids {}
    set lates {}
    foreach pin [clock_sinks $clock] {
      lassign [clock_arrival $pin $clock slow] early late
      lappend mids [expr {($early + $late) / 2.0}]
      lappend lates $late
    }
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    set low [tcl::mathfunc::min {*}$mids]
    set high [tcl::mathfunc::max {*}$mids]
    lappend lines [format "%-8s registers            %d, %.3f to %.3f ns mid, mean %.3f, latest late %.3f" \
      $clock [llength $mids] $low $high $mean [tcl::mathfunc::max {*}$lates]]
    if {$clock eq "core_clk"} {
      set top_worst $high
      lappend lines [format "top registers, latest        %.3f ns mid (budget %.1f)" $high $::top_sink_budget]
      lappend lines [format "partition sinks less top     %.3f ns" [expr {$pin_mean + $partition_latency - $mean}]]
    }
  }
  set fabric_mux [[ord::get_db_block] findInst u_clk_ctrl.u_fab_mux.u_cell]
  lappend lines [format "scan clock, core less fabric %.3f ns fast, %.3f slow" \
    [scan_root_gap [root_mux] $fabric_mux fast] [scan_root_gap [root_mux] $fabric_mux slow]]
  return [list $lines [expr {$pin_worst <= $::partition_pin_budget && $top_worst <= $::top_sink_budget}]]
}

# one buffer for a clock pin, on the row nearest to it
proc buffer_clock_port {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [microns_of [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns_of [expr {([$box yMin] + [$box yMax]) / 2}]]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $::trunk_buffer \
    -buffer_name ${port}_port -net_name ${port}_port -location [list $x $y]]
  set inst [$block findInst [get_full_name $buffer]]
  place_on_row $inst $x $y
  return $inst
}

# tree latency below a root mux, the mean over its registers
proc latency_below {mux clock corner} {
  lassign [clock_arrival [$mux getName]/X $clock $corner] early late
  set root [expr {($early + $late) / 2.0}]
  set total 0.0
  set sinks [clock_sinks $clock]
  foreach pin $sinks {
    lassign [clock_arrival $pin $clock $corner] early late
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  return [expr {$total / [llength $sinks] - $root}]
}

# how much later the scan clock reaches the core registers than the fabric
# registers in shift, measured in func, where scan_clk is data launched by
# core_clk
proc scan_root_gap {core_mux fabric_mux corner} {
  lassign [clock_arrival [$core_mux getName]/A1 core_clk $corner] early late
  set core_input [expr {($early + $late) / 2.0}]
  lassign [clock_arrival [$fabric_mux getName]/A1 core_clk $corner] early late
  set fabric_input [expr {($early + $late) / 2.0}]
  return [expr {$core_input + [latency_below $core_mux core_clk $corner] \
    - $fabric_input - [latency_below $fabric_mux fab_clk $corner]}]
}

# In shift the scan clock drives both roots, and the fabric tree is far
# shorter than the core tree, which costs hold on every path between them.
# A chain of buffers ahead of the fabric mux's scan input delays the fabric
# registers until hold from the fabric to the core is no worse than hold the
# other way, at the fast corner in shift.
proc shift_hold {from to} {
  with_output_to_variable text [list report_checks -path_delay min -scene shift_fast \
    -from $from -to $to -format end -digits 4]
  if {![regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
    error "no shift hold path between the core and fabric registers"
  }
  return $slack
}

proc balance_scan_roots {} {
  set block [ord::get_db_block]
  set fabric_mux [$block findInst u_clk_ctrl.u_fab_mux.u_cell]
  lassign [$fabric_mux getLocation] x y
  set location [list [microns_of $x] [microns_of $y]]
  set core [all_registers -clock core_clk -cells]
  set fabric [all_registers -clock fab_clk -cells]
  set chain {}
  while {1} {
    estimate_parasitics -placement
    set inward [shift_hold $fabric $core]
    set outward [shift_hold $core $fabric]
    if {$inward >= $outward - $::scan_delay_step} {
      break
    }
    if {[llength $chain] >= $::scan_delay_limit} {
      error [format "shift hold is still %.3f ns into the core and %.3f ns out of it" $inward $outward]
    }
    set buffer [insert_buffer -load_pins [list [$fabric_mux getName]/A1] -buffer_cell $::scan_delay_buffer \
      -buffer_name scan_delay -net_name scan_delay -location $location]
    lappend chain [$block findInst [get_full_name $buffer]]
  }
  puts [format "scan roots: %d buffers ahead of the fabric mux; shift hold %.3f ns into the core, %.3f ns out of it" \
    [llength $chain] $inward $outward]
  return $chain
}

# the scan delay buffers from the fabric mux back to the scan root
proc scan_delay_chain {fabric_mux} {
  set chain {}
  set net [[$fabric_mux findITerm A1] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match scan_delay* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# The balance above is set on placement estimates, and the routed trees can
# move it by 0.2 ns at fast. On global routes and again on the extracted
# wires the chain is shortened or lengthened by the buffers that the gap
# between the two hold slacks is worth, before a hold repair pads the
# fabric side for it.
proc rebalance_scan_roots {} {
  set block [ord::get_db_block]
  set fabric_mux [$block findInst u_clk_ctrl.u_fab_mux.u_cell]
  set core [all_registers -clock core_clk -cells]
  set fabric [all_registers -clock fab_clk -cells]
  set inward [shift_hold $fabric $core]
  set outward [shift_hold $core $fabric]
  set chain [scan_delay_chain $fabric_mux]
  if {![llength $chain]} {
    error "no scan delay chain ahead of the fabric mux"
  }
  set chain_end [[[lindex $chain end] findITerm A] getNet]
  lassign [clock_arrival [$fabric_mux getName]/A1 scan_clk shift_fast] early late
  set chain_out $early
  lassign [clock_arrival [[lindex $chain end] getName]/A scan_clk shift_fast] early late
  set per_buffer [expr {($chain_out - $early) / [llength $chain]}]
  set excess [expr {($inward - $outward) / 2.0}]
  set count [expr {int(abs($excess) / $per_buffer)}]
  set nets {}
  if {$excess > 0} {
    set count [expr {min($count, [llength $chain])}]
    set removed [lrange $chain 0 [expr {$count - 1}]]
    foreach inst $removed {
      unset_dont_touch [$inst getName]
    }
    if {[llength $removed]} {
      remove_buffers {*}[lmap inst $removed { $inst getName }]
      lappend nets [[$fabric_mux findITerm A1] getNet]
    }
    set change -$count
  } else {
    lassign [$fabric_mux getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -load_pins [list [$fabric_mux getName]/A1] -buffer_cell $::scan_delay_buffer \
        -buffer_name scan_delay -net_name scan_delay -location [list [microns_of $x] [microns_of $y]]]
      set_dont_touch [get_full_name $buffer]
    }
    set change +$count
  }
  set line [format "scan roots balanced again: shift hold %.3f ns into the core, %.3f ns out of it; %s of %d buffers of %.3f ns" \
    $inward $outward $change [llength $chain] $per_buffer]
  return [list $line $nets]
}

# Memory clock pins leave the core root before the trees are built, or the
# builder pads them to the latency of the registers behind their gate.
proc detach_memory_clocks {} {
  set detached [dict create]
  dict for {gate memory} [memory_gates] {
    set iterms {}
    foreach pin [memory_clock_pins $memory] {
      set iterm [$memory findITerm [get_property $pin lib_pin_name]]
      $iterm disconnect
      lappend iterms $iterm
    }
    dict set detached $gate $iterms
  }
  return $detached
}

# each memory's clock pins join the net at its gate's clock input, so they
# come ahead of the gate and the buffered tree behind it
proc attach_memory_clocks {detached} {
  dict for {gate iterms} $detached {
    set net [[$gate findITerm CLK] getNet]
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
}

# worst slack over some pins, from the endpoint report
proc worst_pin_slack {pins corner path_delay} {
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

# the library hold time at one memory input, from its worst hold path
proc memory_hold_time {pin corner} {
  with_output_to_variable text [list report_checks -path_delay min -scene $corner -to $pin -digits 4]
  if {![regexp {(-?[0-9.]+)\s+[-0-9.]+\s+library hold time} $text -> hold]} {
    error "no library hold time at $pin"
  }
  return $hold
}

# a register that drives a memory's inputs
proc memory_register {memory} {
  foreach iterm [$memory getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set cell [driver_of [$iterm getNet]]
    while {$cell ne "NULL" && [$cell findITerm CLK] eq "NULL" && [$cell findITerm A] ne "NULL" && [$cell findITerm X] ne "NULL"} {
      set cell [driver_of [[$cell findITerm A] getNet]]
    }
    if {$cell ne "NULL" && [$cell findITerm CLK] ne "NULL" && [$cell findITerm GCLK] eq "NULL"} {
      return $cell
    }
  }
  error "[$memory getName]: no register drives its inputs"
}

# data inputs of a memory that registers drive
proc memory_data_pins {memory} {
  set pins {}
  foreach iterm [$memory getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set cell [driver_of [$iterm getNet]]
      if {$cell ne "NULL" && ![$cell isBlock]} {
        lappend pins [get_full_name_of $memory]/[[$iterm getMTerm] getName]
      }
    }
  }
  return [get_pins $pins]
}

# how far a memory's clock must come ahead of its registers' for hold: the
# library hold time and the uncertainty, less the data's own delay from the
# register's clock pin, over the inputs that registers drive; read with
# ideal clocks, before the tree
proc memory_hold_need {pins corner} {
  set need ""
  foreach pin $pins {
    with_output_to_variable text [list report_checks -path_delay min -scene $corner -to $pin -digits 4]
    if {![regexp {(-?[0-9.]+)\s+[-0-9.]+\s+library hold time} $text -> hold]} {
      continue
    }
    if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
      error "no data arrival at [get_full_name $pin]"
    }
    set uncertainty 0.0
    regexp {(-?[0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text -> uncertainty
    set pin_need [expr {$hold + $uncertainty - $arrival}]
    if {$need eq "" || $pin_need > $need} {
      set need $pin_need
    }
  }
  if {$need eq ""} {
    error "no hold check at any data input of the memory"
  }
  return $need
}

# how much later the registers behind a memory's gate are clocked than the
# gate's clock input, at one corner
proc gate_advance {gate memory corner} {
  set register_pin [get_full_name_of [memory_register $memory]]/CLK
  set gate_pin [get_full_name_of $gate]/CLK
  lassign [clock_arrival $register_pin core_clk $corner] register_early register_late
  lassign [clock_arrival $gate_pin core_clk $corner] gate_early gate_late
  return [expr {$register_early - $gate_late}]
}

# A memory's clock pins will join its gate's clock input, so its registers
# must be clocked later than the gate's input by the memory's hold time, the
# uncertainty and the repair margin, at slow and fast. Delay buffers go in
# behind the gate before the root tree is built, and the builder, which
# balances the registers, then clocks the gate earlier by as much.
proc delay_memory_gates {needs} {
  set lines {}
  set_propagated_clock [all_clocks]
  dict for {gate memory} [memory_gates] {
    set location [list [microns_of [lindex [$gate getLocation] 0]] [microns_of [lindex [$gate getLocation] 1]]]
    set count 0
    while {1} {
      estimate_parasitics -placement
      set short 0
      set advance {}
      foreach corner {fast slow} {
        set target [expr {[dict get $needs $memory $corner] + $::memory_hold_margin}]
        lappend advance [gate_advance $gate $memory $corner] $target
        if {[lindex $advance end-1] < $target} {
          set short 1
        }
      }
      if {!$short} {
        break
      }
      if {$count >= $::memory_delay_limit} {
        error [format "%s: %d delay buffers and its registers are still only %.3f ns behind its gate at fast" \
          [$memory getName] $count [lindex $advance 0]]
      }
      set net [[$gate findITerm GCLK] getNet]
      insert_buffer -net [$net getName] -buffer_cell $::memory_delay_buffer \
        -buffer_name memory_delay -net_name memory_delay -location $location
      incr count
    }
    lappend lines [format "memory %-24s registers behind the gate input %.3f ns fast (need %.3f), %.3f slow (need %.3f); %d delay buffers" \
      [$memory getName] {*}$advance $count]
  }
  return $lines
}

# hold and write setup at a memory's inputs, and setup of its read capture
proc memory_figures {} {
  set lines {}
  dict for {gate memory} [memory_gates] {
    set pins [memory_data_pins $memory]
    set name [$memory getName]
    set memory_pin [get_full_name [lindex [memory_clock_pins $memory] 0]]
    set register_pin [get_full_name_of [memory_register $memory]]/CLK
    set ahead {}
    foreach corner {fast slow} {
      lassign [clock_arrival $memory_pin core_clk $corner] early late
      lassign [clock_arrival $register_pin core_clk $corner] register_early register_late
      lappend ahead [expr {$register_early - $late}]
    }
    with_output_to_variable text [list report_checks -path_delay max -scene slow \
      -through [get_pins [get_full_name_of $memory]/A_DOUT*] -format end -digits 4]
    if {![regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)} $text -> read_slow]} {
      error "$name: no read path"
    }
    set write_pins {}
    set bist_pins {}
    foreach pin $pins {
      if {[string match *_BIST_* [get_full_name $pin]]} {
        lappend bist_pins $pin
      } else {
        lappend write_pins $pin
      }
    }
    set write_slow [worst_pin_slack $write_pins slow max]
    set bist_slow [worst_pin_slack $bist_pins slow max]
    lappend lines [format "memory %-24s clock ahead of its registers %.3f ns fast, %.3f slow" $name {*}$ahead]
    lappend lines [format "memory %-24s hold %.3f fast, %.3f slow; write setup %.3f, BIST setup %.3f slow; read capture setup %.3f slow at %.3f ns" \
      $name [worst_pin_slack $pins fast min] [worst_pin_slack $pins slow min] $write_slow $bist_slow $read_slow \
      [get_property [get_clocks core_clk] period]]
    if {min($write_slow, $bist_slow) < $::memory_setup_floor} {
      error [format "%s: its write or BIST paths keep only %.3f ns of setup at slow" $name [expr {min($write_slow, $bist_slow)}]]
    }
  }
  return $lines
}

