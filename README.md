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

![layout of release 1.3](doc/layout-1.3.png)

## Release

**Release 1.3 is commit `fb2fcc5`, signed off.** It mends STATUS.APPLIED: bit
*k* now reads 1 only for a lane that has taken a `sof` since the
configuration last sent arrived in the core, after any number of commits and
after either reset (in 1.2 it also read 1 for a lane 16 commits behind, and
for lanes with no `sof` after a reset), and ID reads 0x04200103. Each lane
keeps one applied flag, which the held copy and the snapshot carry to the
register file in place of the 4-bit commit numbers (`doc/plan.rst`, Release
1.3). The RTL and bench changes are `eco/rtl-1.3.patch`,
`eco/tb-1.3.patch` and `eco/tb-1.3b.patch`, applied after the 1.1 and 1.2
patches (`make r13-sources`). Since the mend removes flip-flops and adds others in every
lane, it is a new layout, not a spare-cell change: the patched RTL is
synthesized with the 1.0 settings and taken from floorplan to GDS with the
settings, outline, floorplan, power grid and spare islands of the 1.2 base
(`make r13-build`, `flow/r13.mk`, configuration `signoff/scu_r13.toml`, views
in `views-1.3/`, picture `doc/layout-1.3.png`, record `runs/r13-1.3.rst`).
Ports, pins and pin order are those of 1.2. From a fresh clone of
`fb2fcc5` with an empty build folder and HOME, `make signoff
SIGNOFF_ARGS=--release` ran for 1 h 57 min 29 s and ended with `make
signoff: PASS`: it rebuilt the layout with its final DEF equal to the
release build (SHA-256 `d3bcb364...`, the layout of commit `96195c5`), saw
that comparison fail on a changed copy, gave **SIGNOFF PASS scu-r13: 30
passed** with the release bars (its figures equal to the recorded rows of
sign-off run 1, 17 of 17), and passed every own check on that layout: scan
shift through all 16 chains, four-state reset, clock and cell-mix targets,
floorplan (and its negative run), the reach of the 138 islands (worst
18.36 um against 20 um), the SRAM path table and the long regression on the
1.3 RTL. Memory in use on the machine peaked at 19,114 MiB (`free -m` every
20 s) and the largest process at 10,248,508 KiB. The 1.3 bench fails on the
1.2 RTL in six runs besides the ID (`doc/verification.rst`, Release 1.3). The engineering-change scripts and patches of
1.1 and 1.2 that this layout does not need (`eco/patch.py`,
`eco/spares_patch.py`, the layout changes and their make includes), and the
builds of 1.0, 1.1c and the 1.2 base, stay in the tree outside the build and
CI; they run at commit `8ed4496`.

| target | specification | 1.2 base (sign-off run 1 of `runs/spares-1.2.rst`) | 1.3 (release run of `fb2fcc5`, layout of `96195c5`) |
|---|---|---|---|
| die, utilization | at most 68,100 um2; 65% at the start | 67,926 um2, 65.0% after scan, 68.0% final | 67,926 um2, 64.9% after scan, 67.9% final |
| spare cells | reach at most 20 um in M1 to M4 | 138 islands, reach at most 18.4 um | 138 islands, reach at most 18.4 um |
| registers | \- | 19,244 and 138 spare | 19,196 and 138 spare |
| setup, `func` (SS / TT / FF) | 941 ps at SS | +38.6 / +213.1 / +279.5 ps | +53.4 / +185.7 / +252.7 ps |
| setup, `shift` | 10 ns shift clock | +709.7 / +790.3 / +831.9 ps | +695.6 / +782.5 / +827.9 ps |
| hold, both modes | at SS and FF | +39.2 / +22.9 / +13.4 ps | +39.0 / +24.0 / +13.9 ps |
| `clk` skew, insertion (worst of SS and FF) | at most 80 ps, 350 ps | 44.8, 287.4 ps | 41.6, 277.0 ps |
| `hclk` skew, insertion | at most 80 ps, 350 ps | 4.1, 114.1 ps | 4.0, 101.3 ps |
| static IR, VDD / VSS | 2% per rail | 1.36% / 1.41% | 1.28% / 1.33% |
| SLVT, hold buffers | at most 35%, under 10% | 4.2%, 5.8% | 3.2%, 5.5% |
| SRAM paths | \- | setup +313.1 ps (SS), hold +17.3 ps (FF) | setup +340.0 ps, hold +18.7 ps |
| DRC, LVS | clean | 0, clean | 0, clean (0 shorts, 0 of 94,809 nets open) |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | \- | 100% lines, 99.6% branches; 30 of 30 (2 equivalent) and 19 of 20 |
| power | \- | 162.2 mW | 161.9 mW |

