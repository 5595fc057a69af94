# targets
set partition_utilization 54.0
# the outline is sized at 54% from the synthesized netlist with its scan
# flops; two points allow for the buffers and resizing that placement adds,
# and still keep the routing room that the target leaves on Metal1 to Metal5
set utilization_tolerance 2.0
# the spine has no area target; the ceiling keeps room for the bin and
# result buses that cross it
set spine_utilization_ceiling 70.0
set aspect_ratio 2.0
set aspect_tolerance 0.01
set channel_limit 50.0
set spine_target 600.0
set spine_tolerance 0.05
# least keep-out beside a macro, for its pin access and supply straps
set keepout_least 5.0
# a partition's clock pin within this of its inner corner counts as there
set clock_corner_reach 50.0
set chain_limit 750
set partition_flop_limit 2250
set partition_chains 3
set top_chains {12 core_clk 13 core_clk 14 core_clk 15 fab_clk}
set corr_orientation {u_corr0 R0 u_corr1 MY u_corr2 MX u_corr3 R180}
set corr_quadrant {u_corr0 {north west} u_corr1 {north east} u_corr2 {south west} u_corr3 {south east}}
set dump_orientation {north R0 south MX}
set partition_macros {
  RM_IHPSG13_2P_512x32_c2_bm_bist {north R0 MY}
  RM_IHPSG13_1P_512x64_c2_bm_bist {south MX R180}
  RM_IHPSG13_1P_512x32_c2_bm_bist {south MX R180}
}
set signal_top_layer {corr Metal5 brachium TopMetal1}
set supply_pin_layers {corr {TopMetal1} brachium {TopMetal1 TopMetal2}}
set west_ports {core_clk core_rst_n in_valid in_ready in_data*}
set east_ports {res_valid res_bin* res_data*}
set north_ports {fab_clk fab_rst_n ahb_* scan_clk test_mode scan_en scan_in* scan_out*}
set sync_patterns {*sync.stage1* *reset.stage1*}

# the level's own placed layout and settings, unless others are named
set level brachium
if {[info exists ::env(CHECK_LEVEL)]} {
  set level $::env(CHECK_LEVEL)
}
set def_file build/$level/place.def
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}
set settings_file flow/$level/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings_file $::env(CHECK_SETTINGS)
}
set scan_map_file build/$level/scan_map.tsv
if {[info exists ::env(CHECK_SCAN_MAP)]} {
  set scan_map_file $::env(CHECK_SCAN_MAP)
}

