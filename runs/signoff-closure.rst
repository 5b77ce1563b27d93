Sign-off runs of the SLVT clock tree
====================================

These runs judged the layout whose clock tree is built from SLVT cells
(``runs/clock-tree.rst``), with ``signoff run signoff/scu.toml`` in both modes
at the SS, TT and FF corners. Runs 1 to 4 are in ``runs/signoff-first.rst``.

Run 5: the recorded figures
---------------------------

The fifth run, on the layout of commit ec55f38 (run flow-6) in a clean
checkout of that commit, took 2,424 s on 15 cores. Every check passed but
one:

.. code-block:: text

   FAIL  record  setup_slack_ns 0.0709 against 0.1045 in runs/signoff.csv

``runs/signoff.csv`` held the figures of run 4, on the LVT tree. The new tree
moved the worst setup path, so the slack fell by more than the check's 2%.
The figures are the project's to record: run 6 records them on the final
layout. The committed hand-off views of that commit still came from the
layout of f39e97b and were not yet compared by sign-off (no ``[[rebuilt]]``
entries at ec55f38). The testbench was that of ec55f38, before the frame of 9
sub-cell rows was added, and the mutant check read 86.7% of all and 80% of
the control mutants.

Run 6: pass and record
----------------------

The sixth run judged the layout rebuilt from synthesis at commit 686d5dd
(run flow-7: the flow's stage figures equal those of flow-6), with the views
of ``views/`` rebuilt from it, and wrote its figures with ``--record``:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        36 of 36 items passed, 264 s
   PASS  drc          3 of 3 items passed, 1938 s
   PASS  mutants      2 of 2 items passed, 2012 s
   PASS  gatesim      20 of 20 items passed, 3502 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scu: 29 passed; not applicable: frozen, antenna, levels, faults, record

It took about 3,510 s on 15 cores; a CI run went beside it for 11 minutes.
The netlist simulation is most of it: each of the four starts of
``previous_frame``, which now runs a frame of 9 sub-cell rows, took about
33 minutes on the routed netlist (164 s on the synthesized one).

=================================  ===============================  ===============================  ==================
figure                             run 4 (f39e97b, LVT tree)        run 6 (686d5dd, SLVT tree)       limit
=================================  ===============================  ===============================  ==================
setup slack, func SS / TT / FF     +104.5 / +228.1 / +283.9 ps      +70.9 / +218.9 / +278.9 ps       0
setup slack, shift SS / TT / FF    +704.8 ps (SS)                   +703.2 / +788.4 / +831.0 ps      0
hold slack, SS / TT / FF           +37.9 / \- / +14.6 ps            +41.0 / +25.2 / +14.4 ps         0
mean ``clk`` arrival, SS / FF      303 / 187 ps                     238 / 158 ps                     \-
mean ``hclk`` arrival, SS / FF     125 / 74 ps                      105 / 66 ps                      \-
clock skew (sign-off)              42.5 ps                          28.9 ps                          \-
clock slew at TT                   28.8 ps                          25.9 ps                          60 ps
port skew, ``clk`` func SS         22.6 ps                          12.3 ps                          47.05 ps
IR drop, VDD / VSS                 1.60% / 1.51%                    1.61% / 1.75% (12.3 mV)          2%
power (workload, TT)               161.0 mW                         161.4 mW (119.8 mW SRAM)         \-
DRC, router violations             0, 0                             0, 0                             0
LVS                                7 of 7                           7 of 7                           \-
mutants, all / control             86.7% / 80%                      96.7% / 90%                      85% / 70%
coverage, lines / branches         100% / 99.6%                     100% / 99.6%                     90%
bench_pairs_per_cycle              3.9996                           3.9996                           3.99
synth_cells / logic_cells          73,236 / 72,721                  73,236 / 72,721                  \-
cell area, utilization             13,824 um2                       13,715 um2, 55.0%                \-
=================================  ===============================  ===============================  ==================

The hold slack is the same in both modes at each corner. Both modes report
the same clock arrivals. The worst setup path in the functional mode at SS
is a 17-bit sum of lane 3's seam unit (``left_sum[15]``, a carry chain of
full adders, 788 ps of data path), launched from a flip-flop under one gate
copy at 251.8 ps and captured under the next copy at 216.0 ps early. Only
the cells of the tree changed since run 4; the RTL and the seam unit's
logic did not.

