source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source_settings route

set start_db $::env(ECO_START)
set ::clock_tree_built 1

proc read_mode {mode} {
  global shift_sdc
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    reread_sdc $shift_sdc
  } else {
    reread_sdc
  }
}

# timing at one corner
# Each corner is timed in a session of its own, as the flow's reports and
# sign-off do, before the change on the start database and after it on the
# new one.
if {[info exists ::env(ECO_TIMING_CORNER)]} {
  set corner $::env(ECO_TIMING_CORNER)
  set stage $::env(ECO_TIMING_STAGE)
  load_libraries $corner
  read_db [expr {$stage eq "before" ? $start_db : "$flow_dir/final.odb"}]
  set_layout_rc
  read_flow_sdc
  set_propagated_clock [all_clocks]
  extract_wires reports/$stage.$corner $corner
  reread_sdc

  set summary [open $flow_dir/reports/$stage.$corner.timing.rpt w]
  set paths $flow_dir/reports/$stage.$corner.ports.rpt
  puts $summary "$stage $corner func setup [format %.1f [worst_slack -max]] tns [format %.1f [total_negative_slack -max]] hold [format %.1f [worst_slack -min]]"
  file delete $paths
  set worst_setup {1e30 none}
  set worst_hold {1e30 none}
  foreach port [lsort -dictionary [lmap port [get_ports ahb_*] {get_full_name $port}]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set setup [get_property $object slack_max]
    set hold [get_property $object slack_min]
    puts $summary [format "%s %s port %s %s setup %.1f hold %.1f" $stage $corner $port $direction $setup $hold]
    if {$setup < [lindex $worst_setup 0]} {
      set worst_setup [list $setup $port]
    }
    if {$hold < [lindex $worst_hold 0]} {
      set worst_hold [list $hold $port]
    }
    report_checks $side $object -path_delay max -format full >> $paths
    report_checks $side $object -path_delay min -format full >> $paths
  }
  puts $summary [format "%s %s ahb_ ports setup %.1f at %s hold %.1f at %s" $stage $corner \
    {*}$worst_setup {*}$worst_hold]
  read_mode shift
  puts $summary "$stage $corner shift setup [format %.1f [worst_slack -max]] tns [format %.1f [total_negative_slack -max]] hold [format %.1f [worst_slack -min]]"
  close $summary
  exit
}

set patch_file $::env(ECO_PATCH)
set step_start [clock milliseconds]
proc step_done {name} {
  global step_start
  puts [format "eco: %s took %.1f s" $name [expr {([clock milliseconds] - $step_start) / 1000.0}]]
  set step_start [clock milliseconds]
}

load_libraries $corners
read_db $start_db
set_layout_rc
read_flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set row_pitch [um $row_height]

# start placement
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# hold before the change, as the repair below sees it
extract_wires reports/before $corners
foreach mode {shift func} {
  read_mode $mode
  set hold_before($mode) [worst_slack -min]
}
puts [format "eco: before, hold slack %.1f ps in func, %.1f ps in shift" $hold_before(func) $hold_before(shift)]
step_done "reading and timing the start"

