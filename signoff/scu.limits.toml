kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sram power at full access rate, for ir analysis (estimates)
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_2048x39 = 6.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 1.876
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# pixel interface, west: the warper abuts
[[timing.port]]
name = "pix*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# label interface, east: the blender sits across a channel
[[timing.port]]
name = "label*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ahb-lite, south, on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput: pairs accepted per core cycle over all four lanes
[[goal]]
figure = "bench_pairs_per_cycle"
min = 3.99

# outline fixed at RTL freeze: die 328.752 x 253.8 um (about 1.3:1, 53% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 83438