Mutant survivors of run 6, as printed:

.. code-block:: text

   note: survivor 29 (all): bit 10 of 'edge_strength * weight_edge[2 * k +: 2]' stuck at 0 ...
   note: survivor 102 (control): rtl/scu_background.sv:615: u_lane0.u_background.step_active[14] inverted ...
   note: survivor 107 (control): rtl/scu_regs.sv:295: u_regs.snapshot_load inverted ...

``runs/mutants-reading.rst`` gives the reading of each.

The project's own checks on the same layout
-------------------------------------------

Each of these ran on the layout of run 6: scan, four-state and floorplan
checks before the sign-off run, and the clock targets and the SRAM table
after it, on the parasitics that it extracted:

=========================  =====================================================================
check                      result
=========================  =====================================================================
``make check-targets``     PASS: ``clk`` skew 34.2 ps (SS), 21.3 ps (FF); ``clk`` insertion delay
                           275.9 ps (SS), 181.3 ps (FF); ``hclk`` skew 3.0 ps (SS), 3.8 ps (FF);
                           ``hclk`` insertion delay 115.0 ps (SS), 72.6 ps (FF); SLVT 3.5% of
                           cells; hold buffers 5.5% of the cell area
``make check-scan``        PASS: 16 chains, 19,244 cells, 1,359 shift cycles
``make check-xprop``       PASS on the RTL and on the routed netlist
``make check-floorplan``   PASS on the final DEF (utilization 55.0%, 16 chains, none mixed)
``make sram-paths``        the table of ``runs/sram-paths.rst`` (run sram-2)
=========================  =====================================================================

The clock figures against those of the LVT tree are in
``runs/clock-tree.rst``; on sign-off's extraction the ``clk`` insertion delay
at SS fell from 349.9 ps to 275.9 ps and its skew from 46.0 ps to 34.2 ps.

Not run on this layout: the comparison of the SRAM path table with
sign-off's own path reports, which was made on the layout of f39e97b.

Run 7: release 1.0
------------------

A first release build, from a fresh clone of commit 944059a, was stopped
after its views and layout picture: the views equalled the committed ones,
but the rebuilt ``doc/layout.png`` differed from the committed file in its
PNG date chunks alone (no pixel differed), which left the clone changed. The
picture has since been written without those chunks (commit 1759c27), and
the release was built again from a later commit.

Release 1.0 is commit 70ef1bd. A fresh clone of it, with ``build/`` a link
to a new empty folder and an empty ``HOME``, ran

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--release

which rebuilt the block from synthesis to GDS, the layout picture and the
views (run flow-8), and then ran the whole sign-off with the release bars,
the own checks on the final layout, the SRAM path table and the long
regression:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        36 of 36 items passed, 337 s
   PASS  gatesim      20 of 20 items passed, 4044 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scu: 30 passed; not applicable: frozen, antenna, levels, faults
   check-scan: PASS 16 chains, 19244 cells, 1359 shift cycles
   check-xprop-rtl: PASS ...
   check-xprop-netlist: PASS ...
   check-targets: PASS worst of both corners: clk skew 34.2 ps, clk insertion delay 275.9 ps,
     hclk skew 3.8 ps, hclk insertion delay 115.0 ps, SLVT share 3.5 %, hold buffer area 5.5 %
   check_floorplan: all checks passed
   long: PASS
   make signoff: PASS

``make signoff`` took 4,519 s in all, with at most 11 GB in its largest process, on 15 cores with
nothing else running: synthesis 20 s, the layout stages 109 s (clock tree
32 s, detailed route 15 s, ECO 23 s), GDS and picture about a minute, the
views about 30 s, sign-off about 4,050 s, the own checks about a minute, the
SRAM table 10 s and the long regression 129 s (long_workload 34.5 s,
long_label_wait 9.3 s, long_stall 60.6 s, long_framing 24.8 s).

Every sign-off figure equals that of run 6 but the bench's processor time
(43.4 s against 33.6 s), and the record check found all 17 recorded figures
within 2%. The final DEF is byte for byte that of run 6 (SHA-256 starting
4695e132), the six views equal the committed ones, and the rebuilt layout
picture equals the committed file, so the clone was left unchanged. The GDS
files of the two builds differ in bytes and were not compared further. The
SRAM path table equals that of ``runs/sram-paths.rst``.
