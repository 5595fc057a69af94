source flow/brachium/settings.tcl
source flow/brachium/clock_root.tcl
set_thread_count $threads

# the start is release 1.5's routed top, rebuilt by the top's own stages
load_stage final
set start_dir $build_dir
set build_dir build/brachium-eco1
file mkdir $build_dir
read_spef $start_dir/final.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set setup_before [sta::worst_slack -max -scene slow]
set hold_before [sta::worst_slack -min -scene fast]
set shift_before [sta::worst_slack -min -scene shift_fast]

# The new registers take the names that synthesis gives them in the
# reference netlist, so that equivalence pairs them by name. The database
# keeps the brackets of a name escaped, the netlist does not.
set reference_file [open $build_dir/synth.v]
set reference [read $reference_file]
close $reference_file
set slave u_ahb_slave
set register_names [dict create \
  ctrl3 "$slave.ctrl\\\[3\\\]\$_DFFE_PN0P_" \
  ctrl4 "$slave.ctrl\\\[4\\\]\$_DFFE_PN0P_" \
  bist_end "$slave.bist_end\$_DFF_PN0_"]
foreach {key name} $register_names {
  set written [string map {\\ {}} $name]
  if {[string first "\\$written " $reference] < 0} {
    error "the reference netlist has no register $written"
  }
}

# existing pins and nets, by query
proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[instance $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$name/$pin is not connected"
  }
  return $net
}

proc input_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend buffers $iterm
    }
  }
  if {[llength $buffers] != 1} {
    error "port $port drives [llength $buffers] cells, not its input buffer alone"
  }
  set inst [[lindex $buffers 0] getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "the input buffer of $port drives nothing"
}

set ctrl2 "$slave.ctrl\[2\]\$_DFFE_PN0P_"
set write_ctrl "$slave.write_ctrl\$_DFF_PN0_"
set write_clear "$slave.write_clear\$_DFF_PN0_"
set irq "$slave.irq\$_DFF_PN0_"
set bist_armed "$slave.bist_armed\$_DFF_PN0_"
set bist_aborted "$slave.bist_aborted\$_DFF_PN0_"
set cal_restart "$slave.cal_restart\$_DFF_PN0_"
set done_seen "$slave.done_seen\$_DFF_PN0_"
set ready_seen "$slave.ready_seen\$_DFF_PN0_"
set state0 "$slave.state\[0\]\$_DFFE_PN0P_"
proc hrdata {bit} {
  return "$::slave.hrdata\[$bit\]\$_DFFE_PN0P_"
}
proc status_sync {bit} {
  return "u_host_bridge.u_fab.g_status\[$bit\].u_sync.stage2\$_DFF_PN0_"
}

set nets [dict create \
  hwdata3 [input_net {ahb_hwdata[3]}] \
  hwdata4 [input_net {ahb_hwdata[4]}] \
  hwdata12 [input_net {ahb_hwdata[12]}] \
  hsel [input_net ahb_hsel] \
  hready [input_net ahb_hready] \
  htrans1 [input_net {ahb_htrans[1]}] \
  hwrite [input_net ahb_hwrite] \
  hsize0 [input_net {ahb_hsize[0]}] \
  hsize1 [input_net {ahb_hsize[1]}] \
  hsize2 [input_net {ahb_hsize[2]}] \
  ctrl2 [pin_net $ctrl2 Q] \
  write_ctrl [pin_net $write_ctrl Q] \
  write_clear [pin_net $write_clear Q] \
  bist_armed [pin_net $bist_armed Q] \
  bist_aborted [pin_net $bist_aborted Q] \
  cal_restart [pin_net $cal_restart Q] \
  done_seen [pin_net $done_seen Q] \
  ready_seen [pin_net $ready_seen Q] \
  core_ready [pin_net $ready_seen D] \
  state0 [pin_net $state0 Q] \
  bist_done [pin_net [status_sync 6] Q] \
  seq_err [pin_net [status_sync 7] Q] \
  overrun [pin_net [status_sync 8] Q] \
  hrdata3_old [pin_net [hrdata 3] D] \
  hrdata4_old [pin_net [hrdata 4] D] \
  hrdata12_old [pin_net [hrdata 12] D] \
  irq_old [pin_net $irq D] \
  ctrl_clock [pin_net $ctrl2 CLK] \
  chain_next [pin_net $write_ctrl SCD]]

for {set bit 0} {$bit < 16} {incr bit} {
  dict set nets haddr$bit [input_net "ahb_haddr\[$bit\]"]
}

# The CTRL bits join CTRL's leaf of the gated slave clock below its write
# enable's gate. BIST_END joins the leaf of the ungated fabric clock nearest
# the slave's status registers that has room under the fanout limit and
# drives registers alone.
proc sinks_of {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  return $sinks
}

