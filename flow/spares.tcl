# Spare cell islands, inserted after the first global placement and before
# the chains are stitched. Sourced by the scan stage with block, db and
# scan_enable_net set; leaves the new flops in spare_flops.

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set row_pitch [um $row_height]
set site_pitch [um $site_width]

proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc inside_box {x y box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
}

# blockages by query
# Routing blockages are the macros and the keep-out's obstruction; placement
# blockages add the macro halos and the keep-out's halo.
set route_blocks {}
set place_blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set halo [$inst getHalo]
  set margins {0 0 0 0}
  if {$halo ne "NULL"} {
    set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lappend route_blocks $outline
  lappend place_blocks [list [expr {[lindex $outline 0] - [lindex $margins 0]}] [expr {[lindex $outline 1] - [lindex $margins 1]}] \
    [expr {[lindex $outline 2] + [lindex $margins 2]}] [expr {[lindex $outline 3] + [lindex $margins 3]}]]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[lsearch -exact $route_blocks $outline] < 0} {
    lappend route_blocks $outline
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend place_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "spares: [llength $route_blocks] routing and [llength $place_blocks] placement blockages"

# channels
# A gap narrower than the channel width between two routing blockages, or
# between one and the core edge, is a channel, with nothing else across it.
# Where its placeable width is left after the halos, it gets its own line of
# islands along its middle.
proc free_between {lo hi axis across_lo across_hi} {
  foreach box $::route_blocks {
    if {$axis eq "x"} {
      lassign $box b_lo b_across_lo b_hi b_across_hi
    } else {
      lassign $box b_across_lo b_lo b_across_hi b_hi
    }
    if {$b_lo < $hi && $b_hi > $lo && $b_across_lo < $across_hi && $b_across_hi > $across_lo} {
      return 0
    }
  }
  return 1
}

set channel_limit [um $spare_channel_width]
set channels {}
set edges [list [list [lindex $core_box 0] [lindex $core_box 1] [lindex $core_box 0] [lindex $core_box 3]] \
  [list [lindex $core_box 2] [lindex $core_box 1] [lindex $core_box 2] [lindex $core_box 3]] \
  [list [lindex $core_box 0] [lindex $core_box 1] [lindex $core_box 2] [lindex $core_box 1]] \
  [list [lindex $core_box 0] [lindex $core_box 3] [lindex $core_box 2] [lindex $core_box 3]]]
set sides [concat $route_blocks $edges]
foreach first $sides {
  lassign $first ax1 ay1 ax2 ay2
  foreach second $sides {
    lassign $second bx1 by1 bx2 by2
    if {$first eq $second} {
      continue
    }
    # across x: second east of first
    set low [expr {max($ay1, $by1)}]
    set high [expr {min($ay2, $by2)}]
    if {$bx1 >= $ax2 && $high > $low && $bx1 - $ax2 <= $channel_limit && $bx1 > $ax2} {
      if {[free_between $ax2 $bx1 x $low $high]} {
        lappend channels [list x $ax2 $low $bx1 $high]
      }
    }
    # across y: second north of first
    set low [expr {max($ax1, $bx1)}]
    set high [expr {min($ax2, $bx2)}]
    if {$by1 >= $ay2 && $high > $low && $by1 - $ay2 <= $channel_limit && $by1 > $ay2} {
      if {[free_between $ay2 $by1 y $low $high]} {
        lappend channels [list y $low $ay2 $high $by1]
      }
    }
  }
}

# A channel counts only where a row can hold an island across it after the
# halos. The span along it is what the placement blockages leave.
proc placeable_box {box} {
  lassign $box x1 y1 x2 y2
  foreach block $::place_blocks {
    if {![boxes_overlap $box $block]} {
      continue
    }
    lassign $block bx1 by1 bx2 by2
    # trim the sides that a blockage covers whole
    if {$bx1 <= $x1 && $bx2 >= $x2} {
      if {$by1 <= $y1} { set y1 [expr {max($y1, $by2)}] }
      if {$by2 >= $y2} { set y2 [expr {min($y2, $by1)}] }
    }
    if {$by1 <= $y1 && $by2 >= $y2} {
      if {$bx1 <= $x1} { set x1 [expr {max($x1, $bx2)}] }
      if {$bx2 >= $x2} { set x2 [expr {min($x2, $bx1)}] }
    }
  }
  return [list $x1 $y1 $x2 $y2]
}

set island_width [um $spare_island_width]
set island_height [expr {3 * $row_pitch}]
set channel_boxes {}
set line_points {}
set line_pitch [um $spare_line_pitch]
foreach channel $channels {
  lassign $channel axis x1 y1 x2 y2
  lassign [placeable_box [list $x1 $y1 $x2 $y2]] px1 py1 px2 py2
  if {$axis eq "x"} {
    set width [expr {$px2 - $px1}]
    set length [expr {$py2 - $py1}]
  } else {
    set width [expr {$py2 - $py1}]
    set length [expr {$px2 - $px1}]
  }
  if {$width < ($axis eq "x" ? $island_width : $island_height) || $length <= 0} {
    continue
  }
  lappend channel_boxes [list $x1 $y1 $x2 $y2]
  set count [expr {int(ceil(double($length) / $line_pitch))}]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {($index + 0.5) * $length / $count}]
    if {$axis eq "x"} {
      lappend line_points [list [expr {($px1 + $px2) / 2}] [expr {round($py1 + $along)}] channel]
    } else {
      lappend line_points [list [expr {round($px1 + $along)}] [expr {($py1 + $py2) / 2}] channel]
    }
  }
  puts [format "spares: channel across %s at (%.2f %.2f) (%.2f %.2f), %.1f um wide, %d islands" $axis \
    [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}] [expr {$width / 1000.0}] $count]
}

