kind = "block"
kit = "asap7"

# compact derivative: the outline of release 1.0 at 65% utilization in place
# of 53%, about 296.9 x 229.4 um (about 1.3:1); the other limits are those of
# scu.limits.toml, which its configuration includes as well
[[goal]]
figure = "die_area_um2"
max = 68100
