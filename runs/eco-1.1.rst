Release 1.1 engineering change
==============================

Release 1.1 adds the read-only ID register at 0x020 as a functional change on
the routed and filled database of release 1.0. The patched RTL is
synthesized with the settings of 1.0 (71,440 cells against 73,252 for 1.0,
since synthesis draws the whole netlist anew), and ``eco/patch.py`` finds the
endpoints whose function differs by simulating both netlists on 32,768
shared random states.

The change was built twice. The first patch (builds ``eco-1`` and ``eco-2``,
released for trial at commit 33085c3) copied the new cones of eight nets and
missed the goal on rerouted nets, which it could not meet. The second patch
(builds ``eco-4`` to ``eco-6``) keeps the old logic at the same eight nets
behind one gate wherever existing nets give the new function, and is the
release 1.1 layout. Both are recorded below, the first as it was.

Second patch
------------

Patch
~~~~~

``eco/patch.py`` finds the same 179 changed endpoints and the same eight
rectification points as the first patch. At each point it now first looks
for one gate that takes the point's old net and one or two existing nets of
the 1.0 netlist (none of them behind a point or reached by ``scan_en``) and
gives the new function; only where no gate does is the new cone copied. A
match on the random states is not taken on trust: every endpoint that a new
cell reaches is proved equal to the resynthesized netlist's by a SAT miter
of the two cones (``build/eco/patch/proof``; 179 endpoints over 629 leaves,
proved), and ``make eco-build`` runs that proof once more on a copy with one
gate changed, which must fail (it does: ``model found: FAIL``).

=============================  ==========  =========================================
point                          endpoints   new logic
=============================  ==========  =========================================
write strobe                   153         OR2 of the old net and an existing net
commit strobe                  20          its new cone: one OR2 of existing nets
address check                  1           its new cone, 5 copied cells
``ahb_hrdata[0]``, ``[8]``     1 each      AO21 of the old net and two existing nets
``ahb_hrdata[21]``, ``[26]``   1 each      AO21 of the old net and two existing nets
``ahb_hrdata[10]``             1           OA21 of the old net and two existing nets
=============================  ==========  =========================================

12 cells are added and 8 left driving nothing are removed (the old address
check's five gates and two inverters, and the commit strobe's last
inverter). The pins of 33 nets change, 12 nets
are new and 8 go: 53 nets, counted as sign-off counts rerouted nets (the
first patch counts 209, 75 and 78, that is 362, in the same way). The
gates are of the x2 sizes, since a point is often a long net to an output
buffer.

Goals, set from the patch before its layout was built (``signoff/scu_eco1.toml``):

=================  =====  =====================================================
goal               limit  reason
=================  =====  =====================================================
cells_added        20     12 of the patch and 8 for design-rule and hold repair
cells_removed      8      the gates left driving nothing
cells_moved        0      every start cell is locked
nets_rerouted      80     the 53 of the patch, 2 for each repair cell, and 11
                          for neighbours that the router may move
=================  =====  =====================================================

The base has no spare cells, so this too is an all-layer change.

Layout builds
~~~~~~~~~~~~~

Three builds of the second patch, figures of the layout step's own
extraction (``runs.rst`` rows eco-4 to eco-6):

=====================  ==================  ==================  ==================
figure                 eco-4               eco-5               eco-6
=====================  ==================  ==================  ==================
gate sizes             x1 (AO21x1, ...)    x2                  x2
start of a new cell    all pins of its     all pins of its     drivers of its
                       nets                nets                inputs, loads of
                                                               its output
cells added            17 (4 design        13 (1 hold)         14 (2 design
                       rules, 1 hold)                          rules)
cells removed          8                   8                   8
nets rerouted (own)    50                  46                  47
func setup SS          +36.4 ps            +58.4 ps            +64.7 ps
worst ``ahb_`` setup   +36.4 ps            +58.4 ps            +127.0 ps
SS                     (``hrdata[8]``)     (``hrdata[26]``)    (``hrdata[26]``)
func hold FF           +14.6 ps            +14.6 ps            +11.6 ps
                                                               (``ahb_hready``)
