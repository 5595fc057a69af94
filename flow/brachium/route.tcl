source flow/brachium/settings.tcl
source flow/brachium/clock_root.tcl
set_thread_count $threads
load_stage cts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_cell]

# a point just outside the macro edge nearest to a pin of it
proc outside_pin {iterm} {
  set box [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set step [expr {round(($::macro_halo + 1.0) * $::dbu)}]
  set gaps [list \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $step}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $step}] $y] \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $step}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $step}]]]
  set best ""
  foreach {gap point} $gaps {
    if {$best eq "" || $gap < $nearest} {
      set best $point
      set nearest $gap
    }
  }
  return $best
}

proc add_diode {net point} {
  set name partition_diode_[incr ::diode_count]
  set inst [odb::dbInst_create $::block $::diode_master $name]
  [$inst findITerm A] connect $net
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

# The partition's abstract carries no antenna values, so the check passes
# nets across its edge that break the rule in the merged GDS. Each partition
# input gets a diode at its pin, and each gate that a partition drives gets
# one beside it.
set diode_count 0
foreach {name place} $corr_places {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $net [outside_pin $iterm]
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[[[$load getInst] getMaster] isBlock]} {
        add_diode $net [outside_pin $load]
      } else {
        add_diode $net [[$load getInst] getLocation]
      }
    }
  }
}
puts "antenna diodes: $diode_count at the partitions' inputs and the gates that they drive"
global_connect
detailed_placement

# global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/groute_congestion.rpt -verbose
estimate_parasitics -global_routing

# repairs on global routes, the scan roots balanced again on them first
global_route -start_incremental
lassign [rebalance_scan_roots] scan_line
puts $scan_line
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
global_route -end_incremental

# The incremental route moves only the nets that the repairs touched, and
# left an edge over where hold buffers joined the partitions' edge buses.
# A whole route again spreads every net around them.
# The old route's congestion markers would be written again as this one's.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
file delete $build_dir/groute_congestion.rpt
global_route -congestion_report_file $build_dir/groute_congestion.rpt -verbose
estimate_parasitics -global_routing

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $build_dir/groute_antenna.rpt
check_placement -verbose

write_db $build_dir/groute.odb
write_def $build_dir/groute.def
estimate_parasitics -global_routing
report_checks -path_delay max -scene slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build_dir/groute_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $build_dir/groute_hold.rpt

# congestion left by the last, incremental global route
set over_edges 0
set over_tracks 0
# the router writes the report only when some edge is over
if {[file exists $build_dir/groute_congestion.rpt]} {
  set channel [open $build_dir/groute_congestion.rpt]
  foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
    incr over_edges
    incr over_tracks $tracks
  }
  close $channel
}
lassign [clock_figures] clock_lines
stage_figures groute [concat [list \
  "gcell edges over capacity   $over_edges, by $over_tracks tracks (derated)" \
  "antenna diodes at partitions $diode_count"] $clock_lines]
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
  exit
}

# detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/route_antenna.rpt

write_db $build_dir/route.odb
write_def $build_dir/route.def

set channel [open $build_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
lassign [clock_figures] clock_lines
stage_figures route [concat [list "router violations          $violations"] $clock_lines]
