set flow_root [file dirname [file normalize [info script]]]
source $flow_root/settings/platform.tcl

# Settings by stage. Those of the release are in flow/settings; a derivative
# names folders of its own in FLOW_SETTINGS, whose files of the same name are
# read after the release's, in the order given, and set only what differs.
proc source_settings {name} {
  global flow_root
  uplevel #0 [list source $flow_root/settings/$name.tcl]
  if {[info exists ::env(FLOW_SETTINGS)]} {
    foreach folder $::env(FLOW_SETTINGS) {
      set own [file join $folder $name.tcl]
      if {[file exists $own]} {
        uplevel #0 [list source $own]
      }
    }
  }
}

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "build/synth/scu.sdc"}]
set shift_sdc [expr {[info exists ::env(FLOW_SHIFT_SDC)] ? $::env(FLOW_SHIFT_SDC) : "constraints/scu_shift.sdc"}]
file mkdir $flow_dir/reports

proc load_libraries {corner_list} {
  global tech_lef cell_lefs lef_dir macro_masters
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
  if {[llength $corner_list] > 1} {
    define_corners {*}$corner_list
    foreach corner $corner_list {
      foreach lib [corner_libraries $corner] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [corner_libraries [lindex $corner_list 0]] {
      read_liberty $lib
    }
  }
}

proc set_layout_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # the platform gives M8 and M9 no resistance, which the grid analysis needs
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # the platform prices clock wires at 51 ohm/um, where the tree is on M5 and up
  set_wire_rc -clock -layer M5
}

proc read_flow_sdc {{sdc ""}} {
  global flow_sdc dont_use_cells
  read_sdc [expr {$sdc eq "" ? $flow_sdc : $sdc}]
  set_dont_use $dont_use_cells
}

proc read_stage {stage corner_list {sdc ""}} {
  global flow_dir
  load_libraries $corner_list
  read_db $flow_dir/$stage.odb
  set_layout_rc
  read_flow_sdc $sdc
}

# Extracts the routed wires and hands them to the timer by SPEF, the same
# parasitics at every corner.
proc extract_wires {name corner_list} {
  global platform_dir flow_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/$name.spef
  if {[llength $corner_list] > 1} {
    foreach corner $corner_list {
      read_spef -corner $corner $flow_dir/$name.spef
    }
  } else {
    read_spef $flow_dir/$name.spef
  }
}

# The port delays count from the clock arrival that the constraints find
# when they are read, so behind the tree they are read again once the
# parasitics are in.
proc reread_sdc {{sdc ""}} {
  read_flow_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Hold in scan shift, where both clock ports carry the shift clock and
# scan_en is timed against both, is repaired in that mode's constraints. Both
# modes' files hold the same exceptions, and shift drops the functional
# case analysis on scan_en. The functional constraints are then read again and
# setup repaired in them.
proc repair_shift_hold {margin} {
  global shift_sdc
  unset_case_analysis [get_ports scan_en]
  reread_sdc $shift_sdc
  # With scan_en held in the functional mode its nets have no slew, so a
  # derivative may repair the design rules once more with it free.
  if {[info exists ::shift_design_repair] && $::shift_design_repair} {
    repair_design
  }
  repair_timing -hold -hold_margin $margin
  reread_sdc
  repair_timing -setup -setup_margin 0 -skip_buffer_removal
}

proc write_stage {stage} {
  global flow_dir
  write_db $flow_dir/$stage.odb
  write_def $flow_dir/$stage.def
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# threshold mix and area of the logic, taps and fill left out
proc report_cell_mix {stage} {
  set counts [dict create R 0 L 0 SL 0]
  set area 0.0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *TAPCELL* [$master getName]] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    incr total
  }
  puts [format "%s: %d cells, %.0f um2, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $stage $total $area \
    [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
}

# Splits a list of {x y payload} in halves by location, across the longer
# side, until no group has more than the limit or spans more than the span
# in either direction (microns).
proc split_by_location {items limit {span 1e9}} {
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] <= 1 || ([llength $items] <= $limit && max($width, $height) <= [um $span])} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  return [concat [split_by_location [lrange $items 0 [expr {$half - 1}]] $limit $span] \
    [split_by_location [lrange $items $half end] $limit $span]]
}

