source [file join [file dirname [info script]] settings platform.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_def $::env(IMAGE_DEF)

set show_power [expr {[info exists ::env(IMAGE_POWER)] && $::env(IMAGE_POWER)}]
set options [list {Layers/* false} {Instances/* true} [list Nets/Power $show_power] [list Nets/Ground $show_power]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options [list Layers/$layer true]
}
set display {}
foreach option $options {
  lappend display -display_option $option
}
save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}] {*}$display $::env(IMAGE_FILE)