set failures 0
proc result {check passed text} {
  puts [format "%s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $check $text]
  if {!$passed} {
    incr ::failures
  }
}

# a check that can't run counts as a miss
proc attempt {check body} {
  if {[catch {uplevel #0 $body} message]} {
    result $check 0 "could not run: [lindex [split $message \n] 0]"
  }
}

proc finish {} {
  puts "$::level: [expr {$::failures == 0 ? "all checks passed" : "$::failures check(s) failed"}]"
  exit [expr {$::failures == 0 ? 0 : 1}]
}

if {$level ni {brachium corr}} {
  result inputs 0 "unknown level '$level'"
  finish
}

# settings, read in an interpreter of their own
set settings [interp create]
$settings eval {
  proc unknown {args} {}
}
if {[catch {$settings eval [list source $settings_file]} message]} {
  result inputs 0 "settings $settings_file: $message"
  finish
}
proc setting {name} {
  if {![$::settings eval [list info exists $name]]} {
    error "$::settings_file sets no $name"
  }
  return [$::settings eval [list set $name]]
}

# layout
if {![file exists $def_file]} {
  result inputs 0 "no layout $def_file"
  finish
}
if {[catch {
  read_lef [setting tech_lef]
  read_lef [setting cell_lef]
  foreach lef [setting macro_lefs] {
    read_lef $lef
  }
  read_def $def_file
} message]} {
  result inputs 0 "reading $def_file: $message"
  finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "$level: $def_file with $settings_file"

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc is_filler {master} {
  return [string match CORE_SPACER* [$master getType]]
}

proc macros {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc width {box} {
  return [expr {[$box xMax] - [$box xMin]}]
}

proc height {box} {
  return [expr {[$box yMax] - [$box yMin]}]
}

proc area {master} {
  return [expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}]
}

# partition rows of the top: spine between them, channels within them
proc partition_boxes {} {
  set boxes {}
  foreach {name orientation} $::corr_orientation {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name"
    }
    dict set boxes $name [$inst getBBox]
  }
  return $boxes
}

# utilization
attempt utilization {
  set core [$block getCoreArea]
  if {$level eq "corr"} {
    set used 0.0
    foreach inst [$block getInsts] {
      if {![is_filler [$inst getMaster]]} {
        set used [expr {$used + [area [$inst getMaster]]}]
      }
    }
    set percent [expr {100.0 * $used / ([um [width $core]] * [um [height $core]])}]
    set miss [expr {abs($percent - $partition_utilization)}]
    result utilization [expr {$miss <= $utilization_tolerance}] \
      [format "core %.1f%%, target %.0f%% +-%.0f points" $percent $partition_utilization $utilization_tolerance]
  } else {
    set boxes [partition_boxes]
    set spine_bottom [[dict get $boxes u_corr2] yMax]
    set spine_top [[dict get $boxes u_corr0] yMin]
    set used 0.0
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] x y
      if {$y >= $spine_bottom && $y < $spine_top && ![is_filler [$inst getMaster]]} {
        set used [expr {$used + [area [$inst getMaster]]}]
      }
    }
    set spine_area [expr {[um [width $core]] * [um [expr {$spine_top - $spine_bottom}]]}]
    set percent [expr {100.0 * $used / $spine_area}]
    result utilization [expr {$percent <= $spine_utilization_ceiling}] \
      [format "spine %.1f%% with its dump buffers, ceiling %.0f%%" $percent $spine_utilization_ceiling]
  }
}

# outline
attempt outline {
  set master [[ord::get_db] findMaster corr]
  if {$level eq "corr"} {
    set die [$block getDieArea]
    set width [um [width $die]]
    set height [um [height $die]]
  } else {
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
  }
  set ratio [expr {$width / $height}]
  set good [expr {abs($ratio / $aspect_ratio - 1.0) <= $aspect_tolerance}]
  set text [format "partition %.2f x %.2f um, %.3f:1" $width $height $ratio]
  if {$level eq "brachium"} {
    set boxes [partition_boxes]
    set spine [um [expr {[[dict get $boxes u_corr0] yMin] - [[dict get $boxes u_corr2] yMax]}]]
    set good [expr {$good && abs($spine / $spine_target - 1.0) <= $spine_tolerance}]
    set die [$block getDieArea]
    append text [format ", spine %.2f um high (plan %.0f), die %.2f x %.2f um" $spine $spine_target [um [width $die]] [um [height $die]]]
  }
  result outline $good $text
}

# macro orientation and place
attempt macros {
  set misses {}
  set core [$block getCoreArea]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set counted 0
  if {$level eq "brachium"} {
    set boxes [partition_boxes]
    foreach {name orientation} $corr_orientation {
      set inst [$block findInst $name]
      set box [$inst getBBox]
      lassign [dict get $corr_quadrant $name] row side
      set north [expr {[$box yMin] > $middle_y}]
      set west [expr {[$box xMax] <= $middle_x}]
      if {[$inst getOrient] ne $orientation} {
        lappend misses "$name [$inst getOrient], not $orientation"
      }
      if {$north != ($row eq "north") || $west != ($side eq "west")} {
        lappend misses "$name not in the $row $side"
      }
      incr counted
    }
    set spine_bottom [[dict get $boxes u_corr2] yMax]
    set spine_top [[dict get $boxes u_corr0] yMin]
    foreach inst [macros] {
      if {[[$inst getMaster] getName] eq "corr"} {
        continue
      }
      set box [$inst getBBox]
      set name [$inst getName]
      set north [expr {[$box yMin] + [$box yMax] > 2 * $middle_y}]
      set wanted [dict get $dump_orientation [expr {$north ? "north" : "south"}]]
      if {[$inst getOrient] ne $wanted} {
        lappend misses "$name [$inst getOrient], not $wanted"
      }
      if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
        lappend misses "$name outside the spine"
      }
      set west [expr {[$box xMax] < $middle_x}]
      set beside [expr {$north ? ($west ? "u_corr0" : "u_corr1") : ($west ? "u_corr2" : "u_corr3")}]
      set partition [dict get $boxes $beside]
      set edge [expr {$west ? abs([$box xMin] - [$partition xMin]) : abs([$box xMax] - [$partition xMax])}]
      set gap [expr {$north ? [$partition yMin] - [$box yMax] : [$box yMin] - [$partition yMax]}]
      if {$edge > 0.01 * [width $partition] || $gap > 0.1 * [height $box]} {
        lappend misses "$name not in the spine corner beside $beside"
      }
      incr counted
    }
  } else {
    foreach inst [macros] {
      set master [[$inst getMaster] getName]
      if {![dict exists $partition_macros $master]} {
        lappend misses "[$inst getName]: no rule for $master"
        continue
      }
      set rule [dict get $partition_macros $master]
      set box [$inst getBBox]
      set edge [lindex $rule 0]
      if {[$inst getOrient] ni [lrange $rule 1 end]} {
        lappend misses "[$inst getName] [$inst getOrient], not [join [lrange $rule 1 end] /]"
      }
      set distance [expr {$edge eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
      if {$distance > 0.05 * [height $core]} {
        lappend misses "[$inst getName] not along the $edge edge"
      }
      incr counted
    }
  }
  result macros [expr {[llength $misses] == 0 && $counted > 0}] \
    [expr {[llength $misses] ? [join $misses "; "] : "$counted macros, none rotated, each in its place and orientation"}]
}

# keep-outs around macros, and the top's channels kept free of cells
attempt keepouts {
  if {$level eq "corr"} {
    set halo_x [setting macro_halo_x]
    set halo_y [setting macro_halo_y]
  } else {
    set halo_x [setting macro_halo]
    set halo_y $halo_x
  }
  set zones {}
  foreach inst [macros] {
    set box [$inst getBBox]
    lappend zones [list [$inst getName] \
      [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
  }
  if {$level eq "brachium"} {
    set boxes [partition_boxes]
    lappend zones [list "north channel" [[dict get $boxes u_corr0] xMax] [[dict get $boxes u_corr0] yMin] \
      [[dict get $boxes u_corr1] xMin] [[dict get $boxes u_corr0] yMax]]
    lappend zones [list "south channel" [[dict get $boxes u_corr2] xMax] [[dict get $boxes u_corr2] yMin] \
      [[dict get $boxes u_corr3] xMin] [[dict get $boxes u_corr2] yMax]]
  }
  set intruders {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master]} {
      continue
    }
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone name x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        dict lappend intruders $name [$inst getName]
      }
    }
  }
  set small [expr {min($halo_x, $halo_y) < $keepout_least}]
  set text [format "%.2f x %.2f um around %d macros" $halo_x $halo_y [llength [macros]]]
  if {$small} {
    append text [format ", under the least keep-out of %.0f um" $keepout_least]
  }
  dict for {name cells} $intruders {
    append text "; [llength $cells] cells in $name, first [lindex $cells 0]"
  }
  if {$level eq "brachium" && [dict size $intruders] == 0} {
    append text ", channels empty"
  }
  result keepouts [expr {!$small && [dict size $intruders] == 0}] $text
}