# fill by row, for the windows opened around new cells
set fill_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
foreach y [dict keys $fill_rows] {
  dict set fill_rows $y [lsort -integer -index 0 [dict get $fill_rows $y]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set removed_fill {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The start of a new cell is the centroid of the pins that it joins, or of
# the starts already found for other new cells there, on the nearest row and
# site: the drivers of its input nets and the loads of its output net, so
# that a net with many loads does not pull a cell that only reads it.
proc initial_places {insts} {
  global rows row_pitch
  set places {}
  set left $insts
  while {[llength $left] > 0} {
    set waiting {}
    foreach inst $left {
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
          set owner [$other getInst]
          if {$owner eq $inst} {
            continue
          }
          # an input pin joins the net's driver, an output pin the loads
          if {!$output && ![$other isOutputSignal]} {
            continue
          }
          if {[dict exists $places [$owner getName]]} {
            lappend points [dict get $places [$owner getName]]
          } elseif {[lsearch -exact $insts $owner] < 0} {
            lappend points [pin_centre [$other getBBox]]
          }
        }
        foreach bterm [$net getBTerms] {
          if {$output == ([$bterm getIoType] eq "OUTPUT")} {
            lappend points [pin_centre [$bterm getBBox]]
          }
        }
      }
      if {[llength $points] == 0} {
        lappend waiting $inst
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      set x [expr {$sum_x / [llength $points]}]
      set y [expr {$sum_y / [llength $points]}]
      set width [[$inst getMaster] getWidth]
      set best {}
      foreach row $rows {
        lassign $row row_y x1 x2 orient site
        if {$x2 - $x1 < $width} {
          continue
        }
        set dy [expr {abs($row_y + $row_pitch / 2 - $y)}]
        set dx [expr {$x < $x1 ? $x1 - $x : ($x + $width > $x2 ? $x + $width - $x2 : 0)}]
        if {$best eq "" || $dx + $dy < [lindex $best 0]} {
          set sx [expr {$x1 + round(double(min(max($x, $x1), $x2 - $width) - $x1) / $site) * $site}]
          set best [list [expr {$dx + $dy}] $sx $row_y $orient]
        }
      }
      lassign $best distance x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      dict set places [$inst getName] [list $x $y]
    }
    if {[llength $waiting] == [llength $left]} {
      error "eco: no placed pin on the nets of [join [lmap inst $waiting {$inst getName}] {, }]"
    }
    set left $waiting
  }
  return $places
}

# fill cells in the rows from y1 to y2 that reach into x1 to x2
proc fill_in {x1 y1 x2 y2} {
  global fill_rows removed_fill
  set found {}
  dict for {y cells} $fill_rows {
    if {$y < $y1 || $y > $y2} {
      continue
    }
    foreach cell $cells {
      lassign $cell cx1 cx2 name
      if {$cx2 > $x1 && $cx1 < $x2 && [lsearch -exact $removed_fill $name] < 0} {
        lappend found [list $y {*}$cell]
      }
    }
  }
  return $found
}

# longest run of abutting cells in one row
proc longest_run {cells} {
  set longest 0
  set last_y ""
  set last_x ""
  set run 0
  foreach cell [lsort -integer -index 1 [lsort -integer -index 0 $cells]] {
    lassign $cell y x1 x2
    if {$y eq $last_y && $x1 == $last_x} {
      incr run [expr {$x2 - $x1}]
    } else {
      set run [expr {$x2 - $x1}]
    }
    set longest [expr {max($longest, $run)}]
    set last_y $y
    set last_x $x2
  }
  return $longest
}

# Around each new cell, fill is taken out of a window that grows by a
# micron and a row at a time until it holds twice the width of the new cells
# that start in it, and a run as wide as the widest of them.
proc open_windows {insts places} {
  global block row_pitch removed_fill
  set removed 0
  foreach inst $insts {
    lassign [dict get $places [$inst getName]] x y
    set width [[$inst getMaster] getWidth]
    set margin [um 1.0]
    set spread 1
    for {set step 0} {1} {incr step} {
      if {$step > 40} {
        error "eco: no room for [$inst getName] within [expr {$margin / 1000.0}] um"
      }
      set x1 [expr {$x - $margin}]
      set x2 [expr {$x + $width + $margin}]
      set y1 [expr {$y - $spread * $row_pitch}]
      set y2 [expr {$y + $spread * $row_pitch}]
      set need 0
      set widest 0
      foreach other $insts {
        lassign [dict get $places [$other getName]] ox oy
        if {$ox >= $x1 && $ox < $x2 && $oy >= $y1 && $oy <= $y2} {
          set other_width [[$other getMaster] getWidth]
          incr need [expr {2 * $other_width}]
          set widest [expr {max($widest, $other_width)}]
        }
      }
      set cells [fill_in $x1 $y1 $x2 $y2]
      set free 0
      foreach cell $cells {
        incr free [expr {[lindex $cell 2] - [lindex $cell 1]}]
      }
      if {$free >= $need && [longest_run $cells] >= $widest} {
        break
      }
      incr margin [um 1.0]
      if {$step % 2} {
        incr spread
      }
    }
    foreach cell $cells {
      set name [lindex $cell 3]
      odb::dbInst_destroy [find_inst $name]
      lappend removed_fill $name
      incr removed
    }
  }
  return $removed
}

# Only the new cells may move: every other cell is locked while they are
# legalized, and must be where it started afterwards.
proc check_start_places {} {
  global block start removed_fill removed_cells
  set moved 0
  dict for {name place} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      if {$name ni $removed_fill && $name ni $removed_cells} {
        puts "eco: $name is gone"
        incr moved
      }
      continue
    }
    if {[list [$inst getLocation] [$inst getOrient]] ne $place} {
      puts "eco: [$inst getName] moved from $place to [$inst getLocation] [$inst getOrient]"
      incr moved
    }
  }
  if {$moved > 0} {
    error "eco: $moved start cells moved or gone"
  }
}

