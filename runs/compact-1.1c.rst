Release 1.1c compact derivative
===============================

Release 1.1c takes the patched RTL of release 1.1, synthesized with the
settings of 1.0 (``build/eco/synth/scu.v``), through the whole flow on the
compact outline of the floorplan document: 298.08 x 227.88 um, 65.0% after
scan. The stage scripts are those of 1.0, with ``flow/settings/compact``
read after ``flow/settings`` and the build in ``build/compact``
(``make compact-<target>``). Every figure below is from a build at the
commit named, with the flow's own reports at the slow corner (setup) and
both corners (hold) unless sign-off is named.

Floorplan study
---------------

Three channel budgets were built through global routing. Each keeps the
macro order of 1.0 and differs only in how the 112.12 um of free width is
shared, widths from macro edge to macro edge:

========================  ===========  ===========  ===========
channel (um)              A            B            C
========================  ===========  ===========  ===========
pixel column (west)       24.0         24.0         34.0
statistics, each          15           18           13
labels, each              8            6            6
survivors                 12           10           10
label column (east)       14.0         14.0         14.0
========================  ===========  ===========  ===========

A is the plan's budget. B widens the statistics channels, whose 128-bit
read-modify-write buses are the densest wiring, at the cost of the label and
survivor channels. C gives the pixel column, which holds the pixel-rate
logic of all four lanes, 10 um more. The figures, on the first compact
scripts (commit 74eb4a4, arrangements B and C from settings that differ
only in the lines above):

===============================  ============  ============  ============
figure                           A             B             C
===============================  ============  ============  ============
placed WNS at SS                 +84.6 ps      +36.2 ps      +46.9 ps
worst placed path                lane 2 cost,  lane 1 state  lane 0
                                 local         to its input  traceback
                                               unit          queue
first global routes, overflow    14,204        18,309        16,480
global route, overflow           0             2 (M4)        1 (M6)
global route WNS at SS           +89.2 ps      +33.7 ps      +51.6 ps
placed IR, VDD / VSS             1.48 / 0.88%  1.50 / 0.83%  1.51 / 0.83%
===============================  ============  ============  ============

A was chosen. It is the only one with no overflow, its placed and routed
slack is the best by about 40 ps, and its worst placed paths are local
arithmetic spread over the lanes, where B's worst path crosses from a lane's
control to its input unit around the wider statistics group and C's sits in
the narrowed survivor channel. The grid reads alike in all three. The
picture of A's placement showed cells in every channel and in both bands, the
band under the label macros and the band around the keep-out, with no empty
channel.

Global routing of A, usage by layer (demand over capacity): M2 11.8%, M3
21.8%, M4 22.9%, M5 8.7%, M6 20.0%, M7 10.2%, no overflow on any layer
(1.0: 7.0% to 16.2%). The tightest spot, at (102.6, 180.1) um between the
statistics macros of lane 1, is at 100% of what detailed routing can fill.

Layouts
-------

======================  ====================  ====================
figure                  compact-1 (74eb4a4)   compact-2 (efa6da3)
======================  ====================  ====================
placed WNS at SS        +84.6 ps              +82.9 ps
global route WNS        +89.2 ps              +35.2 ps
routed WNS before ECO   +95.1 ps              +39.3 ps
final WNS at SS         +84.0 ps              +39.4 ps
final hold, SS / FF     \-  / +13.2 ps        +38.8 / +13.8 ps
cells                   90,941                90,797
cell area               13,731 um2            13,701 um2
DRC after routing       0                     0
final DEF SHA-256       \-                    10b0b559...
======================  ====================  ====================

Compact-1 is arrangement A through the whole flow. Its first full sign-off
run failed only ``electrical``: 81 pins over the slew limit at SS (worst
263.6 ps against 200), of which 77 were SE pins of scan flip-flops on six
scan-enable leaf nets. The scan-enable tree is grouped by location after
the first placement of the scan stage, and the timing-driven placement then
moved flip-flops up to 194 um from their leaf buffer
(``scan_enable_0_417``, a BUFx4f at (60, 112) um, drove a flip-flop at
(246, 112) um over 31 fF of wire). The flow's repair cannot see those nets,
because ``scan_en`` is held constant in both modes, and the tree is kept out
of repair. The same check on the 1.0 layout finds leaf spans up to 102 um,
within the slew limit there. The other four pins were the inputs of
repair buffers on the net from ``scan_en`` to the clock gates' SE pins,
driven by an INVx1 that timing repair had put there.