# A leaf that also drives further buffers of the tree would slow the
# registers below them, among them the fabric synchronizers whose shift hold
# is the top's thinnest.
proc drives_tree {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc nearest_leaf {clock_net x y room} {
  set best ""
  regexp {^clknet_(?:leaf_)?\d+_(.*)$} [$clock_net getName] -> root_name
  foreach net [$::block getNets] {
    if {![string match "clknet_leaf_*_$root_name" [$net getName]]} {
      continue
    }
    if {[sinks_of $net] + $room > $::max_fanout || [drives_tree $net]} {
      continue
    }
    lassign [[driver_of $net] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root_name has room for $room more sinks"
  }
  return $best
}

if {[sinks_of [dict get $nets ctrl_clock]] + 2 > $max_fanout} {
  error "CTRL's clock leaf [[dict get $nets ctrl_clock] getName] has no room for two more sinks"
}
lassign [[instance $bist_armed] getLocation] status_x status_y
dict set nets status_clock [nearest_leaf [pin_net $bist_armed CLK] $status_x $status_y 1]

# reset and scan enable from the nets of the neighbouring registers with the
# most room
proc roomiest {pin names} {
  set best ""
  foreach name $names {
    set net [pin_net $name $pin]
    set sinks [sinks_of $net]
    if {$best eq "" || $sinks < $best_sinks} {
      set best $net
      set best_sinks $sinks
    }
  }
  return $best
}
set neighbours [list $ctrl2 "$slave.ctrl\[1\]\$_DFFE_PN0P_" "$slave.ctrl\[0\]\$_DFFE_PN0P_" \
  $write_ctrl $bist_armed $ready_seen $cal_restart $bist_aborted]
dict set nets reset [roomiest RESET_B $neighbours]
dict set nets scan_enable [roomiest SCE $neighbours]

# Every new cell goes on a run of fill cells beside the cells it connects
# to whose widths add up to its own, so that no start cell moves and no new
# fill is needed.
set window [list [expr {1600 * $dbu}] [expr {1200 * $dbu}] [expr {1900 * $dbu}] [expr {1420 * $dbu}]]
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_fill_} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign $window x_min y_min x_max y_max
  if {$x < $x_min || $x > $x_max || $y < $y_min || $y > $y_max} {
    continue
  }
  dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
}
dict for {y row} $fill_rows {
  dict set fill_rows $y [lsort -integer -index 0 $row]
}
set removed_fill {}

