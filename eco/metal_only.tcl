source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source_settings route

set eco_dir [file dirname [file normalize [info script]]]
set start_db $::env(ECO2_START)
set ::clock_tree_built 1

# The change is drawn on M2 to M4, with the cuts V1 to V3; pins are reached
# on M1. M5 to M9 and the cuts V4 to V9 are held.
set change_layers M2-M4

proc lookup {kind name} {
  set block [ord::get_db_block]
  set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "eco2: no $kind $name"
  }
  return $object
}

proc read_list {file} {
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return $lines
}

proc write_list {file names} {
  set handle [open $file w]
  foreach name $names {
    puts $handle $name
  }
  close $handle
}

proc set_mode {mode} {
  global shift_sdc
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    reread_sdc $shift_sdc
  } else {
    reread_sdc
  }
}

# worst hold slack at the pins of each net that exists, and the worst of all
proc net_hold {names} {
  set block [ord::get_db_block]
  set worst {1e30 none}
  set by_net {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {sta::db_to_sta_pin $iterm}]
    foreach bterm [$net getBTerms] {
      lappend pins [get_ports [$bterm getName]]
    }
    set net_worst 1e30
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $net_worst} {
        set net_worst $slack
      }
    }
    if {$net_worst < 1e30} {
      dict set by_net $name $net_worst
    }
    if {$net_worst < [lindex $worst 0]} {
      set worst [list $net_worst $name]
    }
  }
  return [list $worst $by_net]
}

# The patch moves pins from net to net. Each connection names the pin's
# present net, which must be its net in the start database, so a patch made
# for another base stops here.
proc apply_patch {file} {
  global eco_spares_used eco_new_nets eco_connections
  global cut_pins added_pins tie_nets new_nets changed_nets
  foreach name {eco_spares_used eco_new_nets eco_connections} {
    unset -nocomplain $name
  }
  source $file
  foreach name {eco_spares_used eco_new_nets eco_connections} {
    if {![info exists $name]} {
      error "eco2: $file does not set $name"
    }
  }
  set block [ord::get_db_block]

  set tie_nets {}
  foreach name $eco_spares_used {
    if {![regexp {^spare_(\d+)_} [[lookup instance $name] getName] -> island]} {
      error "eco2: $name is not a spare cell"
    }
    set tie [[lookup net spare_${island}_low] getName]
    if {$tie ni $tie_nets} {
      lappend tie_nets $tie
    }
  }

  set new_nets {}
  foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} {
      error "eco2: net $name exists already"
    }
    lappend new_nets [[odb::dbNet_create $block $name] getName]
  }

  # Spares and their ties are dont_touch. That is lifted for the edits
  # alone and set again on the same objects afterwards.
  set kept {}
  foreach object [concat [lmap name $eco_spares_used {lookup instance $name}] [lmap name $tie_nets {lookup net $name}]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }

  set cut_pins {}
  set added_pins {}
  set changed_nets $tie_nets
  set spares_seen {}
  foreach connection $eco_connections {
    lassign $connection inst_name pin_name old_name new_name
    set inst [lookup instance $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "eco2: $inst_name has no pin $pin_name"
    }
    set old [$iterm getNet]
    set present [expr {$old eq "NULL" ? "" : [$old getName]}]
    if {$present ne [expr {$old_name eq "" ? "" : [[lookup net $old_name] getName]}]} {
      error "eco2: [$inst getName]/$pin_name is on '$present', not on '$old_name'"
    }
    if {[string match spare_* [$inst getName]]} {
      if {[$inst getName] ni [lmap name $eco_spares_used {[lookup instance $name] getName}]} {
        error "eco2: [$inst getName] is used but not listed in eco_spares_used"
      }
      lappend spares_seen [$inst getName]
    }
    set net [lookup net $new_name]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend cut_pins [list $present $iterm]
      lappend changed_nets $present
    }
    $iterm connect $net
    lappend added_pins [list [$net getName] $iterm]
    lappend changed_nets [$net getName]
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
  foreach name $eco_spares_used {
    if {[[lookup instance $name] getName] ni $spares_seen} {
      error "eco2: spare $name has no connection"
    }
  }
  set changed_nets [lsort -unique $changed_nets]

  # every changed net keeps one driver
  foreach name $changed_nets {
    set net [lookup net $name]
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
    if {$drivers != 1} {
      error "eco2: net $name has $drivers drivers"
    }
    if {$loads == 0} {
      puts "eco2: net $name drives nothing"
    }
  }
  puts "eco2: [llength $eco_connections] connections, [llength $cut_pins] pins cut from their nets,\
    [llength $new_nets] nets created, [llength $eco_spares_used] spares on [llength $tie_nets] islands,\
    [llength $changed_nets] nets changed"
}

