# The timing-driven placement of the denser outline moved flops up to 190 um
# from the groups of the first placement, and those leaves broke the slew
# limit, so the tree is grouped again after it.
set scan_enable_regroup 1
