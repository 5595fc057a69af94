# inputs: one corner and one grade a session
set def_file $::env(GATES_DEF)
set spef_file $::env(GATES_SPEF)
set corner $::env(GATES_CORNER)
set out_file $::env(GATES_OUT)
set ::GRADE $::env(GATES_GRADE)

# libraries
set masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
source flow/common/liberty.tcl
foreach file [liberty::files $corner $masters] {
  read_liberty $file
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $masters {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef
}
read_def $def_file
read_spef $spef_file

# constraints, run from the repository since the SDC sources by relative path
set ::clock_tree_built 1
read_sdc constraints/corr/func.sdc
set_propagated_clock [all_clocks]

# setup at slow, hold at fast, one line a gate
set check [expr {$corner eq "slow" ? "max" : "min"}]
set gates [lsort [lmap cell [get_cells -filter "ref_name =~ sg13g2_*lgcp*" *] {get_full_name $cell}]]
if {![llength $gates]} {
  error "no clock gates in $def_file"
}
set channel [open $out_file w]
puts $channel [format "%s enable slack at %s, %s MHz grade, parasitics from %s" \
  [expr {$check eq "max" ? "setup" : "hold"}] $corner $::GRADE [file tail $spef_file]]
foreach gate $gates {
  set pin [get_pins $gate/GATE]
  set paths [find_timing_paths -path_delay $check -to $pin -group_path_count 1]
  if {![llength $paths]} {
    error "no timed path to $gate/GATE"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  puts $channel [format "%-55s %7.3f ns from %s" [string map {\\ {}} $gate] [get_property $path slack] [string map {\\ {}} $start]]
}
close $channel