**Release 1.2 is commit `8ed4496`, signed off.** Release 1.2 gives the compact derivative a base with 138 islands of spare cells
(`make spares-build`, settings in `flow/settings/spares`, configuration
`signoff/scu_spares.toml`, views in `views-1.2-base/`, picture
`doc/layout-1.2-base.png`, record `runs/spares-1.2.rst`), and then makes a
metal-only change on that base with 11 of those spares alone: a write to any
of the 18 read-only registers gets the two-cycle ERROR response and changes
nothing, and ID reads 0x04200102 (`eco/rtl-1.2.patch`, `eco/tb-1.2.patch`,
`make eco2-build`, configuration `signoff/scu_eco2.toml`, views in
`views-1.2/`, picture `doc/layout-1.2.png`, record `runs/eco-1.2.rst`).
Only M1 to M4 and the cuts V1 to V3 change; sign-off's `frozen` check found
every base layer, M5 to M9, V4 to V9, the ports, pins, outline and clock
tree as in the base, with 0 cells added, removed, resized or moved and 33
nets rerouted against goals of 0 and 33 set before the layout was built.
The base's sign-off (`--record`, commit `a8317e2`'s layout, DEF SHA-256
`61683aaa...`) ended **SIGNOFF PASS scu-spares: 29 passed**, and that of
the change (`--record`, the layout of commit `8780480`) ended **SIGNOFF PASS scu-eco2: 30 passed** (frozen, goals, equivalence with the resynthesized 1.2 netlist, DRC, LVS and 30 of 30 mutants caught among them).
Every own check passed on both layouts (scan shift through all 16 chains
with the 138 spare flip-flops, four-state reset, clock and cell-mix targets,
floorplan, reach of the islands at most 18.4 um against 20 um), as did the
SRAM path tables. From a fresh clone of `8ed4496` with an empty build
folder and HOME, `make signoff SIGNOFF_ARGS=--release` ran for 4 h 44 min 35 s and
ended with `make signoff: PASS`: it rebuilt releases 1.0, 1.1 and 1.1c and
the base with their final DEFs equal to their release builds (the base's
SHA-256 `61683aaa...`), built the change on the base (final DEF SHA-256
`dd438d91...`, the layout of the change's first sign-off run), and gave
**SIGNOFF PASS** for `scu` (30 passed), `scu-eco1` (31 passed),
`scu-compact` (30 passed), `scu-spares` (30 passed) and `scu-eco2` (31
passed), each with its figures equal to its recorded rows; every own check
on the five layouts, the reach report, the five SRAM path tables and the
long regressions on the RTL of 1.0, 1.1 and 1.2 passed. The five sign-off
runs went two side by side; memory in use on the machine peaked at 39,135 MiB
(`free -m`, sampled every 20 s), and the largest single process at
13,620,224 KiB (maximum resident set size)
(`runs/eco-1.2.rst`, release run). The figures below are from the recorded
runs, which the release run's `record` checks compared. The commits after
`8ed4496` change no input of the 1.2 layouts or of their sign-off; from
`03ae076` on, `make signoff` and CI build release 1.3 instead.

![layout of release 1.2, used spares marked](doc/layout-1.2.png)

| target | specification | 1.1c (release run of `2531fe3`) | 1.2 base (sign-off run 1 of `runs/spares-1.2.rst`, layout of `a8317e2`) | 1.2 (sign-off run 1 of `runs/eco-1.2.rst`, layout of `8780480`) |
|---|---|---|---|---|
| die, utilization | at most 68,100 um2; 65% at the start | 67,926 um2, 65.0% after scan, 67.7% final | same die, 68.0% final | same layout, metal only |
| spare cells | reach at most 20 um in M1 to M4 | \- | 138 islands, 1,932 cells (2.1% of cells, 1.2% of cell area), reach at most 18.4 um | 11 used (3 INV, 1 NAND2, 2 NOR2, 1 AOI22, 4 OAI22) on 5 islands |
| setup, `func` | 941 ps at SS | +43.4 / +188.0 / +261.4 ps | +38.6 / +213.1 / +279.5 ps | +38.6 / +213.0 / +279.8 ps |
| setup, `shift` | 10 ns shift clock | +693.2 / +780.6 / +827.2 ps | +709.7 / +790.3 / +831.9 ps | +709.7 / +790.3 / +831.9 ps |
| hold, both modes | at SS and FF | +38.7 / +23.2 / +13.8 ps | +39.2 / +22.9 / +13.4 ps | +39.2 / +22.9 / +13.4 ps |
| `clk` skew, insertion (SS; FF) | at most 80 ps, 350 ps | 43.2, 280.7 ps; 33.5, 187.0 ps | 44.8, 287.4 ps; 31.7, 192.4 ps | 44.8, 287.4 ps; 31.7, 192.4 ps |
| `hclk` skew, insertion (SS; FF) | at most 80 ps, 350 ps | 2.6, 93.9 ps; 3.8, 61.1 ps | 4.0, 114.1 ps; 4.1, 75.3 ps | 4.0, 114.1 ps; 4.0, 75.3 ps |
| static IR, VDD / VSS | 2% per rail | 1.28% / 1.38% | 1.36% / 1.41% | 1.36% / 1.41% |
| SLVT, hold buffers | at most 35%, under 10% | 3.7%, 5.4% | 4.2%, 5.8% | 4.2%, 5.8% |
| SRAM paths | \- | setup +311.3 ps (SS), hold +19.4 ps (FF) | setup +313.1 ps, hold +17.3 ps | setup +313.1 ps, hold +17.3 ps |
| DRC, LVS | clean | 0, clean | 0, clean | 0, clean |
| frozen | metal-only change | \- | \- | 0 cells added, removed, resized, moved; 33 nets rerouted (goal 33) |
| power | \- | 161.5 mW | 162.2 mW | 162.2 mW |

**Release 1.1c is commit `2531fe3`, signed off.** It is the logic of
release 1.1 on a compact outline for a second SoC: the patched RTL
synthesized with the 1.0 settings and taken through the whole flow from
floorplan to GDS on a die of 298.08 x 227.88 um (67,926 um2, 65.0% after
scan, against 83,437 um2 and 53%), with the same ports, clocks, modes,
budgets and ID value (0x04200101). The stage scripts are shared, and the
derivative differs in `flow/settings/compact` and its build folder (`make
compact-build`, sign-off configuration `signoff/scu_compact.toml`, views in
`views-1.1c/`, picture `doc/layout-1.1c.png`, record
`runs/compact-1.1c.rst`). Its release run (`make signoff
SIGNOFF_ARGS=--release` from a fresh clone of `2531fe3` with an empty build
folder and HOME, 2 h 52 min, peak memory in use 37.4 GB) rebuilt release
1.0, the 1.1 change and the derivative, found the 1.0 and 1.1 final DEFs
equal to their release builds and the derivative's equal to the layout of
`efa6da3` (SHA-256 `10b0b559...`), and gave **SIGNOFF PASS** for `scu`
(30 passed), `scu-eco1` (31 passed) and `scu-compact` (30 passed, its
figures equal to the recorded rows); every own check, the three SRAM path
tables and the long regression on the patched RTL passed (`make signoff:
PASS`). The figures below are from the derivative's sign-off (run 3, the
rows that the release run compared) and the own checks on sign-off's
extraction of its layout. The commits after `2531fe3` add the measurement of
the access logic's distance from the SRAM pins (`make macro-access`) and
records; they change no input of the layouts or of sign-off.

