Integration notes
=================

The seam cutter is delivered as one hard block, ``scu``, of 328.752 x 253.8
um in ASAP7. It is placed unrotated (R0), with the warper abutting its west
edge and the blender across a routing channel on its east edge. Its ports and
their behaviour are given in the interface document, and its floorplan in the
floorplan document. The views that integration reads are built by
``make views`` from the final layout. The abstract, the timing models, the pin
order and the scan chain list are also committed in ``views/``, and sign-off
holds them equal to the ones built from the layout.

Placement and abutment
----------------------

==========  ==================================================================
edge        neighbour and pins
==========  ==================================================================
west        the warper abuts. The pixel pins of the four lanes, on M4.
east        the blender, across a channel. The label pins of the four lanes,
            on M4.
south       AHB-Lite fabric, clocks, resets and scan, on M5.
north       no pins. The SRAMs stand flush with the core edge, 2.16 um
            inside the die, so any block or channel may be placed there.
==========  ==================================================================

Inside the block, signals are routed on M2 to M7, and M8 and M9 carry the
power grid. The abstract blocks M1 to M7 over the whole die, so that no net
of the chip crosses the block and couples into nets that its sign-off did not
see. The block's own shapes on M7 cover only about a sixth of the die, which
is why the abstract blocks that layer outright. On M8 and M9 the abstract
gives the block's supply straps and the keep-out, and the chip's grid may use
the rest of those layers over the block. Pins on the die edge lie under the
blockage, as in any fully blocked abstract. Routing to them from a chip has
not been tried.

TSV keep-out
------------

The TSV field of the stacked frame-memory die passes through a 36 x 36 um box
inside the block, from (91.584, 108.9) to (127.584, 144.9) um, centred one
third of the width from the west edge and at mid-height. The box is blocked on
M1 to M9 in the layout and in the abstract, and no cell is placed within 4 um
of it. The floorplan document gives the reason for that halo. The chip must
place no wire, via or power strap of its own over the box on any layer. The
block's M9 supply straps that cross its x range (at x = 99.36, 110.16 and
120.96 um) stop 1 um short of it, at y = 107.9 and 145.9 um.

Pins
----

The pin order with coordinates and layers is generated from the final layout
into ``views/scu_pins.csv`` (339 signal pins). West and east pins are listed
from north to south, and south pins from west to east.

====================  ==========================================================
column                contents
====================  ==========================================================
``pin``               port name
``direction``         ``input`` or ``output``
``edge``              ``west``, ``south`` or ``east``
``layer``             M4 (west and east) or M5 (south)
``x_um``, ``y_um``    centre of the pin shape, from the lower-left corner of the
                      die
``registered``        ``yes``, ``no``, ``clock`` or ``unread``
====================  ==========================================================

An output is registered when only buffers and inverters stand between it and a
flip-flop, and an input when it reaches only data or scan inputs of
flip-flops through buffers and inverters. The clock ports read ``clock``, and
inputs that drive nothing read ``unread``.

Each lane has a quarter of the west and of the east edge, lane 0 northmost,
and the same rows on both sides (lane 0 from y = 248.652 down to 192.252 um,
lane 3 from 61.548 down to 5.148 um). West pins are about 1.3 um apart and
east pins about 6 um. The warper's and the blender's pins should follow the
same order, so that the buses cross without turns. On the south edge the
clock and reset pins stand together at the middle (``clk`` at x = 164.364 um,
``hclk`` at 167.388 um), the AHB-Lite port east of them under the register
file, and the scan pins in pairs at both ends.

In the reference layout the registered ports are:

* outputs ``pix<k>_ready``, ``label<k>_valid``, ``label<k>_sof``,
  ``label<k>_eof``, ``label<k>_seam`` and ``scan_out``, each from a flip-flop
  through a port buffer;
* inputs ``scan_in``, and ``rst_n`` and ``hrst_n``, which reach only the first
  stages of their synchronizers.

The AHB-Lite outputs (``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``) come
through the register file's read selection, and every other input goes
through logic before its first flip-flop. ``ahb_htrans[0]`` and
``ahb_hwdata[31:24]`` are not read, because SEQ is served as NONSEQ and no
register has a bit above 23.

Timing at the boundary
----------------------

The port budgets are the time outside the block, in the functional mode
unless stated otherwise. They count from the mean clock arrival at the
block's registers, not from the clock pin.

