source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source_settings floorplan
source_settings scan

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "pass  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {$width / $height}]
check outline [expr {abs($width - $die_width) < 0.0005 && abs($height - $die_height) < 0.0005}] \
  [format "die %.3f x %.3f um (%.0f um2) against %.3f x %.3f um in the settings" $width $height [expr {$width * $height}] $die_width $die_height]
check aspect [expr {abs($aspect - $target_aspect) <= 0.05 && $width > $height}] \
  [format "%.3f to 1" $aspect]
set grid [$tech getManufacturingGrid]
check "die grid" [expr {[$die xMin] % $grid == 0 && [$die yMin] % $grid == 0 && [$die dx] % $grid == 0 && [$die dy] % $grid == 0}] \
  "die on the ${grid} nm manufacturing grid"
set site [lindex [$block getRows] 0]
set site_width [[$site getSite] getWidth]
set row_step [[$site getSite] getHeight]
check "core grid" [expr {[$core dx] % $site_width == 0 && [$core dy] % $row_step == 0}] \
  [format "core %.3f x %.3f um in whole sites and rows" [microns [$core dx]] [microns [$core dy]]]

# utilization: cells, taps and macros over the core, as placed
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILL|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$used / $core_area}]
set floor [expr {[info exists utilization_floor] ? $utilization_floor : 0.0}]
check utilization [expr {abs($utilization - $target_utilization) <= 0.03 && $utilization >= $floor}] \
  [format "%.1f%% against %.0f%% at the start%s" [expr {100 * $utilization}] [expr {100 * $target_utilization}] \
    [expr {$floor > 0 ? [format ", at least %.0f%%" [expr {100 * $floor}]] : ""}]]

# keep-out, where the settings put it; CHECK_KEEPOUT names another centre
lassign $keepout_centre settings_x settings_y
check "keep-out rule" [expr {abs($settings_x - $die_width / 3.0) < 0.0005 && abs($settings_y - $die_height / 2.0) < 0.0005}] \
  [format "centre (%.3f, %.3f) um in the settings, one third of the die width and half its height" $settings_x $settings_y]
if {[info exists ::env(CHECK_KEEPOUT)] && $::env(CHECK_KEEPOUT) ne ""} {
  lassign $::env(CHECK_KEEPOUT) settings_x settings_y
  puts [format "note  keep-out: checked at (%.3f, %.3f) um as CHECK_KEEPOUT asks" $settings_x $settings_y]
}
set centre_x [expr {round($settings_x * $dbu)}]
set centre_y [expr {round($settings_y * $dbu)}]
set size [expr {$keepout_size * $dbu}]
set halo [expr {$keepout_halo * $dbu}]
proc centred {box x y width} {
  return [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) <= 1 && abs(([$box yMin] + [$box yMax]) / 2.0 - $y) <= 1
    && abs([$box xMax] - [$box xMin] - $width) <= 1 && abs([$box yMax] - [$box yMin] - $width) <= 1}]
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[centred $box $centre_x $centre_y $size]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer $keepout_layers {
  if {$layer ni $blocked} {
    lappend missing $layer
  }
}
check "keep-out routing" [expr {[llength $missing] == 0}] \
  [format "%g x %g um at (%.3f, %.3f) um, blocked on [lsort -dictionary $blocked]" $keepout_size $keepout_size [microns $centre_x] [microns $centre_y]]
set placement_box ""
foreach blockage [$block getBlockages] {
  if {[centred [$blockage getBBox] $centre_x $centre_y [expr {$size + 2 * $halo}]]} {
    set placement_box [$blockage getBBox]
  }
}
check "keep-out placement" [expr {$placement_box ne ""}] "placement blockage $keepout_halo um wider on every side"
if {$placement_box ne ""} {
  set inside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > [$placement_box xMin] && [$box xMin] < [$placement_box xMax]
        && [$box yMax] > [$placement_box yMin] && [$box yMin] < [$placement_box yMax]} {
      incr inside
    }
  }
  check "keep-out empty" [expr {$inside == 0}] "$inside cells inside the placement blockage"
}

# macros
check "macro count" [expr {[llength $macros] == 16}] "[llength $macros] macros"
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_first [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_first}]
set clearance [expr {$edge_clearance * $dbu}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set orient [$macro getOrient]
  check "macro orientation" [expr {$orient in {R0 MY MX R180}}] "$name in $orient"
  set macro_halo_box [$macro getHalo]
  set halo_ok [expr {$macro_halo_box ne "NULL"}]
  if {$halo_ok} {
    foreach side [list [$macro_halo_box xMin] [$macro_halo_box yMin] [$macro_halo_box xMax] [$macro_halo_box yMax]] {
      set halo_ok [expr {$halo_ok && $side == round($macro_halo * $dbu)}]
    }
  }
  check "macro halo" $halo_ok "$name has a $macro_halo um halo"
  set x [$box xMin]
  set y [$box yMin]
  check "macro grid" [expr {$x % $grid == 0 && $y % $grid == 0 && ($x - [$core xMin]) % $site_width == 0}] \
    [format "%s at (%.3f, %.3f) um" $name [microns $x] [microns $y]]
  set edges [list [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] \
    [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]]
  set edges_ok 1
  foreach distance $edges {
    set edges_ok [expr {$edges_ok && ($distance == 0 || $distance >= $clearance)}]
  }
  check "macro edges" $edges_ok [format "%s is %s um from the west, south, east and north core edges" \
    $name [join [lmap distance $edges {format %.2f [microns $distance]}] ", "]]
  set pin_box [[$macro findITerm clk] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  check "macro pins" [expr {($pin_y - $m4_first) % $m4_pitch == 0}] "$name has its pins on M4 tracks"
}

# macros apart
set overlaps {}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      lappend overlaps "[$first getName] and [$second getName]"
    }
  }
}
check "macro overlap" [expr {[llength $overlaps] == 0}] \
  [expr {[llength $overlaps] == 0 ? "no two macros overlap" : "overlapping: [join $overlaps {, }]"}]

