source [file join [file dirname [info script]] common.tcl]
source_settings route

set ::clock_tree_built 1
read_stage eco $corners
set_propagated_clock [all_clocks]

filler_placement $fill_cells
global_connect
check_placement -verbose

write_verilog -remove_cells [concat $fill_cells $tap_cell] $flow_dir/final.v
write_stage final
