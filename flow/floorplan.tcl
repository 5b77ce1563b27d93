source [file join [file dirname [info script]] common.tcl]
source_settings floorplan
source_settings scan

load_libraries slow
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_flow_sdc

# outline
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
puts "floorplan: die $die_width x $die_height um, core $core_left $core_bottom $core_right $core_top"

# tsv keep-out
lassign $keepout_centre keepout_x keepout_y
set half [expr {$keepout_size / 2.0}]
set keepout_box [list [um [expr {$keepout_x - $half}]] [um [expr {$keepout_y - $half}]] \
  [um [expr {$keepout_x + $half}]] [um [expr {$keepout_y + $half}]]]
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout_box
}
set halo [um $keepout_halo]
lassign $keepout_box x1 y1 x2 y2
set keepout_placement [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
odb::dbBlockage_create $block {*}$keepout_placement

# macros
proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master_name match $pattern"
  }
  return [lindex $found 0]
}

# The fakeram pins sit on M4 at the west edge. The y origin is moved by less
# than one track so that the clock pin, and with it every pin, lies on an M4
# track in the chosen orientation.
proc on_pin_track {inst y orientation direction} {
  set master [$inst getMaster]
  set height [expr {[$master getHeight] / 1000.0}]
  set pin_box [[lindex [[$master findMTerm clk] getMPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set grid_y [$grid getGridY]
  set first [expr {[lindex $grid_y 0] / 1000.0}]
  set pitch [expr {([lindex $grid_y 1] - [lindex $grid_y 0]) / 1000.0}]
  if {$orientation in {MX R180}} {
    set global [expr {$y + $height - $pin_y}]
  } else {
    set global [expr {$y + $pin_y}]
  }
  set steps [expr {($global - $first) / $pitch}]
  if {$direction eq "up"} {
    set shift [expr {(ceil($steps - 1e-6) - $steps) * $pitch}]
  } else {
    set shift [expr {(floor($steps + 1e-6) - $steps) * $pitch}]
  }
  if {$orientation in {MX R180}} {
    return [expr {round(($y - $shift) * 1000) / 1000.0}]
  }
  return [expr {round(($y + $shift) * 1000) / 1000.0}]
}

proc on_site {x} {
  global core_left site_width
  return [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
}

proc place_sram {master pattern x edge orientation} {
  global core_top core_bottom macro_halo
  set inst [find_macro $master $pattern]
  set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
  if {$edge eq "north"} {
    set y [on_pin_track $inst [expr {$core_top - $height}] $orientation down]
  } else {
    set y [on_pin_track $inst $core_bottom $orientation up]
  }
  set x [on_site $x]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set halo [um $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
  return [expr {$x + [[$inst getMaster] getWidth] / 1000.0}]
}

set stats_width [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / 1000.0}]
set labels_width [expr {[[[ord::get_db] findMaster fakeram7_2048x39] getWidth] / 1000.0}]
set back_gap [expr {2 * $macro_halo}]
set macro_span [expr {6 * $stats_width + 4 * $labels_width + 2 * $stats_channel + 2 * $labels_channel \
  + $survivor_channel + 4 * $back_gap + $east_column}]
set west_column [expr {$core_right - $core_left - $macro_span}]
if {$west_column < $edge_clearance + $macro_halo} {
  error "floorplan: the macros leave a west column of $west_column um"
}

# Statistics banks, lanes 0 and 1 against the north edge and 2 and 3 against
# the south edge. Each lane's banks face each other across their channel, and
# the address and clock ends face the keep-out band.
set x [expr {$core_left + $west_column}]
foreach {north_lane south_lane} {0 2 1 3} {
  set west_x $x
  place_sram fakeram_256x128 "^u_lane${north_lane}\[./\]u_stats0\[./\]u_macro\$" $west_x north R180
  set x [place_sram fakeram_256x128 "^u_lane${south_lane}\[./\]u_stats0\[./\]u_macro\$" $west_x south MY]
  set east_x [expr {$x + $stats_channel}]
  place_sram fakeram_256x128 "^u_lane${north_lane}\[./\]u_stats1\[./\]u_macro\$" $east_x north MX
  set x [place_sram fakeram_256x128 "^u_lane${south_lane}\[./\]u_stats1\[./\]u_macro\$" $east_x south R0]
  set x [expr {$x + $back_gap}]
}
set stats_east $x

# Label memories hang from the north edge in two face-to-face pairs, clock and
# address ends south, over the band that holds the seam units.
foreach {west_lane east_lane} {0 1 2 3} {
  set x [place_sram fakeram7_2048x39 "^u_lane${west_lane}\[./\]u_labels\[./\]u_macro\$" $x north R180]
  set x [expr {$x + $labels_channel}]
  set x [place_sram fakeram7_2048x39 "^u_lane${east_lane}\[./\]u_labels\[./\]u_macro\$" $x north MX]
  set x [expr {$x + $back_gap}]
}
set labels_east $x

# Survivor memories, lanes 0 and 1 north and 2 and 3 south, each pair around
# the channel of its traceback units.
place_sram fakeram_256x128 "^u_lane0\[./\]u_survivor\[./\]u_macro\$" $x north R180
set x [place_sram fakeram_256x128 "^u_lane2\[./\]u_survivor\[./\]u_macro\$" $x south MY]
set x [expr {$x + $survivor_channel}]
place_sram fakeram_256x128 "^u_lane1\[./\]u_survivor\[./\]u_macro\$" $x north MX
set x [place_sram fakeram_256x128 "^u_lane3\[./\]u_survivor\[./\]u_macro\$" $x south R0]
puts [format "floorplan: west column %.2f um, stats to %.2f, labels to %.2f, survivors to %.2f, east column %.2f um" \
  $west_column $stats_east $labels_east $x [expr {$core_right - $x}]]

# pins
proc port_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}

proc track_grid {layer_name axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set values [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [expr {[lindex $values 0] / 1000.0}] [expr {([lindex $values 1] - [lindex $values 0]) / 1000.0}]]
}

# Spreads the pins evenly from start to end along an edge, each on a track of
# its layer; west and east pins run from north to south, south pins from west
# to east.
proc place_edge_pins {edge names start end} {
  global die_width pin_layer_horizontal pin_layer_vertical
  set layer [expr {$edge eq "south" ? $pin_layer_vertical : $pin_layer_horizontal}]
  lassign [track_grid $layer [expr {$edge eq "south" ? "x" : "y"}]] first pitch
  set count [llength $names]
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1.0) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    set along [expr {$first + round(($along - $first) / $pitch) * $pitch}]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# pixel inputs west and labels east, a quarter of the height a lane, lane 0 north
set lane_height [expr {($core_top - $core_bottom) / 4.0}]
set pin_inset 3.0
for {set lane 0} {$lane < 4} {incr lane} {
  set band_top [expr {$core_top - $lane * $lane_height - $pin_inset}]
  set band_bottom [expr {$core_top - ($lane + 1) * $lane_height + $pin_inset}]
  set pixel_pins [concat pix${lane}_valid pix${lane}_sof pix${lane}_eol \
    [port_bits pix${lane}_a*] [port_bits pix${lane}_b*] pix${lane}_ready]
  place_edge_pins west [lreverse $pixel_pins] $band_bottom $band_top
  set label_pins [concat label${lane}_valid label${lane}_sof label${lane}_eof \
    [port_bits label${lane}_seam*] label${lane}_ready]
  place_edge_pins east [lreverse $label_pins] $band_bottom $band_top
}

# South edge, west to east: chains of the largest clock domain, the other
# domains' chains, the clocks and resets at the middle, the AHB-Lite port
# under the register file, and the rest of the largest domain's chains.
set middle [expr {$die_width / 2.0}]
set chain_ranges [chain_ranges [flop_domains]]
set main_domain [lindex [dict keys $chain_ranges] 0]
lassign [dict get $chain_ranges $main_domain] first_chain last_chain
set split [expr {($first_chain + $last_chain + 1) / 2}]
set scan_west {}
set scan_middle {}
set scan_east {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set pair [list scan_in\[$chain\] scan_out\[$chain\]]
  if {$chain > $last_chain} {
    lappend scan_middle {*}$pair
  } elseif {$chain < $split} {
    lappend scan_west {*}$pair
  } else {
    lappend scan_east {*}$pair
  }
}
set ahb_pins [concat ahb_hsel [port_bits ahb_htrans*] ahb_hwrite [port_bits ahb_hsize*] \
  [port_bits ahb_haddr*] ahb_hready ahb_hreadyout ahb_hresp [port_bits ahb_hwdata*] [port_bits ahb_hrdata*]]
set middle_pins [concat $scan_middle scan_en rst_n clk hclk hrst_n]
set middle_pitch 3.0
set middle_start [expr {$middle - ([llength $middle_pins] - 3) * $middle_pitch}]
place_edge_pins south $scan_west [expr {$core_left + $pin_inset}] [expr {$stats_east - $pin_inset}]
place_edge_pins south $middle_pins $middle_start [expr {$middle + 2 * $middle_pitch}]
place_edge_pins south $ahb_pins [expr {$middle + 3 * $middle_pitch + 4.0}] [expr {$labels_east - $pin_inset}]
place_edge_pins south $scan_east [expr {$labels_east + $pin_inset}] [expr {$core_right - $pin_inset}]

# The rows are split around the keep-out's placement blockage, so that no tap
# or end cap is put inside it.
lassign $keepout_placement cut_left cut_bottom cut_right cut_top
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_bottom || [$box yMin] >= $cut_top} {
    continue
  }
  set row_name [$row getName]
  set row_site [$row getSite]
  set row_orient [$row getOrient]
  set row_x [$box xMin]
  set row_y [$box yMin]
  set pitch [$row getSpacing]
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($cut_left - $row_x) / $pitch}]
  set east_x [expr {$row_x + int(ceil(double($cut_right - $row_x) / $pitch)) * $pitch}]
  set east_sites [expr {($row_end - $east_x) / $pitch}]
  odb::dbRow_create $block ${row_name}_west $row_site $row_x $row_y $row_orient HORIZONTAL $west_sites $pitch
  odb::dbRow_create $block ${row_name}_east $row_site $east_x $row_y $row_orient HORIZONTAL $east_sites $pitch
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default cut spacing of these via arrays breaks the deck's via rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# the core's M5 straps cross the macros and take their M4 supply pins
define_pdn_grid -name srams -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# utilization with taps and with the scan flops that the next stage swaps in
set area [dict create cells 0.0 taps 0.0 macros 0.0 scan 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    dict set area macros [expr {[dict get $area macros] + $cell_area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict set area taps [expr {[dict get $area taps] + $cell_area}]
  } else {
    dict set area cells [expr {[dict get $area cells] + $cell_area}]
    if {[regexp {^DFF([HL])QN?x(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
      set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
      set growth [expr {([$twin getWidth] - [$master getWidth]) * [$master getHeight] / 1.0e6}]
      dict set area scan [expr {[dict get $area scan] + $growth}]
    }
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros] + [dict get $area scan]}]
puts [format "floorplan: core %.0f um2, cells %.0f, scan growth %.0f, taps %.0f, macros %.0f, utilization after scan %.1f%%" \
  $core_area [dict get $area cells] [dict get $area scan] [dict get $area taps] [dict get $area macros] \
  [expr {100.0 * $used / $core_area}]]

write_stage floorplan