# pin sides
proc pin_box {bterm} {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    return ""
  }
  return [[lindex $bpins 0] getBBox]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

attempt pins {
  set misses {}
  set die [$block getDieArea]
  set counted 0
  if {$level eq "brachium"} {
    set boxes [partition_boxes]
    set spine_bottom [[dict get $boxes u_corr2] yMax]
    set spine_top [[dict get $boxes u_corr0] yMin]
    set channel_left [[dict get $boxes u_corr0] xMax]
    set channel_right [[dict get $boxes u_corr1] xMin]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$bterm getName]
      set box [pin_box $bterm]
      if {$box eq ""} {
        lappend misses "$name unplaced"
        continue
      }
      incr counted
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[matches $name $west_ports]} {
        set good [expr {[$box xMin] == [$die xMin] && $y > $spine_bottom && $y < $spine_top}]
        set side "west edge within the spine"
      } elseif {[matches $name $east_ports]} {
        set good [expr {[$box xMax] == [$die xMax] && $y > $spine_bottom && $y < $spine_top}]
        set side "east edge within the spine"
      } elseif {[matches $name $north_ports]} {
        set good [expr {[$box yMax] == [$die yMax] && $x > $channel_left && $x < $channel_right}]
        set side "north edge within the channel"
      } else {
        set good 0
        set side "a side of its own group"
      }
      if {!$good} {
        lappend misses "$name off the $side"
      }
    }

    # partition pins face the spine, on the half nearest the centre line
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
    foreach {name orientation} $corr_orientation {
      set inst [$block findInst $name]
      set box [$inst getBBox]
      set north [expr {[$box yMin] > ($spine_bottom + $spine_top) / 2}]
      set inner_x [expr {[$box xMax] < $centre_x ? [$box xMax] : [$box xMin]}]
      set inner_y [expr {$north ? [$box yMin] : [$box yMax]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {abs($y - $inner_y) > $dbu || abs($x - $inner_x) > [width $box] / 2} {
          lappend misses "$name/[$mterm getName] not on its spine edge's inner half"
        }
        if {[$mterm getName] eq "core_clk" && abs($x - $inner_x) > $clock_corner_reach * $dbu} {
          lappend misses [format "$name/core_clk %.1f um from its inner corner" [um [expr {abs($x - $inner_x)}]]]
        }
        incr counted
      }
    }
  } else {
    set half [expr {([$die xMin] + [$die xMax]) / 2}]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$bterm getName]
      set box [pin_box $bterm]
      if {$box eq ""} {
        lappend misses "$name unplaced"
        continue
      }
      incr counted
      if {[$box yMin] != [$die yMin] || [$box xMin] < $half} {
        lappend misses "$name off the south edge's east half"
      }
      if {$name eq "core_clk" && [$die xMax] - [$box xMax] > $clock_corner_reach * $dbu} {
        lappend misses [format "core_clk %.1f um from the inner corner" [um [expr {[$die xMax] - [$box xMax]}]]]
      }
    }
  }
  result pins [expr {[llength $misses] == 0 && $counted > 0}] \
    [expr {[llength $misses] ? "[llength $misses] misses: [join [lrange $misses 0 4] {; }]" : "$counted pins on their sides"}]
}