# regions of the second islands, from where the first placement put their
# modules' cells; the middle 90% of each module's cells in x and y
proc module_box {prefix} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    if {[string match "${prefix}.*" [string map {\\ ""} [$inst getName]]] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no cells of $prefix"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set last [expr {[llength $xs] - 1}]
  set low [expr {int(0.05 * $last)}]
  set high [expr {int(0.95 * $last)}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

set double_boxes {}
foreach module $spare_double_modules {
  set box [module_box $module]
  dict set double_boxes $module $box
  puts [format "spares: %s region (%.1f %.1f) (%.1f %.1f)" $module {*}[lmap value $box {expr {$value / 1000.0}}]]
}
set clock_region [dict get $double_boxes $spare_hclk_module]

# open areas: staggered grid
# Rows of islands a pitch apart, every second row shifted by half a pitch,
# leave no point of open area more than about 15 um from an island.
set grid_points {}
set grid_pitch [um $spare_grid_pitch]
lassign $core_box cx1 cy1 cx2 cy2
set grid_row 0
for {set y [expr {$cy1 + $grid_pitch / 2}]} {$y < $cy2} {incr y $grid_pitch} {
  set shift [expr {$grid_row % 2 ? $grid_pitch / 2 : 0}]
  for {set x [expr {$cx1 + $grid_pitch / 4 + $shift}]} {$x < $cx2} {incr x $grid_pitch} {
    set open 1
    foreach box [concat $place_blocks $channel_boxes] {
      if {[inside_box $x $y $box]} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend grid_points [list $x $y grid]
      foreach module $spare_double_modules {
        if {[inside_box $x $y [dict get $double_boxes $module]]} {
          lappend grid_points [list $x $y second]
          break
        }
      }
    }
  }
  incr grid_row
}

# free row space
# Every row index keeps its spans and the intervals taken by fixed cells,
# placement blockages and islands placed so far.
set row_spans {}
set row_orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $cy1) / $row_pitch}]
  dict lappend row_spans $index [list [$box xMin] [$box xMax]]
  dict set row_orients $index [$row getOrient]
}
set row_taken {}
proc take {x1 y1 x2 y2} {
  global row_taken row_pitch cy1
  set first [expr {max(0, ($y1 - $cy1) / $row_pitch)}]
  set last [expr {($y2 - 1 - $cy1) / $row_pitch}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend row_taken $index [list $x1 $x2]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach box $place_blocks {
  take {*}$box
}

proc row_free {index x1 x2} {
  global row_spans row_taken
  if {![dict exists $row_spans $index]} {
    return 0
  }
  set inside 0
  foreach span [dict get $row_spans $index] {
    if {$x1 >= [lindex $span 0] && $x2 <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $row_taken $index]} {
    foreach interval [dict get $row_taken $index] {
      if {$x1 < [lindex $interval 1] && [lindex $interval 0] < $x2} {
        return 0
      }
    }
  }
  return 1
}

# nearest free slot of three rows to a point, searched outwards in rows and sites
proc find_slot {x y} {
  global cx1 cy1 row_pitch site_pitch island_width spare_search
  set row0 [expr {int(round(double($y - $cy1) / $row_pitch)) - 1}]
  set site0 [expr {int(round(double($x - $cx1 - $island_width / 2) / $site_pitch))}]
  set reach_rows [expr {int([um $spare_search] / $row_pitch)}]
  set reach_sites [expr {int([um $spare_search] / $site_pitch)}]
  set best ""
  set best_cost 1e18
  for {set drow [expr {-$reach_rows}]} {$drow <= $reach_rows} {incr drow} {
    set row [expr {$row0 + $drow}]
    set row_cost [expr {abs($drow) * $row_pitch}]
    if {$row_cost >= $best_cost} {
      continue
    }
    for {set step 0} {$step <= $reach_sites} {incr step} {
      set cost [expr {$row_cost + $step * $site_pitch}]
      if {$cost >= $best_cost} {
        break
      }
      foreach sign [expr {$step ? "1 -1" : "1"}] {
        set left [expr {$cx1 + ($site0 + $sign * $step) * $site_pitch}]
        set right [expr {$left + $island_width}]
        if {[row_free $row $left $right] && [row_free [expr {$row + 1}] $left $right] && [row_free [expr {$row + 2}] $left $right]} {
          set best [list $left $row]
          set best_cost $cost
          break
        }
      }
    }
  }
  return $best
}

# islands
# Cells stand in three rows, each row's cells from the left edge. Every input
# but the flop's clock, scan input and scan enable is tied low.
set island_rows {
  {flop SDFHx1 tielo TIELOx1 tiehi TIEHIx1}
  {xor XOR2xp5 aoi AOI22xp5 oai OAI22xp5 inv0 INVx2 inv1 INVx2}
  {buf BUFx2 hold HB1xp67 nand0 NAND2xp5 nand1 NAND2xp5 nor0 NOR2xp33 nor1 NOR2xp33}
}
set clk_net [[$block findBTerm clk] getNet]
set hclk_net [[$block findBTerm hclk] getNet]
# One island at the free slot nearest to a point. Returns its centre, or an
# empty list where no slot is free.
proc add_island {x y kind} {
  global block db island_rows cy1 row_pitch island_width row_orients clock_region clk_net hclk_net
  global scan_enable_net spare_flops islands kind_count
  set slot [find_slot $x $y]
  if {$slot eq ""} {
    puts [format "spares: no slot near (%.2f %.2f) for a %s island" [expr {$x / 1000.0}] [expr {$y / 1000.0}] $kind]
    return {}
  }
  lassign $slot left row
  set name [format spare_%03d $islands]
  set low_net [odb::dbNet_create $block ${name}_low]
  set cells {}
  for {set level 0} {$level < 3} {incr level} {
    set index [expr {$row + $level}]
    set cell_x $left
    set cell_y [expr {$cy1 + $index * $row_pitch}]
    foreach {role master_name} [lindex $island_rows $level] {
      set master [$db findMaster ${master_name}_ASAP7_75t_R]
      set inst [odb::dbInst_create $block $master ${name}_$role]
      $inst setOrient [dict get $row_orients $index]
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      dict set cells $role $inst
    }
    take $left $cell_y [expr {$left + $island_width}] [expr {$cell_y + $row_pitch}]
  }
  [[dict get $cells tielo] findITerm L] connect $low_net
  dict for {role inst} $cells {
    if {$role in {tielo tiehi}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$role eq "flop" && $pin in {CLK SE SI}} {
        continue
      }
      $iterm connect $low_net
    }
  }
  set flop [dict get $cells flop]
  set box [$flop getBBox]
  set hclk_domain [expr {$kind ne "second" && [inside_box [$box xMin] [$box yMin] $clock_region]}]
  [$flop findITerm CLK] connect [expr {$hclk_domain ? $hclk_net : $clk_net}]
  [$flop findITerm SE] connect $scan_enable_net
  lappend spare_flops $flop
  dict incr kind_count $kind
  incr islands
  return [list [expr {$left + $island_width / 2}] [expr {$cy1 + $row * $row_pitch + 3 * $row_pitch / 2}]]
}

set spare_flops {}
set islands 0
set missed 0
set kind_count {}
set centres {}
foreach point [concat $line_points $grid_points] {
  set centre [add_island {*}$point]
  if {$centre eq ""} {
    incr missed
  } else {
    lappend centres $centre
  }
}

# gap fill
# Where the lines and the grid leave a point of a row farther than the reach
# target from every island, by a route around the macros and the keep-out on
# a grid of two rows, the farthest such point gets an island of its own,
# until none is left. The target keeps a margin below the limit for the
# spread of the cells within an island and for the grid.
set step [expr {2 * $row_pitch}]
set columns [expr {($cx2 - $cx1) / $step + 1}]
set lines [expr {($cy2 - $cy1) / $step + 1}]
set size [expr {$columns * $lines}]
set blocked [lrepeat $size 0]
set wanted [lrepeat $size 0]
for {set line 0} {$line < $lines} {incr line} {
  set y [expr {$cy1 + $line * $step + $step / 2}]
  set row_index [expr {($y - $cy1) / $row_pitch}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$cx1 + $column * $step + $step / 2}]
    set cell [expr {$line * $columns + $column}]
    foreach box $route_blocks {
      if {[inside_box $x $y $box]} {
        lset blocked $cell 1
        break
      }
    }
    if {[lindex $blocked $cell] || ![row_free $row_index $x [expr {$x + 1}]]} {
      continue
    }
    set open 1
    foreach box $place_blocks {
      if {[inside_box $x $y $box]} {
        set open 0
        break
      }
    }
    lset wanted $cell $open
  }
}
set far [expr {$size * 4}]
set distance [lrepeat $size $far]

