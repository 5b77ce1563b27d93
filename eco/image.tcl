source [file join [file dirname [file normalize [info script]]] .. flow settings platform.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# patch cells
# A cell is far smaller than a pixel of the scaled picture, so each gets a
# white dot, a colour that the layout does not use and that the reduced
# palette keeps.
set handle [open $::env(IMAGE_CELLS)]
set names [split [string trim [read $handle]] \n]
close $handle
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "image: no instance $name"
  }
  set box [$inst getBBox]
  gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    "\u25cf" center white 36
}

set show_power [expr {[info exists ::env(IMAGE_POWER)] && $::env(IMAGE_POWER)}]
set options [list {Layers/* false} {Instances/* true} [list Nets/Power $show_power] [list Nets/Ground $show_power]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options [list Layers/$layer true]
}
set display {}
foreach option $options {
  lappend display -display_option $option
}

# Labels are drawn only by the interactive viewer, which has no window size
# here and so needs the area. It is the one that the viewer takes by default
# without a window, the block and a twentieth of its shorter side around it,
# so both releases' pictures have the same scale.
set box [$block getBBox]
set margin [expr {0.05 * min([$box getDX], [$box getDY])}]
set area [lmap value [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
  [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] {expr {$value / double($dbu)}}]
save_image -area $area -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}] {*}$display $::env(IMAGE_FILE)
puts "image: [llength $names] patch cells marked"