==========================  ==============  ====================================
ports                       clock           time outside the block
==========================  ==============  ====================================
pixel inputs and ready      ``clk``         380 ps, both directions
label outputs and ready     ``clk``         420 ps, both directions
AHB-Lite                    ``hclk``        1,000 ps, both directions
``scan_in``, ``scan_out``   chain's clock   470 ps (chains 0 to 14 on ``clk``,
                                            chain 15 on ``hclk``)
``rst_n``, ``hrst_n``       none            at most 941 ps to the synchronizers,
                                            no hold check
``scan_en``                 none            held at 0
every port (scan shift)     shift clock     3,000 ps of 10 ns
==========================  ==============  ====================================

The block's sign-off drives every input with a BUFx4_ASAP7_75t_R and loads
the pixel outputs with 4 fF, the label and scan outputs with 10 fF and the
AHB-Lite outputs with 6 fF.

Because the budgets count from the block's registers, the chip's clock tree
must reach them when it reaches the warper's and the blender's registers, so
the block's clock pins must see the clock earlier by the block's own
insertion delay. The mean clock
arrival at the block's registers in sign-off run 6 (runs/signoff-closure.rst)
is given below. The port skew at the block's registers was 12.3 ps in the
functional mode (15.6 ps in scan shift) in the same run.

=========  ==========  ==========  ==========
clock      SS          TT          FF
=========  ==========  ==========  ==========
``clk``    238 ps      185 ps      158 ps
``hclk``   105 ps      79 ps       66 ps
=========  ==========  ==========  ==========

The timing models carry the block's clock tree as the clock pins' clock tree
path. At the smallest input transition they read:

===========================  ==============  ==============  ==============
figure                       SS              TT              FF
===========================  ==============  ==============  ==============
``clk`` tree, early to late  209 to 247 ps   165 to 193 ps   141 to 165 ps
``hclk`` tree                78 to 86 ps     62 to 68 ps     53 to 59 ps
``clk`` minimum period       876.3 ps        621.5 ps        484.9 ps
===========================  ==============  ==============  ==============

These model figures come from ``make views`` (8 threads) on the reference
layout (below), with the scripts of commit 052908f.

Resets
------

``rst_n`` (core) and ``hrst_n`` (fabric) are active low and asserted
asynchronously. Each is synchronized by two flip-flops in every clock domain
that reads it and then acts synchronously, so both clocks must run while a
reset is asserted. Either reset must be held for at least 16 ``clk`` cycles
and 8 ``hclk`` cycles with both clocks running. What each reset clears, and
how the ports behave during and after it, is given in the interface document
(Clocks and resets).

Scan
----

Full scan uses 16 chains, stitched by location after placement and
listed in ``views/scu_scan_chains.csv``.

=========  =========  =====================  =====================================
chains     clock      length (flip-flops)    scan ports
=========  =========  =====================  =====================================
0 to 14    ``clk``    1,230 or 1,231         ``scan_in[14:0]``, ``scan_out[14:0]``
15         ``hclk``   786                    ``scan_in[15]``, ``scan_out[15]``
=========  =========  =====================  =====================================

All 19,244 flip-flops are in a chain. No chain mixes the clocks, so there are
no lockup latches, and no chain ends on a synchronizer's first stage. The scan
flip-flops have only an inverted output, so a chain of odd length returns
its input inverted (column ``inverts``). The order of the cells in each
chain, from ``scan_in`` to ``scan_out``, is written to
``build/flow/views/scu_scan_cells.csv``.

In scan shift both ``clk`` and ``hclk`` carry the 100 MHz shift clock and
``scan_en`` is high. ``scan_en`` then opens every lane clock gate through its
test enable and forces the chip enable of every SRAM low in its wrapper, so
the SRAMs hold their contents and take no part in shift. The SRAMs are in no
chain and have no bypass, so a test pattern must treat their read data as
unknown. ``scan_en`` must be held low in functional mode, where the timing
models and the functional constraints assume it at 0.

The shift of every chain is simulated on the routed netlist (own checks
document, Scan shift). Capture is not simulated and no test pattern has been
generated, so the fault coverage is not known.

Power
-----

The supply pins are the block's vertical M9 straps, 1.6 um wide and running
from y = 2.151 to 251.649 um. The chip's grid must feed them from above, or
continue them on M9 at the same positions.

