# floorplan: outline derived in doc/floorplan.rst
set die_width 328.752
set die_height 253.8
set core_margin 2.16
set target_utilization 0.53
set target_aspect 1.3

# tsv keep-out, centred one third of the die width from the west edge and at
# mid-height; a derivative with another outline sets its own centre
set keepout_centre [list [expr {$die_width / 3.0}] [expr {$die_height / 2.0}]]
set keepout_size 36.0
set keepout_halo 4.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# macros
set macro_halo 2.0
set edge_clearance 14.0
# channels are measured between macro edges, the west column is what is left
set stats_channel 16.0
set labels_channel 12.0
set survivor_channel 24.0
set east_column 18.0

# taps
set tap_distance 25

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 25.6
set m8_width 1.6
set m8_pitch 21.6
set m9_width 1.6
set m9_pitch 21.6
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
