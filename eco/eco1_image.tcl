source flow/brachium/settings.tcl
set build_dir build/brachium-eco1

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $build_dir/final.def

set hidden {}
foreach control {Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution 2.0 {*}$hidden $build_dir/final.png

# the slave's corner with the ECO's cells highlighted
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]] || [string match {u_ahb_slave.ctrl\\\[[34]\\\]*} [$inst getName]] ||
      [string match {u_ahb_slave.bist_end*} [$inst getName]]} {
    lappend boxes [$inst getBBox]
  }
}
set x_min [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set y_min [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set x_max [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set y_max [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set margin [expr {15 * $dbu}]
# cells only, with the new ones outlined afterwards on the picture
set cells_only $hidden
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend cells_only -display_option [list Layers/$layer false]
}
set resolution 0.05
set left [expr {($x_min - $margin) / double($dbu)}]
set bottom [expr {($y_min - $margin) / double($dbu)}]
set right [expr {($x_max + $margin) / double($dbu)}]
set top [expr {($y_max + $margin) / double($dbu)}]
save_image -resolution $resolution -area [list $left $bottom $right $top] {*}$cells_only $build_dir/final_slave.png

set outlines {}
foreach box $boxes {
  lappend outlines -draw [format "rectangle %d,%d %d,%d" \
    [expr {round(([$box xMin] / double($dbu) - $left) / $resolution)}] \
    [expr {round(($top - [$box yMax] / double($dbu)) / $resolution)}] \
    [expr {round(([$box xMax] / double($dbu) - $left) / $resolution)}] \
    [expr {round(($top - [$box yMin] / double($dbu)) / $resolution)}]]
}
exec convert $build_dir/final_slave.png -fill none -stroke yellow -strokewidth 6 {*}$outlines $build_dir/final_slave.png