Compact-2 takes the tree down after the timing-driven placement and builds
it again from the placed flip-flops (``scan_enable_regroup``), and repairs
the design rules in scan shift with ``scan_en`` free
(``shift_design_repair``), both set in the derivative's settings only. The
leaf spans are now at most 50 um (83 um half-perimeter). The new leaf
buffers are legalized among placed cells, which moved the worst setup path
to lane 1's seam unit and cost about 45 ps of setup after the tree, with
39.4 ps left at SS.

Closure by class
----------------

==========================  =====================================================  ==================
class                       cause and fix                                          result
==========================  =====================================================  ==================
design rules (slew)         scan-enable leaves spread by placement; tree grouped   0 pins over the
                            again after placement, scan-enable nets repaired in    limit (81 before)
                            scan shift
setup                       none needed; worst path local to lane 1's seam unit    +43.4 ps at SS
hold                        the flow's hold repair at both corners and in shift    +13.8 ps at FF
clock tree                  none needed; shorter tree than 1.0                     skew 43.2 ps, 280.7 ps
                                                                                   insertion
IR drop                     grid set before placement (M7 at 17.28 um, M8 and      1.28% / 1.38%
                            M9 at 19.44 um)
routing, DRC, LVS           none needed                                            0, 7 of 7
==========================  =====================================================  ==================

The ECO stage of the flow (``flow/eco.tcl``) repaired the last hold and
setup misses on the routed database of both layouts: on compact-2 it added
hold buffers and routed 3,204 nets again, from a routed setup slack of
+39.3 ps and hold slack of +9.9 ps to +39.4 ps and +13.8 ps.

Access logic at the macro pins
------------------------------

The floorplan keeps the statistics and survivor access logic in channels
narrower than those of 1.0 (C4, C11). ``make compact-macro-access`` (and
``make macro-access`` for 1.0, with ``FLOW_DIR=build/eco/flow`` for 1.1)
measures, on the final layout, the Manhattan distance from the centre of each
SRAM signal pin (clock pins left out) to the centres of the standard cell pins
on its net: "near" is the nearest such cell pin, the first access cell, and
"far" the farthest, the net's reach. It judges nothing and has no limit. Run
on the compact-2 layout (DEF 10b0b559...) and on the 1.0 and 1.1 layouts of
their release builds (DEF 4695e132... and 496222db..., which gave the same
figures), in um:

==========  =====  =======  =========  ========  ========  ========
role        pins   layout   near mean  near max  far mean  far max
==========  =====  =======  =========  ========  ========  ========
labels      352    1.0      28.44      160.08    28.44     160.08
labels      352    1.1c     22.22      116.36    22.23     116.36
stats       2,128  1.0      10.79      69.47     13.14     70.66
stats       2,128  1.1c     8.20       36.51     10.35     63.92
survivor    808    1.0      9.62       49.11     9.62      49.11
survivor    808    1.1c     6.98       32.87     6.98      32.87
==========  =====  =======  =========  ========  ========  ========

The access logic of the derivative sits nearer its pins than that of 1.0 in
every role, on a die 19% smaller. The largest reaches are label read data
going to gates of the traceback unit (80.18 to 116.36 um on lanes 1 to 3) and statistics read data of lane 2 fanning out to the
background unit (63.92 um). The SRAM path table times the paths into and
out of every macro (setup at least +311.3 ps at SS).

Sign-off runs
-------------

========  ==========  ===============================================  =========  ==========
run       layout      verdict                                          wall time  peak memory
========  ==========  ===============================================  =========  ==========
1         compact-1   stopped in gate-level simulation;                55 min     \-
                      ``electrical`` failed (81 pins over the slew
                      limit), every other check finished had passed
2         compact-2   SIGNOFF FAIL, 29 passed; failed: ``record``,     71 min     8.9 GB
                      since ``runs/signoff.csv`` had no row for
                      ``scu-compact`` yet
3         compact-2   SIGNOFF PASS, 29 passed; ``record`` not          72 min     8.5 GB
                      applicable, since this ``--record`` run wrote
                      the 15 rows of ``scu-compact`` (commit 53fa03b)
========  ==========  ===============================================  =========  ==========

Run 1 was stopped by hand once the slew miss and its cause were known, to
free the machine for the next layout; its gate-level simulation had not
ended. Runs 1 to 3 each shared the machine with other work (CI, the own
checks, the other run) for part of their time. Runs 2 and 3 judged the same
DEF (SHA-256 10b0b559...) and gave the same figures; run 3 was started with
``--record`` at commit ffb153f, because the record check needs the rows that
only such a run writes, and it is the sign-off of release 1.1c's layout
until its release run.

