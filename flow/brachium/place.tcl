source flow/brachium/settings.tcl
source flow/brachium/clock_root.tcl
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/floorplan.odb
if {[llength $opt_config]} {
  set_opt_config {*}$opt_config
}
read_sdc $func_sdc
set_dont_use $dont_use

# wire estimates
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesis built its buffer trees without places; repair builds them again
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend buffers [$inst getName]
  }
}
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}

# first placement, which only orders the scan chains
global_placement -density $place_density

# scan chains, stitched by location
proc is_first_stage {flop} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern [$flop getName]]} {
      return 1
    }
  }
  set data [[$flop findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  set driver [driver_of $data]
  if {$driver eq "NULL" || [$driver findITerm CLK] eq "NULL" || [$driver findITerm GCLK] ne "NULL"} {
    return 0
  }
  return [expr {[clock_source $driver] ne [clock_source $flop]}]
}

proc serpentine {flops} {
  set column_width [expr {round($::scan_column_width * $::dbu)}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {$x / $column_width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

proc connect_chain {index flops} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    set scan_data [$flop findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$output getNet]
  }

  # the port was tied low in the netlist
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  dict lappend domains [clock_source $inst] $inst
}
set chains [dict create]
foreach {index clock} $scan_chains {
  dict lappend chains $clock $index
}
dict for {clock flops} $domains {
  if {![dict exists $chains $clock]} {
    error "[llength $flops] scan flops on clock '$clock', which has no chain"
  }
}

set stitched [dict create]
set channel_x [expr {[[[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox] xMin] / double($dbu)}]
dict for {clock indexes} $chains {
  set order [serpentine [dict get $domains $clock]]
  set count [llength $indexes]
  set total [llength $order]
  if {($total + $count - 1) / $count > $scan_chain_limit} {
    error "$total flops on $clock need chains longer than $scan_chain_limit"
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set flops [lrange $order $first $last]

    # start at the end nearer the ports
    set head_x [expr {[lindex [[lindex $flops 0] getLocation] 0] / double($dbu)}]
    set tail_x [expr {[lindex [[lindex $flops end] getLocation] 0] / double($dbu)}]
    if {abs($tail_x - $channel_x) < abs($head_x - $channel_x)} {
      set flops [lreverse $flops]
    }

    # a synchronizer's first stage must not drive the scan output
    set end [expr {[llength $flops] - 1}]
    for {set swap $end} {$swap >= 0 && [is_first_stage [lindex $flops $swap]]} {incr swap -1} {}
    if {$swap < 0} {
      error "chain [lindex $indexes $chain] holds only synchronizer first stages"
    }
    if {$swap != $end} {
      set tail [lindex $flops $end]
      lset flops $end [lindex $flops $swap]
      lset flops $swap $tail
    }

    set index [lindex $indexes $chain]
    connect_chain $index $flops
    puts "scan chain $index: [llength $flops] flops on $clock, ending at [[lindex $flops end] getName]"
    dict set stitched $index [list $clock $flops]
  }
}

# scan map: a row a chain, then a row a flop in shift order
set map [open $build_dir/scan_map.tsv w]
puts $map "# chain\tindex\tscan_in\tscan_out\tclock\tlength"
foreach index [lsort -integer [dict keys $stitched]] {
  lassign [dict get $stitched $index] clock flops
  puts $map "chain\t$index\tscan_in\[$index\]\tscan_out\[$index\]\t$clock\t[llength $flops]"
}
puts $map "# flop\tchain\tposition\tinstance"
foreach index [lsort -integer [dict keys $stitched]] {
  set position 0
  foreach flop [lindex [dict get $stitched $index] 1] {
    puts $map "flop\t$index\t$position\t[$flop getName]"
    incr position
  }
}
close $map

# fabric clock mux beside the logic it clocks
place_fabric_mux

# timing-driven placement
global_placement -timing_driven -routability_driven -incremental -density $place_density
estimate_parasitics -placement

# scan_en is held low by case analysis in func; it is freed while the
# design is repaired, so that its fanout gets a buffer tree
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v

source flow/brachium/report.tcl
