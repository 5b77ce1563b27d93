Floorplan
=========

The seam cutter is laid out flat, as one level ``scu``, in ASAP7. The
floorplan follows the data: the pixel-rate logic of all four lanes stands in
a column along the west edge next to the pixel pins, every SRAM has its access
logic at its pins, and only narrow, low-rate streams cross the die from the
pixel column to the seam units, the traceback units and the label pins on the
east edge. The outline, the keep-out, the macros, the pins, the taps and the
power grid are placed by ``flow/floorplan.tcl`` with the values in
``flow/settings/floorplan.tcl``. Every object is found by its master and
instance name.

Outline
-------

The die is sized for 53% utilization of the core, counting the standard
cells after scan insertion, the taps and the macros, with an aspect ratio of
about 1.3. The figures come from the synthesis of the frozen RTL at
``SEAM_POSITIONS`` = 32, the value that is built (``make synth``: 73,236
cells, 72,721 of them without buffers and ties, as sign-off's size check
counts them, and 19,244 flip-flops).

======================================  ============
item                                    area (um2)
======================================  ============
standard cells from synthesis           10,625
growth from scan (19,244 flip-flops)    1,403
taps and end caps                       375
macros, 12 x 16.72 x 84 um              16,854
macros, 4 x 20.33 x 166.6 um            13,548
total                                   42,805
core at 53%                             80,764
======================================  ============

Each flip-flop grows by 0.0729 um2 when it becomes its scan twin (SDFHx1 for
DFFHQNx1). A core of 80,764 um2 at 1.3:1 is 324.0 x 249.3 um. The core is
rounded up to whole sites (0.054 um) and rows (0.27 um), and the number of
rows is made 4 more than a multiple of 8. That puts the top edge of the core
0.024 um above a multiple of the M4 track pitch (0.048 um), so that a macro
mirrored about x and flush with the north edge has its pins on M4 tracks, as
one flush with the south edge has unmirrored. The core is 6,008 sites by 924
rows, 324.432 x 249.48 um (80,939 um2), and the die adds 2.16 um on each side
for the pins and the end caps. This outline was frozen with the RTL from the
first synthesis at 48 positions, whose cells asked for a core of 81,010 um2,
so it is 8 sites wider than the 32-position figures need. It holds them at
52.9%, and its die area is a goal of the specification's limits (at most
83,438 um2).

=====================  ==========================
die                    328.752 x 253.8 um
core                   324.432 x 249.48 um
aspect ratio (die)     1.295
utilization            52.9% after scan
=====================  ==========================

TSV keep-out
------------