The verdict lines of run 3::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 54 s
    PASS  placement    4 of 4 items passed, 56 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  grid         7 of 7 items passed, 96 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  parasitics   3 of 3 items passed, 335 s
    PASS  electrical   19 of 19 items passed, 335 s
    PASS  corners      11 of 11 items passed, 345 s
    PASS  slack        36 of 36 items passed, 349 s
    PASS  crossings    9 of 9 items passed, 396 s
    PASS  lvs          7 of 7 items passed, 415 s
    PASS  bench        15 of 15 items passed, 469 s
    PASS  coverage     3 of 3 items passed, 868 s
    PASS  macros       11 of 11 items passed, 901 s
    PASS  exceptions   3 of 3 items passed, 1176 s
    PASS  clocks       16 of 16 items passed, 1177 s
    PASS  constrained  19 of 19 items passed, 1177 s
    PASS  sdc          21 of 21 items passed, 1178 s
    PASS  power        4 of 4 items passed, 1528 s
    PASS  ir           2 of 2 items passed, 1824 s
    PASS  routing      6 of 6 items passed, 2223 s
    PASS  equiv        6 of 6 items passed, 2886 s
    PASS  drc          3 of 3 items passed, 2902 s
    PASS  mutants      2 of 2 items passed, 3140 s
    PASS  rtl          6 of 6 items passed, 3160 s
    PASS  gatesim      22 of 22 items passed, 4327 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scu-compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

Sign-off figures of compact-2 (run 2), against release 1.1 (its release
run):

=================================  ==============================  ==============================
figure                             1.1                             1.1c
=================================  ==============================  ==============================
setup, ``func``, SS / TT / FF      +70.9 / +218.8 / +278.8 ps      +43.4 / +188.0 / +261.4 ps
setup, ``shift``, SS / TT / FF     +703.2 / +788.4 / +831.0 ps     +693.2 / +780.6 / +827.2 ps
hold, both modes, SS / TT / FF     +41.0 / +24.6 / +13.1 ps        +38.7 / +23.2 / +13.8 ps
IR drop, VDD / VSS                 1.61% / 1.75%                   1.28% / 1.38% (9.0 / 9.7 mV)
power on the workload at TT        161.4 mW                        161.5 mW
die, core area                     83,437, 80,939 um2              67,926, 65,673 um2
cell area                          13,716 um2                      13,701 um2
wire length                        562,881 um                      586,980 um
DRC, LVS                           0, 7 of 7                       0, 7 of 7
=================================  ==============================  ==============================

The project's own checks on compact-2 (``make compact-checks``, on sign-off's
extraction of run 2) passed: scan shift through 16 chains and 19,244 cells
in 1,359 cycles, four-state reset on RTL and netlist, clock and cell-mix
targets (``clk`` skew 43.2 ps and insertion 280.7 ps, ``hclk`` 3.8 ps and
93.9 ps, worst of SS and FF; SLVT 3.7%; hold buffers 5.4% of cell area), and
the floorplan check at 67.7% utilization, with its run on the 1.0 keep-out
failing as it must. The SRAM path table (``make compact-sram-paths``) gives
setup of at least +311.3 ps at SS (statistics read data, against +351.2 ps
in 1.0) and hold into the macros of at least +19.4 ps at FF.

``make signoff`` was run once in the working build with a stand-in for the
sign-off command, to follow its new steps: both release DEFs compared equal
to their release builds, the comparison failed on the changed copy, the
three stand-in runs started two at a time, and the own checks and SRAM path
tables of all three layouts ran, the 1.0 and 1.1 tables failing as they must
without those layouts' sign-off extraction, so the target failed at the end.
It judged no layout.

CI (``.ci/run``) passed on a clean clone of commit 8b70c0a with an
empty HOME in 1,041 s, with the two early sign-off runs side by side (1,361 s
with them in turn, on the commit before). The same clone's ``make
compact-final`` rebuilt the compact-2 DEF byte for byte (SHA-256
10b0b559...).

Release run
-----------

The release run of 1.1c was made from a fresh clone of commit 2531fe3, with
an empty build folder (a link to an empty folder under ``/var/cache``) and an
empty HOME, by ``/usr/bin/time -v make signoff SIGNOFF_ARGS=--release``. It
ended with ``make signoff: PASS`` (exit status 0) after 2 h 52 min 3 s of
wall-clock time:

