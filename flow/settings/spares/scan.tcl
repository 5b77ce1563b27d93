# spare cell islands of the release 1.2 base, derived in doc/floorplan.rst,
# section "Spare cells"
set spare_islands 1
set spare_island_width 1.674
set spare_channel_width 20.0
set spare_line_pitch 20.0
set spare_grid_pitch 20.0
set spare_search 6.0

# second islands where the changes have landed so far, and the region whose
# spare flops take hclk
set spare_double_modules {u_regs u_core_link}
set spare_hclk_module u_regs

# reach: islands fill the points that the lines and the grid leave farther
# than the limit less the margin
set spare_reach 20.0
set spare_fill_margin 2.5
