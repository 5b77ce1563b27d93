Release 1.2 spare-cell base
===========================

The base of release 1.2 is the compact derivative (the patched RTL of
release 1.1 synthesized with the settings of 1.0, on the 298.08 x 227.88 um
outline) with islands of spare cells. Its settings are those of
``flow/settings/compact`` with ``flow/settings/spares`` read after them, and
it is built in ``build/spares`` (``make spares-<target>``). The islands are
inserted in the scan stage by ``flow/spares.tcl``, after the first global
placement and before the chains are stitched. Figures are from the flow's
own reports unless sign-off is named.

First placement: reach missed
-----------------------------

The first base had the lines and the grid only: 116 islands (64 in channel
lines, 46 on the grid, 6 second islands), 1,624 cells. Its placement timed
at +57.2 ps at SS. The picture showed a line in every channel, two islands
in each strip above and below the keep-out, two beside it on the east, and
the grid in the pixel column, the band around the keep-out and the band
under the label macros.

``make spares-reach`` failed every kind, with 500 to 782 grid cells of rows
over 20 um each::

  SDFHx1_ASAP7_75t_R     flop   FAIL  worst  30.78 um at (24.03, 225.45)
  areas: x 13.5-24.3, y 214.9-225.7 (pixel column, north-east corner) 30.8 um
         x 16.2-24.3, y 2.2-10.3   (pixel column, south-east corner) 28.1 um
         x 129.1-136.6, y 2.2-9.7  (south of the lane 0 label macro)  27.5 um
         x 291.6-295.9, mid-height (east column)                      24.3 um

Cause: the staggered grid keeps every interior point within 15 um of an
island, but at the edges and corners of the open areas its points fall on a
macro or its halo and are dropped, and the nearest island is then a full
pitch away in both directions. The pixel column is 24 um wide, so no line
would serve it either. The channels and the row pieces beside the keep-out
passed.

Fix: a fill step after the lines and the grid. On a grid of two rows it
measures the route distance around the macros and the keep-out's
obstruction from where each island stands, and gives the farthest row point
over 17.5 um an island of its own, until none is left. The margin of 2.5 um
covers the spread of the cells in an island and the two grids.

The second base (commit a8317e2) has 138 islands, 22 of them fill islands,
and 1,932 spare cells::

  spares: 22 fill islands, farthest row point 17.3 um from an island on the grid
  spares: 138 islands (64 channel, 46 grid, 6 second, 22 fill), 1932 cells, 0 points without a slot
  spares-reach: pass   (worst 18.36 um, BUFx2 and HB1xp67 at (234.63, 2.43))

============================  ============  ============
figure                        first base    second base
============================  ============  ============
islands                       116           138
spare cells                   1,624         1,932
worst reach, every kind       30.8 um       18.4 um
placed setup WNS at SS        +57.2 ps      \-
============================  ============  ============

Global route and routing
------------------------

Global routing of the second base ended with 2 tracks of overflow on M6 on
two gcell edges, in the area at (102.6, 57.0) um at the foot of the lane 3
statistics channel, which is also the tightest area of release 1.1c (99%
there, 100% here). Usage by layer: M2 11.3%, M3 21.2%, M4 22.3%, M5 8.9%,
M6 21.1%, M7 10.7%. The five islands of that channel take M1 and pin access
on M2 where 1.1c had logic. Detailed routing ended with 0 violations, so the
flow went on. The layout's figures, from the flow's reports:

==============================  ============  ==============
figure                          1.1c          base
==============================  ============  ==============
setup at global route, SS       +35.2 ps      +34.4 ps
setup after the ECO stage, SS   +39.4 ps      +32.6 ps
hold after the ECO stage        +13.8 ps      +14.1 ps
cells after layout              90,797        92,549
cell area                       13,701 um2    13,907 um2
==============================  ============  ==============

Spare cells are 1,932 of the 92,549 cells (2.1%) and 171 um2 of the cell
area (1.2%), 0.26% of the core. The plan estimated 80 to 100 islands and
1.2 to 1.5% of the cells; the channel lines alone take 64 islands, and the
fill step 22 more.

Sign-off
--------

The first full sign-off of the base (``--record``, -j 7, 83 min beside
other work) passed::

  SIGNOFF PASS scu-spares: 29 passed; not applicable: frozen, antenna, levels, faults, record

================  ================  ==============  ==============
mode              SS                TT              FF
================  ================  ==============  ==============
setup, func       +38.6 ps          +213.1 ps       +279.5 ps
setup, shift      +709.7 ps         +790.3 ps       +831.9 ps
hold, both        +39.2 ps          +22.9 ps        +13.4 ps
================  ================  ==============  ==============

IR drop is 1.36% on VDD and 1.41% on VSS (1.1c: 1.28% and 1.38%), power
162.2 mW on the workload at TT (1.1c: 161.5 mW), DRC 0 and LVS clean (0
shorts, 0 of 95,361 nets open). Its final DEF's SHA-256 (``61683aaa...``)
is the fourth entry of ``check-release-defs``.

The own checks on the final layout (``make spares-checks``, on sign-off's
extraction) all passed:

==============================  ====================  ====================
figure                          SS                    FF
==============================  ====================  ====================
``clk`` skew, insertion         44.8 ps, 287.4 ps     31.7 ps, 192.4 ps
``hclk`` skew, insertion        4.0 ps, 114.1 ps      4.1 ps, 75.3 ps
SLVT, hold buffers              4.2% of cells, 5.8% of cell area
==============================  ==========================================

The scan shift simulation went through all 16 chains with 19,382
flip-flops, the 138 spare flip-flops among them (``check-scan: PASS 16
chains, 19382 cells, 1368 shift cycles``), the four-state check passed on
the RTL and the routed netlist, the floorplan check passed at 68.0%
utilization and failed with the keep-out of 1.0 as it must, and ``make
spares-reach`` passed on the final DEF. The SRAM path table
(``make spares-sram-paths``) gives setup of at least +313.1 ps at SS and
hold into and out of the macros of at least +17.3 ps at FF (1.1c: +311.3
and +19.4 ps).

Release run
-----------

In the release run of 1.2 (from a fresh clone of commit 8ed4496, recorded
in ``runs/eco-1.2.rst``) the base was rebuilt with the same final DEF
(SHA-256 ``61683aaa...``), and its sign-off with ``--release`` took 4,828 s
beside ``scu-compact`` and ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scu-spares: 30 passed; not applicable: frozen, antenna, levels, faults

The ``record`` check compared its 17 figures with the row of sign-off run 1
and passed. The own checks on the rebuilt layout and ``make spares-reach``
passed with the figures above.

Not checked
-----------

The placed timing of the second base was not reported before routing, and
its reach was judged at placement and on the final layout, not at global
route. The overflow of
2 tracks was accepted on the detailed router's clean result.