DRC                    0                   0                   0
=====================  ==================  ==================  ==================

In eco-4 the AO21x1 gates drove the long nets to the output buffers and
needed slew buffers; in eco-5 the high-fanout existing net that the five
read-data gates share pulled them away from the buffers, since a start was
the centroid of every pin on the cell's nets. eco-6 starts a new cell at
the centroid of the pins it joins (the drivers of its inputs and the loads
of its output), and leaves the 1.0 worst setup slack as it was. Its hold
slack on the changed paths, 11.6 ps, meets the change's targets (5 ps in
``func``, 10 ps in ``shift``), so no hold cell was added; it is 3 ps below
the 1.0 layout's worst. eco-6 is the release 1.1 layout.

Sign-off of eco-6
~~~~~~~~~~~~~~~~~

``signoff run signoff/scu_eco1.toml --record -j 12`` at commit 8e0a8f0 (the
eco-6 layout), 4,050 s:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 290 s
   PASS  equiv        6 of 6 items passed, 2028 s
   PASS  gatesim      22 of 22 items passed, 4048 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail pending/nets_rerouted: nothing fails under the pending row scu-eco1:goals:nets_rerouted: remove the row
   SIGNOFF FAIL scu-eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record

Every goal passed: cells added 14, removed 8, resized 0, moved 0, nets
rerouted 56 (against 20, 8, 0, 0 and 80). The one failure was the first
patch's pending row, which then had nothing to hold, so it was removed
(commit 2aa6c07) with the run's 15 figures as the ``scu-eco1`` rows of
``runs/signoff.csv``. Its timing, per mode and corner:

=====================  =====================
figure                 eco-6 (record run)
=====================  =====================
func setup SS/TT/FF    +70.9/+218.8/+278.8
func hold SS/TT/FF     +41.0/+24.6/+13.1
shift setup SS/TT/FF   +703.2/+788.4/+831.0
shift hold SS/TT/FF    +41.0/+24.6/+13.1
worst ``ahb_`` setup   +141.0 ps (``ahb_hrdata[21]``, SS)
worst hold             ``ahb_hready`` to ``u_regs.phase_legal`` (FF)
clock slew (TT)        25.9
=====================  =====================

The own checks on the eco-6 layout (``make eco-checks`` at commit 2aa6c07,
on this run's extraction) passed: scan shift (16 chains, 19,244 cells, 1,359
shift cycles), four-state on the patched RTL and on the netlist, clock and
cell-mix targets (``clk`` skew 34.2 ps at SS and 21.3 ps at FF, insertion
delay 275.9 and 181.2 ps; ``hclk`` skew 3.0 and 3.9 ps, insertion delay
115.0 and 72.6 ps; SLVT 3.5%, hold buffers 5.5% of cell area) and floorplan.

Own equivalence
~~~~~~~~~~~~~~~

The project's own equivalence job (the ``scan`` job of ``tools/``, with the
patched RTL as reference, the resynthesized netlist's stages as hints and 3
threads) on the eco-6 routed netlist ended INCONCLUSIVE after about 4
minutes: no relation between the registers was found, 30,294 registers
without a partner. The same job on the routed 1.0 netlist against the 1.0
RTL with the 1.0 stages ended INCONCLUSIVE (no-reset) after about 27
minutes, with the same 30,294 registers without a partner. So, as set up,
the job decides neither release's routed netlist; CI proves the 1.0 placed
netlist and the resynthesized 1.1 netlist, sign-off's ``equiv`` and ``rtl``
passed on eco-6, and the patch's own proof covers every endpoint that a new
cell reaches. The own equivalence of the routed 1.1 netlist stays open.

Release run
~~~~~~~~~~~

From a fresh clone of commit 2aa6c07, with ``build/`` a link to a new empty
folder and an empty ``HOME``, ``make signoff SIGNOFF_ARGS=--release`` ran for
5,810 s and ended with ``make signoff: PASS``:

.. code-block:: text

   SIGNOFF PASS scu: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  frozen       7 of 7 items passed, 256 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scu-eco1: 31 passed; not applicable: antenna, levels, faults

