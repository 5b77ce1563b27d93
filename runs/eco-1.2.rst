Release 1.2 metal-only change
=============================

Release 1.2 makes a write to any of the 18 read-only registers end in the
two-cycle ERROR response and changes the ID to 0x04200102, on the final
layout of the spare-cell base (``runs/spares-1.2.rst``), with spare cells
alone and in M1 to M4 and V1 to V3 alone. The RTL and testbench changes
are ``eco/rtl-1.2.patch`` and ``eco/tb-1.2.patch``, applied after the 1.1
patches to copies in ``build/eco2``. Figures are from the build of commit
8780480 unless a sign-off run is named.

Patch
-----

The patched RTL, synthesized with the settings of 1.0
(``build/eco2/synth/scu.v``), and the base's final netlist were simulated
on the same random values of their common leaves. Three endpoints differ,
all in the register file::

  pin:u_regs.phase_legal$_DFFE_PP_:D
  port:ahb_hrdata[0]
  port:ahb_hrdata[1]

Each is put right at one rectification point, the input of the buffer that
alone drives it (``hold18567``, ``rebuffer7834`` and ``rebuffer9626``), so
the base's hold buffer on ``phase_legal`` stays in its path. The seven
rectification gates of the 1.1 method (the address check's cone, an OA21
and an AO21) were mapped by ABC onto a library of the spare kinds alone
(AOI21 and OAI21 as AOI22 and OAI22 with one input on the island's tie-low),
and each gate was bound to the nearest free spare of its kind:

=========================  =====  ==================================
item                       count  detail
=========================  =====  ==================================
spares used                11     3 INVx2, 1 NAND2, 2 NOR2, 1 AOI22, 4 OAI22
islands used               5      spare_067, 068, 075, 076 and 134
pins connected             39     36 on spares, 3 base loads moved
nets cut                   3      ``net7834``, ``net8328``, ``u_regs._1690_``
new nets                   11     ``eco2_net_1`` to ``eco2_net_11``
nets the layout touches    33     28 patch nets and the 5 tie nets
wire, pin to pin           273 um  1.5 to 52.9 um a spare
=========================  =====  ==================================

The base gate that drove ``u_regs._1690_`` now drives nothing and stays in
place with its inputs as they were. No tie-high was needed.

The patched base simulates equal to the resynthesized netlist at all 21,186
endpoints, and a SAT miter of the cones proves the 3 endpoints that a spare
reaches (``make eco2-patch``). The negative run moves one input of a bound
spare to another net in a copy of the proof, and the proof then fails::

  eco2: the proof fails with a model when spare_134_nor0/A reads
  cell:u_regs.committed[70]$_DFFE_PP_:QN in place of net52, as it must

Hold estimate and goals
-----------------------

Before any wire was drawn, hold through the changed nets was estimated on
the patched netlist with placement estimates at FF (``make
eco2-hold-estimate``): the worst was 19.6 ps at ``net8091``, against a
margin of 5 ps, so no hold fix was planned. The goals of
``signoff/scu_eco2.toml`` were set from that and the patch before the layout
that was signed off was built (trial builds of the layout script came
earlier): no cell added, removed, resized or moved, and at most 33 rerouted
nets (28 patch nets, 5 tie nets, and 2 for each of 0 hold fixes).

Layout
------

``make eco2-layout`` (``eco/metal_only.tcl``, ``eco/splice_def.py``) makes
the connections on the base's final database, after checking the base's
DEF against its release hash. It removes the wiring of the five tie nets
and, for each pin cut from a net, the branch of M1 to M4 wiring that led to
that pin alone (7 shapes of ``net7834``, 7 of ``u_regs._1690_``). Every
other wire, the held wiring of the changed nets included, becomes fixed
special wiring in a scratch session from the DEF, and the 32 nets to join
are routed there on M2 to M4 (V1 and M1 only to reach pins), 15 of them onto
their own existing wiring. The new wiring is spliced into the DEF under the
real net names, and the whole layout is checked by the router::

  eco2: 39 connections, 28 pins cut from their nets, 11 nets created, 11 spares on 5 islands, 33 nets changed
  eco2: 32 nets to join with 15 joins onto their wires, 95338 nets held
  eco2: 0 DRC violations, 0 wiring faults
  splice_def: 33 nets with changed wiring, 0 with a shape on a held layer changed, 0 outside the patch

The longest joins are ``eco2_net_2`` (41.8 um) and ``net7834`` (40.8 um),
both to the read data buffer of ``ahb_hrdata[0]`` from the island that the
binding chose. The layout's negative run leaves the joins of ``net10594``
out of a copy and fails with 1 violation and 1 wiring fault. The layout
took 55 s.

Timing on the flow's extraction, each corner in its own session:

==================================  ==========  ==========
figure                              base        1.2
==================================  ==========  ==========
setup, func, SS                     +32.5 ps    +32.5 ps
hold, FF                            +14.1 ps    +14.1 ps
hold through the changed nets, FF   +18.6 ps    +22.4 ps
hold through the changed nets, SS   +58.6 ps    +66.3 ps
worst AHB port setup, SS            +241.1 ps   +156.0 ps (``ahb_hrdata[0]``)
==================================  ==========  ==========

A first ``--only frozen,goals`` run read the figures of the goals::

  PASS  frozen       17 of 17 items passed
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 33

Sign-off
--------

The first full sign-off of the change (``--record``, -j 7, 90 min, while CI
ran beside it for its first 26 min) passed::

  PASS  frozen       17 of 17 items passed
  PASS  goals        cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0); nets_rerouted 33 (at most 33)
  PASS  equiv        19721 of 19721 registers' next states proved equal to the synthesised netlist
  PASS  mutants      30 of 30 caught (2 others proved equivalent); control 18 of 20
  SIGNOFF PASS scu-eco2: 30 passed; not applicable: antenna, levels, faults, record