proc place_new_cells {insts} {
  global block
  set places [initial_places $insts]
  set removed [open_windows $insts $places]
  set statuses {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $insts $inst] < 0} {
      dict set statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  check_start_places
  set farthest 0
  foreach inst $insts {
    lassign [dict get $places [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set farthest [expr {max($farthest, abs($placed_x - $x) + abs($placed_y - $y))}]
  }
  puts [format "eco: placed %d cells in room of %d fill cells, %.2f um at most from their starts" \
    [llength $insts] $removed [expr {$farthest / 1000.0}]]
}

proc destroy_wires {names} {
  global block
  foreach name $names {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched. Those nets lose their wires too and the route is
# run again.
proc route_changed {names} {
  global block flow_dir
  destroy_wires $names
  global_route -end_incremental
  set rerouted $names
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $flow_dir/reports/eco.drc.rpt -verbose 1} message]} {
      break
    }
    set stuck {}
    if {[string match *DRT-1231* $message]} {
      foreach word [regexp -all -inline {[^\s,;:()'"]+} $message] {
        if {[$block findNet $word] ne "NULL" && $word ni $rerouted} {
          lappend stuck $word
        }
      }
    }
    if {$attempt > 2 || [llength $stuck] == 0} {
      error $message
    }
    puts "eco: no pin access on [join $stuck {, }], routed again"
    global_route -start_incremental
    destroy_wires $stuck
    global_route -end_incremental
    lappend rerouted {*}$stuck
  }
  if {[check_wiring] > 0} {
    error "eco: check_wiring found faults"
  }
  return $rerouted
}

proc pin_slack {pin property} {
  set slack [get_property $pin $property]
  return [expr {[string is double -strict $slack] ? $slack : 1e30}]
}

# worst hold slack of the paths through the changed nets
proc changed_hold {names} {
  global block
  set worst 1e30
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set worst [expr {min($worst, [pin_slack [sta::db_to_sta_pin $iterm] slack_min])}]
    }
    foreach bterm [$net getBTerms] {
      set worst [expr {min($worst, [pin_slack [get_ports [$bterm getName]] slack_min])}]
    }
  }
  return $worst
}

proc write_list {file names} {
  set handle [open $file w]
  foreach name $names {
    puts $handle $name
  }
  close $handle
}

# patch
foreach name {eco_new_nets eco_new_cells eco_connections eco_port_connections eco_removed_cells} {
  unset -nocomplain $name
}
source $patch_file
foreach name {eco_new_nets eco_new_cells eco_connections eco_port_connections eco_removed_cells} {
  if {![info exists $name]} {
    error "eco: $patch_file does not set $name"
  }
}

