# Hold buffers of a routed level, counted by the repairs' cell names (hold*)
# and grouped in chains: a chain is the tree of hold buffers that one other
# driver feeds. Each chain is classed by what its buffers drive at its ends,
# in this order: SRAM inputs, output ports, register D pins, register scan
# inputs (SCD), other cells.
#
# CENSUS_LEVEL  corr or brachium
# CENSUS_DEF    the routed DEF
# CENSUS_OUT    the summary; the chains go to the same name with .tsv
set level $::env(CENSUS_LEVEL)
set def_file $::env(CENSUS_DEF)
set out_file $::env(CENSUS_OUT)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*_512x*_c2_bm_bist.lef] {
  read_lef $lef
}
if {$level eq "brachium"} {
  read_lef $::env(CENSUS_CORR_LEF)
}
if {![file readable $def_file]} {
  error "no DEF at $def_file"
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc driver_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    return "port [$bterm getName]"
  }
  return "none"
}

proc end_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
    if {$pin eq "D"} {
      return register_d
    }
    if {$pin eq "SCD"} {
      return register_scd
    }
  }
  return other
}

set order {sram output_port register_d register_scd other}
set titles [dict create sram "SRAM inputs" output_port "output ports" register_d "register D" \
  register_scd "register SCD" other "other cells"]
foreach class $order {
  dict set chains $class 0
  dict set buffers $class 0
}
set total 0
set area 0.0
set rows {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set input [[$inst findITerm A] getNet]
  set feeder ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set feeder [$iterm getInst]
    }
  }
  if {$feeder ne "" && [is_hold $feeder]} {
    continue
  }
  # a chain's root: walk its tree
  set count 0
  set depth 0
  set ends {}
  set kinds {}
  set frontier [list [list $inst 1]]
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] current level_depth
    set frontier [lrange $frontier 1 end]
    incr count
    set depth [expr {max($depth, $level_depth)}]
    set output [[$current findITerm X] getNet]
    foreach bterm [$output getBTerms] {
      lappend ends "port [$bterm getName]"
      dict set kinds output_port 1
    }
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[is_hold $sink]} {
        lappend frontier [list $sink [expr {$level_depth + 1}]]
      } else {
        lappend ends "[$sink getName]/[[$iterm getMTerm] getName]"
        dict set kinds [end_class $iterm] 1
      }
    }
  }
  set class other
  foreach candidate $order {
    if {[dict exists $kinds $candidate]} {
      set class $candidate
      break
    }
  }
  dict incr chains $class
  dict incr buffers $class $count
  lappend rows [join [list $class $count $depth [$input getName] [driver_name $input] [join $ends " "]] \t]
}

set lines {}
lappend lines "hold buffers of $level in [file tail $def_file], by the repairs' cell names (hold*)"
lappend lines [format "%-16s %8s %8s" "chain end" chains buffers]
set chain_total 0
foreach class $order {
  lappend lines [format "%-16s %8d %8d" [dict get $titles $class] [dict get $chains $class] [dict get $buffers $class]]
  incr chain_total [dict get $chains $class]
}
lappend lines [format "%-16s %8d %8d" total $chain_total $total]
lappend lines [format "hold buffer area %.0f um2" $area]
set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
set channel [open [file rootname $out_file].tsv w]
puts $channel [join [list class buffers depth root_net root_driver ends] \t]
puts $channel [join $rows \n]
close $channel
puts [join $lines \n]