# breadth first from the given centres, lowering distances only
proc spread {sources} {
  global distance blocked columns lines step cx1 cy1
  set queue {}
  foreach source $sources {
    lassign $source x y
    set column [expr {min($columns - 1, max(0, ($x - $cx1) / $step))}]
    set line [expr {min($lines - 1, max(0, ($y - $cy1) / $step))}]
    set cell [expr {$line * $columns + $column}]
    if {[lindex $distance $cell] > 0} {
      lset distance $cell 0
      lappend queue $cell
    }
  }
  set head 0
  while {$head < [llength $queue]} {
    set cell [lindex $queue $head]
    incr head
    set next [expr {[lindex $distance $cell] + 1}]
    set column [expr {$cell % $columns}]
    set neighbours {}
    if {$column > 0} { lappend neighbours [expr {$cell - 1}] }
    if {$column < $columns - 1} { lappend neighbours [expr {$cell + 1}] }
    if {$cell >= $columns} { lappend neighbours [expr {$cell - $columns}] }
    if {$cell < ($lines - 1) * $columns} { lappend neighbours [expr {$cell + $columns}] }
    foreach neighbour $neighbours {
      if {[lindex $blocked $neighbour] || [lindex $distance $neighbour] <= $next} {
        continue
      }
      lset distance $neighbour $next
      lappend queue $neighbour
    }
  }
}