# channels between the partitions
if {$level eq "brachium"} {
  attempt channels {
    set boxes [partition_boxes]
    set north [um [expr {[[dict get $boxes u_corr1] xMin] - [[dict get $boxes u_corr0] xMax]}]]
    set south [um [expr {[[dict get $boxes u_corr3] xMin] - [[dict get $boxes u_corr2] xMax]}]]
    set good [expr {$north >= 0 && $south >= 0 && $north <= $channel_limit && $south <= $channel_limit}]
    result channels $good [format "north %.2f um, south %.2f um, at most %.0f" $north $south $channel_limit]
  }
}

# routing layers
proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# layers of a routed net's segments, vias aside
proc wire_layers {wire} {
  set layers [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {![$shape isVia]} {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  return [dict keys $layers]
}

attempt layers {
  set misses {}
  set top [dict get $signal_top_layer $level]
  set top_number [layer_number $top]
  set supply_layers [dict get $supply_pin_layers $level]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {$layer ni $supply_layers} {
            lappend misses "supply pin [$bterm getName] on $layer"
          }
        } elseif {[layer_number $layer] > $top_number} {
          lappend misses "[$bterm getName] on $layer"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach layer [wire_layers $wire] {
      if {[layer_number $layer] > $top_number} {
        lappend misses "[$net getName] routed on $layer"
        break
      }
    }
  }
  if {$level eq "brachium"} {
    set master [[ord::get_db] findMaster corr]
    foreach mterm [$master getMTerms] {
      set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          if {$supply ? $layer ne "TopMetal1" : [layer_number $layer] > [layer_number Metal5]} {
            lappend misses "corr/[$mterm getName] on $layer"
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend misses "corr blocks TopMetal2"
        break
      }
    }
    set highest ""
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
            set highest TopMetal2
          }
        }
      }
    }
    if {$highest ne "TopMetal2"} {
      lappend misses "no supply straps on TopMetal2"
    }
  }
  result layers [expr {[llength $misses] == 0}] \
    [expr {[llength $misses] ? [join [lrange $misses 0 4] "; "] : "signals up to $top, supply pins on [join $supply_layers /]"}]
}

# scan chains
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return "NULL"
}

proc passes_through {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && [$inst findITerm A] ne "NULL"}]
}

proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $source]} {
      return [$source getName]
    }
    set cell [$source getInst]
    set iterm ""
    foreach pin {CLK A0 A} {
      if {[$cell findITerm $pin] ne "NULL"} {
        set iterm [$cell findITerm $pin]
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc first_stage {flop} {
  if {[matches [$flop getName] $::sync_patterns]} {
    return 1
  }
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set source [driver $net]
    if {$source eq "NULL" || [string match *dbBTerm* $source]} {
      return 0
    }
    set cell [$source getInst]
    if {[$cell findITerm CLK] ne "NULL" && [$cell findITerm GCLK] eq "NULL"} {
      return [expr {[clock_root $cell] ne [clock_root $flop]}]
    }
    if {![passes_through $cell]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

# walks a chain back from a scan output; returns its flops and what starts it
proc trace_chain {port} {
  set flops {}
  set seen [dict create]
  set net [[$::block findBTerm $port] getNet]
  while {1} {
    if {$net eq "NULL"} {
      return [list $flops "an open scan input"]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return [list $flops "an undriven net [$net getName]"]
    }
    if {[string match *dbBTerm* $source]} {
      return [list $flops "port [$source getName]"]
    }
    set cell [$source getInst]
    if {[dict exists $seen [$cell getName]]} {
      return [list $flops "a loop at [$cell getName]"]
    }
    dict set seen [$cell getName] 1
    if {[$cell findITerm SCD] ne "NULL"} {
      lappend flops $cell
      set net [[$cell findITerm SCD] getNet]
    } elseif {[passes_through $cell]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [list $flops "pin [$cell getName]/[[$source getMTerm] getName]"]
    }
  }
}

# the stitching stage's scan map: a chain row with ports, clock and length
# for each chain, then each chain's flops by position
proc read_scan_map {path} {
  if {![file exists $path]} {
    error "no scan map $path"
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set chains [dict create]
  set places [dict create]
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    lassign $fields kind index
    if {![string is integer -strict $index]} {
      error "$path line $number: no chain number"
    }
    if {$kind eq "chain" && [llength $fields] == 6} {
      lassign $fields kind index scan_in scan_out clock length
      if {$scan_in ne "scan_in\[$index\]" || $scan_out ne "scan_out\[$index\]" || $clock eq ""
          || ![string is integer -strict $length] || $length <= 0 || [dict exists $chains $index]} {
        error "$path line $number: a malformed chain row"
      }
      dict set chains $index [list $clock $length]
    } elseif {$kind eq "flop" && [llength $fields] == 4 && [string is integer -strict [lindex $fields 2]]} {
      set key "$index [lindex $fields 2]"
      if {[dict exists $places $key] || [lindex $fields 3] eq ""} {
        error "$path line $number: a repeated or empty flop row"
      }
      dict set places $key [lindex $fields 3]
    } else {
      error "$path line $number: neither a chain nor a flop row"
    }
  }
  set map [dict create]
  dict for {index chain} $chains {
    lassign $chain clock length
    set flops {}
    for {set position 0} {$position < $length} {incr position} {
      if {![dict exists $places "$index $position"]} {
        error "$path: chain $index has no flop at position $position"
      }
      lappend flops [dict get $places "$index $position"]
      dict unset places "$index $position"
    }
    dict set map $index [list $clock $flops]
  }
  if {[dict size $places]} {
    error "$path: [dict size $places] flop rows outside its chains"
  }
  return $map
}

attempt scan {
  set misses {}
  set notes {}
  if {$level eq "corr"} {
    set chains {}
    for {set index 0} {$index < $partition_chains} {incr index} {
      lappend chains $index core_clk
    }
  } else {
    set chains $top_chains
  }
  set scan_map [read_scan_map $scan_map_file]
  set mapped {}
  foreach index [lsort -integer [dict keys $scan_map]] {
    lappend mapped $index [lindex [dict get $scan_map $index] 0]
  }
  if {$mapped ne $chains} {
    lappend misses "$scan_map_file gives chains and clocks {$mapped}, not {$chains}"
  }
  set stitched [dict create]
  foreach {index clock} $chains {
    lassign [trace_chain "scan_out\[$index\]"] flops start
    set flops [lreverse $flops]
    if {$start ne "port scan_in\[$index\]"} {
      lappend misses "chain $index starts at $start"
    }
    if {[llength $flops] == 0} {
      lappend misses "chain $index is empty"
      continue
    }
    if {[llength $flops] > $chain_limit} {
      lappend misses "chain $index holds [llength $flops] flops"
    }
    set clocks [lsort -unique [lmap flop $flops { clock_root $flop }]]
    if {$clocks ne [list $clock]} {
      lappend misses "chain $index on [join $clocks /], not $clock alone"
    }
    if {[first_stage [lindex $flops end]]} {
      lappend misses "chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    foreach flop $flops {
      dict set stitched [$flop getName] 1
    }
    if {[dict exists $scan_map $index]} {
      set names [lmap flop $flops { $flop getName }]
      set listed [lindex [dict get $scan_map $index] 1]
      if {$names ne $listed} {
        set position 0
        while {[lindex $names $position] eq [lindex $listed $position]} {
          incr position
        }
        lappend misses "chain $index leaves the scan map at position $position of [llength $listed]"
      }
    }
    lappend notes "$index:[llength $flops]"
  }

  # every flop is a scan flop on some chain
  set loose {}
  set plain {}
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    if {![string match *df* [$master getName]]} {
      continue
    }
    incr total
    if {[$inst findITerm SCD] eq "NULL"} {
      lappend plain [$inst getName]
    } elseif {![dict exists $stitched [$inst getName]]} {
      lappend loose [$inst getName]
    }
  }
  if {[llength $plain]} {
    lappend misses "[llength $plain] flops without scan, first [lindex $plain 0]"
  }
  if {[llength $loose]} {
    lappend misses "[llength $loose] scan flops on no chain, first [lindex $loose 0]"
  }
  if {$level eq "corr" && $total > $partition_flop_limit} {
    lappend misses "$total flops, over $partition_flop_limit"
  }

  # partition chains run through the partitions' own pins
  if {$level eq "brachium"} {
    foreach {name orientation} $corr_orientation {
      set partition [string index $name end]
      set inst [$block findInst $name]
      for {set chain 0} {$chain < $partition_chains} {incr chain} {
        set index [expr {$partition_chains * $partition + $chain}]
        lassign [trace_chain "scan_out\[$index\]"] flops start
        if {[llength $flops] || $start ne "pin $name/scan_out\[$chain\]"} {
          lappend misses "scan_out\[$index\] comes from $start"
        }
        set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
        set source [expr {$net eq "NULL" ? "NULL" : [driver $net]}]
        while {$source ne "NULL" && ![string match *dbBTerm* $source] && [passes_through [$source getInst]]} {
          set source [driver [[[$source getInst] findITerm A] getNet]]
        }
        if {$source eq "NULL" || ![string match *dbBTerm* $source] || [$source getName] ne "scan_in\[$index\]"} {
          lappend misses "$name/scan_in\[$chain\] is not fed from scan_in\[$index\]"
        }
      }
    }
  }
  result scan [expr {[llength $misses] == 0}] \
    [expr {[llength $misses] ? [join [lrange $misses 0 4] "; "] : "$total flops in chains [join $notes { }] as $scan_map_file lists them, at most $chain_limit each, one clock each, no synchronizer at an end"}]
}

# flow settings against the targets
attempt settings {
  set misses {}
  if {$level eq "corr"} {
    if {abs(100.0 * [setting target_utilization] - $partition_utilization) > 1e-6} {
      lappend misses "target utilization [setting target_utilization]"
    }
    if {[setting scan_chains] != $partition_chains} {
      lappend misses "[setting scan_chains] scan chains"
    }
    set top [lindex [split [setting signal_layers] -] end]
    if {$top ne [dict get $signal_top_layer corr]} {
      lappend misses "signals up to $top"
    }
    if {min([setting macro_halo_x], [setting macro_halo_y]) < $keepout_least} {
      lappend misses "macro halo under $keepout_least um"
    }
  } else {
    if {[setting channel_width] > $channel_limit} {
      lappend misses "channel [setting channel_width] um"
    }
    foreach {name place} [setting corr_places] {
      lassign $place row side orientation
      if {![dict exists $corr_orientation $name]} {
        lappend misses "unknown partition $name"
        continue
      }
      if {$orientation ne [dict get $corr_orientation $name] || [list $row $side] ne [dict get $corr_quadrant $name]} {
        lappend misses "$name $row $side $orientation"
      }
    }
    if {[join [setting dump_orientation]] ne [join $dump_orientation]} {
      lappend misses "dump buffers [setting dump_orientation]"
    }
    if {[setting max_routing_layer] ne [dict get $signal_top_layer brachium]} {
      lappend misses "signals up to [setting max_routing_layer]"
    }
    if {[setting supply_layers] ne [dict get $supply_pin_layers brachium]} {
      lappend misses "supply on [setting supply_layers]"
    }
    if {[join [setting scan_chains]] ne [join $top_chains]} {
      lappend misses "scan chains [join [setting scan_chains]]"
    }
    if {[setting macro_halo] < $keepout_least} {
      lappend misses "macro halo [setting macro_halo] um"
    }
    if {abs([setting spine_height] / $spine_target - 1.0) > $spine_tolerance} {
      lappend misses "spine [setting spine_height] um"
    }
  }
  if {[setting scan_chain_limit] > $chain_limit} {
    lappend misses "chains of up to [setting scan_chain_limit] flops"
  }
  result settings [expr {[llength $misses] == 0}] \
    [expr {[llength $misses] ? [join $misses "; "] : "$settings_file agrees with the targets"}]
}

finish