![layout of release 1.1c](doc/layout-1.1c.png)

| target | specification | 1.1 (release run of `2aa6c07`) | 1.1c (release run of `2531fe3`, layout of `efa6da3`) |
|---|---|---|---|
| die | 1.1c at most 68,100 um2, all at most 83,438 um2 | 328.752 x 253.8 um, 83,437 um2 | 298.08 x 227.88 um, 67,926 um2 |
| utilization | 53% (1.0, 1.1), 65% (1.1c) at the start | 55.0% final | 65.0% after scan, 67.7% final |
| setup, `func` | 941 ps at SS | +70.9 / +218.8 / +278.8 ps (SS / TT / FF) | +43.4 / +188.0 / +261.4 ps |
| setup, `shift` | 10 ns shift clock | +703.2 / +788.4 / +831.0 ps | +693.2 / +780.6 / +827.2 ps |
| hold, both modes | at SS and FF, 8 ps uncertainty | +41.0 / +24.6 / +13.1 ps | +38.7 / +23.2 / +13.8 ps |
| `clk` skew, insertion | at most 80 ps, 350 ps | 34.2 ps, 275.9 ps | 43.2 ps, 280.7 ps |
| `hclk` skew, insertion | at most 80 ps, 350 ps | 3.9 ps, 115.0 ps | 3.8 ps, 93.9 ps |
| static IR, VDD / VSS | 2% per rail | 1.61% / 1.75% | 1.28% / 1.38% |
| SLVT, hold buffers | at most 35% of cells, under 10% of cell area | 3.5%, 5.5% | 3.7%, 5.4% |
| SRAM paths | \- | setup at least +351.2 ps (SS), hold at least +19.2 ps (FF) | setup at least +311.3 ps (SS), hold at least +19.4 ps (FF) |
| DRC, LVS | clean | 0, 7 of 7 | 0, 7 of 7 |
| cell area | \- | 13,715.6 um2 | 13,701 um2 |
| power | \- | 161.4 mW on the workload at TT | 161.5 mW |