# Gives each group of {x y pin} its own buffer at the group's centre and
# returns the buffers' inputs in the same form.
proc drive_groups {groups master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inputs {}
  set index 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_${index}_net]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $inputs
}

# clock port of a clock pin, traced back through buffers and gates
# scan enable tree
# The scan flops' SE pins leave the port's net for a tree of their own: each
# group of pins gets a buffer at its centre, and the buffers are grouped the
# same way until one root can drive them. Every group stays within a span,
# because repair leaves the tree alone and its long branches broke the slew
# limit, and the root by the port drives only a few buffers.
proc build_scan_enable_tree {flops {stage scan}} {
  global scan_enable_fanout scan_enable_span scan_enable_root_fanout scan_enable_buffers
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable_net [[$block findBTerm scan_en] getNet]
  set items {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$flop findITerm SE]]
  }
  set level 0
  while {[llength $items] > $scan_enable_root_fanout || $level == 0} {
    set groups [split_by_location $items $scan_enable_fanout $scan_enable_span]
    set items [drive_groups $groups [lindex $scan_enable_buffers $level] scan_enable_$level]
    puts "$stage: scan enable level $level has [llength $groups] buffers"
    incr level
  }
  # the root stands by the port, so the port's own net stays short
  set root [odb::dbInst_create $block [$db findMaster [lindex $scan_enable_buffers end]] scan_enable_root]
  set root_net [odb::dbNet_create $block scan_enable_root_net]
  [$root findITerm Y] connect $root_net
  foreach item $items {
    [lindex $item 2] connect $root_net
  }
  [$root findITerm A] connect $scan_enable_net
  set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
  $root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[[$block getCoreArea] yMin] + [um 2.0]}]
  $root setPlacementStatus PLACED
  # kept as built, since repair would merge the tree into the functional loads
  set_dont_touch [get_cells scan_enable_*]
}

# The tree is grouped by where the first placement put the flops. Where the
# timing-driven placement moves them far from it, the tree is taken down and
# grouped again from their new places.
proc regroup_scan_enable_tree {stage} {
  set block [ord::get_db_block]
  set scan_enable_net [[$block findBTerm scan_en] getNet]
  set tree {}
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
      lappend tree $inst
    } elseif {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  unset_dont_touch [get_cells scan_enable_*]
  foreach flop $flops {
    set iterm [$flop findITerm SE]
    $iterm disconnect
    $iterm connect $scan_enable_net
  }
  set nets {}
  foreach inst $tree {
    lappend nets [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  puts "$stage: [llength $tree] scan enable buffers taken down"
  build_scan_enable_tree $flops $stage
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# flops by clock port
proc flop_domains {} {
  set domains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
      error "no clock port found for [$inst getName]"
    }
    dict lappend domains $port $inst
  }
  return $domains
}

# Shares the scan chains between the clock domains in proportion to their
# flops, at least one each; the largest domain takes the lowest chain numbers.
proc chain_ranges {domains} {
  global scan_chains
  set total 0
  set sizes {}
  dict for {port flops} $domains {
    lappend sizes [list $port [llength $flops]]
    incr total [llength $flops]
  }
  set sizes [lsort -integer -decreasing -index 1 $sizes]
  set shares {}
  set others 0
  foreach entry [lrange $sizes 1 end] {
    lassign $entry port count
    set share [expr {max(1, round(double($scan_chains) * $count / $total))}]
    dict set shares $port $share
    incr others $share
  }
  set ranges {}
  set next 0
  foreach entry $sizes {
    set port [lindex $entry 0]
    set share [expr {$next == 0 ? $scan_chains - $others : [dict get $shares $port]}]
    dict set ranges $port [list $next [expr {$next + $share - 1}]]
    incr next $share
  }
  return $ranges
}
