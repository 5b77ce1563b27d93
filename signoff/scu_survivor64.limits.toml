kind = "block"
kit = "asap7"

# survivor memory derivative: each lane's survivor memory is a 256x64 macro,
# 2 bits for each of the 32 seam positions; the other limits are those of
# scu.limits.toml, which its configuration includes as well

# no figure is given for the 256x64 macro: taken as the 256x128 at the same
# depth and access rate, which overstates a macro of half the width
[power]
macro_mw.fakeram_256x64 = 4.0

# outline at 65% utilization after scan with the 64-bit survivor macros and
# the spare islands, about 288.0 x 221.4 um (about 1.3:1)
[[goal]]
figure = "die_area_um2"
max = 64200
