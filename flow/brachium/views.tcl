source flow/brachium/settings.tcl

# one corner a session, or the timing model mixes the corners' delays
set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
set stage final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
# the ECO top keeps its layout in a folder of its own
if {[info exists ::env(VIEW_BUILD)]} {
  set build_dir $::env(VIEW_BUILD)
}

foreach lib [top_liberty $corner] {
  read_liberty $lib
}
read_db $build_dir/$stage.odb

# The views are timed from constraints without the driving cells, which
# name the slow library and would count into every arc.
proc copy_without_drivers {source target} {
  set input [open $source]
  set lines [split [read $input] \n]
  close $input
  set output [open $target w]
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    if {[regexp {^(\s*source\s+)(\S+\.sdc)\s*$} $line -> head sourced]} {
      set copy [file join [file dirname $target] [file tail $sourced]]
      copy_without_drivers $sourced $copy
      set line "$head$copy"
    }
    puts $output $line
  }
  close $output
}
set sdc_dir $out_dir/views_sdc/$corner
file mkdir $sdc_dir
copy_without_drivers $func_sdc $sdc_dir/func.sdc

# clocks propagated through the routed tree, so the port budgets count from
# the mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]

# the wires extracted at the end of the flow
read_spef $build_dir/$stage.spef

write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $out_dir/$design.lef
}
