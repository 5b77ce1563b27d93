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

Not checked
-----------

``make signoff`` with five configurations has not run with the sign-off
command. It ran once with a stand-in for that command that only waits 20 s
(at commit 88bb043): it rebuilt 1.0, 1.1, 1.1c and the base, found all four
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