# The routing session starts before the edits, so that it follows every net
# whose pins they change.
global_route -start_incremental

set new_nets {}
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
  lappend new_nets $name
}
set new_cells {}
foreach cell $eco_new_cells {
  lassign $cell name master_name
  if {[$block findInst $name] ne "NULL"} {
    error "eco: instance $name exists already"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name for $name"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}

set changed {}
foreach connection $eco_connections {
  lassign $connection inst_name pin_name net_name
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin_name"
  }
  set net [find_net $net_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq [$net getName]} {
      continue
    }
    dict set changed [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed [$net getName] $net
}
foreach connection $eco_port_connections {
  lassign $connection port_name net_name
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "eco: no port $port_name"
  }
  set net [find_net $net_name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] $old
    $bterm disconnect
  }
  $bterm connect $net
  dict set changed [$net getName] $net
}

# dead gates
# A dead gate may still drive other dead gates of the list, so all are
# checked before any is removed.
set dead {}
foreach name $eco_removed_cells {
  dict set dead [[find_inst $name] getName] [find_inst $name]
}
set removed_cells {}
dict for {name inst} $dead {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {![dict exists $dead [[$other getInst] getName]]} {
          error "eco: $name still drives [[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        error "eco: $name still drives a port"
      }
    }
    dict set changed [$net getName] $net
  }
  lappend removed_cells $name
}
dict for {name inst} $dead {
  odb::dbInst_destroy $inst
}

# nets left with no pins go, every other changed net needs one driver
set deleted_nets {}
dict for {name net} $changed {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers + $loads == 0} {
    if {$name in $new_nets} {
      error "eco: new net $name has no pins"
    }
    odb::dbNet_destroy $net
    dict unset changed $name
    lappend deleted_nets $name
  } elseif {$drivers != 1} {
    error "eco: net $name has $drivers drivers"
  } elseif {$loads == 0} {
    puts "eco: net $name drives nothing"
  }
}
foreach name $new_nets {
  if {![dict exists $changed $name]} {
    error "eco: new net $name has no pins"
  }
}

# A port keeps a net of its own name, or the netlist writer renames that
# net and the parasitics no longer match it, so a moved port's new net and
# its old one trade names.
foreach connection $eco_port_connections {
  set bterm [$block findBTerm [lindex $connection 0]]
  set net [$bterm getNet]
  set old [$block findNet [$bterm getName]]
  if {$old eq "NULL"} {
    $net rename [$bterm getName]
  } elseif {$old ne $net} {
    set name [$net getName]
    $net rename eco_port_swap
    $old rename $name
    $net rename [$bterm getName]
  }
}
set changed [dict create {*}[concat {*}[lmap net [dict values $changed] {list [$net getName] $net}]]]
puts "eco: [llength $new_cells] cells and [llength $new_nets] nets added, [llength $removed_cells] cells and [llength $deleted_nets] nets removed, [dict size $changed] nets changed"
step_done "patch"

# placement
if {[llength $new_cells] > 0} {
  place_new_cells $new_cells
  global_connect
}
step_done "placement"

# design rules of the new cells
# The copied cells keep the sizes that synthesis gave them before there were
# wires, so slew and load are repaired on them alone, on placement estimates
# with a margin for the extraction, every start cell held. Resized cells and
# new buffers are legalized again before the one routing pass.
set eco_slew_margin 15
estimate_parasitics -placement
set_dont_touch [get_cells *]
foreach inst $new_cells {
  unset_dont_touch [get_cells [$inst getName]]
}
set masters_before [lmap inst $new_cells {[$inst getMaster] getName}]
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
unset_dont_touch [get_cells *]
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
set rule_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
    lappend rule_cells $inst
  }
}
set moved_cells $rule_cells
foreach inst $new_cells master $masters_before {
  if {[[$inst getMaster] getName] ne $master} {
    lappend moved_cells $inst
  }
}
if {[llength $moved_cells] > 0} {
  place_new_cells $moved_cells
  global_connect
}
foreach inst $rule_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
set patch_count [llength $new_cells]
set new_cells [concat $new_cells $rule_cells]
puts [format "eco: design rules, %d new cells resized and %d buffers added" \
  [expr {[llength $moved_cells] - [llength $rule_cells]}] [llength $rule_cells]]