The rebuilt 1.0 DEF has SHA-256 ``4695e13267cc0bf8...``, byte-identical to
the release 1.0 build, and the change's DEF ``496222db38644821...`` equals
that of eco-6 (``runs.rst`` rows flow-11 and eco-7). Sign-off's frozen
figures: 14 cells added, 8 removed, 0 resized, 0 moved, 56 nets rerouted.
The own checks passed on both layouts (scan shift: 16 chains, 19,244 cells;
four-state on RTL and netlist; clock and cell-mix targets; floorplan), as
did the SRAM path table (sram-4, the figures of sram-2) and the long
regression on the patched RTL (four runs, ``long_workload`` 4.0000 pairs per
cycle, 64.06 row times). The two sign-off runs side by side peaked at about
33 GB of memory.

Sign-off figures of the release run, 1.0 (``scu``) against 1.1
(``scu-eco1``), per mode and corner, in ps:

=========================  ============================  ===========================
figure                     1.0                           1.1
=========================  ============================  ===========================
func setup SS/TT/FF        +70.9/+218.9/+278.9           +70.9/+218.8/+278.8
func hold SS/TT/FF         +41.0/+25.2/+14.4             +41.0/+24.6/+13.1
shift setup SS/TT/FF       +703.2/+788.4/+831.0          +703.2/+788.4/+831.0
shift hold SS/TT/FF        +41.0/+25.2/+14.4             +41.0/+24.6/+13.1
worst output setup, SS     +154.7 (``label0_valid``,     +141.0 (``ahb_hrdata[21]``)
                           every ``ahb_`` one more)
clock slew (TT)            25.9                          25.9
port skew (``clk``, SS)    12.3                          12.3
=========================  ============================  ===========================

The worst hold path of 1.1 at TT and FF runs from ``ahb_hready`` to
``u_regs.phase_legal``, whose cone the patch replaced; at SS it is the 1.0
path. Other sign-off figures, 1.0 against 1.1: synthesized netlist 73,236
against 71,424 cells (the resynthesized 1.1 netlist, which equivalence
judges the change against), cell area 13,715 against 13,716 um2, wire length
562,290 against 562,880 um, power on the workload 161.38 mW on both,
coverage 100% of lines and 99.59% of branches on both, mutants 96.7% of all
and 90% of control on both, with survivors 29, 102 and 107.

Clock figures of the own check ``check-targets`` on sign-off's extraction
of each layout in the release run, worst of SS and FF:

===========================  ========  ========
figure                       1.0       1.1
===========================  ========  ========
``clk`` skew                 34.2 ps   34.2 ps
``clk`` insertion delay      275.9 ps  275.9 ps
``hclk`` skew                3.8 ps    3.9 ps
``hclk`` insertion delay     115.0 ps  115.0 ps
SLVT share of cells          3.5%      3.5%
hold buffer share of area    5.5%      5.5%
===========================  ========  ========

Release 1.1 is this run's commit, 2aa6c07, with the eco-6 layout.

First patch
-----------

Patch
~~~~~

179 endpoints changed: the next state of every RW register and of the
committed set (through the write and commit strobes), the data-phase
legality flip-flop and 25 bits of ``ahb_hrdata``. Eight nets of the 1.0
database put all of them right once given a new function (write strobe 153
endpoints, commit strobe 20, address check 1, five read-data nets 5). Their
new cones were built from existing nets wherever one had the function.

=========================  =====
figure                     value
=========================  =====
cells copied               75
cells for design rules     5 (and 4 copied cells resized)
cells for hold             1
gates removed (dead)       78
fill removed and placed    1,085 and 1,226
nets rerouted (own list)   290
=========================  =====

The goals were set from the patch before the layout was built: at most 85
cells added (75 and 10 for repair), at most 78 removed, none moved, and at
most 300 nets rerouted (the 284 nets whose pins the patch changes and 16 for
repair). The base has no spare cells, so this is an all-layer change.

Runs
~~~~