The TSV field of the stacked frame-memory die needs a 36 x 36 um box centred
one third of the die width from the west edge and at mid-height, at (109.584,
126.9) um. It is blocked for routing on M1 to M9. The placement blockage is
4 um wider on every side (44 x 44 um), because the copper of the vias expands
more than the silicon around it and stresses the devices next to it ("3D
Integration Technology", Xie and Zou, section 2.4.1). The rows are cut around
the placement blockage before the taps go in, so no tap or end cap lies inside
it. The power straps stop at the keep-out and are joined around it by the rest
of the mesh.

Macros
------

All 16 macros stand upright (orientations R0, MY, MX and R180 only), so their
pins stay on a vertical edge and are reached along M4, its preferred
direction. The fakeram pins lie on the west edge of the unturned macro, with
the clock, chip enable, write enable and address at its north end. Each macro
has a 2 um halo, its x origin on the site grid, and its y origin on the
manufacturing grid such that its pins lie on M4 tracks. Each macro is flush
with the north or south edge of the core, and at least 14 um from the west and
east edges, so that no short row without taps is left beside it.

From west to east:

==========================  ============================================================
group                       arrangement
==========================  ============================================================
pixel column                28.8 um of rows along the west edge, four lanes from north
                            to south at the height of their pins
statistics                  lanes 0 and 1 against the north edge, lanes 2 and 3 against
                            the south edge. Bank 0 of a lane faces east and bank 1 west,
                            across a 16 um channel that holds their read-modify-write
                            logic. The north banks are mirrored so that their clock and
                            address ends face the keep-out band. The group spans x =
                            28.8 to 137.9 um and covers the keep-out's x range, so that
                            its obstruction and theirs coincide.
labels                      lanes 0 to 3 hanging from the north edge in two face-to-face
                            pairs (12 um channels), mirrored so that their clock and
                            address ends are at the south. The seam units and the
                            register file sit in the band under them, 113 x 80 um.
survivors                   lanes 0 and 1 against the north edge, lanes 2 and 3 against
                            the south edge, each pair facing a 24 um channel that holds
                            its traceback units. The band between the pairs takes the
                            rest of the traceback logic.
label column                18 um of rows along the east edge for the label outputs
==========================  ============================================================

Macros that stand back to back are 4 um apart, halo against halo.

Pins
----

Pins are placed by script on tracks, spread evenly over their stretch of edge,
on M4 on the west and east edges and on M5 on the south edge. Nothing is placed
on the north edge.

============  ===============================================================
edge          order
============  ===============================================================
west          lane 0 in the northmost quarter down to lane 3, each lane from
              north to south: ``pix<k>_valid``, ``pix<k>_sof``,
              ``pix<k>_eol``, ``pix<k>_a[0]`` to ``[19]``, ``pix<k>_b[0]``
              to ``[19]``, ``pix<k>_ready``
east          lane 0 in the northmost quarter down to lane 3, each lane from
              north to south: ``label<k>_valid``, ``label<k>_sof``,
              ``label<k>_eof``, ``label<k>_seam[0]`` to ``[5]``,
              ``label<k>_ready``
south         from west to east: ``scan_in`` and ``scan_out`` of chains 0 to
              6 in pairs, ``scan_in[15]`` and ``scan_out[15]`` (the ``hclk``
              chain), ``scan_en``, ``rst_n``, ``clk`` at the middle of the
              edge, ``hclk``, ``hrst_n``, the AHB-Lite port under the register
              file (``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``,
              ``ahb_hsize``, ``ahb_haddr``, ``ahb_hready``,
              ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hwdata``,
              ``ahb_hrdata``, buses from bit 0), then the pairs of chains 7 to
              14
============  ===============================================================

Taps and power grid
-------------------

Taps (TAPCELL_ASAP7_75t_R) are placed every 25 um in alternate rows, and as
end caps at both ends of every row piece.

==========  =============  ============  ==================================
layer       direction      width (um)    pitch (um)
==========  =============  ============  ==================================
M1, M2      rails          0.018         every row
M5          vertical       0.12          5.4, also over the macros, joined
                                         to their M4 supply pins
M6          horizontal     0.288         5.4
M7          vertical       0.544         25.6 (about 5% of the M7 tracks)
M8          horizontal     1.6           21.6
M9          vertical       1.6           21.6, the block's supply pins
==========  =============  ============  ==================================

M6 and M8 both run horizontally, so the sparse M7 straps are the only link
between the lower and the upper grid. The via arrays from M6 to M7 and from M8
to M9 use cut pitches of 0.078 and 0.114 um, because the default ones break the
via spacing rules of the kit's deck. The platform gives M8 and M9 no
resistance, so the flow sets 8.4e-3 and 8.9e-3 per um from the extraction
rules for the grid analysis. Signals are routed on M2 to M7 only.

Scan chains
-----------

Every flip-flop is swapped for its scan twin of the same drive (SDFHx1 for
DFFHQNx1) right after the floorplan. None has an asynchronous reset, since
the RTL resets synchronously. After a first global placement the 16 chains
are stitched by location. They are shared between the clock domains in
proportion to their flip-flops, at least one each, and the larger domain
takes the lower chain numbers: chains 0 to 14 on ``clk`` and chain 15 on
``hclk`` at the first synthesis, so no chain needs a lockup latch. Each
domain is cut into strips of equal count by x, and a chain runs north up the
west half of its strip and back south down the east half, so that both ends
lie near its ports on the south edge. No chain ends on the first stage
(``meta``) of a synchronizer. SDFH has only QN, so every cell of a chain
passes on the inverse of its SI. The RTL ties ``scan_out`` low through a port
buffer, which is moved onto the end of its chain.

The flow writes the chain list to ``build/flow/scan_chains.txt``: one line
per chain (number, clock, length, ports), then its cells from ``scan_in`` to
``scan_out``.

``scan_en`` drives the SE pins through a tree of its own: groups of at most
24 pins get a BUFx4f at their centre, the buffers are grouped the same way
(BUFx8, BUFx12f), and one BUFx16f root next to the ``scan_en`` pin drives the
top level, so that the port's own net stays short. The tree is kept as
built, because repair would otherwise merge it into the functional loads of
``scan_en``.

Clock tree
----------

Each lane has one clock gate in the RTL, and its flip-flops spread over the
die from the pixel column to the label column. The flip-flops of a lane are
grouped by location under leaf buffers (BUFx6f, at most 30 flip-flops within
24 um), and the leaves under copies of the gate (ICGx5, at most eight leaves
within 64 um). Every copy takes the same clock, enable and test enable and
stands at the centre of its leaves. A gated flip-flop is therefore exactly
two cells below the trunk, whatever its place. The tree builder then makes
the trunk from ``clk`` to the gate copies and the ungated flip-flops, and
from ``hclk`` to the register file, with a bound of 60 ps on its own skew.
Every cell of the tree, the gates included, is SLVT.

The specification allows an insertion delay of 350 ps from ``clk`` at SS.
The plan aims at 320 ps on sign-off's extraction of the routed layout, for
two reasons. The setup check loses the late and early derates on the part of
the tree that launch and capture do not share, which grows with the tree,
and hold repair and the ECO stage move leaves after the tree is built. A
tree built from LVT cells with a branch buffer level under the gate copies
reached 350 ps on sign-off's extraction, with nine stages of 30 to 49 ps each
from the port to a flip-flop (``runs/clock-tree.rst``).

The SRAM clock pins are taken off the tree while it is built. Afterwards
each gets its own leaf driver beside its clock pin, fed from the net that
feeds the leaf of its wrapper's flip-flops nearest to that pin, and sized
from BUFx6f to BUFx24 so that the pin sees the clock when the wrapper's
flip-flops do. A 25 fF macro clock pin on a shared leaf would slow that leaf
and skew its flip-flops.

Clock wires are estimated at the resistance of M5 before routing, since the
platform's default (51 ohm/um) is far above the layers the tree is routed
on. After the tree the constraints are read again with the tree built and
the parasitics in, because the port delays count from the mean clock
arrival that they find. Setup and hold are repaired at the slow and the fast
corner in the functional mode, and hold again in the scan shift mode, where
both clock ports carry the shift clock and ``scan_en`` is timed against
both. The fakeram views ask for 50 ps of hold at every pin, so most hold
buffers stand in front of the SRAM inputs.

Routing
-------

Every switching port gets a buffer of its own after the first timing-driven
placement, and repair may not take buffers out later. Signals are routed on
M2 to M7 and clocks on M4 to M7, with the global routing capacity reduced by
a quarter on every layer. Detailed routing
starts only when the global routes have no overflow and the setup slack is
no worse than -20 ps. The ECO stage extracts the routed design, repairs the
remaining hold and setup misses at both corners and in both modes, and
routes the nets of new and moved cells again. The rows are then filled with filler and decap cells
of every threshold flavour, and the GDS is streamed from the final DEF with
the platform's layer map, each standard cell kept as an instance of the
library's layout. The fakeram macros have no layout and stay empty cells.

Compact derivative
------------------

Release 1.1c puts the same logic on a smaller outline. The scripts above
build it unchanged, and ``flow/settings/compact/floorplan.tcl`` sets only
what differs: the outline, the keep-out centre, the channel widths and the
pitches of the upper power grid.

The outline is sized from the floorplan step's own figures for the patched
netlist, for 65% utilization in place of 53%.

======================================  ============
item                                    area (um2)
======================================  ============
standard cells from synthesis           10,560
growth from scan (19,244 flip-flops)    1,403
taps and end caps                       329
macros                                  30,402
total                                   42,694
core at 65%                             65,683
======================================  ============

A core of 65,683 um2 at 1.3:1 is about 292.2 x 224.8 um. The row count must
again be 4 more than a multiple of 8 for the macro pins to lie on M4
tracks, so it is 828 or 836. With 836 rows (225.72 um) the die is 230.04 um
tall, and a die of at most 68,100 um2 would then hold a core of only 291.7 um
width, 64.8% utilized. With 828 rows (223.56 um) a core of 5,440 sites
(293.76 um) holds the cells at 65.0%, and the die, 2.16 um larger on each
side, is 298.08 x 227.88 um (67,926 um2, 19% below 1.0).

=====================  ================================  ================================
item                   release 1.0 and 1.1               release 1.1c
=====================  ================================  ================================
die                    328.752 x 253.8 um                298.08 x 227.88 um
die area               83,437 um2                        67,926 um2
core                   6,008 sites by 924 rows           5,440 sites by 828 rows
aspect ratio (die)     1.295                             1.308
utilization            52.9% after scan, 1.0 netlist     65.0% after scan, patched
                       with 375 um2 of taps              netlist with 329 um2 of taps
keep-out centre        (109.584, 126.9) um               (99.36, 113.94) um
=====================  ================================  ================================

The keep-out moves with the outline, one third of the new die width from the
west edge and at mid-height. Its placement blockage spans x = 77.36 to
121.36 um and y = 91.94 to 135.94 um. The statistics macros stand 55.56 um
apart, from y = 86.16 to 141.72 um, so 3.78 um of rows are left between the
blockage and the halos north and south of it. In x the blockage lies inside
the statistics group (x = 26.19 to 127.04 um), whose macros stand clear of
the keep-out's band.

The macros keep the order, orientations and mirroring of 1.0, and the
column of ten macros still takes 181.64 um of the 293.76 um core width. The
remaining 112.12 um are shared as below. A channel between two macros is
measured from macro edge to macro edge, so 4 um of it are halos, and the
edge columns hold one 2 um halo each.

==========================  ===========  ===========  ==================================
channel                     1.0 (um)     1.1c (um)    contents
==========================  ===========  ===========  ==================================
pixel column (west)         28.8         24.0         lane input, cost and background
                                                      logic at the height of its pins
statistics, each of two     16           15           read-modify-write logic of a lane
labels, each of two         12           8            label write and read logic
survivors                   24           12           traceback units
label column (east)         18           14.0         label outputs, and the 14 um edge
                                                      clearance
back-to-back gaps, four     4            4            halo against halo
total                       142.79       112.12
==========================  ===========  ===========  ==================================

The label macros hang from the north edge down to y = 59.1 um, which leaves
a band about 55 um tall under them for the seam units and the register
file, and the statistics pairs leave about 55 um between them around the
keep-out. Logic that does not fit in the narrow channels spreads into these
two bands, while the statistics and survivor access logic must stay at the
macro pins, because their 128-bit read-modify-write buses are the densest
wiring of the block.

The pins keep their edges and order. A lane's pixel and label pins spread
over 49.9 um of its quarter of the west and east edges (56.4 um in 1.0),
lane 0 from y = 172.8 to 222.7 um down to lane 3 from 5.2 to 55.1 um. On the
south edge the west scan chains run from x = 5.2 to 128.0 um, the ``hclk``
chain's pair, ``scan_en``, the resets and the clocks from 137.1 to 155.1 um,
the AHB-Lite port from 162.1 to 233.4 um, and the east chains from 239.4 to
292.9 um.

The power grid keeps its layers and widths. The same power flows through
a smaller die, so the upper grid is made denser before placement to keep the
drop of each strap at the figure of 1.0.

==========  ===============  ====================  ==================================
layer       pitch in 1.0     pitch in 1.1c         straps per rail in 1.1c (1.0)
==========  ===============  ====================  ==================================
M5, M6      5.4 um           5.4 um                every 5.4 um, as in 1.0
M7          25.6 um          17.28 um              17 (12 and 13), 1.5 times as dense
M8          21.6 um          19.44 um              11 and 12 (11 and 12)
M9          21.6 um          19.44 um              15 (15)
==========  ===============  ====================  ==================================

The M7 straps take 6.3% of the M7 tracks in place of 4.3%, about 0.7 um of
each 11 um statistics channel.

The flow's static IR analysis (``make ir-place``) compares grids on the
placed design before the clock tree, at the slow corner, with the SRAMs at
4 and 6 mW, 20% activity on every other pin and the M9 pins as sources. It
reads the derivative's grid at 1.48% on VDD and 0.88% on VSS, against
2.06% and 1.11% for the placed design of 1.0. The placed VDD figure of 1.0
stands above its routed sign-off figure (1.61%, VSS 1.75%), because the
placement analysis reads the VDD pins of the south macros higher than
sign-off's, so the placed figures compare floorplans with each other and
are not held to the limit. The grid is accepted on sign-off's analysis of
the routed layout.

Spare cells
-----------

The base of release 1.2 adds islands of spare cells to the compact layout,
so that a later logic change can be made in the lower metal layers alone.
Outline, macros, pins, channels and power grid are those of release 1.1c.
The settings in ``flow/settings/spares``, read after the derivative's, place
the islands, and the base is built in ``build/spares``.

An island is 14 RVT cells in three stacked rows, 0.81 um tall, at most
1.67 um wide and 1.24 um2 in area.

=========================  ======  =====  ===  ==================================================
cell                       role    count  row  use
=========================  ======  =====  ===  ==================================================
``SDFHx1_ASAP7_75t_R``     flop    1      1    a register of a later change, kept in a scan chain
``TIELOx1_ASAP7_75t_R``    tielo   1      1    tie of the island's unused inputs, a constant 0
``TIEHIx1_ASAP7_75t_R``    tiehi   1      1    a constant 1
``XOR2xp5_ASAP7_75t_R``    xor     1      2    compare
``AOI22xp5_ASAP7_75t_R``   aoi     1      2    select and decode terms
``OAI22xp5_ASAP7_75t_R``   oai     1      2    select and decode terms
``INVx2_ASAP7_75t_R``      inv0,   2      2    inversion, small repowering
                           inv1
``BUFx2_ASAP7_75t_R``      buf     1      3    repowering
``HB1xp67_ASAP7_75t_R``    hold    1      3    hold repair on the change's nets
``NAND2xp5_ASAP7_75t_R``   nand0,  2      3    general logic
                           nand1
``NOR2xp33_ASAP7_75t_R``   nor0,   2      3    general logic
                           nor1
=========================  ======  =====  ===  ==================================================

Every spare is named ``spare_<island>_<role>``, with the island as a
three-digit index and the role as in the table (``spare_012_nand1``). No
other instance name begins with ``spare_``.

Placement
~~~~~~~~~

The islands are placed by query from the placed macros, their halos, the
keep-out's obstruction and its placement blockage, never from coordinates:

* every channel, a gap narrower than 20 um between two routing blockages
  (macros or the keep-out's obstruction) or between one and the core edge,
  gets a line of islands along its middle, at most 20 um apart, wherever
  an island fits across it after the halos;
* the open areas get a staggered grid: rows of islands 20 um apart, islands
  20 um apart in a row, and every second row shifted by 10 um. Grid points
  that fall in a channel or on a placement blockage are dropped;
* the regions of the register file (``u_regs``) and of the lane control
  next to the south edge (``u_core_link``, the core side of the crossings)
  get a second island at each grid point. Each region is the box that holds
  the middle 90% of its module's cells after the first global placement;
* every point of a row that the lines and the grid still leave farther than
  17.5 um from an island, by a route around the routing blockages on a grid
  of two rows, gets a fill island, the farthest point first, until none is
  left. These points lie at the edges and corners of the open areas, where
  grid points fall on a macro and are dropped.

In the compact floorplan the channels are the statistics, label and
survivor channels, the label column, and the row pieces east, north and
south of the keep-out. The pixel column and the rows west of the keep-out
are open areas, as are the bands under the label macros and between the
survivor pairs. The back-to-back gaps hold no row and get no islands.

Each island goes to the nearest free slot of three rows within 6 um of its
point. Only taps, end caps and blockages are fixed at that stage, so an
island normally stands within a few sites of its point.

A grid alone would miss the narrow channels, and a channel without islands
cannot borrow those of the next one. The fakeram views block M1 to M4 over
the whole macro, so in those layers a channel's logic reaches the next
channel only around the end of the macro column, which is up to 167 um long.

Reach is the length of a Manhattan route in M1 to M4 around the macro
outlines and the keep-out's obstruction, crossing placement halos where it
must, from a point of a standard-cell row segment to the nearest spare of a
given master. From every point of every row segment, the reach to each
master must be at most 20 um. An island is centred on its point, so each
of its cells lies within about 1.3 um of it. A channel 20 um wide leaves
16 um of rows after the halos, and its farthest point is 8 um across and
10 um along from an island of its line, about 19.3 um from every master.
The pixel column, with one halo and 22 um of rows, would leave points
21 um from a line before the island's own size, so it takes the grid. On
the staggered grid the farthest point is 15 um from the nearest island (a
square grid of the same pitch leaves 20 um), about 16.3 um from every
master, which leaves room for an island that stands a few sites from its
point. Next to a macro or the keep-out, where grid points are dropped,
and where an island stands a few um from its point after looking for a
free slot, these bounds do not follow from the lines and the grid. The fill
step measures from where the islands stand and closes those gaps to 17.5 um, which leaves 2.5 um for the spread of the
cells in an island and for the grid of the fill step. The reach report,
with its own grid, judges the result.
``make spares-reach`` reports the worst reach of each master and the counts
of islands and spare cells on the base's layout, and ``make
spares-reach-negative`` runs the same report on the layout with the islands
of one channel removed, where it must fail.

Ties, scan and fixing
~~~~~~~~~~~~~~~~~~~~~

Every spare input is tied to the island's tie-low net
(``spare_<island>_low``), except the flip-flop's clock, scan enable and
scan input. Every output is left open, except the flip-flop's QN, which
carries its scan chain, and the tie-high output stays open until a change
uses it. The islands are placed FIXED, and the combinational spares and the
tie cells are dont_touch, so that repair neither resizes nor removes them.

The spare flip-flop is the scan flip-flop without reset used everywhere
else (SDFHx1), clocked by ``clk``, or by ``hclk`` in the register file's
region, with its data input tied low. Every island whose flip-flop stands in
that region takes ``hclk`` (grid, channel and fill islands alike), except
the second islands, whose flip-flops take ``clk``, because the core side of
the crossings shares the area. The spare flip-flops are
not dont_touch, so the tree builder connects and balances them like any
other sink, and each is stitched into a chain of its own clock domain
(those on ``hclk`` into the ``hclk`` chain). No spare is then an unclocked
or unconstrained endpoint, and a change that uses a spare flip-flop keeps
full scan with no exception in the scan check.

The islands are inserted in the scan stage, after its first global
placement and before the chains are stitched, so the chain order, the
scan-enable tree and the clock tree all include the spare flip-flops.
Timing-driven placement and legalization then place the other cells
around the fixed islands.

Release 1.3 is laid out on this floorplan as it stands: the compact
outline, macro placement, keep-out, power grid and island placement of the
1.2 base, read from the same settings, with the 1.3 netlist. Its islands
stand where the base's do, and its reach report reads the same worst
point (18.36 um).
