source [file join [file dirname [info script]] common.tcl]

# Timing of a saved stage in the functional mode, or in the mode of
# REPORT_SDC, at one corner a session.
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
set ::clock_tree_built [expr {$stage in {cts grt route final eco}}]
set report_name [expr {[info exists ::env(REPORT_NAME)] ? $::env(REPORT_NAME) : $stage}]
set report_sdc [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : $flow_sdc}]
read_stage $stage $corner $report_sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(REPORT_SPEF)]} {
  if {![file readable $::env(REPORT_SPEF)]} {
    error "cannot read parasitics $::env(REPORT_SPEF)"
  }
  read_spef $::env(REPORT_SPEF)
} elseif {$stage in {route final eco}} {
  extract_wires $stage.$corner $corner
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  reread_sdc $report_sdc
}

set summary [open $flow_dir/reports/$report_name.$corner.summary.rpt w]
puts $summary "$corner corner"
puts $summary "worst setup slack [format %.1f [worst_slack -max]] ps"
puts $summary "total negative setup slack [format %.1f [total_negative_slack -max]] ps"
puts $summary "worst hold slack [format %.1f [worst_slack -min]] ps"

# Clock arrival at the flops and SRAM clock pins of each clock port, late,
# with the derates of the constraints. The fakeram views have no inner clock
# delay.
if {$::clock_tree_built} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|fakeram)} $master]} {
      continue
    }
    set pin [$inst findITerm [expr {[string match fakeram* $master] ? "clk" : "CLK"}]]
    dict lappend arrivals [clock_port $pin] [get_property [sta::db_to_sta_pin $pin] arrival_max_rise]
  }
  foreach port {clk hclk} {
    set times [lsort -real [expr {[dict exists $arrivals $port] ? [dict get $arrivals $port] : {}}]]
    if {[llength $times] == 0} {
      puts $summary "$port latency over no flops"
      continue
    }
    puts $summary [format "%s latency %.1f to %.1f ps, skew %.1f ps over %d flops and SRAM clock pins" \
      $port [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] [llength $times]]
  }
}

# hold buffers and threshold flavours
set hold_area 0.0
set cell_area 0.0
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  incr cells
}
puts $summary [format "hold buffers %.1f%% of cell area, SLVT %.1f%% of %d cells" \
  [expr {100.0 * $hold_area / $cell_area}] [expr {100.0 * $slvt / $cells}] $cells]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/reports/$report_name.$corner.summary.rpt
report_design_area >> $flow_dir/reports/$report_name.$corner.summary.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} \
  > $flow_dir/reports/$report_name.$corner.setup.rpt
report_checks -path_delay min -group_path_count 10 > $flow_dir/reports/$report_name.$corner.hold.rpt