proc fill_span {width target_x target_y} {
  set best ""
  dict for {y row} $::fill_rows {
    set count [llength $row]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $row $first] start
      set end $start
      for {set last $first} {$last < $count} {incr last} {
        lassign [lindex $row $last] x fill_width
        if {$x != $end} {
          break
        }
        set end [expr {$x + $fill_width}]
        if {$end - $start >= $width} {
          break
        }
      }
      if {$last >= $count || $end - $start != $width} {
        continue
      }
      set distance [expr {abs($start + $width / 2 - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $y $first $last $start]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no run of fill cells $width units wide near the slave"
  }
  return $best
}

proc place_on_fill {inst anchors} {
  set sum_x 0
  set sum_y 0
  foreach anchor $anchors {
    lassign [[instance $anchor] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $anchors]
  set width [[$inst getMaster] getWidth]
  lassign [fill_span $width [expr {$sum_x / $count}] [expr {$sum_y / $count}]] y first last x
  set row [dict get $::fill_rows $y]
  set orient [[lindex [lindex $row $first] 2] getOrient]
  foreach entry [lrange $row $first $last] {
    lassign $entry fill_x fill_width fill
    lappend ::removed_fill [list [$fill getName] [[$fill getMaster] getName] [expr {$fill_x / double($::dbu)}] \
      [expr {$y / double($::dbu)}]]
    odb::dbInst_destroy $fill
  }
  dict set ::fill_rows $y [lreplace $row $first $last]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Incremental routing starts before any edit, so that only the nets whose
# pins change are routed again.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set added {}
set touched {}
proc new_net {key} {
  set net [odb::dbNet_create $::block eco1_$key]
  dict set ::nets $key $net
  return $net
}

# Connections are {pin key}, and a key without a net yet names this cell's
# output. Cells and nets are named apart, since a netlist keeps both in one
# name space.
proc add_cell {key master connections anchors {name ""}} {
  if {$name eq ""} {
    set name eco1_${key}_cell
  }
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  foreach {pin net_key} $connections {
    if {![dict exists $::nets $net_key]} {
      new_net $net_key
    }
    set net [dict get $::nets $net_key]
    [$inst findITerm $pin] connect $net
    lappend ::touched $net
  }
  place_on_fill $inst $anchors
  lappend ::added [list $name $master]
  return $inst
}

set moved {}
proc move_connection {name pin key} {
  set iterm [[instance $name] findITerm $pin]
  set old [$iterm getNet]
  set net [dict get $::nets $key]
  $iterm disconnect
  $iterm connect $net
  lappend ::touched $old $net
  lappend ::moved [format "%-40s %-4s %s -> %s" $name $pin [$old getName] [$net getName]]
}

# CTRL bits 3 and 4: written like bits 2:0, behind the gate of CTRL's write
set ctrl3 [dict get $register_names ctrl3]
set ctrl4 [dict get $register_names ctrl4]
set bist_end [dict get $register_names bist_end]
set ctrl3_q [string map {{\[2\]} {\[3\]}} [[dict get $nets ctrl2] getName]]
set ctrl4_q [string map {{\[2\]} {\[4\]}} [[dict get $nets ctrl2] getName]]
dict set nets ctrl3 [odb::dbNet_create $block $ctrl3_q]
dict set nets ctrl4 [odb::dbNet_create $block $ctrl4_q]
dict set nets bist_end [odb::dbNet_create $block $slave.bist_end]
add_cell ctrl3 sg13g2_sdfrbpq_1 [list D hwdata3 CLK ctrl_clock RESET_B reset SCE scan_enable SCD ctrl2 Q ctrl3] \
  [list $ctrl2] $ctrl3
add_cell ctrl4 sg13g2_sdfrbpq_1 [list D hwdata4 CLK ctrl_clock RESET_B reset SCE scan_enable SCD ctrl3 Q ctrl4] \
  [list $ctrl2 $ctrl3] $ctrl4

# Read-back of CTRL gives the value after this edge, as for bits 2:0. The
# write strobe already drives seven gates, so the two selects take a copy.
add_cell write_ctrl_copy sg13g2_buf_1 {A write_ctrl X write_ctrl_copy} [list $write_ctrl]
add_cell ctrl_next3 sg13g2_mux2_1 {A0 ctrl3 A1 hwdata3 S write_ctrl_copy X ctrl_next3} \
  [list $ctrl3 [hrdata 3]]
add_cell ctrl_next4 sg13g2_mux2_1 {A0 ctrl4 A1 hwdata4 S write_ctrl_copy X ctrl_next4} \
  [list $ctrl4 [hrdata 4]]

# Register selects of a read. The read data register holds its value on
# every edge of its clock that loads nothing, so a select is the whole
# condition under which it loads a register read: an accepted word read of
# address 0 (CTRL) or 4 (STATUS) while no core access is under way.
add_cell address_high sg13g2_nor4_1 {A haddr15 B haddr14 C haddr13 D haddr12 Y address_high} [list [hrdata 3]]
add_cell address_upper sg13g2_nor4_1 {A haddr11 B haddr10 C haddr9 D haddr8 Y address_upper} [list [hrdata 3]]
add_cell address_lower sg13g2_nor4_1 {A haddr7 B haddr6 C haddr5 D haddr4 Y address_lower} [list [hrdata 4]]
add_cell address_low sg13g2_nor3_1 {A haddr3 B haddr1 C haddr0 Y address_low} [list [hrdata 4]]
add_cell address_zero sg13g2_and4_1 {A address_high B address_upper C address_lower D address_low X address_zero} \
  [list [hrdata 3] [hrdata 4]]
add_cell transfer sg13g2_and4_1 {A hsel B hready C htrans1 D hsize1 X transfer} [list $state0 [hrdata 3]]
add_cell word_read sg13g2_nor4_1 {A hwrite B state0 C hsize2 D hsize0 Y word_read} [list $state0 [hrdata 3]]
add_cell register_read sg13g2_and3_1 {A address_zero B transfer C word_read X register_read} \
  [list [hrdata 3] [hrdata 12]]
add_cell select_ctrl sg13g2_nor2b_1 {A haddr2 B_N register_read Y select_ctrl} [list [hrdata 3] [hrdata 4]]
add_cell select_status sg13g2_and2_1 {A register_read B haddr2 X select_status} [list [hrdata 12]]

# BIST_END: set when BIST_DONE rises after an answered BIST_START and no
# core reset comes with it, cleared by CLEAR bit 12
add_cell no_core_reset sg13g2_nand2b_1 {A_N core_ready B ready_seen Y no_core_reset} [list $ready_seen $bist_armed]
add_cell end_seen_n sg13g2_nand3_1 {A bist_armed B bist_done C no_core_reset Y end_seen_n} [list $bist_armed $done_seen]
add_cell end_set sg13g2_nor2_1 {A end_seen_n B done_seen Y end_set} [list $bist_armed $done_seen]
add_cell end_kept sg13g2_nand2_1 {A write_clear B hwdata12 Y end_kept} [list $write_clear $bist_armed]
add_cell bist_end_next sg13g2_a21o_1 {A1 bist_end A2 end_kept B1 end_set X bist_end_next} [list $bist_armed [hrdata 12]]
add_cell bist_end sg13g2_sdfrbpq_1 [list D bist_end_next CLK status_clock RESET_B reset SCE scan_enable SCD ctrl4 Q bist_end] \
  [list $bist_armed $ctrl2] $bist_end

# read data bits 3, 4 and 12 with the new values beside the old next state
add_cell hrdata3_next sg13g2_a21o_1 {A1 select_ctrl A2 ctrl_next3 B1 hrdata3_old X hrdata3_next} [list [hrdata 3]]
add_cell hrdata4_next sg13g2_a21o_1 {A1 select_ctrl A2 ctrl_next4 B1 hrdata4_old X hrdata4_next} [list [hrdata 4]]
add_cell hrdata12_next sg13g2_a21o_1 {A1 select_status A2 bist_end_next B1 hrdata12_old X hrdata12_next} \
  [list [hrdata 12]]

# the interrupt terms beside the dump term
add_cell bist_sources sg13g2_or2_1 {A bist_end B bist_aborted X bist_sources} [list $irq $bist_aborted]
add_cell error_sources sg13g2_or3_1 {A seq_err B overrun C cal_restart X error_sources} [list $irq $cal_restart]
add_cell irq_n sg13g2_a221oi_1 {A1 ctrl3 A2 bist_sources B1 ctrl4 B2 error_sources C1 irq_old Y irq_n} [list $irq]
add_cell irq_next sg13g2_inv_1 {A irq_n Y irq_next} [list $irq]

# the moved connections
move_connection [hrdata 3] D hrdata3_next
move_connection [hrdata 4] D hrdata4_next
move_connection [hrdata 12] D hrdata12_next
move_connection $irq D irq_next
move_connection $write_ctrl SCD bist_end
global_connect

# the scan map with the new flops after CTRL bit 2 in its chain
set new_flops [list $ctrl3 $ctrl4 $bist_end]
set map_file [open $start_dir/scan_map.tsv]
set map_lines [split [string trimright [read $map_file] \n] \n]
close $map_file
set chain ""
foreach line $map_lines {
  lassign [split $line \t] kind index position name
  if {$kind eq "flop" && $name eq [[instance $ctrl2] getName]} {
    set chain $index
    set after $position
  }
}
if {$chain eq ""} {
  error "CTRL bit 2 is in no chain of the scan map"
}
set map_file [open $build_dir/scan_map.tsv w]
foreach line $map_lines {
  set fields [split $line \t]
  lassign $fields kind index position name
  if {$kind eq "chain" && $index eq $chain} {
    lset fields 5 [set chain_length [expr {[lindex $fields 5] + [llength $new_flops]}]]
  } elseif {$kind eq "flop" && $index eq $chain && $position > $after} {
    lset fields 2 [expr {$position + [llength $new_flops]}]
  }
  puts $map_file [join $fields \t]
  if {$kind eq "flop" && $index eq $chain && $position == $after} {
    foreach flop $new_flops {
      puts $map_file [join [list flop $chain [incr position] $flop] \t]
    }
  }
}
close $map_file

# only the touched nets lose their wires
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/eco1_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $build_dir/eco1_antenna.rpt]
check_placement -verbose

write_db $build_dir/eco1.odb
write_def $build_dir/eco1.def

set channel [open $build_dir/eco1_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# the change's record
set file [open $build_dir/eco1_changes.txt w]
puts $file "cells added [llength $added]"
foreach entry $added {
  puts $file [format "  %-40s %s" {*}$entry]
}
puts $file "fill cells taken out [llength $removed_fill]"
foreach entry $removed_fill {
  puts $file [format "  %-24s %-16s %9.2f %9.2f" {*}$entry]
}
puts $file "connections moved [llength $moved]"
foreach line $moved {
  puts $file "  $line"
}
puts $file "nets routed again [llength $touched]"
foreach net $touched {
  puts $file "  [$net getName]"
}
puts $file "clock leaves: CTRL [[dict get $nets ctrl_clock] getName] [sinks_of [dict get $nets ctrl_clock]] sinks,\
  BIST_END [[dict get $nets status_clock] getName] [sinks_of [dict get $nets status_clock]] sinks"
close $file

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco1.spef
read_spef $build_dir/eco1.spef
lassign [clock_figures] clock_lines
stage_figures eco1 [concat [list \
  [format "setup before the ECO        %.3f ns, hold %.3f ns, shift %.3f ns" $setup_before $hold_before $shift_before] \
  "cells added                 [llength $added]" \
  "fill cells taken out        [llength $removed_fill]" \
  "connections moved           [llength $moved]" \
  "scan chain $chain               $chain_length flops" \
  "nets routed again           [llength $touched]" \
  "router violations           $violations" \
  "antenna violations          $antenna_violations"] $clock_lines]
