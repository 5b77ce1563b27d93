Own checks
==========

Sign-off judges the function, timing, layout and power of the seam cutter but
does not shift the scan chains, look for unknown outputs after reset, or
measure the clock tree, threshold mix and hold buffer targets of the plan.
Four checks of the project cover these and the floorplan. Each is a make
target (``check-floorplan`` in ``flow/flow.mk``, the others in
``scripts/checks.mk``), prints one line that starts with its name and PASS or
FAIL with its figures, and exits non-zero on a failure. A missing tool, file or
report line, or a line that cannot be parsed, is a failure. The simulations
use the four-state simulator, whose command lines stand in ``tools/sim.mk``,
and write to ``build/checks/``.

===================  ===========================================  ===================================================
target               reads                                        passes when
===================  ===========================================  ===================================================
``check-scan``       routed netlist, chain list, the kit's cell   every chain returns its input after exactly its
                     models                                       length in cycles, inverted for odd lengths
``check-xprop``      RTL and routed netlist                       no control output is unknown after both resets
``check-targets``    the final layout's summaries at the slow     skew, insertion delay, SLVT share and hold buffer
                     and fast corners, on sign-off's extraction   area are within the budgets of the plan
``check-floorplan``  a placed or routed DEF (``CHECK_DEF``)       outline, keep-out, macros, pins, layers and scan
                                                                  chains are as the floorplan document gives them
===================  ===========================================  ===================================================

Scan shift
----------

``check-scan`` first reads the chain list and the netlist, and requires 16
chains on their own ``scan_in`` and ``scan_out`` bits, lengths that equal the
cells listed, and every scan flip-flop of the netlist in exactly one chain. It
then simulates the netlist with ``scan_en`` high and the shift clock on
both ``clk`` and ``hclk``, from an unknown state. Each ``scan_in`` gets its
own pseudo-random sequence for the length of the longest chain plus 128
cycles, and each ``scan_out`` must give back its own sequence delayed by the
chain's length. Because every SDFH cell passes on the inverse of its SI, the
sequence comes back inverted when the length is odd. A chain that fails is
reported with the delay and polarity that explain its output, if any.

The kit ships Verilog models of the RVT cells only, so each LVT and SLVT cell
is simulated by its RVT model through a shell generated into the build
folder. The SRAMs take the testbench's models and play no part in shift.

The run has no delays, so it shows the order, polarity and connection of the
chains, their clock and scan enable paths, and the clock gates opened by
``scan_en``. Shift timing is left to sign-off's shift mode. Capture is not
simulated and no test pattern is generated, so fault coverage is not known.

Unknown outputs after reset
---------------------------

``check-xprop`` runs the same testbench (``tests/xprop_tb.sv``) on the RTL
(``check-xprop-rtl``) and on the routed netlist (``check-xprop-netlist``),
both starting with every register and SRAM word unknown. Both resets are
asserted from time zero for the minimum length that the interface gives, and
are released on a falling edge of their own clock. The AHB master
then stays idle for 200 cycles, with a default slave driving ``ahb_hready``.
It then sets FRAME_HEIGHT to 1, enables lane 0 and commits. Lane 0 takes two
whole rows and then the ``sof`` of a second frame, which abandons the first
and flushes the labels of its two rows, and then 300 more pairs. The
blender's ``label0_ready`` is low in a quarter of the cycles.

From the end of both resets to the end of the run, these outputs are
sampled shortly before every rising edge of their clock and must never be
unknown:

===============================================================  =========
outputs                                                          clock
===============================================================  =========
``pix<k>_ready``, ``label<k>_valid``, ``label<k>_sof``,          ``clk``
``label<k>_eof``
``ahb_hreadyout``, ``ahb_hresp``                                 ``hclk``
===============================================================  =========

The run also fails if a register write gets an error response, if lane 0
sends other than two labels, or if it has not ended after 20 us.

Inputs that the protocols leave free are driven unknown: the pixel flags and
data while valid is low, the AHB address and control while no transfer is
requested, and ``ahb_hwdata`` outside the data phase of a write. The data
outputs ``label<k>_seam`` and ``ahb_hrdata`` are not checked.

The lanes' concurrent assertions are switched off until both resets have
been asserted for their minimum length. At the first clock edge the
synchronized core reset is still unknown, so their ``disable iff`` does not
hold and 17 assertions in each lane fail. The RTL treats an unknown
condition of an ``if`` as false, which can hide an unknown, so the netlist
run is the stronger one. The netlist is simulated without delays. Only one
reset sequence is run, with both resets together. Each reset alone and in
mid-traffic is the testbench's work.