=======  ======  ============================================  ================
net      straps  centres (x, um)                               pin shapes
=======  ======  ============================================  ================
VDD      15      23.76 + 21.6 *k*, *k* = 0 to 14               16 (one strap split)
VSS      15      12.96 + 21.6 *k*, *k* = 0 to 14               17 (two straps split)
=======  ======  ============================================  ================

The static IR drop limit of 2% per rail applies to this block alone, from its
M9 pins to its cells. In the chip the drops of the levels add, so the chip's
grid up to these pins must keep its own drop within the chip's limit less the
block's share of 2% (14 mV at 0.7 V). Sign-off run 6 read 1.61% (11.3 mV) on
VDD and 1.75% (12.3 mV) on VSS, with ideal supplies on every pin shape.

That analysis takes each SRAM at its estimated power at full access rate.

=================  =========  ============  ============
macro              count      each          total
=================  =========  ============  ============
fakeram_256x128    12         4 mW          48 mW
fakeram7_2048x39   4          6 mW          24 mW
=================  =========  ============  ============

Sign-off run 6 gave 161.4 mW for the block on the testbench workload at TT,
of which 119.8 mW was the SRAMs', taken from the SRAM views.

SRAM views
----------

The SRAM views of the platform are typical only (TT, 0.7 V, 25 C), and the
same view is used at SS and FF with a derate of 10% on the macros. Every
figure that rests on them is an estimate:

* every path into and out of an SRAM, wherever it sets a slack of the block
  or the minimum period of the timing models;
* the block's power on the workload and the SRAM share of the IR analysis;
* the SRAM clock pins' share of the skew and insertion delay.

No port's arc in the timing models passes through an SRAM, because every SRAM
output is registered inside the block and every input reaches a flip-flop
first. The SRAMs have no layout, so the GDS holds them as empty cells, and
DRC and LVS inside them are not checked.

Hand-off views
--------------

``make views`` writes the views below into ``build/flow/views/`` from the
final layout. Each timing model is written in a session of its own, with only
its corner's libraries loaded, because with several corners loaded the fast
model takes the slow clock-to-output. In the committed models the
clock-to-output of ``label0_eof`` spans 283.9 to 410.5 ps in ``scu_ff.lib``
against 482.7 to 747.8 ps in ``scu_ss.lib`` (``views/``), and 257.0 to 399.0
ps against 433.8 to 760.1 ps in ``views-1.1c/``, so each fast model carries
the fast corner's delays. Every session reads the same
parasitics, which the SS session extracts from the routed layout. The models
are written in the functional mode from constraints without the driving cell,
which would otherwise count into every arc, and with the block's derates (5%
on cells and nets, 10% on the SRAMs), so the chip should not derate the
``scu`` cell again. Each arc has a late group and an early group, the early
one marked with an ``sdf_cond`` of ``1'b1``.

======================  ============  ===============================================  ========================  =======  ==============================
view                    corner, mode  made by                                          built file                size     committed copy
======================  ============  ===============================================  ========================  =======  ==============================
GDS                     \-            merge of the final DEF with the kit's cell       ``scu.gds``               125 MB   no
                                      layouts (``flow/gds.py``), SRAMs as empty cells
abstract (LEF)          \-            ``write_abstract_lef`` in ``flow/views.tcl``,    ``scu.lef``               1.4 MB   ``views/scu.lef``
                                      M1 to M7 blocked over the die
timing model (Liberty)  SS, func      ``write_timing_model``, one corner a session     ``scu_ss.lib``            844 kB   ``views/scu_ss.lib``
timing model (Liberty)  TT, func      as above                                         ``scu_tt.lib``            846 kB   ``views/scu_tt.lib``
timing model (Liberty)  FF, func      as above                                         ``scu_ff.lib``            846 kB   ``views/scu_ff.lib``
netlist (Verilog)       \-            routed and scan-inserted, fill and taps left     ``scu.v``                 18 MB    no
                                      out (``flow/final.tcl``)
parasitics (SPEF)       SS, TT, FF    one extraction of the routed layout              ``scu.spef``              93 MB    no
constraints (SDC)       func          ``constraints/scu_func.sdc`` with the            ``scu_func.sdc``          4 kB     no
                                      reference pins written in
