set netlist $::env(LINK_NETLIST)
set corner $::env(LINK_CORNER)
set spef_dir $::env(LINK_SPEF_DIR)
set instances {u_corr0 u_corr1 u_corr2 u_corr3}
source flow/common/liberty.tcl
set masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

set failures 0
proc result {status text} {
  puts "$status link $::corner: $text"
  if {$status eq "FAIL"} {
    incr ::failures
  }
}

# every module once
set input [open $netlist]
set modules [regexp -all -inline -line {^\s*module\s+(\S+?)\s*[(;]} [read $input]]
close $input
set names [lmap {- name} $modules { set name }]
set repeated [lsort -unique [lmap name $names { expr {[llength [lsearch -all -exact $names $name]] > 1 ? $name : [continue] } }]]
if {[llength $repeated]} {
  result FAIL "modules defined more than once: $repeated"
} else {
  result PASS "modules [join $names {, }], each defined once"
}

# the kit's cells and SRAMs alone
foreach file [liberty::files $corner $masters] {
  read_liberty $file
}
read_verilog $netlist
if {![link_design brachium]} {
  result FAIL "link_design brachium failed"
}

set leaves 0
set unbound {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unbound "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
set partitions [llength [get_cells -quiet -filter "ref_name == corr" *]]
set macros [llength [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]]
if {[llength $unbound] || $partitions != 4 || $macros != 20} {
  result FAIL "[llength $unbound] instances without a library cell[expr {[llength $unbound] ? ", first [lindex $unbound 0]" : ""}], $partitions partitions, $macros SRAMs"
} else {
  result PASS "$leaves leaf instances, each bound to a kit cell, $partitions partitions and $macros SRAMs"
}

# the handed-off parasitics, read as a flat design reads them
read_spef $spef_dir/brachium_$corner.spef
foreach instance $instances {
  read_spef -path $instance $spef_dir/corr_$corner.spef
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S.*)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  set net [expr {$driver ne "" ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    incr missing
  }
}
set partial 0
regexp {Found (\d+) partially unannotated} $annotation -> partial
result [expr {$missing == 0 && $partial == 0 ? "PASS" : "FAIL"}] \
  "brachium_$corner.spef and corr_$corner.spef under [join $instances {, }]: $missing loaded nets without parasitics, $partial partly annotated"

puts "link $corner: [expr {$failures == 0 ? "all checks passed" : "$failures check(s) failed"}]"
exit [expr {$failures == 0 ? 0 : 1}]