step_done "design rules"

# routing of the changed nets
set rerouted [route_changed [dict keys $changed]]
step_done "routing"

extract_wires reports/after $corners

# hold on the changed paths
# Only ends that miss the margin are repaired, and no cell of the start is
# sized, so the repair stays on the changed paths. Where the start already
# missed the margin, the target is the start's own slack.
set hold_cells {}
foreach mode {func shift} {
  read_mode $mode
  set margin [expr {$mode eq "func" ? $eco_hold_margin : $shift_hold_margin}]
  set target [expr {min($margin, $hold_before($mode))}]
  set hold_after($mode) [changed_hold $rerouted]
  puts [format "eco: after, hold slack on the changed paths %.1f ps in %s, target %.1f ps" $hold_after($mode) $mode $target]
  if {$hold_after($mode) >= $target} {
    continue
  }
  if {[llength $hold_cells] == 0} {
    global_route -start_incremental
  }
  set_dont_touch [get_cells *]
  repair_timing -hold -hold_margin $target -hold_missed_only
  unset_dont_touch [get_cells *]
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && [lsearch -exact $new_cells $inst] < 0 && [lsearch -exact $hold_cells $inst] < 0} {
      lappend hold_cells $inst
    }
  }
}
read_mode func
if {[llength $hold_cells] > 0} {
  place_new_cells $hold_cells
  global_connect
  set hold_nets {}
  foreach inst $hold_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend hold_nets [$net getName]
      }
    }
  }
  lappend rerouted {*}[route_changed [lsort -unique $hold_nets]]
  extract_wires reports/after $corners
  foreach mode {func shift} {
    read_mode $mode
    set hold_after($mode) [changed_hold $rerouted]
  }
  read_mode func
}
set rerouted [lsort -unique $rerouted]
puts [format "eco: %d hold cells added, hold slack on the changed paths %.1f ps in func, %.1f ps in shift" \
  [llength $hold_cells] $hold_after(func) $hold_after(shift)]
step_done "hold"

# fill again, only in the gaps
filler_placement -prefix ECO_FILLER_ $fill_cells
set added_fill {}
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    lappend added_fill [$inst getName]
  }
}
global_connect
check_placement -verbose
check_start_places
drt::check_drc -output_file $flow_dir/reports/eco.check_drc.rpt -marker_name DRC
set violations [[$block findMarkerCategory DRC] getMarkerCount]
step_done "fill and checks"

set added_cells [concat [lmap inst $new_cells {$inst getName}] [lmap inst $hold_cells {$inst getName}]]
write_list $flow_dir/added_cells.txt $added_cells
write_list $flow_dir/removed_cells.txt $removed_cells
write_list $flow_dir/removed_fill.txt $removed_fill
write_list $flow_dir/added_fill.txt $added_fill
write_list $flow_dir/rerouted_nets.txt $rerouted
write_verilog -remove_cells [concat $fill_cells $tap_cell] $flow_dir/final.v
write_stage final
step_done "writing"

puts [format "eco: %d cells added (%d of the patch, %d for design rules, %d for hold), %d cells removed, %d fill cells removed and %d added, %d nets rerouted, %d DRC violations" \
  [llength $added_cells] $patch_count [llength $rule_cells] [llength $hold_cells] [llength $removed_cells] \
  [llength $removed_fill] [llength $added_fill] [llength $rerouted] $violations]