**Release 1.1 is commit `2aa6c07`, signed off.** It adds the read-only ID
register at 0x020 (`doc/interface.rst`) as an engineering change on the
routed 1.0 database: patches in `eco/` applied to copies of `rtl/` and
`tb/`, a logic patch of 12 cells that keeps the old logic at eight nets
behind one gate each where existing nets allow it and removes 8 gates, the
layout change `make eco-build`, the sign-off configuration
`signoff/scu_eco1.toml` with its goals, views in `views-1.1/` and the
picture `doc/layout-1.1.png` (`runs/eco-1.1.rst`). From a fresh clone of
`2aa6c07` with an empty `build/` and `HOME`, `make signoff
SIGNOFF_ARGS=--release` ran for 5,810 s and ended with `make signoff: PASS`:
it rebuilt 1.0 byte for byte and gave **SIGNOFF PASS** for `scu` (30
passed) and **SIGNOFF PASS** for `scu-eco1` (31 passed: frozen, goals, DRC,
LVS, equivalence, timing, electrical, power, IR, bench, gate-level
simulation, coverage, mutants and record among them), and every own check
passed on both layouts, as did the SRAM path table and the long regression
on the patched RTL. Sign-off counted 14 cells added, 8 removed, none moved
or resized and 56 nets rerouted, against goals of 20, 8, 0 and 80 set from
the patch before its layout was built. 1.1 setup slack equals 1.0's within
0.1 ps; its hold slack at FF is 13.1 ps against 14.4 ps, on the patched
`ahb_hready` path (`runs/eco-1.1.rst`, release run). The first patch of the
change (75 cells copied, 78 removed) missed its goal on rerouted nets and
is recorded there as well. Later commits change documents and records, and
one local name in `eco/patch.py`, whose patch is byte for byte the same.

![layout of release 1.1, patch cells marked](doc/layout-1.1.png)

**Release 1.0 is commit `70ef1bd`.** From a fresh clone of it with an empty
`build/` and an empty `HOME`, `make signoff SIGNOFF_ARGS=--release` rebuilt
the block from synthesis to GDS, the layout picture and the hand-off views,
and ended with **SIGNOFF PASS** (`scu: 30 passed; not applicable: frozen,
antenna, levels, faults`, release bars applied, nothing open), every own
check passing and the long regression passing, in 4,519 s (sign-off run 7 of
`runs/signoff-closure.rst`). Its picture is below. Later
commits change only documents and records.

![layout of release 1.0](doc/layout.png)

## Targets and results

