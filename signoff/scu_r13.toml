include = ["signoff/scu.limits.toml", "signoff/scu_compact.limits.toml"]
name = "scu-r13"
design = "eco/design-1.3.json"
patience = 3

[files]
synth = "build/r13/synth/scu.v"
def = "build/r13/flow/final.def"
gds = "build/r13/flow/scu.gds"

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
from = ["u_core_link.held_counters*", "u_core_link.held_applied*", "u_core_link.held_active*"]
reason = "held copy of the counters and lane status, loaded on the synchronized request and held until the acknowledge returns"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "SEQ is served as NONSEQ, so only bit 1 of ahb_htrans is read, and no register has a bit above 23"

[[rebuilt]]
committed = "views-1.3/scu.lef"
built = "build/r13/flow/views/scu.lef"

[[rebuilt]]
committed = "views-1.3/scu_ss.lib"
built = "build/r13/flow/views/scu_ss.lib"

[[rebuilt]]
committed = "views-1.3/scu_tt.lib"
built = "build/r13/flow/views/scu_tt.lib"

[[rebuilt]]
committed = "views-1.3/scu_ff.lib"
built = "build/r13/flow/views/scu_ff.lib"

[[rebuilt]]
committed = "views-1.3/scu_pins.csv"
built = "build/r13/flow/views/scu_pins.csv"

[[rebuilt]]
committed = "views-1.3/scu_scan_chains.csv"
built = "build/r13/flow/views/scu_scan_chains.csv"