Clock tree, threshold mix and hold buffers
------------------------------------------

``check-targets`` reads ``build/flow/reports/final-signoff.slow.summary.rpt``
and ``final-signoff.fast.summary.rpt``. The layout flow writes them from the
final layout in the functional mode, one corner a session, with the
parasitics that sign-off extracted from the same layout
(``build/signoff/scu/parasitics/SS.spef``, used at both corners as sign-off
uses it). The report refuses a parasitics file older than the final DEF, so
sign-off must have run on the layout first. ``TARGETS_STAGE`` names another
stage's summaries, timed on the flow's own extraction. At each corner the
check holds these figures to the budgets of the plan:

=======================  ============================================================
figure                   as the report measures it
=======================  ============================================================
clock skew               latest less earliest late arrival at the flip-flops and SRAM
                         clock pins of one clock
insertion delay          latest of those arrivals, from the clock's port
SLVT share               SLVT cells over standard cells, without taps, fill and decaps
hold buffer area         area of the cells that hold repair added, over standard cell
                         area
=======================  ============================================================

Both clocks are measured, ``clk`` over the lanes' flip-flops and the SRAM
clock pins and ``hclk`` over the register file, and a report without a
latency line for each fails. Both are held to the same limits. The
fakeram views have no internal clock delay, so the macros' clock pins count
with a delay of zero inside the macro, and the SRAM timing is an estimate.
Hold buffers are recognized by the instance names that repair gives them.
The limit on insertion delay is the specification's 350 ps. The plan's own
aim of 320 ps is given in the floorplan document.

Floorplan
---------

``check-floorplan`` reads a DEF (``CHECK_DEF``, the placed DEF by default and
the final DEF after sign-off) with the settings of the floorplan and scan
stages, and prints one line for each item:

=======================  ============================================================
item                     passes when
=======================  ============================================================
die grid, core grid      the die lies on the manufacturing grid and the core is whole
                         sites and rows
keep-out                 the blockage is in place for placement and for routing on M1
                         to M9, and no cell lies inside it
macros                   16 macros, each in a legal orientation, with its halo, on the
                         grid, flush with a core edge or 14 um from it, pins on M4
                         tracks, and no two overlapping
pins                     pixels on the west edge, labels on the east, the rest south,
                         none north, each lane south of the one before, layers M2 to M7
routing layers           signals on M2 to M7, clocks within M2 to M7, no signal wire
                         on M1, M8 or M9
scan chains              16 chains over every scan flip-flop, none mixing clocks,
                         shared between the domains by flop count
=======================  ============================================================

Spare reach
-----------

``make spares-reach`` (``scripts/spares_reach.tcl``) reads a DEF of the
release 1.2 base (``REACH_DEF``, the final DEF by default) and counts the
islands and spare cells by master, and their share of the cells and cell
area without taps, fill and decaps. It then measures reach on a grid of
0.54 um (two rows, ten sites) over the die. A grid cell is blocked when its
centre lies in a macro outline or in an obstruction on all of M1 to M4, and
placement halos can be crossed. From the cells of each spare master, a
breadth-first search gives every grid cell under the centre line of a row
segment (rows outside the macro halos and the placement blockages) its
distance in steps times 0.54 um. Each master's worst distance and place is
printed against ``REACH_LIMIT`` (20 um), and the check passes only when
every master is within it. A missing DEF, no islands or no rows fail.

``make spares-reach-negative`` removes the islands of the narrowest macro
channel that holds any from a copy of the DEF and requires the same report
to fail inside that channel. On the base of commit a8317e2 the channel
between the lane 0 and lane 1 label macros, 12.4 um at worst with its
islands, read 122 um without them.

The release 1.2 change has three checks of its own build. ``make
eco2-patch`` proves the base netlist with the bound spares equal to the
resynthesized netlist at every endpoint a spare reaches, and ``make
eco2-proof-negative`` moves one spare input to another net in a copy of the
proof, which must then fail with a counterexample. ``make
eco2-layout-negative`` leaves the joins of one net out of a copy of the
spliced DEF, and the router's check of the whole layout must then report a
violation and a wiring fault. ``make check-release-defs`` compares the final
DEFs of 1.0, 1.1, 1.1c and the base with their release builds, and its
negative run changes the die area of a copy, which it must refuse.

Running the checks
------------------

The checks read the last flow run and never start one. Their inputs can be
changed on make's command line:

========================  ================================  ================================
variable                  default                           used by
========================  ================================  ================================
``SCAN_NETLIST``          ``build/flow/final.v``            ``check-scan``
``SCAN_CHAINS``           ``build/flow/scan_chains.txt``    ``check-scan``
``XPROP_RTL``             ``rtl/*.sv``                      ``check-xprop-rtl``
``XPROP_NETLIST``         ``build/flow/final.v``            ``check-xprop-netlist``
``TARGETS_STAGE``         ``final-signoff``                 ``check-targets``
``TARGETS_REPORTS``       ``build/flow/reports``            ``check-targets``
``CHECK_DEF``             ``build/flow/place.def``          ``check-floorplan``
``CHECKS_DIR``            ``build/checks``                  both simulations
``SIM_THREADS``           4                                 both simulations
========================  ================================  ================================

Checks seen to fail
-------------------

Each check was run at commit ``1cd6c6e`` on the final layout of the last
flow run (``final.v``, ``final.def`` and ``scan_chains.txt`` in
``build/flow``) and passed there. ``check-scan`` gave ``PASS 16 chains, 19244
cells, 1359 shift cycles``, both ``check-xprop`` runs gave ``PASS control
outputs known at 4713 core and 2364 fabric samples after reset``, and
``check-floorplan`` with ``CHECK_DEF=build/flow/final.def`` passed every
item. Every check but ``check-xprop-rtl`` was then run on a copy of one
input with one fault, pointed at it through the variable in the table. Every
run in the table ended with a FAIL line and make exit status 2. The
simulations wrote to ``CHECKS_DIR=build/check-faults/NAME``.
``check-floorplan`` writes its log into ``FLOW_DIR``, so it was given
``FLOW_DIR=build/check-faults/NAME`` as well. ``check-targets`` was not run
again, and its row is the failure seen earlier at the same commit.

=======================  ===============================================  ================================================
check                    damaged input                                    FAIL line (shortened)
=======================  ===============================================  ================================================
``check-scan``           ``SCAN_NETLIST``, the SI connections of cells    ``check-scan: FAIL 1 of 16 chains``, after
                         100 and 200 of chain 0 swapped                   ``scan chain 0: 1230 cells, 62 of 129 bits
                                                                          wrong, output is the input after 1130 cycles``
``check-xprop-netlist``  ``XPROP_NETLIST``, D of                          ``check-xprop-netlist: FAIL no end after 20 us,
                         ``u_lane0.u_traceback.label_valid`` tied to its  1538 pairs taken, 0 labels``, after
                         own QN                                           ``xprop unknown: label0_valid is x at 15476 ps``
``check-xprop-netlist``  ``XPROP_NETLIST``, D of                          ``check-xprop-netlist: FAIL 4713 unknown control
                         ``u_lane0.u_traceback.label_eof`` tied to its    outputs in 4713 core and 2364 fabric samples``
                         own QN
``check-floorplan``      ``CHECK_DEF``, ``u_lane0.u_labels.u_macro``      ``FAIL keep-out empty: 1 cells inside the
                         moved 10 um west and 10 um north                 placement blockage``, ``FAIL macro grid``,
                                                                          ``FAIL macro edges`` (-10.00 um to the north
                                                                          core edge), ``FAIL macro pins``
``check-targets``        slow-corner summary without the ``hclk``         ``check-targets: FAIL ... has no hclk latency
                         latency line                                     line``
=======================  ===============================================  ================================================

The swap in the scan netlist closes the 100 cells between the two SI pins
into a loop of their own, so chain 0 returns its input 100 cycles early.
Tying D to QN makes the flip-flop toggle from its unknown start, so it stays
unknown whatever its reset does.

The verdicts of the two simulations give counts, and the chain or output at
fault is named only on the lines printed above them. An unknown
``label0_valid`` also stalls lane 0, so that run ends on the 20 us limit and
its verdict reports the time-out instead of the unknown samples.

A copy of ``final.def`` in which ``u_lane0.u_stats1.u_macro`` was moved
23.004 um west, on the site grid and the M4 tracks, so that it overlaps
``u_lane0.u_stats0.u_macro`` by 7.0 um, passed ``check-floorplan`` at commit
``1cd6c6e``, because each macro was held only to the grid, the core edges, its
halo and the keep-out. The check now also compares every pair of macros, and
on the same copy it prints ``FAIL macro overlap: overlapping:
u_lane0.u_stats0.u_macro and u_lane0.u_stats1.u_macro``. Overlaps of a macro
with standard cells are left to sign-off's placement check.
