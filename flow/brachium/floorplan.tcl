source flow/brachium/settings.tcl
set_thread_count $threads

# libraries and netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $func_sdc
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# outline
foreach lib [$db getLibs] {
  set core_site [$lib findSite $site]
  if {$core_site ne "NULL"} {
    break
  }
}
set site_width [microns [$core_site getWidth]]
set row_height [microns [$core_site getHeight]]
set corr [$db findMaster $corr_master]
set corr_width [microns [$corr getWidth]]
set corr_height [microns [$corr getHeight]]
set dump [$db findMaster $dump_master]
set dump_width [microns [$dump getWidth]]
set dump_height [microns [$dump getHeight]]

set west_x [snap $die_margin $site_width]
set east_x [snap_down [expr {$west_x + $corr_width + $channel_width}] $site_width]
set south_y [snap $die_margin $row_height]
set spine_bottom [expr {$south_y + $corr_height}]
set north_y [snap [expr {$spine_bottom + $spine_height}] $row_height]
set core_right [expr {$east_x + $corr_width}]
set core_top [expr {$north_y + $corr_height}]
set die_width [snap [expr {$core_right + $die_margin}] $site_width]
set die_height [snap [expr {$core_top + $die_margin}] $row_height]
set centre_x [expr {($west_x + $core_right) / 2.0}]
set centre_y [expr {($spine_bottom + $north_y) / 2.0}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $west_x $south_y $core_right $core_top]

# the cells' pins sit on a 0.48 by 0.42 grid, which the LEF pitches miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# partitions
set partitions {}
foreach {name place} $corr_places {
  lassign $place row side orientation
  set x [expr {$side eq "west" ? $west_x : $east_x}]
  set y [expr {$row eq "south" ? $south_y : $north_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  dict set partitions $name $place
}

# dump buffers, each found by the partition whose dump stream reaches it
proc feeding_partition {inst} {
  set seen [dict create]
  set front {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [string match A_DIN* [[$iterm getMTerm] getName]]} {
      lappend front [$iterm getNet]
    }
  }
  set votes [dict create]
  for {set depth 0} {$depth < 6 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] eq $::corr_master} {
          dict incr votes [$driver getName]
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  set best ""
  set most 0
  dict for {name count} $votes {
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  return $best
}

set dump_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $dump_master} {
    lappend dump_buffers $inst
  }
}
if {[llength $dump_buffers] != 4} {
  error "expected 4 dump buffers, found [llength $dump_buffers]"
}
set taken {}
foreach inst $dump_buffers {
  set owner [feeding_partition $inst]
  if {$owner eq "" || $owner in $taken} {
    error "no partition of its own feeds [$inst getName]"
  }
  lappend taken $owner
  lassign [dict get $partitions $owner] row side
  set orientation [dict get $dump_orientation $row]
  set x [expr {$side eq "west" ? $west_x : [snap_down [expr {$core_right - $dump_width}] $site_width]}]
  if {$row eq "north"} {
    set y [snap_down [expr {$north_y - $macro_halo - $dump_height}] 0.42]
  } else {
    set y [snap [expr {$spine_bottom + $macro_halo}] 0.42]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "dump buffer [$inst getName] beside $owner at $x $y $orientation"
}

# keep-outs: no rows near a macro, and none in the channels, which carry
# the host and test wires
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set channel_left [expr {$west_x + $corr_width}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= round($channel_left * $dbu) && [$box xMax] <= round($east_x * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# Soft blockages where wires turn: the channel's wires fan out into the
# spine below its mouth, and a dump buffer's pin nets run along its pin edge
# to the logic further in. Cells packed there took the tracks and global
# route overflowed. Legalization may still use them.
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create $::block \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
    [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]]
  $blockage setSoft
}
set spine_top [expr {$north_y - $macro_halo}]
soft_blockage [expr {$channel_left - $mouth_margin}] [expr {$spine_top - $mouth_depth}] \
  [expr {$east_x + $mouth_margin}] $spine_top
foreach inst $dump_buffers {
  set box [$inst getBBox]
  set x1 [microns [$box xMin]]
  set x2 [microns [$box xMax]]
  if {$x1 < $centre_x} {
    set x2 [expr {$x2 + $pin_band_reach}]
  } else {
    set x1 [expr {$x1 - $pin_band_reach}]
  }
  if {[microns [$box yMin]] > $centre_y} {
    set y2 [expr {[microns [$box yMin]] - $macro_halo}]
    soft_blockage $x1 [expr {$y2 - $pin_band_depth}] $x2 $y2
  } else {
    set y1 [expr {[microns [$box yMax]] + $macro_halo}]
    soft_blockage $x1 $y1 $x2 [expr {$y1 + $pin_band_depth}]
  }
}

# pins
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

proc bus_order {names} {
  return [lsort -dictionary -decreasing $names]
}

set pin_bottom [expr {$spine_bottom + $macro_halo + $dump_height + $macro_halo}]
set pin_top [expr {$north_y - $macro_halo - $dump_height - $macro_halo}]
place_pin -pin_name core_clk -layer Metal3 -location [list 0 [snap $centre_y 0.42]] \
  -pin_size {1.0 0.3} -force_to_die_boundary
set west_names [lsearch -all -inline -not -exact [port_names $west_ports] core_clk]
set_io_pin_constraint -pin_names [bus_order [port_names {in_data[*]}]] -group -order
set_io_pin_constraint -pin_names $west_names -region left:$pin_bottom-$pin_top
set_io_pin_constraint -pin_names [bus_order [port_names {res_data[*]}]] -group -order
set_io_pin_constraint -pin_names [port_names $east_ports] -region right:$pin_bottom-$pin_top
# north pins keep off the partitions' edges, which their wires follow
set_io_pin_constraint -pin_names [port_names $north_ports] \
  -region top:[expr {$channel_left + 2.0}]-[expr {$east_x - 2.0}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 1 -min_distance_in_tracks -corner_avoidance 0

# scan flops in place of plain ones; the masters differ in pins, so each
# flop is rebuilt under its own name rather than swapped
set scan_en_net [[$block findBTerm scan_en] getNet]
set test_mode_net [[$block findBTerm test_mode] getNet]
set plain {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_cells [[$inst getMaster] getName]]} {
    lappend plain $inst
  }
}
foreach inst $plain {
  set name [$inst getName]
  set master [$db findMaster [dict get $scan_cells [[$inst getMaster] getName]]]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
}
set enabled 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[$enable getNet] ne $scan_en_net} {
    $enable disconnect
    $enable connect $scan_en_net
    incr enabled
  }
}
puts "scan: [llength $plain] flops rebuilt as scan flops, $enabled enables joined to scan_en"

# clock gates pass the clock in test mode; synthesis ties an inferred
# gate's test enable low, which would stop shift clocks behind it
proc drop_if_unloaded {net} {
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_lgcp_1 sg13g2_slgcp_1}} {
    lappend gates $inst
  }
}
set loose {}
foreach inst $gates {
  if {[[$inst getMaster] getName] eq "sg13g2_lgcp_1"} {
    error "[$inst getName]: a clock gate without test enable"
  }
  set enable [$inst findITerm SCE]
  set old [$enable getNet]
  if {$old ne $test_mode_net} {
    $enable disconnect
    $enable connect $test_mode_net
    lappend loose $old
  }
}
foreach net [lsort -unique $loose] {
  drop_if_unloaded $net
}
puts "clock gates: [llength $loose] test enables joined to test_mode"

# clock root
source flow/brachium/clock_root.tcl
place_core_root $centre_x $centre_y

source flow/brachium/pdn.tcl

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