constraints (SDC)       shift         ``constraints/scu_shift.sdc``, likewise          ``scu_shift.sdc``         4 kB     no
pin order               \-            ``flow/handoff.tcl``                             ``scu_pins.csv``          15 kB    ``views/scu_pins.csv``
scan chain list         shift         ``flow/handoff.tcl``                             ``scu_scan_chains.csv``   742 B    ``views/scu_scan_chains.csv``
scan cell order         shift         ``flow/handoff.tcl``                             ``scu_scan_cells.csv``    949 kB   no
======================  ============  ===============================================  ========================  =======  ==============================

The platform gives the wires one set of resistances and capacitances for
every corner: sign-off's own extraction of the reference layout held the same
80.8 pF of wire capacitance at SS, TT and FF (run 6). One SPEF therefore
serves all three corners, and a chip session reads it once for each corner
(``read_spef -corner``). It is the flow's extraction, which read the ``clk``
insertion delay 6.2 ps (2.3%) below sign-off's on this layout
(``runs/clock-tree.rst``).

The block's constraints find the register at the mean clock arrival by
procedures of the sign-off command (``at_mean_arrival``). Integration has no
copy of them, so the hand-off constraints name the register that those
procedures pick on this layout at SS, as a ``-reference_pin``, in their place.
Read with the netlist and the parasitics of the reference layout in a
scratch session at SS (``flow/report.tcl`` with ``REPORT_SDC`` and
``REPORT_SPEF``), they gave the same worst slack as the block's own
constraints: func +64.7 ps setup and +41.5 ps hold, shift +701.0 ps setup,
on the parasitics of ``make views``.
For timing the block flat inside the chip, its exceptions (the bounds between
``clk`` and ``hclk`` and from the reset pins) must be given with the
instance's path in front.

The sizes are those of the reference layout, the layout of the SLVT clock
tree (commit ec55f38, runs flow-6 and flow-7), and will change when the
layout is rebuilt. After a new layout, ``make views`` and then ``make update-views``
copy the six committed views into ``views/``. Each file starts with a line
that says it is generated by ``make views``. With the same layout, the views
came out byte for byte the same in every run on 4 and 2 threads, and on
the default ``FLOW_THREADS`` of 8 in two fresh builds from synthesis (run
flow-7 and fresh clones of commits 944059a and 70ef1bd). The three sessions took 6 to 11 s each on 8
threads (flow-7), in at most 1.4 GB.

Checks of the views
-------------------

``flow/handoff.tcl`` stops ``make views`` when a view does not match the
layout:

* the abstract must cover each of the layout's routing blockages on its layer,
  and the layout must block the keep-out on M1 to M9;
* every pin of the layout must be in the abstract with the same shapes on the
  same layers, and the supply pins must be power and ground pins on M9 alone;
* every chain must trace back from ``scan_out`` to its ``scan_in`` through
  flip-flops, buffers and inverters only, on one clock, and every scan
  flip-flop must lie in exactly one chain.

``flow/views.tcl`` stops when the constraints lack one of the three lines
that it replaces, or when the register it names does not resolve to one pin.
Each check was seen to fail on a damaged input in a scratch folder:

====================================================  ==============================================================
damaged input                                         message
====================================================  ==============================================================
abstract without its M5 rectangle over the keep-out   ``the abstract leaves the blockage 91.584 108.900 127.584
                                                      144.900 on M5 open``
abstract with the VDD pin moved to M8                 ``supply pin VDD is not a POWER pin on M9 alone in the
                                                      abstract``
layout with one SI pin of chain 0 on an open net      ``chain 0 has no driver on net broken_scan_net``
functional constraints with one line reformatted      ``constraints/scu_func.sdc has 2 of the 3 lines that read
                                                      the sign-off procedures``
====================================================  ==============================================================

Sign-off compares the six committed views with those built (``[[rebuilt]]``
in ``signoff/scu.toml``). On a copy of that configuration pointed at the
views built from the reference layout, ``signoff run ... --only rebuilt``
passed 6 of 6. Pointed at a scratch copy of ``views/`` with the SS minimum
period raised from 845.55 to 870 ps, the VDD and VSS pins moved to M8 and one
chain's length changed, it failed 3 of 6, with ``1 entries differ ...
(870.00000 against 845.55115)`` for the model and ``differs from`` for the
other two. A built file that is missing is reported as an error.

Release 1.1
-----------