Every held layer (M5 to M9, V4 to V9) and the base layers, ports, pins, pin
order, outline and clock tree read 0 changes. Survivor 29 of the 1.1 bench
(bit 10 of the edge-weight product) is caught by the ``edge_stripes`` run;
the two control survivors, 102 and 107, are those of
``runs/mutants-reading.rst``.

================  ==========================  ==========================
figure            base (sign-off)             1.2 (sign-off)
================  ==========================  ==========================
setup, func       +38.6 / +213.1 / +279.5 ps  +38.6 / +213.0 / +279.8 ps
setup, shift      +709.7 / +790.3 / +831.9    +709.7 / +790.3 / +831.9
hold, both modes  +39.2 / +22.9 / +13.4 ps    +39.2 / +22.9 / +13.4 ps
IR, VDD / VSS     1.36% / 1.41%               1.36% / 1.41%
power             162.2 mW                    162.2 mW
DRC, LVS          0, 0 shorts and 0 opens     0, 0 shorts and 0 opens
================  ==========================  ==========================

Corners are SS / TT / FF. The own checks on the layout (``make
eco2-checks``) passed: the scan shift through all 16 chains with 19,382
flip-flops, the four-state check on the 1.2 RTL and netlist, the floorplan
check, and the clock and cell-mix targets on sign-off's extraction (``clk``
skew 44.8 and 31.7 ps, insertion 287.4 and 192.4 ps at SS and FF; ``hclk``
skew 4.0 ps, insertion 114.1 and 75.3 ps; SLVT 4.2%, hold buffers 5.8%).
The SRAM path table (``make eco2-sram-paths``) equals the base's: setup at
least +313.1 ps at SS, hold at least +17.3 ps at FF.

Release run
-----------

The release run of 1.2 was made from a fresh clone of commit 8ed4496, with
an empty build folder (a link to an empty folder under ``/var/cache``) and
an empty HOME, by ``/usr/bin/time -v make signoff SIGNOFF_ARGS=--release``.
It ended with ``make signoff: PASS`` (exit status 0) after
4 h 44 min 35 s of wall-clock time. A first start from a clone in another folder
was stopped after 26 min, four minutes into its first two sign-off runs,
because from there the sign-off command's ``lock`` check had nothing to
compare the project's limits with and read not applicable; the run
recorded here is the second start, whose ``lock`` checks passed.

* The builds took about 22 min: release 1.0 from synthesis to GDS, picture
  and views, the 1.1 change on that database with its proof and the proof's
  negative run, release 1.1c and the 1.2 base, each to GDS, picture and
  views. ``check-release-defs`` passed (the final DEFs of 1.0, 1.1, 1.1c and
  the base equal their release builds, 4695e132..., 496222db...,
  10b0b559... and 61683aaa...), and its negative run failed on the DEF with
  its die area changed, as it must. The 1.2 change was then built on the
  base: the bound patch (3 endpoints, 11 spares, 39 pins, 33 nets) proved,
  its proof failed with a spare on a wrong net as it must, and the
  metal-only layout's final DEF has SHA-256 ``dd438d91...``, that of the
  layout judged by the first sign-off run above. The clone's committed
  views and pictures were left unchanged by the rebuild (``git status``
  clean).
* ``scu`` and ``scu-eco1`` ran side by side at ``-j 7`` each, 5,360 s and
  5,301 s to their last check; ``scu-compact`` and ``scu-spares`` started
  as they ended and took 5,016 s and 4,828 s; ``scu-eco2`` started when
  the first of those ended and took 5,054 s.
* The own checks on the five layouts, the reach report, the five SRAM path
  tables and the long regressions on the RTL of 1.0, 1.1 and 1.2 took
  about 10 min.

Peak memory: the largest single process reached 13,620,224 KiB (maximum
resident set size from ``/usr/bin/time``); memory in use on the machine,
sampled every 20 s, peaked at 39,135 MiB (``free -m``), with two sign-off runs side by
side.

