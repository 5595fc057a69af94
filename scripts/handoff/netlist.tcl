set level $::env(NETLIST_LEVEL)
set out_file $::env(NETLIST_OUT)
set odb_file build/$level/final.odb
if {[info exists ::env(NETLIST_ODB)]} {
  set odb_file $::env(NETLIST_ODB)
}

read_db $odb_file

# cells without a signal pin (fill) have no place in a timing or test netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_file
puts "netlist $level: $odb_file with [llength $physical] physical masters left out, written to $out_file"
