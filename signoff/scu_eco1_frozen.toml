# written by eco/frozen.py from the layout step's list of removed cells
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "rebuffer376",
  "rebuffer6234",
  "rebuffer6235",
  "u_regs._3593_",
  "u_regs._3594_",
  "u_regs._3595_",
  "u_regs._3596_",
  "u_regs._3597_",
]
reason = "the listed cells are the gates of the old cones that drive nothing once the patch is in, and are removed; the fill cells taken out around the patch are not counted by the placement comparison and need no entry"