Verdicts, each with ``--release`` (the ``record`` check compared each
configuration's 17 figures with its rows in ``runs/signoff.csv``):

* ``SIGNOFF PASS scu: 30 passed; not applicable: frozen, antenna, levels,
  faults``
* ``SIGNOFF PASS scu-eco1: 31 passed; not applicable: antenna, levels,
  faults``
* ``SIGNOFF PASS scu-compact: 30 passed; not applicable: frozen, antenna,
  levels, faults``
* ``SIGNOFF PASS scu-spares: 30 passed; not applicable: frozen, antenna,
  levels, faults`` (29 in its ``--record`` run, whose ``record`` check had
  no row to compare)
* ``SIGNOFF PASS scu-eco2: 31 passed; not applicable: antenna, levels,
  faults``: ``frozen`` 17 of 17 items with no change, ``goals`` cells added,
  removed, resized and moved 0 (at most 0) and nets rerouted 33 (at most
  33), ``mutants`` 30 of 30 caught (control 18 of 20), ``equiv`` and
  ``record`` passed

The verdict lines of ``scu-eco2`` in the release run::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 58 s
    PASS  size         2 of 2 items passed, 78 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  design       14 of 14 items passed, 146 s
    PASS  frozen       17 of 17 items passed, 209 s
    PASS  grid         7 of 7 items passed, 227 s
    PASS  parasitics   3 of 3 items passed, 234 s
    PASS  electrical   19 of 19 items passed, 234 s
    PASS  slack        36 of 36 items passed, 243 s
    PASS  corners      11 of 11 items passed, 247 s
    PASS  crossings    9 of 9 items passed, 282 s
    PASS  lvs          7 of 7 items passed, 408 s
    PASS  bench        16 of 16 items passed, 580 s
    PASS  macros       11 of 11 items passed, 798 s
    PASS  coverage     3 of 3 items passed, 801 s
    PASS  exceptions   3 of 3 items passed, 885 s
    PASS  clocks       16 of 16 items passed, 886 s
    PASS  constrained  19 of 19 items passed, 886 s
    PASS  sdc          21 of 21 items passed, 887 s
    PASS  routing      6 of 6 items passed, 1076 s
    PASS  power        4 of 4 items passed, 1266 s
    PASS  equiv        6 of 6 items passed, 1403 s
    PASS  ir           2 of 2 items passed, 1751 s
    PASS  rtl          6 of 6 items passed, 1902 s
    PASS  drc          3 of 3 items passed, 3642 s
    PASS  mutants      2 of 2 items passed, 4129 s
    PASS  gatesim      24 of 24 items passed, 5054 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scu-eco2: 31 passed; not applicable: antenna, levels, faults

The own checks passed on all five layouts: scan shift through 16 chains
(19,244 cells on 1.0, 1.1 and 1.1c, 19,382 on the base and 1.2), the
four-state checks on RTL and netlist, the clock and cell-mix targets on
sign-off's extraction (worst of SS and FF: ``clk`` skew 34.2, 34.2, 43.2,
44.8 and 44.8 ps, insertion 275.9, 275.9, 280.7, 287.4 and 287.4 ps;
SLVT 3.5, 3.5, 3.7, 4.2 and 4.2%; hold buffers 5.5, 5.5, 5.4, 5.8 and
5.8%), and the floorplan checks with their negative runs. ``make
spares-reach`` passed on the base. The five SRAM path tables gave setup of
at least +351.2, +351.2, +311.3, +313.1 and +313.1 ps at SS and hold of at
least +19.2, +19.2, +19.4, +17.3 and +17.3 ps at FF, the figures of the
tables before them. The long regressions on the RTL of 1.0, 1.1 and 1.2
passed their four runs each.

Not checked
-----------

Before the release run, ``make signoff`` with five configurations ran once
with a stand-in for the sign-off command that only waits 20 s (at commit
88bb043): it rebuilt 1.0, 1.1, 1.1c and the base, found all four
final DEFs equal to their release builds and the changed copy refused,
built the 1.2 change, started the five runs two at a time, each next one as
one ended, and ran the own checks, the reach report, the SRAM tables and
the three long regressions. The scan, four-state and floorplan checks
passed on all five layouts, the clock targets and SRAM tables on the base
and 1.2, the reach report and all three long regressions too. It ended with
``make signoff: FAIL``, as it must there, because the clock targets and
SRAM tables of 1.0, 1.1 and 1.1c found no sign-off extraction in that build
folder.

The router's scratch session reports 112 markers, each between a joined net
and one of its own pins that the session leaves out; the check of the whole
layout after the splice is the one that counts. The phase_legal cone takes
7 spares where a form that keeps the old net would take about 5; it was not
tried. Timing in the table is the flow's own extraction, not sign-off's.