The first build (``eco-1``) failed sign-off ``electrical``: four pins over the
200 ps slew limit at SS on copied cells, worst ``eco1_cell_23/A`` 224.7 ps,
since the copies keep the sizes that synthesis chose without wires. Its
power and IR checks stopped on the workload name. Every other check that
had run by then passed (frozen, placement, routing, LVS, equivalence, RTL,
slack, clocks, crossings, coverage, bench). It was stopped when the layout
changed under it. The second build (``eco-2``) repairs slew and load on the
new cells alone, before the one routing pass. Sign-off ``electrical``,
``frozen`` and ``goals`` on it:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   fail nets_rerouted: 386 (at most 300)

cells added 81, removed 78, moved 0, resized 0. The miss is the goal's.
A comparison of the NETS sections of the 1.0 and 1.1 DEFs (net by net, the
routing text after ``+ ROUTED``) gives 227 nets whose wires changed, 81 new
nets and 78 nets gone with the dead gates: 386, sign-off's figure, so
sign-off counts new and removed nets as rerouted. Of the 227, 209 are in the
layout step's own list and 18 are neighbours that the router moved. The
goal counted only the 284 nets whose pins the patch changes. Without the 18
neighbours this patch would still give 368, so holding the neighbours' wires
cannot meet the goal; the goal was not raised, and the miss stands in
``signoff/pending``. A whole sign-off run of ``eco-2`` and the release run
were not made.

Timing of the changed database, from the layout step's own extraction (one
corner a session):

========================  ==============================  ==============================
figure                    1.0                             1.1 (eco-2)
========================  ==============================  ==============================
func setup, SS / FF       +64.7 / +279.5 ps               +64.7 / +279.3 ps
func hold, SS / FF        +41.5 / +14.6 ps                +41.5 / +14.6 ps
shift setup, SS / FF      +701.0 / +829.9 ps              +701.0 / +829.9 ps
worst ``ahb_`` setup, SS  +198.1 ps (``ahb_hrdata[11]``)  +107.6 ps (``ahb_hrdata[12]``)
worst ``ahb_`` hold, FF   +20.1 ps (``ahb_hwrite``)       +19.9 ps (``ahb_hready``)
========================  ==============================  ==============================

The 1.1 LEF differs from the 1.0 LEF in obstruction shapes only.

Testbench
~~~~~~~~~

The patched bench passes all eleven runs on the patched RTL in sign-off
(15 of 15 items, 29.6 s of simulation) and fails every run on the 1.0 RTL.
Coverage and mutants of it passed (run ``mut-1.1``): survivors 29, 102 and
107 as in 1.0. The new ``edge_weights`` run does not kill survivor 29: bit
10 of a digit product needs an edge strength of 342 or more, which on this
scene lies only at the box sides next to the zero-difference interior, so
the seam never takes it. Not checked: equivalence of the final netlist with
the patched RTL by the project's own equivalence job ended undecided after 17
minutes on the first build (registers paired by name failed in the scan
netlist), while sign-off's ``equiv`` and ``rtl`` passed on that build.
Two more tries of that job in a scratch folder, on the eco-2 routed netlist
(scan outputs taken off) against the patched RTL, with 3 threads, were not
decided either: with the 1.0 synthesis stages as hints in place of the
resynthesized netlist's, INCONCLUSIVE (no-reset) after about 10 minutes,
30,294 registers without a partner; in mode ``reset`` with ``rst_n`` and
``hrst_n`` held at 0 for 20 cycles, INCONCLUSIVE when its budget of 3,600 s
ran out. The project's own equivalence of the routed 1.1 netlist therefore
stays undecided, which counts as not passed; sign-off's ``equiv`` and
``rtl`` passed on eco-2 in the release run.

Release run
~~~~~~~~~~~

From a fresh clone of commit 33085c3, with ``build/`` a link to a new empty
folder and an empty ``HOME``, ``make signoff SIGNOFF_ARGS=--release`` ran for
6,816 s and ended with ``make signoff: FAIL``, because the change is not
signed off:

.. code-block:: text

   SIGNOFF PASS scu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 386 (at most 300) [open: ...]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for scu-eco1: run once with --record, and commit it
   SIGNOFF FAIL scu-eco1 (not signed off): 28 passed; failed: goals, record; not applicable: lock, antenna, levels, faults