Figures come from the release run (sign-off run 7 of
`runs/signoff-closure.rst`, with `make signoff` from a fresh clone of
`70ef1bd`, run flow-8 of `runs/runs.rst`) and the project's own checks in
it; run 6 on the same DEF (commit `686d5dd`) recorded the same figures in
`runs/signoff.csv`. Figures that rest on the SRAMs' typical-only timing
views are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 941 ps at SS, 0.63 V, 100 C | setup slack +70.9 ps (SS), +218.9 ps (TT), +278.9 ps (FF) in `func`; +703.2 ps (SS) in `shift` | sign-off `slack` |
| hold | at SS and FF, 8 ps uncertainty | +41.0 ps (SS), +25.2 ps (TT), +14.4 ps (FF), both modes | sign-off `slack` |
| clock skew | at most 80 ps over flops and SRAM clock pins | `clk` 34.2 ps (SS), 21.3 ps (FF); `hclk` 3.0 ps (SS), 3.8 ps (FF) | `make check-targets` on sign-off's extraction |
| insertion delay | at most 350 ps (the plan aims at 320 ps) | `clk` 275.9 ps (SS), 181.3 ps (FF); `hclk` 115.0 ps (SS), 72.6 ps (FF) | `make check-targets` on sign-off's extraction |
| clock slew | at most 60 ps at TT | 25.9 ps | sign-off `clocks` |
| port skew | sign-off's bound, 47.05 ps for `clk` | 12.3 ps (`clk`, func, SS) | sign-off `clocks` |
| throughput | at least 3.99 pairs per cycle | 3.9996 | testbench `workload` |
| label latency | at most 100 row times | 64.06 row times (workload); full-height frames in `make long` | testbench |
| SLVT | at most 35% of cells | 3.5% | `make check-targets` |
| hold buffers | under 10% of cell area | 5.5% | `make check-targets` |
| static IR drop | 2% per rail | VDD 1.61%, VSS 1.75% (12.3 mV) | sign-off `ir` |
| outline | die at most 83,438 um2, about 1.3:1 | 328.752 x 253.8 um (83,437 um2), 55.0% utilization | sign-off `goals`, `make check-floorplan` |
| keep-out, pins, layers, scan | as the plan | all pass; 16 chains, none mixed | `make check-floorplan`, `make check-scan` |
| DRC, LVS, routing | clean | 0 violations, LVS 7 of 7 | sign-off `drc`, `lvs`, `routing` |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | sign-off `coverage` |
| mutants | 85% of all, 70% of control | 96.7%, 90% | sign-off `mutants` |
| cells | about 52,000 (estimate) | 73,236 cells in the synthesized netlist, 72,721 of them without buffers and ties | sign-off `size` |
| power | \- | 161.4 mW on the workload at TT (119.8 mW SRAM estimates) | sign-off `power` |
| SRAM paths | worst into and out of each SRAM kind | setup at least +351.2 ps (SS), hold into the macros at least +19.2 ps (FF) | `make sram-paths`, `runs/sram-paths.rst` |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
reference model, the RTL at 32 seam positions (**RTL freeze** at commit
`f182950`, unchanged since), the testbench (ten runs on the RTL and on the
synthesized and routed netlists, and four full-height runs in `make long`),
constraints for both modes, synthesis, the layout from floorplan to GDS with
scan, clock tree and routing, the hand-off views (`make views`, listed in
`doc/integration.rst`), and the integration notes. The release run ended with
**SIGNOFF PASS** (30 checks passed; frozen, antenna, levels and faults had
nothing to judge), and every own check passes on that layout. Release 1.1
(the ID register as an engineering change) is signed off: its release run at
commit `2aa6c07` gave SIGNOFF PASS for both configurations, and every own
check passed on both layouts. Release 1.1c, the compact derivative, is
signed off: its release run at commit `2531fe3` gave SIGNOFF PASS for all
three configurations, and every own check passed on all three layouts.
Release 1.2, the spare-cell base and its metal-only change, is signed off:
its release run at commit `8ed4496` gave SIGNOFF PASS for all five
configurations, and every own check passed on all five layouts. Release
1.3, the mend of STATUS.APPLIED as a new layout on the 1.2 base's outline
and islands, is signed off: its release run at commit `fb2fcc5` gave
SIGNOFF PASS, and every own check passed on its layout. The target figures below the release section are
those of release 1.0, sign-off run 7 at `70ef1bd`.

Open and known weaknesses:

* CI (`make -j3 ci`, release 1.3 alone) passed on a clean clone of
  `fb2fcc5` with an empty HOME in 528 s, while the release run went on
  beside it; the commits after `fb2fcc5` change only documents, records
  and the equivalence job's folder (and on `89cae23` in 370 s beside a sign-off run); the clones
  stood outside the project's usual folder, so sign-off's `lock` check read
  not applicable there. Its time with nothing beside it was not measured.
  Three parts side by side need about three cores; on a machine with fewer
  the time is not known.
