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