Release 1.1 is release 1.0 with one read-only register, ID at 0x020, added
as an engineering change on the routed 1.0 layout (``make eco-build``, record
in ``runs/eco-1.1.rst``). Ports, pins, pin order, outline, floorplan, clock
tree, scan chains, supplies and every placed 1.0 cell are those of 1.0;
sign-off's ``frozen`` check compares them with the 1.0 layout.

Register map. The register table of the interface document (Registers) holds
for 1.1 as it stands: 0x000 to 0x01C as in 1.0, ID at 0x020 (RO, value
0x04200101: lanes 4, 32 seam positions, major revision 1, minor revision 1),
0x024 to 0x0FC unmapped, the counters from 0x100. A write to ID is ignored
with OKAY, a size other than 32 bits at 0x020 gets ERROR, and a read returns
the value in its first data cycle during a core reset or with ``clk``
stopped, and a data phase pending during the fabric reset is held as for
every register. Software that finds 0x020 unmapped (an ERROR response) talks to
release 1.0.

Views. ``make eco-views`` writes the same set of views as ``make views``,
by the same scripts and corners, into ``build/eco/flow/views/``; the six
committed ones are in ``views-1.1/``, and ``views/`` stays the set of 1.0.
Compared with 1.0 (files of commit 8e0a8f0):

======================  ===================================================
view                    1.1 against 1.0
======================  ===================================================
abstract (LEF)          differs in obstruction shapes only: same size,
                        pins, pin shapes and layers
timing models           differ in their figures: the ``hclk`` minimum period
                        grew from 892.2 to 894.8 ps at SS (618.5 to 618.6 ps
                        at TT, 467.8 to 468.0 ps at FF) against its period of
                        1,876 ps; the ``clk`` minimum period is 876.3 ps at
                        SS as before
pin order               equal
scan chain list         equal: the change adds no flip-flop
GDS, netlist, SPEF      rebuilt, not committed
======================  ===================================================

A chip built with the 1.0 views takes the 1.1 block without a change of
floorplan or pin plan; its timing should be run again with the 1.1 models.

Release 1.1c
------------

Release 1.1c is the logic of release 1.1 on a compact outline for a smaller
slot (``make compact-build``, record in ``runs/compact-1.1c.rst``). Ports,
register map, ID value (0x04200101), clocks, port budgets, scan chains and
supply nets are those of 1.1. The outline, the pin positions, the keep-out
and the power straps differ, so a chip places it from its own views in
``views-1.1c/``, written by the same scripts and corners as those of 1.0.

Placement. The die is 298.08 x 227.88 um (67,926 um2). Pins keep their
edges, layers and order, spread over shorter stretches:

============  ====================================================================
edge          stretches (um)
============  ====================================================================
west          ``pix<k>_`` pins, lane 0 at y = 172.81 to 222.73, lane 1 at 116.94 to
              166.81, lane 2 at 61.07 to 110.94, lane 3 at 5.15 to 55.07
east          ``label<k>_`` pins over the same stretches as the lane's pixel pins
south         chains 0 to 6 at x = 5.15 to 128.03, the ``hclk`` chain at 137.05 and
              140.03, ``scan_en``, ``rst_n``, ``clk``, ``hclk`` and ``hrst_n`` at
              143.05 to 155.05, the AHB-Lite port at 162.06 to 233.44, chains 7 to
              14 at 239.44 to 292.91
============  ====================================================================

The exact position of every pin is in ``views-1.1c/scu_pins.csv``.

TSV keep-out. The 36 x 36 um keep-out is centred at (99.36, 113.94) um, one
third of the new die width from the west edge and at mid-height, and is
blocked on M1 to M9 in the abstract, as in 1.0.

Power. The supply pins are the vertical M9 straps, 1.6 um wide, from y =
2.151 to 225.729 um, at a pitch of 19.44 um in place of 21.6 um.

=======  ======  ============================================  ================
net      straps  centres (x, um)                               pin shapes
=======  ======  ============================================  ================
VDD      15      21.6 + 19.44 *k*, *k* = 0 to 14               18 (three straps split)
VSS      15      11.88 + 19.44 *k*, *k* = 0 to 14              17 (two straps split)
=======  ======  ============================================  ================

