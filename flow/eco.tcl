source [file join [file dirname [info script]] common.tcl]
source_settings route

set ::clock_tree_built 1
read_stage route $corners
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

extract_wires eco_before $corners
reread_sdc
puts [format "eco: before, worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin 0 -skip_buffer_removal
repair_shift_hold $shift_hold_margin
detailed_placement

# Nets of new or moved cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $flow_dir/reports/eco.drc.rpt -verbose 1
check_wiring

extract_wires eco_after $corners
puts [format "eco: after, worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]
report_cell_mix eco
write_stage eco
