source [file join [file dirname [info script]] common.tcl]
source_settings cts

read_stage place $corners
set block [ord::get_db_block]
set db [ord::get_db]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The SRAM clock pins stay off the tree while it is built. Each gets its own
# driver afterwards, because a macro clock pin on a shared leaf slows that
# leaf and skews its flops.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    dict set srams [$inst getName] [$clock_pin getNet]
    $clock_pin disconnect
  }
}

# One clock gate serves a whole lane, whose flops spread over the die. The
# flops are grouped by location under leaf buffers, and the leaves under
# copies of the gate, each copy on the same clock, enable and test enable and
# placed at the centre of its leaves. Every gated flop is then exactly two
# cells from the gate's input, so the branches behind the gates have one
# depth and the tree builder balances them against the ungated flops.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_master [$db findMaster $clock_gate_cell]
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [list {*}[pin_centre $iterm] $iterm]
    }
  }
  set name [string map {. _ / _} [$gate getName]]
  set leaves [drive_groups [split_by_location $sinks $clock_leaf_fanout $clock_leaf_span] $clock_leaf_buffer ${name}_leaf]
  set regions [split_by_location $leaves $clock_gate_fanout $clock_gate_span]
  set region_index 0
  foreach region $regions {
    if {$region_index == 0} {
      set region_gate $gate
      set region_net $gated_net
    } else {
      set region_gate [odb::dbInst_create $block $gate_master [$gate getName]_$region_index]
      foreach pin {CLK ENA SE} {
        [$region_gate findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set region_net [odb::dbNet_create $block ${name}_$region_index]
      [$region_gate findITerm GCLK] connect $region_net
    }
    set sum_x 0
    set sum_y 0
    foreach leaf $region {
      lassign $leaf x y iterm
      $iterm connect $region_net
      incr sum_x $x
      incr sum_y $y
    }
    $region_gate setLocation [expr {$sum_x / [llength $region]}] [expr {$sum_y / [llength $region]}]
    $region_gate setPlacementStatus PLACED
    incr region_index
  }
  puts "cts: [$gate getName] in $region_index copies over [llength $leaves] leaves and [llength $sinks] flops"
}
detailed_placement

# the trunk, from the clock ports to the gates and the ungated flops
set trunks [list [[$block findBTerm clk] getNet] [[$block findBTerm hclk] getNet]]
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_leaf_fanout -clk_nets [lmap net $trunks {$net getName}] {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock pins
# Each macro gets a leaf driver of its own by its clock pin, fed from the
# same net as the leaf of its wrapper's flops nearest to that pin, and sized
# so that the pin sees the clock when the wrapper's flops do.
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc clock_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

dict for {name gated_net} $srams {
  set macro [$block findInst $name]
  set clock_pin [$macro findITerm clk]
  lassign [pin_centre $clock_pin] pin_x pin_y
  regsub {[./]u_macro$} [plain_name $macro] "" wrapper
  set leaves {}
  set flops {}
  foreach inst [$block getInsts] {
    set flop_name [plain_name $inst]
    if {[string match SDF* [[$inst getMaster] getName]] && [string first $wrapper $flop_name] == 0
        && [string index $flop_name [string length $wrapper]] in {. /}} {
      lappend flops [$inst findITerm CLK]
      set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
      lassign [$leaf getLocation] x y
      lappend leaves [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
    }
  }
  set leaf [lindex [lsort -integer -index 0 $leaves] 0 1]
  set parent [[$leaf findITerm A] getNet]

  set box [$macro getBBox]
  set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - [um $sram_clock_offset] : [$box xMax] + [um $sram_clock_offset]}]
  set driver [odb::dbInst_create $block [$leaf getMaster] ${wrapper}_clock_leaf]
  set net [odb::dbNet_create $block ${wrapper}_clock]
  [$driver findITerm A] connect $parent
  [$driver findITerm Y] connect $net
  $clock_pin connect $net
  $driver setLocation $x $pin_y
  $driver setPlacementStatus PLACED

  estimate_parasitics -placement
  set target 0.0
  foreach flop $flops {
    set target [expr {$target + [clock_arrival $flop]}]
  }
  set target [expr {$target / [llength $flops]}]
  set best ""
  foreach candidate $sram_clock_buffers {
    $driver swapMaster [$db findMaster $candidate]
    estimate_parasitics -placement
    set miss [expr {abs([clock_arrival $clock_pin] - $target)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $candidate $miss]
    }
  }
  $driver swapMaster [$db findMaster [lindex $best 0]]
  puts [format "cts: %s clocked by %s from the parent of %s, %.1f ps from its flops" \
    $name [lindex $best 0] [$leaf getName] [lindex $best 1]]
}
detailed_placement

# Port budgets and clock latencies follow the built tree, so the constraints
# are read again before repair.
set ::clock_tree_built 1
estimate_parasitics -placement
reread_sdc

repair_timing -setup -setup_margin 0 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $shift_hold_margin
detailed_placement
check_placement -verbose

report_cell_mix cts
write_stage cts
