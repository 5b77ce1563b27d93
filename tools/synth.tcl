lassign $argv out_dir positions sdc_file
set sources [lrange $argv 3 end]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
file mkdir $out_dir

set_thread_count 8

# slow corner libraries, macros last since the first library sets the units
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_2048x39.lib
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef $lef_dir/fakeram7_2048x39.lef

# Scan insertion swaps every flip-flop for SDFH after the floorplan, so only
# flip-flops with a scan twin may be used. Clock gates come from the RTL alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R

# registers as written, for the rtl check and for scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hrst_n}

# units kept apart for the cell report
set_keep_hierarchy {scu_lane_input scu_background scu_cost scu_seam scu_traceback scu_regs scu_core_link}

read_rtl -top scu -parameter SEAM_POSITIONS=$positions $sources
read_sdc -read_dir /opt/signoff $sdc_file

# Late paths are derated 10% here against 5% in the constraints, which leaves
# room for what placement and routing lose for a fraction of a percent of area.
set_timing_derate -late 1.10

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types > $out_dir/design_rules.txt
write_netlist -flat -paths $out_dir/scu.v
write_netlist $out_dir/scu_units.v

# cells and area by unit, summed over the lanes
set usage [open $out_dir/cells.txt]
set module ""
while {[gets $usage line] >= 0} {
  if {[regexp {^=== (.+) ===} $line -> module]} {
    continue
  }
  if {[regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count cell_area cell] && $cell ne "cells"} {
    lappend cell_usage($module) $cell $count $cell_area
  }
}
close $usage

set copies(scu) 1
set netlist [open $out_dir/scu_units.v]
set inside_top 0
while {[gets $netlist line] >= 0} {
  if {[regexp {^module (\S+?)\(} $line -> module]} {
    set inside_top [expr {$module eq "scu"}]
  } elseif {$inside_top && [regexp {^\s+(\S+)\s+\S+\s*\($} $line -> type] && [info exists cell_usage($type)]} {
    incr copies($type)
  }
}
close $netlist

set units {scu_lane_input scu_background scu_cost scu_seam scu_traceback scu_regs scu_core_link}
set rows [concat $units rest macros]
foreach row $rows {
  array set instances [list $row 0]
  array set cells [list $row 0]
  array set registers [list $row 0]
  array set area [list $row 0.0]
}
array set flavours {R 0 L 0 SL 0}
foreach module [array names copies] {
  regsub {\$\d+$} $module "" unit
  if {$unit ni $units} {
    set unit rest
  }
  incr instances($unit) $copies($module)
  foreach {cell count cell_area} $cell_usage($module) {
    set row [expr {[string match fakeram* $cell] ? "macros" : $unit}]
    set count [expr {$count * $copies($module)}]
    incr cells($row) $count
    set area($row) [expr {$area($row) + $cell_area * $copies($module)}]
    if {[string match DFF* $cell]} {
      incr registers($row) $count
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
      incr flavours($flavour) $count
    }
  }
}
set instances(rest) 1
set instances(macros) $cells(macros)

set report [open $out_dir/units.txt w]
puts $report [format "%-16s %9s %8s %10s %11s" unit instances cells flip-flops "area (um2)"]
set all_cells 0
set all_area 0.0
foreach row $rows {
  puts $report [format "%-16s %9d %8d %10d %11.1f" $row $instances($row) $cells($row) $registers($row) $area($row)]
  incr all_cells $cells($row)
  set all_area [expr {$all_area + $area($row)}]
}
puts $report [format "%-16s %9s %8d %10s %11.1f" total "" $all_cells "" $all_area]
puts $report ""
set logic [expr {$flavours(R) + $flavours(L) + $flavours(SL)}]
foreach {flavour name} {R RVT L LVT SL SLVT} {
  puts $report [format "%-5s %8d cells %5.1f%%" $name $flavours($flavour) [expr {100.0 * $flavours($flavour) / $logic}]]
}
puts $report ""
puts $report [format "worst slack %.1f ps, total negative slack %.0f ps, ideal clocks" [worst_slack -max] [total_negative_slack -max]]
close $report
