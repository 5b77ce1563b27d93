source [file join [file dirname [file normalize [info script]]] .. flow settings platform.tcl]

set def_file [expr {[info exists ::env(REACH_DEF)] ? $::env(REACH_DEF) : "build/spares/flow/final.def"}]
set limit [expr {[info exists ::env(REACH_LIMIT)] ? $::env(REACH_LIMIT) : "20.0"}]
set pitch [expr {[info exists ::env(REACH_GRID)] ? $::env(REACH_GRID) : "0.54"}]
set channel_width 30.0
set report_file [file join [file dirname $def_file] reports spares_reach.rpt]
set lines {}

proc say {line} {
  global lines
  puts $line
  lappend lines $line
}

proc finish {status verdict} {
  global lines report_file
  say "spares-reach: $verdict"
  if {[file isdirectory [file dirname [file dirname $report_file]]]} {
    file mkdir [file dirname $report_file]
    set out [open $report_file w]
    puts $out [join $lines \n]
    close $out
  }
  exit $status
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# boxes as {xmin ymin xmax ymax} in database units
proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the grid cell holding a point, counted with the border of blocked cells
proc cell_at {x y} {
  global origin_x origin_y grid columns rows
  set column [expr {min(max(($x - $origin_x) / $grid, 0), $columns - 3)}]
  set row [expr {min(max(($y - $origin_y) / $grid, 0), $rows - 3)}]
  return [expr {($row + 1) * $columns + $column + 1}]
}

proc cell_place {cell} {
  global origin_x origin_y grid columns
  set x [expr {$origin_x + ($cell % $columns - 1 + 0.5) * $grid}]
  set y [expr {$origin_y + ($cell / $columns - 1 + 0.5) * $grid}]
  return [format "(%.2f, %.2f)" [microns $x] [microns $y]]
}

# breadth-first search from all sources at once over the free cells (-1);
# blocked cells and the border hold -2, cells that no source reaches stay -1
proc spread {state sources} {
  global columns
  foreach cell $sources {
    lset state $cell 0
  }
  set frontier $sources
  set step 0
  while {[llength $frontier]} {
    incr step
    set next {}
    foreach cell $frontier {
      foreach neighbour [list [expr {$cell - 1}] [expr {$cell + 1}] [expr {$cell - $columns}] [expr {$cell + $columns}]] {
        if {[lindex $state $neighbour] == -1} {
          lset state $neighbour $step
          lappend next $neighbour
        }
      }
    }
    set frontier $next
  }
  return $state
}

# the nearest obstacle edge on each side of a point, along one axis
proc gap_at {x y axis obstacles} {
  global core
  lassign [box_of $core] low_x low_y high_x high_y
  if {$axis eq "x"} {
    lassign [list $x $y $low_x $high_x 0 1] position across low high index other
  } else {
    lassign [list $y $x $low_y $high_y 1 0] position across low high index other
  }
  set low_kind edge
  set high_kind edge
  foreach {kind box} $obstacles {
    if {$across < [lindex $box $other] || $across > [lindex $box [expr {$other + 2}]]} {
      continue
    }
    set near [lindex $box [expr {$index + 2}]]
    set far [lindex $box $index]
    if {$near <= $position && $near > $low} {
      set low $near
      set low_kind $kind
    }
    if {$far >= $position && $far < $high} {
      set high $far
      set high_kind $kind
    }
  }
  return [list [microns [expr {$high - $low}]] $low_kind $high_kind]
}

if {![string is double -strict $limit] || $limit <= 0 || ![string is double -strict $pitch] || $pitch <= 0} {
  finish 1 "FAIL REACH_LIMIT ($limit) and REACH_GRID ($pitch) must be positive numbers"
}
if {![file readable $def_file]} {
  finish 1 "FAIL no layout at $def_file"
}

if {[catch {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
  read_def $def_file
} message]} {
  finish 1 "FAIL $def_file does not read: $message"
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
say "layout $def_file"

# islands and cell counts; the totals leave out taps, end caps, fill and
# decap (TAPCELL*, FILL*, DECAP*) and count macros apart
set total_cells 0
set total_area 0.0
set spare_area 0.0
set macros {}
set strays {}
array set island_roles {}
array set island_cells {}
array set kind_cells {}
array set kind_roles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[regexp {^(TAPCELL|FILL|DECAP)} $master_name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr total_cells
  set total_area [expr {$total_area + $area}]
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(\d+)_([a-z]+[0-9]*)$} $name -> island role]} {
    lappend strays $name
    continue
  }
  lappend island_roles($island) $role
  lappend island_cells($island) $inst
  lappend kind_cells($master_name) $inst
  dict set kind_roles($master_name) $role 1
  set spare_area [expr {$spare_area + $area}]
}
set islands [lsort -dictionary [array names island_roles]]
set spare_cells 0
foreach island $islands {
  incr spare_cells [llength $island_roles($island)]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
say [format "islands %d, spare cells %d of %d cells (%.2f%%), %.1f of %.1f um2 of cell area (%.2f%%, %.3f%% of the core)" \
  [llength $islands] $spare_cells $total_cells [expr {$total_cells ? 100.0 * $spare_cells / $total_cells : 0.0}] \
  $spare_area $total_area [expr {$total_area > 0 ? 100.0 * $spare_area / $total_area : 0.0}] [expr {100.0 * $spare_area / $core_area}]]
say "cells counted: every standard cell but TAPCELL*, FILL* and DECAP*; [llength $macros] macros apart"
foreach kind [lsort [array names kind_cells]] {
  say [format "  %-22s %5d  %s" $kind [llength $kind_cells($kind)] [join [lsort -dictionary [dict keys $kind_roles($kind)]] ", "]]
}
if {[llength $strays]} {
  say "[llength $strays] spare_ cells outside the island naming, not counted: [join [lrange $strays 0 4] {, }]"
}
if {[llength $islands] == 0} {
  finish 1 "FAIL no spare islands (cells spare_<island>_<role>) in $def_file"
}

# islands whose roles differ from the most common set
array set role_sets {}
foreach island $islands {
  lappend role_sets([lsort $island_roles($island)]) $island
}
set common ""
foreach set_of_roles [array names role_sets] {
  if {$common eq "" || [llength $role_sets($set_of_roles)] > [llength $role_sets($common)]} {
    set common $set_of_roles
  }
}
set odd {}
foreach set_of_roles [array names role_sets] {
  if {$set_of_roles ne $common} {
    lappend odd {*}$role_sets($set_of_roles)
  }
}
say "roles per island: [llength $common] in [llength $role_sets($common)] islands[expr {[llength $odd] ? ", other sets in [join [lsort -dictionary $odd] { }]" : ""}]"

# obstacles: macro outlines and halos, the hard placement blockages, and
# the routing obstructions that cover M1 to M4 together
set reach_layers {M1 M2 M3 M4}
set route_blocks {}
set row_blocks {}
set region_obstacles {}
foreach macro $macros {
  set box [box_of [$macro getBBox]]
  lappend route_blocks $box
  lappend region_obstacles macro $box
  set halo [$macro getHalo]
  if {$halo ne "NULL"} {
    lassign $box x0 y0 x1 y1
    set box [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
  }
  lappend row_blocks $box
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [box_of [$blockage getBBox]]
    lappend row_blocks $box
    lappend region_obstacles keepout $box
  }
}
set layer_sets {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in $reach_layers} {
    dict set layer_sets [box_of $box] [$layer getName] 1
  }
}
set obstructions 0
dict for {box layers} $layer_sets {
  if {[dict size $layers] == [llength $reach_layers]} {
    lappend route_blocks $box
    incr obstructions
  }
}

