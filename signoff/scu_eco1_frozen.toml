# written by eco/frozen.py from the layout step's list of removed cells
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "rebuffer376",
  "rebuffer4334",
  "rebuffer4344",
  "rebuffer4345",
  "rebuffer4424",
  "rebuffer4425",
  "rebuffer4426",
  "rebuffer4441",
  "rebuffer6234",
  "rebuffer6235",
  "rebuffer6585",
  "rebuffer6603",
  "rebuffer6606",
  "rebuffer6607",
  "rebuffer8733",
  "rebuffer8896",
  "remap10955",
  "remap11021",
  "remap11022",
  "remap11653",
  "remap11654",
  "remap12528",
  "remap12529",
  "remap12581",
  "remap12582",
  "remap12583",
  "remap12584",
  "remap19667",
  "remap19671",
  "remap19672",
  "u_regs._2989_",
  "u_regs._2999_",
  "u_regs._3000_",
  "u_regs._3001_",
  "u_regs._3005_",
  "u_regs._3549_",
  "u_regs._3552_",
  "u_regs._3593_",
  "u_regs._3594_",
  "u_regs._3595_",
  "u_regs._3596_",
  "u_regs._3597_",
  "u_regs._3602_",
  "u_regs._3603_",
  "u_regs._3604_",
  "u_regs._3605_",
  "u_regs._3628_",
  "u_regs._3629_",
  "u_regs._3630_",
  "u_regs._3631_",
  "u_regs._3632_",
  "u_regs._3639_",
  "u_regs._3640_",
  "u_regs._3641_",
  "u_regs._3642_",
  "u_regs._3658_",
  "u_regs._3850_",
  "u_regs._3878_",
  "u_regs._4133_",
  "u_regs._4149_",
  "u_regs._4155_",
  "u_regs._4156_",
  "u_regs._4170_",
  "u_regs._4171_",
  "u_regs._4180_",
  "u_regs._4201_",
  "u_regs._4207_",
  "u_regs._4228_",
  "u_regs._4230_",
  "u_regs._4235_",
  "u_regs._4241_",
  "u_regs._4425_",
  "u_regs._4431_",
  "u_regs._4432_",
  "u_regs._4440_",
  "u_regs._4457_",
  "u_regs._4461_",
  "u_regs._4462_",
]
reason = "the listed cells are the gates of the old cones that drive nothing once the patch is in, and are removed; the fill cells taken out around the patch are not counted by the placement comparison and need no entry"
