source [file join [file dirname [info script]] common.tcl]
source_settings route

set ::clock_tree_built 1
read_stage cts $corners
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -verbose -congestion_report_file $flow_dir/reports/grt.congestion.rpt

estimate_parasitics -global_routing
reread_sdc
repair_timing -setup -setup_margin 0 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

report_cell_mix grt
puts [format "grt: worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]
write_stage grt