``lock`` had nothing to compare in the clone. The rebuilt 1.0 DEF has
SHA-256 ``4695e13267cc0bf8...``, byte-identical to the release 1.0 build,
and the change's DEF ``5e8c46fb88e071b8...`` equals that of the ``eco-2``
build. Every other check of ``scu-eco1`` passed: frozen 7/7, placement,
routing, DRC (0 violations), LVS 7/7, equiv, rtl, slack 36/36, electrical
19/19, clocks, crossings, power, IR, bench 15/15, gatesim 22/22, coverage and
mutants. The missing record is written by a separate ``--record`` run of the
same layout (below). The
own checks passed on both layouts (scan shift: 16 chains, 19,244 cells;
four-state on RTL and netlist; clock and cell-mix targets; floorplan), as
did the SRAM path table and the long regression on the patched RTL (four
runs, ``long_workload`` 4.0000 pairs per cycle, 64.06 row times).

Sign-off figures of the release run, 1.0 (``scu``) against 1.1
(``scu-eco1``), per mode and corner, in ps:

=====================  ====================  ====================
figure                 1.0                   1.1
=====================  ====================  ====================
func setup SS/TT/FF    +70.9/+218.9/+278.9   +70.9/+218.6/+278.4
func hold SS/TT/FF     +41.0/+25.2/+14.4     +41.0/+25.2/+14.4
shift setup SS/TT/FF   +703.2/+788.4/+831.0  +703.1/+788.4/+831.0
shift hold SS/TT/FF    +41.0/+25.2/+14.4     +41.0/+25.2/+14.4
clock slew (TT)        25.9                  26.0
port skew (clk)        15.6                  15.6
=====================  ====================  ====================

Other sign-off figures, 1.0 against 1.1: synthesized netlist 73,236 against
71,424 cells (the resynthesized 1.1 netlist, which equivalence judges the
change against), placed cells 92,000 against 92,003, cell area 13,714.8
against 13,715.4 um2, wire length 562,287 against 564,298 um, vias 818,884
against 819,864, wire capacitance 80.78 against 81.08 pF, power on the
workload 161.378 against 161.380 mW, IR drop 1.75% on both, coverage 100%
lines and 99.59% branches on both, mutants 96.7% of all and 90% of control
on both, with survivors 29, 102 and 107.

Clock figures of the own check ``check-targets`` on sign-off's extraction
of each layout, worst of SS and FF:

===========================  ========  ========
figure                       1.0       1.1
===========================  ========  ========
``clk`` skew                 34.2 ps   34.2 ps
``clk`` insertion delay      275.9 ps  276.3 ps
``hclk`` skew                3.8 ps    3.8 ps
``hclk`` insertion delay     115.0 ps  115.6 ps
SLVT share of cells          3.5%      3.5%
hold buffer share of area    5.5%      5.5%
===========================  ========  ========

The clock tree's cells are frozen (``frozen``, clock tree item), and no clock
net is among the nets whose wires changed (the DEF comparison above). Where
the 0.4 and 0.6 ps of insertion delay come from was not traced; new wires
beside the tree's wires in the extraction are one possible cause.

Recorded run
~~~~~~~~~~~~

After the release run, ``signoff run signoff/scu_eco1.toml --record -j 12``
judged the same layout (the eco-2 DEF) in the working tree at commit
33085c3, whose changes then were in documents only, without the release
bars, in 4,046 s:

.. code-block:: text

   OPEN  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 386 (at most 300) [open: ...]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN scu-eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

Its 15 figures, now the ``scu-eco1`` rows of ``runs/signoff.csv``, equal
those of the release run.

With those rows committed (commit d91f096), ``signoff run
signoff/scu_eco1.toml --release -j 12`` on the same layout, in the working
tree with its own ``--out``, ran for 4,277 s:

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL scu-eco1 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

Under the release bars the goal on rerouted nets is the one check that fails.
This run is of the change's configuration alone, not a ``make signoff``
from a fresh clone.