* The builds took about 10 min: release 1.0 from synthesis to GDS, picture
  and views, the 1.1 change on that database (its logic patch proved, and
  the proof seen to fail on a changed cone), and the derivative to GDS,
  picture and views. The clone's committed views and pictures were left
  unchanged by the rebuild (``git status`` clean at the end).
* ``check-release-defs`` passed (the 1.0 and 1.1 final DEFs equal their
  release builds, 4695e132... and 496222db...), and its negative run failed
  on the DEF with its die area changed, as it must. The derivative's final
  DEF is the compact-2 DEF, SHA-256 10b0b559..., byte for byte.
* ``scu`` and ``scu-eco1`` ran side by side at ``-j 7`` each, 4,872 s and
  4,847 s to their last check; ``scu-compact`` started when they had ended
  and took 4,592 s alone.
* The own checks, the three SRAM path tables and the long regression on the
  patched RTL took about 4 min.

Peak memory: the largest single process reached 12.5 GB (maximum resident
set size from ``/usr/bin/time``); memory in use on the machine, sampled every
60 s, peaked at 37.4 GB about three and a half minutes into the two
sign-off runs side by side
(the 1.1 release run's sampling, every 20 s, had read 33 GB).

Verdicts:

* ``SIGNOFF PASS scu: 30 passed; not applicable: frozen, antenna, levels,
  faults``
* ``SIGNOFF PASS scu-eco1: 31 passed; not applicable: antenna, levels,
  faults``
* ``SIGNOFF PASS scu-compact: 30 passed; not applicable: frozen, antenna,
  levels, faults``. With ``--release`` the record check compared the 17
  figures of each configuration with its rows in ``runs/signoff.csv`` and
  passed, so the derivative's figures are those of run 3 (setup +43.4 ps at
  SS, hold +13.8 ps at FF, power 161.5 mW, die 67,926 um2).

The verdict lines of ``scu-compact`` in the release run::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  grid         7 of 7 items passed, 55 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  crossings    9 of 9 items passed, 143 s
    PASS  macros       11 of 11 items passed, 203 s
    PASS  lvs          7 of 7 items passed, 256 s
    PASS  bench        15 of 15 items passed, 406 s
    PASS  coverage     3 of 3 items passed, 509 s
    PASS  parasitics   3 of 3 items passed, 620 s
    PASS  electrical   19 of 19 items passed, 621 s
    PASS  slack        36 of 36 items passed, 623 s
    PASS  corners      11 of 11 items passed, 623 s
    PASS  power        4 of 4 items passed, 1145 s
    PASS  exceptions   3 of 3 items passed, 1222 s
    PASS  constrained  19 of 19 items passed, 1223 s
    PASS  clocks       16 of 16 items passed, 1223 s
    PASS  sdc          21 of 21 items passed, 1223 s
    PASS  routing      6 of 6 items passed, 1691 s
    PASS  equiv        6 of 6 items passed, 1835 s
    PASS  ir           2 of 2 items passed, 2038 s
    PASS  rtl          6 of 6 items passed, 2665 s
    PASS  drc          3 of 3 items passed, 3647 s
    PASS  mutants      2 of 2 items passed, 3964 s
    PASS  gatesim      22 of 22 items passed, 4592 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scu-compact: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks passed on all three layouts (``make checks``, ``make
eco-checks``, ``make compact-checks``): scan shift through 16 chains and
19,244 cells in 1,359 cycles, four-state reset on RTL and netlist, clock and
cell-mix targets on sign-off's extraction of each layout, and the floorplan
check, whose run with the keep-out of 1.0 failed on the derivative as it
must. On the derivative the targets read ``clk`` skew 43.2 ps and insertion
280.7 ps, ``hclk`` skew 3.8 ps and insertion 93.9 ps (worst of SS and FF),
SLVT 3.7% of 90,797 cells and hold buffers 5.4% of cell area, as in run 3.
The SRAM path tables gave setup of at least +351.2 ps at SS and hold of at
least +19.2 ps at FF on 1.0 and on 1.1 (sram-5, sram-6), and +311.3 ps and
+19.4 ps on the derivative (sram-7). The long regression on the patched RTL
passed its four runs (``long_workload`` at 4.0000 pairs per cycle and a
label latency of 64.06 rows, ``long_label_wait``, ``long_stall``,
``long_framing``).

CI (``.ci/run``) passed on a clean clone of commit caa0bcd, the commit that
records this release run, with an empty HOME in 1,064 s.
