# scan
set scan_chains 16
set scan_enable_fanout 24
set scan_enable_span 100
set scan_enable_root_fanout 4
set scan_enable_buffers {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set scan_place_density 0.60
# the tree is grouped once, at the first placement
set scan_enable_regroup 0
# no spare cell islands
set spare_islands 0