* Release 1.3: global routing ended with 4 tracks of overflow on M6 in the
  south-west (all on edges with free tracks), which detailed routing
  cleared (0 violations) (`runs/r13-1.3.rst`).
* Release 1.3 bench: a `sof` taken in the cycle after an arrival that
  disables its lane, which sets the lane's flag for one cycle, is reached by
  no run; the rise of APPLIED is judged against 160 ns, not against its
  bound of 11 `hclk` cycles after the later of the `sof` and the fall of
  SENDING; in `core_reset` the reset at a commit count of 0 modulo 16 starts
  from APPLIED already cleared by that commit (`doc/verification.rst`).
* The twelve bench runs take about 53 s in sign-off's bench on a loaded
  machine, over its budget of 40 s, as in release 1.2 (`previous_frame`
  alone 15 to 20 s).
* Design review of 1.3: Q3 (a later disable cancels a remembered enable),
  Q9 (ACTIVE during a core reset) and Q10 (ACTIVE during a flush) are
  stated in the interface document but reached by no run, and Q11's wording
  items are not changed (`doc/design_review.rst`).
* Mutants on the 1.3 sources: survivor 102 is the one read in
  `runs/mutants-reading.rst`. Bit 1 of the motion clear count in the core's
  applied configuration stuck at 0, which survived sign-off run 1 of 1.3,
  is caught by the registers run since `fb2fcc5` (`runs/r13-1.3.rst`).