spread $centres
set target [expr {int(floor(([um $spare_reach] - [um $spare_fill_margin]) / double($step)))}]
set filled 0
while 1 {
  set worst -1
  set worst_cell -1
  for {set cell 0} {$cell < $size} {incr cell} {
    if {[lindex $wanted $cell] && [lindex $distance $cell] > $worst} {
      set worst [lindex $distance $cell]
      set worst_cell $cell
    }
  }
  if {$worst <= $target} {
    break
  }
  set x [expr {$cx1 + ($worst_cell % $columns) * $step + $step / 2}]
  set y [expr {$cy1 + ($worst_cell / $columns) * $step + $step / 2}]
  set centre [add_island $x $y fill]
  if {$centre eq ""} {
    # no slot there: the point is left out and reported by the reach check
    lset wanted $worst_cell 0
    incr missed
    continue
  }
  spread [list $centre]
  incr filled
}
puts [format "spares: %d fill islands, farthest row point %.1f um from an island on the grid" $filled [expr {$worst * $step / 1000.0}]]

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match spare_*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spares: $islands islands ([join [lmap {kind count} $kind_count {format "%d %s" $count $kind}] ", "]), [expr {$islands * 14}] cells, $missed points without a slot"
if {$missed > 0} {
  error "spares: $missed islands found no slot"
}
