include = ["signoff/scu.limits.toml", "signoff/scu_compact.limits.toml"]
name = "scu-eco2"
design = "eco/design-1.2.json"
patience = 3

[files]
synth = "build/eco2/synth/scu.v"
def = "build/eco2/flow/final.def"
gds = "build/eco2/flow/scu.gds"

[[mode]]
name = "func"
sdc = ["constraints/scu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"

[power]
workload = "test=workload,cases=cases"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hrst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flip-flops in every domain that reads it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hrst_n"]
modes = ["shift"]
reason = "in scan shift the reset pins still reach only their synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request*", "u_regs.snapshot_request*", "u_core_link.config_acknowledge*", "u_core_link.snapshot_acknowledge*"]
reason = "request and acknowledge of the four-phase handshakes, each into a two-flip-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_enable*", "u_regs.config_frame*"]
reason = "send copy of the configuration, held from request to acknowledge and loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_link.held_counters*", "u_core_link.held_tags*", "u_core_link.held_active*"]
reason = "held copy of the counters and lane status, loaded on the synchronized request and held until the acknowledge returns"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "SEQ is served as NONSEQ, so only bit 1 of ahb_htrans is read, and no register has a bit above 23"

[[rebuilt]]
committed = "views-1.2/scu.lef"
built = "build/eco2/flow/views/scu.lef"

[[rebuilt]]
committed = "views-1.2/scu_ss.lib"
built = "build/eco2/flow/views/scu_ss.lib"

[[rebuilt]]
committed = "views-1.2/scu_tt.lib"
built = "build/eco2/flow/views/scu_tt.lib"

[[rebuilt]]
committed = "views-1.2/scu_ff.lib"
built = "build/eco2/flow/views/scu_ff.lib"

[[rebuilt]]
committed = "views-1.2/scu_pins.csv"
built = "build/eco2/flow/views/scu_pins.csv"

[[rebuilt]]
committed = "views-1.2/scu_scan_chains.csv"
built = "build/eco2/flow/views/scu_scan_chains.csv"

# Metal-only change on the base's final layout: the base layers, ports, pins,
# outline and clock tree stay, and M5 to M9 with the cuts V4 to V9 are held.
[frozen]
start = "build/spares/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]

# Goals, from the bound patch and its hold estimate before the layout was
# built: 11 spares on 5 islands, 28 nets whose pins the patch changes or
# creates, the tie nets of those 5 islands, and no hold fix, since the
# estimate left every changed path at 19.6 ps or more at FF against a margin
# of 5 ps. No cell is added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 33
