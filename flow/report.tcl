source [file join [file dirname [info script]] common.tcl]

# Timing of a saved stage in the functional mode as sign-off reads it, with
# scan_en held low, at the slow corner, or at both with REPORT_CORNERS.
set stage $::env(REPORT_STAGE)
set corner_list [expr {[info exists ::env(REPORT_CORNERS)] ? $::env(REPORT_CORNERS) : "slow"}]
set ::clock_tree_built [expr {$stage in {cts route final eco}}]
read_stage $stage $corner_list $::env(FLOW_FUNC_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$stage in {route final eco}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set summary [open $flow_dir/reports/$stage.summary.rpt w]
puts $summary "worst setup slack [format %.1f [worst_slack -max]] ps"
puts $summary "total negative setup slack [format %.1f [total_negative_slack -max]] ps"
puts $summary "worst hold slack [format %.1f [worst_slack -min]] ps"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/reports/$stage.summary.rpt
report_design_area >> $flow_dir/reports/$stage.summary.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} \
  > $flow_dir/reports/$stage.setup.rpt
report_checks -path_delay min -group_path_count 10 > $flow_dir/reports/$stage.hold.rpt
