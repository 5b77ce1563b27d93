# Seam cutter (SCU)

The seam cutter is the block of a panorama camera SoC that picks, for every
row of the four overlap bands between five sensors, the column at which the
blender switches from one view to the other. Each of its four lanes takes one
co-sited pixel pair per cycle from the warper, keeps per-sub-cell background
statistics to flag moving areas, scores each column, runs a 32-position
add-compare-select per row against the previous row and the previous frame's
seam, and traces back one seam label per row to the blender. A register file
on the fabric clock (AHB-Lite) holds the configuration and the counters. The
block is implemented flat in ASAP7 at 1.0625 GHz with 16 SRAM macros.

![layout](doc/layout.png)

## Targets and results

Figures come from the RTL and scripts of commit `f39e97b`, with the layout
built by `make final gds` and judged by `signoff run signoff/scu.toml`
(run 4 of `runs/signoff-first.rst`, main figures in `runs/signoff.csv`) and
the project's own checks (`make checks`) on that layout. Figures
that rest on the SRAMs' typical-only timing views are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 941 ps at SS, 0.63 V, 100 C | setup slack +104.5 ps (SS), +228.1 ps (TT), +283.9 ps (FF) in `func`; +704.8 ps in `shift` at SS | sign-off `slack` |
| hold | at SS and FF, 8 ps uncertainty | +37.9 ps (SS), +14.6 ps (FF), both modes | sign-off `slack` |
| clock skew | at most 80 ps over flops and SRAM clock pins | 43.1 ps (SS), 31.2 ps (FF) | `make check-targets` |
| insertion delay | at most 350 ps from `clk` | 344 ps (SS), 214 ps (FF) | `make check-targets` |
| clock slew | at most 60 ps at TT | 28.8 ps | sign-off `clocks` |
| throughput | at least 3.99 pairs per cycle | 3.9996 | testbench `workload` |
| SLVT | at most 35% of cells | 2.1% | `make check-targets` |
| hold buffers | under 10% of cell area | 6.2% | `make check-targets` |
| static IR drop | 2% per rail | 1.60% (11.2 mV) | sign-off `ir` |
| utilization | 53% at the start, about 1.3:1 | 53.6% after scan, die 328.8 x 253.8 um | `make check-floorplan` |
| keep-out, pins, layers, scan | as the plan | all pass; 16 chains, none mixed | `make check-floorplan`, `make check-scan` |
| DRC, LVS, routing | clean | 0 violations, LVS 7 of 7 | sign-off `drc`, `lvs`, `routing` |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | sign-off `coverage` |
| mutants | 85% of all, 70% of control | 86.7%, 80% | sign-off `mutants` |
| cells | about 52,000 (estimate) | 72,721 logic cells after synthesis at 32 positions | sign-off `size`, runs/synth-first.rst |
| power | \- | 161.0 mW on the workload (120 mW SRAM estimates) | sign-off `power` |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
reference model, the RTL at 32 seam positions, the testbench (ten runs, all
passing on the RTL and on the synthesized and routed netlists), constraints
for both modes, synthesis, the layout from floorplan to GDS with scan, clock
tree and routing, and the hand-off views (`make views`). **RTL freeze** is
declared at commit `f182950`; the outline (die 328.752 x 253.8 um) is fixed
with it. A later RTL change needs a report, a review finding or a failing
test as its reason.

The whole sign-off run on that layout ended with **SIGNOFF PASS**: 28
checks passed in both modes at the SS, TT and FF corners, and the five others
had nothing to judge (no frozen start, no antenna rules in the kit, no
rebuilt views, no hardened blocks, no listed faults). The project's own
checks (scan shift, four-state reset, clock tree and cell mix targets,
floorplan) all pass. The design is signed off at that commit; nothing stands
in `signoff/pending`.

Open:

* The block has 72,721 logic cells against the estimate of about 52,000 in
  the statement of work, at every accepted number of seam positions
  (`runs/synth-first.rst`); the plan's size is corrected, and
  `SEAM_POSITIONS` is 32, the value nearest the estimate. The locked limits
  give a planned size of 104,000 cells, twice the statement's figure.
* The testbench runs at 32 positions only; 48 and 64 are checked only by the
  reference model's own tests.
* Four mutants of all modules and four of the control logic survive
  (`runs/mutants-reading.rst`); both bars are met.
* Every timing figure through an SRAM rests on the SRAMs' typical-only views
  and is an estimate.
* Each lane has one clock gate in the RTL; the clock tree stage copies it by
  region (132 copies), which the equivalence checks accept.
* Some review tests run shorter than the review asked, because the testbench
  has 40 s: R6 on 1 to 3 sub-cell rows instead of 7, R7 with a 150-row stall
  instead of 300, S1 with an error at row 70 instead of row 2,000
  (`doc/verification.rst`).
* The own clock check measures skew and insertion delay of the `clk` tree
  only, not of `hclk`. The insertion delay at SS leaves 6 ps to its limit.

## Building and testing

The test command, run by CI on every landing, is

    make ci

It runs the sign-off command on the sources (lock, design, testbench,
coverage and mutants), synthesis and the layout flow through placement, equivalence of the
placed netlist with the RTL, the early sign-off on the placed layout, and the
floorplan check. `make signoff` rebuilds the block from a clean checkout to
GDS, runs the whole sign-off and then the project's own checks (`make checks`:
scan shift, four-state reset, clock tree and cell mix targets, floorplan).
`make cases` regenerates the testbench's expected results from the reference
model.

The project needs the installed sign-off command `signoff` (its verdict is
the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD, KLayout,
Verilator, Yosys and Python 3 with NumPy, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`. Build products go to
`build/`, which is never committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench and simulation models of the SRAMs and the clock gate cell |
| `model/` | reference model of a lane in Python |
| `tests/cases/` | expected results of the testbench runs, with their generator |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | layout stages (floorplan to GDS) and their settings |
| `scripts/` | the project's own checks |
| `tools/` | tool-specific make includes, synthesis script and equivalence jobs |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | plan, interface, floorplan, verification, checks, design review |
| `runs/` | table of runs and records of the runs that decided something |
