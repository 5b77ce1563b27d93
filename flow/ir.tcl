source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "place"}]
read_stage $stage slow

# Cells added or swapped after the floorplan join the rails only at the final
# stage, and until then they would draw no current.
global_connect
estimate_parasitics -placement

# supply of the slow corner, from the standard cells' liberty
set library [[lindex [get_lib_cells */INVx1_ASAP7_75t_R] 0] liberty_library]
set supply_voltage [expr {round([[$library default_operating_conditions] voltage] * 1000) / 1000.0}]
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0

# cell power
# The activity is set on every pin, because activity propagated from the
# inputs leaves the clock gate enables nearly idle. Clock pins keep their two
# transitions a period, so every gate counts as open.
# twice the tool's default, as all four lanes take a pair every cycle
set data_activity 0.2
set_power_activity -global -activity $data_activity -duty 0.5
report_power > $flow_dir/reports/$stage.power.rpt

# The gated clock nets have no tree yet, so each gate would draw its whole
# net's switching power at one spot. That power is spread over the gate's
# flops instead, near which the leaf buffers will stand.
set scene [sta::cmd_scene]
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  lassign [sta::instance_power $gate $scene] internal switching leakage
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $gate] getName] -power [expr {$internal + $leakage}]
  set gated_clock [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set flops [get_cells -of_objects [get_pins -of_objects $gated_clock -filter "direction == input"] \
    -filter "ref_name !~ fakeram*"]
  if {[llength $flops] == 0} {
    continue
  }
  set share [expr {$switching / [llength $flops]}]
  foreach flop $flops {
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $flop] getName] \
      -power [expr {[lindex [sta::instance_power $flop $scene] 3] + $share}]
  }
}

# sram power at full access rate
set macro_power [dict create fakeram_256x128 4.0e-3 fakeram7_2048x39 6.0e-3]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

# sources: every M9 pin of the net over its whole length, as sign-off feeds it
set lines {}
foreach net {VDD VSS} {
  tee -variable analysis [list analyze_power_grid -net $net -voltage_file $flow_dir/reports/$stage.$net.voltage.csv]
  if {![regexp {Worstcase IR drop: *([0-9.]+e[-+][0-9]+) V} $analysis -> drop]} {
    error "ir: the analysis of $net gave no worst drop"
  }
  lappend lines [format "ir: %s worst drop %.1f mV (%.2f%%) at %s V" $net [expr {$drop * 1000}] \
    [expr {100.0 * $drop / $supply_voltage}] $supply_voltage]
}

set report [open $flow_dir/reports/$stage.ir.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
