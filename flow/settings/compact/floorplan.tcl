# floorplan of the compact derivative (release 1.1c), read after the
# release's settings; the outline and the channel budget are derived in
# doc/floorplan.rst, section "Compact derivative"
set die_width 298.08
set die_height 227.88
set target_utilization 0.65
set utilization_floor 0.65

# tsv keep-out, one third of the new die width from the west edge and at
# mid-height
set keepout_centre {99.36 113.94}

# channels between macro edges, halos included
set stats_channel 15.0
set labels_channel 8.0
set survivor_channel 12.0
set east_column 14.1

# power grid: each rail keeps the strap count of release 1.0 on M8 and M9,
# and the M7 straps that link the lower and the upper grid are 1.5 times as
# dense
set m7_pitch 17.28
set m8_pitch 19.44
set m9_pitch 19.44