# pin shapes, for the wiring edits on DEF text
proc write_pin_shapes {handle kind net_name iterm} {
  set inst [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer box
    puts $handle "$kind $net_name $inst $pin [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

proc write_changes {file} {
  global cut_pins added_pins tie_nets new_nets changed_nets
  set handle [open $file w]
  foreach name $tie_nets {
    puts $handle "tie $name"
  }
  foreach name $new_nets {
    puts $handle "new $name"
  }
  foreach pair $cut_pins {
    lassign $pair name iterm
    puts $handle "cut $name [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    write_pin_shapes $handle cut_shape $name $iterm
  }
  foreach pair $added_pins {
    lassign $pair name iterm
    puts $handle "added $name [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
  foreach name $changed_nets {
    set net [lookup net $name]
    foreach iterm [$net getITerms] {
      write_pin_shapes $handle shape $name $iterm
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          puts $handle "shape $name PIN [$bterm getName] [[$box getTechLayer] getName]\
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  close $handle
}

set step [expr {[info exists ::env(ECO2_STEP)] ? $::env(ECO2_STEP) : ""}]

# timing at one corner
# The timing session of the release 1.1 layout script reads the start or the
# new layout, extracts it and writes the summary. Its closing exit only ends
# the sourced file here, so that the changed nets are timed on the same
# parasitics before the session ends.
if {[info exists ::env(ECO_TIMING_CORNER)]} {
  rename exit session_exit
  proc exit {args} {
    return -code return
  }
  source $eco_dir/layout.tcl
  rename exit {}
  rename session_exit exit

  set names [read_list $flow_dir/changed_nets.txt]
  set handle [open $flow_dir/reports/$stage.$corner.changed.rpt w]
  foreach mode {func shift} {
    set_mode $mode
    lassign [net_hold $names] worst by_net
    puts $handle [format "%s %s %s hold on the changed nets %.1f at %s" $stage $corner $mode {*}$worst]
    dict for {name slack} $by_net {
      puts $handle [format "%s %s %s net %s hold %.1f" $stage $corner $mode $name $slack]
    }
  }
  close $handle
  exit
}

# hold estimate
# Placement estimates of the patched netlist at the fast corner, before any
# wire is drawn. Every end of a path through a changed net that misses the
# hold margin may need a hold buffer.
if {$step eq "estimate"} {
  load_libraries fast
  read_db $start_db
  set_layout_rc
  read_flow_sdc
  set_propagated_clock [all_clocks]
  apply_patch $::env(ECO2_PATCH)
  estimate_parasitics -placement

  set handle [open $flow_dir/reports/hold_estimate.rpt w]
  set ends {}
  foreach mode {func shift} {
    set_mode $mode
    set margin [expr {$mode eq "func" ? $eco_hold_margin : $shift_hold_margin}]
    lassign [net_hold $changed_nets] worst by_net
    puts $handle [format "estimate fast %s hold on the changed nets %.1f at %s, margin %.1f" $mode {*}$worst $margin]
    dict for {name slack} $by_net {
      puts $handle [format "estimate fast %s net %s hold %.1f" $mode $name $slack]
      if {$slack >= $margin} {
        continue
      }
      set net [lookup net $name]
      set through [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        sta::db_to_sta_pin $iterm
      }]
      foreach bterm [$net getBTerms] {
        lappend through [get_ports [$bterm getName]]
      }
      foreach path [find_timing_paths -path_delay min -through $through -slack_max $margin \
          -group_path_count 1000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        puts $handle [format "estimate fast %s end %s through %s hold %.1f" $mode $end $name [get_property $path slack]]
        if {$end ni $ends} {
          lappend ends $end
        }
      }
    }
  }
  puts $handle "estimate fast [llength $ends] path ends under the hold margin"
  close $handle
  puts "eco2: hold estimate, [llength $ends] path ends through the changed nets under the margin"
  exit
}

# patch
# The connections are made in the start database and written as DEF, with
# the wiring still that of the start.
if {$step eq "patch"} {
  load_libraries slow
  read_db $start_db
  apply_patch $::env(ECO2_PATCH)
  write_def $flow_dir/patched.def
  write_changes $flow_dir/changes.txt
  write_list $flow_dir/changed_nets.txt $changed_nets
  write_list $flow_dir/spares_used.txt [lmap name $eco_spares_used {[lookup instance $name] getName}]
  exit
}

# routing of the joins, in a session of its own
# Every net is held here as special wiring, which the router never moves,
# the changed nets' own remaining wires too. A changed net keeps only the
# pins that it must join, and its remaining wiring is reached through a
# temporary port on the nearest segment, so the router draws the joins and
# nothing else. The pins left out still lie under the net's own held wires
# and the router reports them as shorts; the check of the whole layout after
# splicing is the one that counts.
if {$step eq "route"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
  read_def $flow_dir/pruned.def
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  set anchors {}
  # names keep their backslashes, so the lines are split, not read as lists
  foreach line [read_list $flow_dir/anchors.txt] {
    set words [split $line]
    set name [[lookup net [lindex $words 1]] getName]
    if {[lindex $words 0] eq "net"} {
      dict set anchors $name {}
    } else {
      dict lappend anchors $name [list [lindex $words 0] {*}[lrange $words 2 end]]
    }
  }

  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
      odb::dbWire_destroy $wire
    }
    if {![dict exists $anchors [$net getName]]} {
      $net setSpecial
      incr held
    }
  }

  set index 0
  set held_out {}
  dict for {name points} $anchors {
    set net [lookup net $name]
    set pins {}
    foreach point $points {
      if {[lindex $point 0] eq "pin"} {
        lappend pins "[lindex $point 1]/[lindex $point 2]"
      }
    }
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$pin ni $pins} {
        $iterm disconnect
        lappend held_out $pin [[$iterm getInst] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      if {"PIN/[$bterm getName]" ni $pins} {
        $bterm disconnect
      }
    }
    foreach point $points {
      lassign $point kind layer x1 y1 x2 y2
      if {$kind ne "wire"} {
        continue
      }
      set bterm [odb::dbBTerm_create $net eco2_join_$index]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
      $bpin setPlacementStatus FIRM
      incr index
    }
  }
  puts "eco2: [dict size $anchors] nets to join with $index joins onto their wires, $held nets held"

  set_routing_layers -signal $change_layers
  global_route -critical_nets_percentage 0
  detailed_route -no_timing -output_drc $flow_dir/reports/route.drc.rpt -verbose 1
  dict for {name points} $anchors {
    if {[[lookup net $name] getWire] eq "NULL"} {
      error "eco2: net $name was not routed"
    }
  }

  # markers whose every source is a joined net or one of its own pins held
  # out are expected here
  set handle [open $flow_dir/reports/route.drc.rpt]
  set markers 0
  set expected 0
  foreach line [split [read $handle] \n] {
    if {![string match "*srcs:*" $line]} {
      continue
    }
    incr markers
    set own 1
    foreach source [lrange [split [string trim $line]] 1 end] {
      lassign [split $source :] kind name
      if {($kind eq "net" && ![dict exists $anchors $name]) || ($kind ne "net" && $name ni $held_out)} {
        set own 0
      }
    }
    incr expected $own
  }
  close $handle
  puts "eco2: the router left $markers markers, $expected of them between a joined net and its own pins held out"
  write_def $flow_dir/route.def
  exit
}

# the new layout, checked as a whole
if {$step eq "final"} {
  load_libraries slow
  read_def $flow_dir/spliced.def
  set block [ord::get_db_block]

  detailed_route -check_only -output_drc $flow_dir/reports/final.drc.rpt -verbose 0
  set handle [open $flow_dir/reports/final.drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
  set faults [check_wiring -verbose]

  write_verilog -remove_cells [concat $fill_cells $tap_cell] $flow_dir/final.v
  write_stage final
  puts "eco2: $violations DRC violations, $faults wiring faults"
  if {$violations > 0 || $faults > 0} {
    error "eco2: the new layout has $violations DRC violations and $faults wiring faults"
  }
  exit
}

error "eco2: set ECO2_STEP to estimate, patch, route or final, or ECO_TIMING_STAGE and ECO_TIMING_CORNER"