* Release 1.2 base and release 1.3: 138 islands and 1,932 spare cells
  (2.1% of the base's cells) against the plan's estimate of 80 to 100 islands and 1.2 to 1.5%. The
  channel lines take 64 islands and the fill step 22 more
  (`runs/spares-1.2.rst`).
* Release 1.2 base: global routing ended with 2 tracks of overflow on M6 at
  the foot of the lane 3 statistics channel, which detailed routing cleared
  (0 violations).
* Release 1.2: the address check's rectification takes 7 spares where a
  form that keeps the old net would take about 5, and two joins are about
  41 um long (`runs/eco-1.2.rst`). Timing through them is met.

* The project's own equivalence job, as set up, decides neither release's
  routed netlist: on the routed 1.1 netlist against the patched RTL it ended
  undecided in four tries, and on the routed 1.0 netlist in one
  (`runs/eco-1.1.rst`). CI proves the placed 1.0 netlist and the
  resynthesized 1.1 netlist, the logic patch proves every endpoint that a
  new cell reaches, and sign-off's `equiv` and `rtl` pass on both layouts.
* The 1.1 change takes 1.3 ps of hold slack at FF (13.1 against 14.4 ps) on
  the path from `ahb_hready` into the replaced address check.
* The 1.1 bench's `edge_weights` run covers edge weights of 64 to 255 but
  does not kill survivor 29, which needs edge strengths that the scene has
  only beside the box interior. The 1.2 bench's `edge_stripes` run kills it
  (`doc/verification.rst`).
* Release 1.1c: the scan enable tree of 1.0 and 1.1 is grouped at the first
  placement only, and the timing-driven placement leaves leaf nets of up to
  102 um there, within the slew limit. The derivative groups it again after
  placement (`runs/compact-1.1c.rst`); 1.0 and 1.1 keep their byte-identical
  layouts.
* Release 1.1c: the flow's placed IR analysis reads the VDD pins of the
  south macros higher than sign-off does (1.0 placed 2.06% against 1.61%
  routed), so placed IR figures only compare floorplans.
* Release 1.1c: the distance of the access logic from the SRAM pins is
  measured (`make compact-macro-access`: at most 36.5 um to the first cell
  of a statistics pin and 32.9 um of a survivor pin, against 69.5 and 49.1
  um in 1.0; `runs/compact-1.1c.rst`), but no limit judges it; global-route
  overflow, placed timing and the SRAM path table do.

* The block has 72,721 logic cells against the statement of work's estimate
  of about 52,000, at every accepted number of seam positions
  (`runs/synth-first.rst`); `SEAM_POSITIONS` is 32, the value nearest the
  estimate.
* The testbench runs at 32 positions only; 48 and 64 are checked only by the
  reference model's own tests.
* In the draws of releases 1.0 and 1.1, one mutant of all modules and two
  of the control logic survive (`runs/mutants-reading.rst`): an edge weight digit of 64 or more, which no
  run within the bench's time reaches, one that is equivalent in effect, and
  the timing of a status snapshot that the ports cannot observe.
* Every timing figure through an SRAM rests on the SRAMs' typical-only views
  and is an estimate. Hold into the macros at FF has +19.2 ps to spare
  (`runs/sram-paths.rst`).
* The long regression (`make long`) runs on the RTL only, not on a netlist.
* The floorplan check does not test standard cells against macros; sign-off's
  placement check does.
* The abstract blocks M1 to M7 over the whole die, so chip routing may cross
  the block only on M8 and M9; routing of the chip to the block's pins was
  not tried.
* Each lane has one clock gate in the RTL; the clock tree stage copies it by
  region, which the equivalence checks accept.

## Building and testing

The test command, run by CI on every landing, is

    make -j3 ci

It runs up to three of its parts side by side, each with its own sign-off
folder and log, all on release 1.3: the sign-off command's lock, design,
testbench, coverage and mutants on the 1.3 sources (`signoff/scu_r13.toml`,
sources made by `make r13-sources`), synthesis and the layout flow through
placement on the outline and islands of the 1.2 base, equivalence of the
placed netlist with the RTL, the early sign-off on the placed layout, and
the floorplan check and the reach of the spare islands (`make
spares-reach`) on the placement, each once more on a bad input where it
must fail. `make signoff` builds release 1.3 from a clean checkout to GDS,
the layout picture and the hand-off views (`make r13-build`), compares its
final DEF with the SHA-256 sum of its release build
(`flow/release_defs-1.3.sha256`) and sees that comparison fail on a changed
copy, runs the whole sign-off of `scu-r13` (options in `SIGNOFF_ARGS`, such
as `--release`), then the project's own checks on the final layout (`make
r13-checks`: scan shift, four-state reset, clock tree and cell mix targets,
floorplan), the reach of its islands, its SRAM path table and the long
regression on its RTL (`make r13-long`), and fails if any of them fails.
The builds and sign-off of releases 1.0 to 1.2 (the make includes of
`eco/`, `flow/compact.mk` and `flow/spares.mk`) stay in the tree outside
the build and CI; `make signoff` at commit `8ed4496` builds and signs off
all five of their configurations. `make cases` regenerates the testbench's
expected results of release 1.0 from the reference model.

The project needs the installed sign-off command `signoff` (its verdict is
the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD, KLayout,
Verilator, Yosys, ImageMagick's `convert` and Python 3 with NumPy, and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`. Build products go to `build/`, which is never
committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench and simulation models of the SRAMs and the clock gate cell |
| `model/` | reference model of a lane in Python |
| `tests/` | expected results of the testbench runs with their generator, the own checks' benches, the long regression |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | layout stages (floorplan to GDS), IR, views and SRAM path scripts, their settings (those of release 1.1c in `flow/settings/compact`, the spare islands of the 1.2 base in `flow/settings/spares`), the build of release 1.3 (`flow/r13.mk`), and the SHA-256 sums of the release DEFs |
| `views/` | generated hand-off views: abstract, SS, TT and FF timing models, pin order, scan chain list |
| `views-1.1/` | the same views of the release 1.1 layout |
| `views-1.1c/` | the same views of the release 1.1c layout |
| `views-1.2-base/`, `views-1.2/` | the same views of the release 1.2 base and of release 1.2 |
| `views-1.3/` | the same views of release 1.3 |
| `eco/` | RTL and testbench patches of releases 1.1, 1.2 and 1.3 with their design files; for 1.1 and 1.2 the logic patch and layout change scripts (for 1.2 the patch on spares and the metal-only layout) and the changes' make includes, which run at commit `8ed4496` |
| `scripts/` | the project's own checks |
| `tools/` | tool-specific make includes, synthesis script and equivalence jobs |
| `signoff/` | sign-off configurations of 1.0, 1.1, 1.1c, the 1.2 base, 1.2 and 1.3, the specification's limits |
| `doc/` | plan, interface, floorplan, integration, verification, checks, design review |
| `runs/` | table of runs and records of the runs that decided something |