# region of each island: a channel is narrower than channel_width between
# macros or a macro and the core edge; the keep-out's placement blockage on
# either side makes a row piece beside the keep-out
set regions {channel 0 keepout 0 open 0}
foreach island $islands {
  set x 0.0
  set y 0.0
  set members $island_cells($island)
  foreach inst $members {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $members]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $members]}]
  }
  set island_centre($island) [list $x $y]
  lassign [gap_at $x $y x $region_obstacles] across west east
  lassign [gap_at $x $y y $region_obstacles] along south north
  if {$across < $channel_width && "keepout" in [list $west $east]} {
    dict incr regions keepout
  } elseif {($across < $channel_width && "macro" in [list $west $east])
      || ($along < $channel_width && "macro" in [list $south $north])} {
    dict incr regions channel
  } else {
    dict incr regions open
  }
}
say [format "islands by region: %d in macro channels, %d beside the keep-out, %d in open areas (channel: under %.0f um between macros or a macro and the core edge)" \
  [dict get $regions channel] [dict get $regions keepout] [dict get $regions open] $channel_width]

# REACH_CUT: a copy without the islands of the narrowest macro channel that
# holds any, for the negative run
if {[info exists ::env(REACH_CUT)] && $::env(REACH_CUT) ne ""} {
  set best ""
  foreach first $macros {
    lassign [box_of [$first getBBox]] ax0 ay0 ax1 ay1
    foreach second $macros {
      lassign [box_of [$second getBBox]] bx0 by0 bx1 by1
      set channels [list \
        [list [expr {$bx0 - $ax1}] $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]] \
        [list [expr {$by0 - $ay1}] [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]]
      foreach channel $channels {
        lassign $channel width x0 y0 x1 y1
        if {$width <= 0 || [microns $width] >= $channel_width || $x1 <= $x0 || $y1 <= $y0} {
          continue
        }
        set clear 1
        foreach {kind box} $region_obstacles {
          lassign $box ox0 oy0 ox1 oy1
          if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
            set clear 0
          }
        }
        set inside {}
        foreach island $islands {
          lassign $island_centre($island) x y
          if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            lappend inside $island
          }
        }
        if {$clear && [llength $inside] && ($best eq "" || $width < [lindex $best 0])} {
          set best [list $width [$first getName] [$second getName] $x0 $y0 $x1 $y1 $inside]
        }
      }
    }
  }
  if {$best eq ""} {
    finish 1 "FAIL no macro channel holds an island, nothing to cut"
  }
  lassign $best width first second x0 y0 x1 y1 inside
  set removed 0
  foreach island $inside {
    foreach inst $island_cells($island) {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  write_def $::env(REACH_CUT)
  puts [format "negative: %d islands (%d cells) removed from the %.2f um channel between %s and %s, x %.2f to %.2f um, y %.2f to %.2f um: %s" \
    [llength $inside] $removed [microns $width] $first $second [microns $x0] [microns $x1] [microns $y0] [microns $y1] [join $inside " "]]
  puts [format "negative: channel box %.3f %.3f %.3f %.3f" [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
  puts "negative: copy written to $::env(REACH_CUT)"
  exit 0
}

# routing grid with a border of blocked cells
set grid [expr {round($pitch * $dbu)}]
set origin_x [$die xMin]
set origin_y [$die yMin]
set columns [expr {([$die dx] + $grid - 1) / $grid + 2}]
set rows [expr {([$die dy] + $grid - 1) / $grid + 2}]
set free [lrepeat [expr {$columns * $rows}] -1]
for {set column 0} {$column < $columns} {incr column} {
  lset free $column -2
  lset free [expr {($rows - 1) * $columns + $column}] -2
}
for {set row 0} {$row < $rows} {incr row} {
  lset free [expr {$row * $columns}] -2
  lset free [expr {$row * $columns + $columns - 1}] -2
}

# a cell is blocked when its centre lies in a routing blockage
foreach box $route_blocks {
  lassign $box x0 y0 x1 y1
  set first_column [expr {max(0, int(ceil(($x0 - $origin_x) / double($grid) - 0.5)))}]
  set last_column [expr {min($columns - 3, int(ceil(($x1 - $origin_x) / double($grid) - 0.5)) - 1)}]
  set first_row [expr {max(0, int(ceil(($y0 - $origin_y) / double($grid) - 0.5)))}]
  set last_row [expr {min($rows - 3, int(ceil(($y1 - $origin_y) / double($grid) - 0.5)) - 1)}]
  for {set row $first_row} {$row <= $last_row} {incr row} {
    for {set column $first_column} {$column <= $last_column} {incr column} {
      lset free [expr {($row + 1) * $columns + $column + 1}] -2
    }
  }
}

# row segments: rows less macros with their halos and the placement
# blockages, taken cell by cell along the row's centre line
array set marked {}
foreach row [$block getRows] {
  lassign [box_of [$row getBBox]] x0 y0 x1 y1
  set pieces [list [list $x0 $x1]]
  foreach box $row_blocks {
    lassign $box bx0 by0 bx1 by1
    if {$by0 >= $y1 || $by1 <= $y0} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece start end
      if {$bx0 > $start} {
        lappend kept [list $start [expr {min($end, $bx0)}]]
      }
      if {$bx1 < $end} {
        lappend kept [list [expr {max($start, $bx1)}] $end]
      }
    }
    set pieces [lmap piece $kept {expr {[lindex $piece 1] > [lindex $piece 0] ? $piece : [continue]}}]
  }
  set y [expr {($y0 + $y1) / 2}]
  foreach piece $pieces {
    lassign $piece start end
    set first [cell_at $start $y]
    set last [cell_at [expr {$end - 1}] $y]
    for {set cell $first} {$cell <= $last} {incr cell} {
      set marked($cell) 1
    }
  }
}
set targets {}
set covered 0
foreach cell [array names marked] {
  if {[lindex $free $cell] == -1} {
    lappend targets $cell
  } else {
    incr covered
  }
}
if {[llength $targets] == 0} {
  finish 1 "FAIL no standard-cell row segment found"
}
say [format "grid %.3f um over the die, %d x %d cells; a cell is blocked when its centre lies in one of %d macros or %d obstructions on all of %s" \
  [microns $grid] [expr {$columns - 2}] [expr {$rows - 2}] [llength $macros] $obstructions [join $reach_layers ", "]]
say [format "reach: steps between 4-neighbour cell centres times %.3f um, from each of %d grid cells under row segments to the cell of the nearest spare of a kind; halos are crossed" \
  [microns $grid] [llength $targets]]
if {$covered} {
  say "$covered grid cells of row segments have their centre in a routing blockage and are not measured"
}

# REACH_FOCUS: a box (x0 y0 x1 y1 in um) whose own worst reach is shown
set focus {}
if {[info exists ::env(REACH_FOCUS)] && $::env(REACH_FOCUS) ne ""} {
  set focus_box $::env(REACH_FOCUS)
  if {[llength $focus_box] != 4 || [lsearch -not -inline [lmap value $focus_box {string is double -strict $value}] 1] ne ""} {
    finish 1 "FAIL REACH_FOCUS ($focus_box) is not a box x0 y0 x1 y1"
  }
  lassign [lmap value $focus_box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  foreach cell $targets {
    set x [expr {$origin_x + ($cell % $columns - 0.5) * $grid}]
    set y [expr {$origin_y + ($cell / $columns - 0.5) * $grid}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      lappend focus $cell
    }
  }
  if {[llength $focus] == 0} {
    finish 1 "FAIL no row segment in REACH_FOCUS ($focus_box)"
  }
}
set focus_worst 0
set focus_cell ""

# reach per kind
set step_length [microns $grid]
set allowed [expr {int(floor($limit / $step_length + 1e-9))}]
set failing {}
array set over {}
foreach kind [lsort [array names kind_cells]] {
  set sources {}
  foreach inst $kind_cells($kind) {
    set box [$inst getBBox]
    lappend sources [cell_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set distance [spread $free $sources]
  set worst -1
  set worst_cell ""
  set unreached 0
  set beyond 0
  foreach cell $targets {
    set steps [lindex $distance $cell]
    if {$steps < 0} {
      incr unreached
      set over($cell) -1
      set worst_cell $cell
      continue
    }
    if {$steps > $allowed} {
      incr beyond
      if {![info exists over($cell)] || ($over($cell) >= 0 && $steps > $over($cell))} {
        set over($cell) $steps
      }
    }
    if {$steps > $worst && $unreached == 0} {
      set worst $steps
      set worst_cell $cell
    }
  }
  foreach cell $focus {
    set steps [lindex $distance $cell]
    if {$focus_worst >= 0 && ($steps < 0 || $steps > $focus_worst)} {
      set focus_worst $steps
      set focus_cell $cell
    }
  }
  set roles [join [lsort -dictionary [dict keys $kind_roles($kind)]] ","]
  if {$unreached} {
    say [format "%-22s %-12s FAIL  %d row cells reached by none, one at %s" $kind $roles $unreached [cell_place $worst_cell]]
    lappend failing $kind
    continue
  }
  set reach [expr {$worst * $step_length}]
  set verdict [expr {$worst <= $allowed ? "pass" : "FAIL"}]
  say [format "%-22s %-12s %-4s  worst %6.2f um at %s, %d row cells over %s um" $kind $roles $verdict $reach [cell_place $worst_cell] $beyond $limit]
  if {$verdict eq "FAIL"} {
    lappend failing $kind
  }
}

if {[llength $focus]} {
  say [format "focus x %.2f to %.2f um, y %.2f to %.2f um: worst %s at %s of %d row cells, %s" \
    {*}[lmap index {0 2 1 3} {lindex $focus_box $index}] \
    [expr {$focus_worst < 0 ? "unreached" : [format "%.2f um" [expr {$focus_worst * $step_length}]]}] \
    [cell_place $focus_cell] [llength $focus] [expr {$focus_worst >= 0 && $focus_worst <= $allowed ? "pass" : "FAIL"}]]
}

# areas over the limit for any kind, as groups of touching row cells
set areas {}
foreach seed [array names over] {
  if {![info exists over($seed)]} {
    continue
  }
  set members {}
  set frontier [list $seed]
  set steps_max $over($seed)
  unset over($seed)
  while {[llength $frontier]} {
    set cell [lindex $frontier end]
    set frontier [lreplace $frontier end end]
    lappend members $cell
    foreach offset [list -1 1 -$columns $columns [expr {-$columns - 1}] [expr {-$columns + 1}] [expr {$columns - 1}] [expr {$columns + 1}]] {
      set neighbour [expr {$cell + $offset}]
      if {[info exists over($neighbour)]} {
        if {$steps_max >= 0 && ($over($neighbour) < 0 || $over($neighbour) > $steps_max)} {
          set steps_max $over($neighbour)
        }
        unset over($neighbour)
        lappend frontier $neighbour
      }
    }
  }
  set member_columns [lmap cell $members {expr {$cell % $columns}}]
  set member_rows [lmap cell $members {expr {$cell / $columns}}]
  set low_column [tcl::mathfunc::min {*}$member_columns]
  set high_column [tcl::mathfunc::max {*}$member_columns]
  set low_row [tcl::mathfunc::min {*}$member_rows]
  set high_row [tcl::mathfunc::max {*}$member_rows]
  lappend areas [list [llength $members] $steps_max $low_column $high_column $low_row $high_row]
}
if {[llength $areas]} {
  say "areas over $limit um (row cells, worst reach of any kind):"
  foreach area [lrange [lsort -integer -decreasing -index 0 $areas] 0 9] {
    lassign $area count steps_max low_column high_column low_row high_row
    say [format "  x %.2f to %.2f um, y %.2f to %.2f um: %d row cells, %s" \
      [microns [expr {$origin_x + ($low_column - 1) * $grid}]] [microns [expr {$origin_x + $high_column * $grid}]] \
      [microns [expr {$origin_y + ($low_row - 1) * $grid}]] [microns [expr {$origin_y + $high_row * $grid}]] \
      $count [expr {$steps_max < 0 ? "unreached" : [format "%.2f um" [expr {$steps_max * $step_length}]]}]]
  }
  if {[llength $areas] > 10} {
    say "  and [expr {[llength $areas] - 10}] smaller areas"
  }
}

if {[llength $failing]} {
  finish 1 "FAIL reach above $limit um for [llength $failing] of [array size kind_cells] kinds"
}
finish 0 pass