The block's share of the static IR drop limit stays 2% per rail (14 mV at
0.7 V). Sign-off run 3 of ``runs/compact-1.1c.rst`` read 1.28% (9.0 mV) on
VDD and 1.38% (9.7 mV) on VSS, with ideal supplies on every pin shape and the
SRAMs at the same estimated powers as in 1.0, and 161.5 mW for the block on
the testbench workload at TT.

Timing models. The minimum periods of the compact layout are longer than
those of 1.1, and still within the clock periods:

====================  ==========  ==========  ==========
figure                SS          TT          FF
====================  ==========  ==========  ==========
``clk``, 1.1          876.3 ps    621.5 ps    484.9 ps
``clk``, 1.1c         901.7 ps    629.5 ps    494.7 ps
``hclk``, 1.1         894.8 ps    618.6 ps    468.0 ps
``hclk``, 1.1c        982.8 ps    660.9 ps    484.6 ps
====================  ==========  ==========  ==========

Release 1.2
-----------

Release 1.2 is delivered in two steps on the outline of release 1.1c. The
base (views in ``views-1.2-base/``) has the logic, ports, pins, keep-out and
power straps of 1.1c and adds islands of spare cells. Release 1.2 (views in
``views-1.2/``) is a metal-only change of that base: a chip that has taped
out the base needs new masks for M1 to M4 and the cuts V1 to V3 only. M5 to
M9, the cuts V4 to V9 and every base layer are those of the base, and the
abstract, pins and outline are unchanged (the LEF lists the same shapes).

Software. A write to a read-only register (STATUS, ID, FRAMES<k>,
LABELS<k>, STALLS<k>, ERRORS<k>) gets the two-cycle ERROR response in
release 1.2 and changes nothing, so a driver with a wrong register map sees
a bus error in bring-up. Up to the base it was ignored with OKAY. ID reads
0x04200102 in release 1.2 and 0x04200101 in the base, so a driver can tell
them apart. Every other access behaves as in 1.1.

Spare cells. The base holds 138 islands of 14 RVT cells each (1,932 cells,
171 um2): two INVx2, a BUFx2, a hold buffer (HB1xp67), two NAND2, two NOR2,
an AOI22, an OAI22, an XOR2, a scan flip-flop (SDFHx1) and a tie-high and
tie-low cell. Islands stand in a line in every macro channel, in the strips
beside the keep-out, on a staggered 20 um grid in the open areas, twice over
the register file, and wherever a row point was still far from one, so that
every standard-cell row reaches each kind within 20 um of M1 to M4 routing
(worst 18.4 um). Their names begin with ``spare_``. The spare flip-flops
are in the scan chains of their clock domain (``hclk`` over the register
file, else ``clk``), so chain lengths in ``scu_scan_chains.csv`` include
them. Release 1.2 uses 11 of the spare gates, on 5 islands next to the
register file.

Power and timing. The base's sign-off read 1.36% (9.5 mV) of static IR drop
on VDD and 1.41% (9.9 mV) on VSS, and 162.2 mW on the testbench workload at
TT. Its timing models come from the same scripts and corners as those of
1.1c.

Release 1.3
-----------

Release 1.3 (views in ``views-1.3/``) is a new layout of the 1.2 logic with
STATUS.APPLIED mended, on the outline, floorplan, power grid and spare
islands of the 1.2 base. Ports, pin shapes, pin order, keep-out, power
straps, clocks, modes and port budgets are those of 1.2
(``scu_pins.csv`` is unchanged); the chain lengths in
``scu_scan_chains.csv`` differ, since the logic has 48 flip-flops fewer.
The spare islands (138, as in the base, names beginning with ``spare_``)
stay unused for later metal-only changes. A chip that has taped out 1.2
needs a full mask set for 1.3.

Software. STATUS.APPLIED bit *k* reads 1 only once lane *k* has taken a
``sof`` after the configuration last sent arrived, and reads 0 while
SENDING is high, during a core reset, after either reset and after any
commit until that ``sof`` (interface document, Configuration and commit).
A driver that waits for APPLIED after a COMMIT therefore waits for the
lane's next frame; one that polled APPLIED on 1.2 after 16 commits or after
a reset could see 1 early. ID reads 0x04200103. Every other access behaves
as in 1.2.

Power and timing. The sign-off of 1.3 read 1.28% (8.9 mV) of static IR
drop on VDD and 1.33% (9.3 mV) on VSS, and @POWER@ mW on the testbench
workload at TT. Its timing models come from the same scripts and corners as
those of 1.2.
