source [file join [file dirname [info script]] common.tcl]
source_settings route

set ::clock_tree_built 1
read_stage grt $corners
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Detailed routing only starts from global routes without overflow and with
# setup nearly met, since it takes most of the flow's time.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route
estimate_parasitics -global_routing
reread_sdc
if {[worst_slack -max] < $route_least_slack} {
  error [format "route: setup slack of %.1f ps at global routing, under %.1f" [worst_slack -max] $route_least_slack]
}

detailed_route -output_drc $flow_dir/reports/route.drc.rpt -verbose 1
check_wiring
write_stage route
