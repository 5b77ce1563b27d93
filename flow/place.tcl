source [file join [file dirname [info script]] common.tcl]
source_settings place
source_settings scan

read_stage scan slow

global_placement -timing_driven -density $place_density
if {$scan_enable_regroup} {
  regroup_scan_enable_tree place
}
estimate_parasitics -placement

# every switching port meets a buffer of its own
buffer_ports

repair_design
repair_timing -setup -setup_margin 0 -skip_buffer_removal

detailed_placement
optimize_mirroring
check_placement -verbose

report_cell_mix place
write_verilog -remove_cells $tap_cell $flow_dir/place.v
write_stage place