# pins
proc pin_place {bterm} {
  global die
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
    return [list none 0 ""]
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    return [list west [$box yMin] $layer]
  } elseif {[$box xMax] == [$die xMax]} {
    return [list east [$box yMin] $layer]
  } elseif {[$box yMin] == [$die yMin]} {
    return [list south [$box xMin] $layer]
  } elseif {[$box yMax] == [$die yMax]} {
    return [list north [$box xMin] $layer]
  }
  return [list inside 0 $layer]
}
set wrong {}
set layers {}
array set lane_bottom {}
array set lane_top {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [pin_place $bterm] edge position layer
  set expected south
  if {[regexp {^pix(\d+)_} $name -> lane]} {
    set expected west
  } elseif {[regexp {^label(\d+)_} $name -> lane]} {
    set expected east
  }
  if {$edge ne $expected} {
    lappend wrong "$name on $edge"
  }
  dict set layers $layer 1
  if {$expected ne "south"} {
    set key $expected,$lane
    if {![info exists lane_bottom($key)] || $position < $lane_bottom($key)} {
      set lane_bottom($key) $position
    }
    if {![info exists lane_top($key)] || $position > $lane_top($key)} {
      set lane_top($key) $position
    }
  }
}
check "pin sides" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "pixels west, labels east, the rest south, none north"}]
set order_ok 1
foreach edge {west east} {
  for {set lane 1} {$lane < 4} {incr lane} {
    set previous [expr {$lane - 1}]
    if {![info exists lane_bottom($edge,$previous)] || ![info exists lane_top($edge,$lane)]
        || $lane_top($edge,$lane) >= $lane_bottom($edge,$previous)} {
      set order_ok 0
    }
  }
}
check "lane order" $order_ok "each lane's pins lie wholly south of the lane before it, lane 0 northmost"
set pin_layers [lsort [dict keys $layers]]
check "pin layers" [expr {[lsearch -not -inline -all -regexp $pin_layers {^M[2-7]$}] eq ""}] "pins on $pin_layers"

# routing layers: the flow's settings, and the signal wires of a routed DEF
set high_wires 0
set def [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    break
  } elseif {$in_nets && [regexp {(ROUTED|NEW) (M1|M8|M9) (TAPER )?\([^)]*\) (\(|RECT)} $line]} {
    incr high_wires
  }
}
close $def
check "routing layers" [expr {$signal_layers eq "M2-M7" && $clock_layers in {M2-M7 M3-M7 M4-M7 M5-M7} && $high_wires == 0}] \
  "signals on $signal_layers, clocks on $clock_layers, $high_wires signal wire pieces on M1, M8 or M9"

# scan chains, traced from each scan_in port through SI pins to its scan_out
# the next cell along a chain: an SI pin or the scan_out port, through the
# buffers and inverter pairs that repair may have put in
proc chain_step {net scan_out depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $scan_out} {
      return end
    }
  }
  if {$depth < 16} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        set found [chain_step [[$inst getFirstOutput] getNet] $scan_out [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched [expr {$scan_flops > 0}]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    set stitched 0
    break
  }
}
if {!$stitched} {
  puts "note  scan: chains not stitched yet, not checked"
} else {
  set on_chains 0
  set domains {}
  set chain_faults {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set clocks {}
    set length 0
    set last ""
    while {1} {
      set next [chain_step $net scan_out\[$chain\] 0]
      if {$next eq "" || $length > $scan_flops} {
        lappend chain_faults "chain $chain broken after $length cells"
        break
      }
      if {$next eq "end"} {
        break
      }
      dict set clocks [clock_port [$next findITerm CLK]] 1
      set last $next
      incr length
      set net [[$next findITerm QN] getNet]
    }
    incr on_chains $length
    if {[dict size $clocks] != 1} {
      lappend chain_faults "chain $chain mixes [dict keys $clocks]"
    }
    if {$last ne "" && [regexp {(^|[./])meta(\\?\[\d+\\?\])?(\$|$)} [$last getName]]} {
      lappend chain_faults "chain $chain ends on [$last getName]"
    }
    dict lappend domains [lindex [dict keys $clocks] 0] $length
  }
  check "scan chains" [expr {[llength $chain_faults] == 0 && $on_chains == $scan_flops}] \
    [expr {[llength $chain_faults] ? [join $chain_faults ", "] : "$scan_chains chains over all $scan_flops scan flops, none mixed"}]
  set shares {}
  dict for {clock lengths} $domains {
    set flops [tcl::mathop::+ {*}$lengths]
    set ideal [expr {double($scan_chains) * $flops / $on_chains}]
    lappend shares [expr {abs([llength $lengths] - $ideal) < 1.0}]
    puts [format "      %s: %d flops in %d chains" $clock $flops [llength $lengths]]
  }
  check "chain shares" [expr {0 ni $shares}] "chains shared between the domains by flop count"
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
