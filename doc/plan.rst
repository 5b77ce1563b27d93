Seam cutter plan
================

The seam cutter (SCU) picks, for every row of the four overlap bands of the
panorama camera, the column at which the blender switches from one sensor view
to the other. A band is 1,536 columns wide and up to 4,320 rows tall. The
warper delivers it as co-sited pixel pairs, one from each view, and the SCU
returns one seam label per row. The block is implemented flat in ASAP7 as one
level named ``scu``. Its ports and registers are given in the interface
document; this document gives the algorithm, the structure, the memories and
the clocking, and derives the main sizes and margins. The floorplan is given in
the floorplan document.

Throughput
----------

Each lane takes one pair per core cycle, so the block takes 4 pairs per cycle,
or 4.25 Gpair/s at 1.0625 GHz. A band at 8K120 needs
1,536 x 4,320 x 120 = 0.80 Gpair/s, so a lane runs at 75% load in the worst
video mode and the rest absorbs warper stalls. Throughput does not depend on
the number of seam positions.

Size
----

The block was planned at about 52,000 cells with 48 seam positions. The first
synthesis counted 70,865 cells at 32 positions, 75,333 at 48 and 79,902 at 64
(runs/synth-first.rst), so no accepted value comes near the plan. The
traceback units (row queue and end-of-frame buffer) and the background units
are the main excess. ``SEAM_POSITIONS`` is therefore 32, the value nearest the
plan, and the planned size of the block is about 71,000 cells, of which about
20,000 are flip-flops. Every cell serves the function, so the plan's figure
is corrected rather than the design cut.

Frame geometry
--------------

============================  ======================================
quantity                      value
============================  ======================================
columns per row               1,536
sub-cell                      96 columns x 36 rows
sub-cells per row             16 (sub-cell column *i* = column / 96)
frame height                  36 x FRAME_HEIGHT rows, FRAME_HEIGHT 1 to 120
seam positions *P*            ``SEAM_POSITIONS``: 32, 48 or 64
bin width *B*                 1,536 / *P* columns (48, 32 or 24)
============================  ======================================

Row *y* lies in sub-cell row *j* = *y* / 36. Bin *p* covers columns
*pB* to *pB* + *B* - 1.

Previous frame
--------------

Each lane keeps a flag that says whether a valid previous frame exists, and
that frame's height. The flag is set when a frame's last row is taken without
a framing error. It is cleared by the core reset, by the lane's restart, by a
framing error, and when a frame starts with another height than the previous
one. A frame *has a previous frame* when the flag was set at its ``sof``. A
frame that starts with another height than the previous frame has no
previous frame. In a
frame without one, no sub-cell is moving, spreads are measured against
references from the frame itself, the temporal term is zero, and every label
is stored with a hysteresis count of 0.

Background unit
---------------

The background unit keeps, per sub-cell and view, the mean and the spread of
luma, and flags moving sub-cells with hysteresis. Let *l* be the luma (bits
9:0) of a view.

Per row, the unit sums over each 96-column segment (one sub-cell wide) the
luma *s* of each view and the absolute deviation *d* = sum of \|*l* - *r*\|
from a reference *r* of that view, which is fixed before the segment's first
pair:

* with a previous frame, *r* = 4 x *m*, where *m* is the sub-cell's 8-bit
  mean in the previous frame;
* without one, in the first row of a sub-cell row, *r* is the luma of the
  segment's first pair (column 96\ *i*);
* without one, in any other row, *r* = floor(683 x *s'* / 65,536), where *s'*
  is the same segment's luma sum in the row above.

The segment sums are added into running sums of the sub-cell (*S* and *D* for
each view, 22 bits), which restart with the first row of each sub-cell row.
When a sub-cell closes (the last segment of its last row), it is finalized:

* mean *m* = floor(1,214 x *S* / 2^24), 8 bits;
* spread *v* = min(63, floor(1,214 x *D* / 2^23)), 6 bits;
* with a previous frame, the sub-cell is raw-moving when
  \|*m* - *m*\ :sub:`old`\| > Tm or \|*v* - *v*\ :sub:`old`\| > Ts for
  either view, where the old values are the previous frame's;
* hysteresis, with a previous frame: if raw-moving equals the moving flag,
  the count becomes 0. Otherwise the count is incremented, and when it is
  equal to or greater than Hs (flag clear) or Hc (flag set) the flag takes the
  raw value and the count becomes 0. A limit of 0 acts as 1. Without a previous frame, flag and count become 0.

The cost unit uses, for each pair, the moving flag of its sub-cell as it
stood at the end of the previous frame, and 0 in a frame without a previous
frame.

Cost unit
---------

For a pair at column *c* with lumas *Y*\ :sub:`A`, *Y*\ :sub:`B` and chromas
*C*\ :sub:`A`, *C*\ :sub:`B`:

* difference = \|*Y*\ :sub:`A` - *Y*\ :sub:`B`\| + floor(\|*C*\ :sub:`A` - *C*\ :sub:`B`\| / 2), 11 bits;
* edge = floor((\|*Y*\ :sub:`A` - *Y*'\ :sub:`A`\| + \|*Y*\ :sub:`B` - *Y*'\ :sub:`B`\|) / 2),
  where the primed values are those of column *c* - 1 of the same row, and
  edge = 0 at column 0;
* base = min(255, floor((Wd x difference + We x edge) / 64));
* score = base + Wm if the pair's sub-cell is moving, else base (9 bits).

The bin cost *C*\ [*y*][*p*] is the sum of the scores of the *B* pairs of bin
*p* in row *y* (at most 24,480, 15 bits).

Seam unit
---------

Position *p* of row *y* gets the path metric

    M[y][p] = min(65535, C[y][p] + T[y][p] + best[y][p])

where T[y][p] = Wt x \|*p* - L[y]\| with L[y] the stored label of row *y*
from the previous frame, T[y][p] = 0 in a frame without a previous frame,
and best[y][p] is the
smallest of the candidates, in this order of preference on ties:

#. straight: M'[y-1][p];
#. from the left: M'[y-1][p-1] + Ws, for *p* > 0;
#. from the right: M'[y-1][p+1] + Ws, for *p* < *P* - 1.

M'[y-1][q] = M[y-1][q] - min over *q* of M[y-1][q], and M'[-1][q] = 0 (row 0
of a frame). A later candidate replaces an earlier one only when it is
strictly smaller. The survivor of position *p* is 0 (straight), 1 (from the
left) or 2 (from the right), and a row's survivor word holds survivor *p* in
bits 2\ *p* + 1 to 2\ *p*. The best end position of a row is the smallest *p*
with the row's minimum metric.

Position *p* depends only on the previous row and on its own bin, so one
add-compare-select element per lane computes position *p* as soon as bin *p*
closes, once every *B* cycles or more. The previous row's metrics stand in a
register array of *P* entries that is overwritten in place, with a one-entry
window that keeps the old value of *p* - 1. The element tracks the row's
running minimum and its position, so the next row's normalization and the
best end position are ready a few cycles after the row's last bin. Every stage
of the element is a register-to-register path of one cycle; there is no
multicycle path.

The stored label L[y] is read from the label memory at the start of every row.

Traceback unit
--------------

The traced position of row *r* is found from a later row *e* of the same
frame: pos(*e*) is the best end position of row *e*, and pos(*q* - 1) is
pos(*q*) - 1, pos(*q*) + 1 or pos(*q*) for survivor 1, 2 or 0 of position
pos(*q*) in row *q*. For a frame (or flushed part of a frame) of *n* complete
rows, the traced seam *t*\ [*r*] of row *r* is pos(*r*) traced from
*e* = min(*r* + 64, *n* - 1).

So each completed row *e* >= 64 gives the label of row *e* - 64, from 64
survivor reads, and the frame's end gives the last min(*n*, 64) labels from a
single trace from row *n* - 1.

Label hysteresis keeps a stored label L and count k per row in the label
memory. With a previous frame: if *t* = L, the count becomes 0; otherwise the
count is incremented, and when it is equal to or greater than Hl (0 acts as
1) the stored label becomes *t* and the count 0. Without a previous frame, L = *t* and k = 0. The label sent for
row *r* is the stored label after this update.

Frames and configuration
------------------------

A lane copies its frame configuration (FRAME_HEIGHT, weights, thresholds,
hysteresis counts and the previous-frame flag) when it takes a ``sof`` pair,
and sets its applied flag, which the next arrival of a configuration clears
(release 1.3; 1.0 to 1.2 copy a commit sequence number instead). Because a ``sof`` pair waits until the previous
frame has left the input, cost, background and seam units, those units use
that copy directly. The traceback, which lags by up to about 96 rows, receives
the label hysteresis count and the previous-frame flag with every row it is
given. The configuration and the frame boundary therefore travel together
through the lane.

Flow control and latency
------------------------

The lane counts rows from their first pair, and holds the first pair of a row
while the rows taken exceed the labels sent by 96 or more. The survivor
memory then never holds more than 96 rows in use against its 256, and a label
leaves at most about 65 row times after its row when the blender keeps up,
within the required 100.

The lane also holds the first pair of row *y* until the previous frame's label
word for row *y* has been written, because the seam unit reads that word at
the start of the row. With frames of one sub-cell row every label comes from
the end-of-frame trace, so the next frame's rows wait for it (about 100
cycles).

Framing errors and disables end a frame early. Its complete rows are then
traced as at a frame end, the last label carries ``eof``, and the broken row
leaves the row count.

Memories
--------

Every SRAM sits behind a wrapper (``scu_sram_256x128``, ``scu_sram_2048x39``)
that registers address, write enable, write data and chip enable at the
macro's pins and forces chip enable low while ``scan_en`` is high. The macros
are single-ported with no write mask, so every partial update is a
read-modify-write. A read returns data three cycles after the request: one
cycle in the wrapper's registers, one in the macro, and the consumer's own
register.

=================================  ===================  ===========================================================
instance in each lane              macro                contents
=================================  ===================  ===========================================================
``u_stats0``, ``u_stats1``         fakeram_256x128      sub-cell statistics and running sums
``u_survivor``                     fakeram_256x128      survivor words, one row per word, 256 rows circular
``u_labels``                       fakeram7_2048x39     stored label and count, four rows per word
=================================  ===================  ===========================================================

Statistics words 0 to 239 hold the previous-frame statistics of four
sub-cells each: sub-cell (*i*, *j*) is in bank *j* mod 2 (``u_stats0`` for
even *j*), word 4 x floor(*j* / 2) + floor(*i* / 4), slot *i* mod 4 at bits
32 x slot + 31 to 32 x slot.

======  ============================
bits    slot field
======  ============================
7:0     mean of view A
15:8    mean of view B
21:16   spread of view A
27:22   spread of view B
28      moving flag
31:29   hysteresis count
======  ============================

Words 240 to 255 of the bank other than *j* mod 2 hold the running sums of
sub-cell row *j*, word 240 + *i*: bits 21:0 *S*\ :sub:`A`, 43:22
*S*\ :sub:`B`, 65:44 *D*\ :sub:`A`, 87:66 *D*\ :sub:`B`, 97:88 the view A
reference for the next row and 107:98 the view B reference (the no-previous-
frame rule above); bits 127:108 are zero.

A survivor word holds 2 *P* survivor bits; the bits above are zero. The
survivor memory is written at consecutive addresses, one per complete row,
across frames.

A label word at address floor(*y* / 4) holds rows 4 floor(*y* / 4) to
4 floor(*y* / 4) + 3, row *y* at bits 9 x (*y* mod 4) + 8 to
9 x (*y* mod 4): bits 5:0 the stored label and bits 8:6 the count. Bits 38:36
are written as zero.

Access rates per lane: the statistics banks see at most six accesses per
96-pair segment, the survivor memory one write and 64 reads per row, and the
label memory one read per row from the seam unit and one read and one write
per four rows from the traceback unit.

Lane structure
--------------

===================  ==================================================================================
module               function
===================  ==================================================================================
``scu_lane``         one lane: units, SRAM wrappers, clock gate, enable and restart control, status
``scu_lane_input``   two-entry buffer with registered ready, column, row and frame counters, framing checks, flow control, frame configuration copy
``scu_background``   segment sums, running sums, finalization, moving flags and references for the next segment
``scu_cost``         per-pair score and bin sums
``scu_seam``         add-compare-select element, metric array, survivor word, label word read
``scu_traceback``    row queue, survivor memory, traceback, end-of-frame buffer, label hysteresis and memory, label FIFO and output
===================  ==================================================================================

The lane's control, counters' pulses and restart run on the ungated ``clk``;
the units run on the lane's gated clock, whose gate is open while the core
reset is asserted, so the gated flip-flops are reset too.

Unit interfaces
~~~~~~~~~~~~~~~

The ports between the units of a lane are fixed as follows.

.. code-block:: text

   All units of a lane run on the lane's gated clock `clk` and take `rst`, a synchronous active-high reset (the lane reset: core reset or lane restart). Types come from rtl/scu_pkg.sv (already committed: frame_cfg_t, constants). `POSITIONS` is the module parameter SEAM_POSITIONS (32, 48 or 64; default 48), passed down from the top `scu` through `scu_lane`.

   scu_seam #(parameter int POSITIONS = 48) ports:
     input  logic clk, rst
     frame configuration, constant during a frame (the lane's copy taken at sof; a sof waits until `idle` of the seam is high, see below):
     input  logic [7:0] seam_step            // Ws
     input  logic [7:0] seam_temporal        // Wt
     input  logic       frame_has_prev       // the frame has a valid previous frame
     input  logic [2:0] label_hysteresis     // Hl, passed through to the traceback with each row
     row start, a one-cycle pulse when the input unit takes the first pair of a row (after its flow-control checks):
     input  logic        row_start
     input  logic [12:0] row_start_row       // row number y within the frame
     bin costs, one pulse per bin, in order p = 0..POSITIONS-1 for every row, at least 24 cycles apart; the first bin of a row comes at least 20 cycles after that row's row_start:
     input  logic        bin_valid
     input  logic [14:0] bin_cost            // C[y][p]
     input  logic [5:0]  bin_position        // p
     input  logic [12:0] bin_row             // y
     frame end, a one-cycle pulse after the last bin of the frame's last complete row (normal end, framing error or disable); bins of a broken row may have arrived before it and must be discarded (no row result for them):
     input  logic        frame_end
     output logic        idle                // no bin, row result or label read in flight; the input unit waits for it before taking a sof
     label memory read, served by the traceback (which owns the label memory port), one request per row at row_start:
     output logic        label_read          // one-cycle request
     output logic [10:0] label_read_address  // y / 4
     input  logic        label_read_valid    // one-cycle pulse with the data, at most 12 cycles after the request
     input  logic [35:0] label_read_data     // bits 35:0 of the label word
     row results to the traceback, never back-pressured:
     output logic         row_valid           // one-cycle pulse per complete row, in row order
     output logic [5:0]   row_best            // best end position of the row
     output logic [127:0] row_survivors       // survivor word, 2 bits per position, zero above 2*POSITIONS
     output logic         row_has_prev        // frame_has_prev of the row's frame
     output logic [2:0]   row_label_hysteresis
     output logic         end_valid           // one-cycle pulse: the frame has ended; it follows the frame's last row_valid (may be the only pulse of a frame with no complete row)

   scu_traceback #(parameter int POSITIONS = 48) ports:
     input  logic clk, rst
     the seam's row results and label read port, as above (inputs here, except label_read_valid and label_read_data which it drives)
     label output port (lane's port, registered outputs):
     output logic       label_valid, label_sof, label_eof
     output logic [5:0] label_seam
     input  logic       label_ready
     status to the lane:
     output logic        label_sent          // one-cycle pulse per label handshake
     output logic [2:0]  frames_done         // wrapping count of frames whose end marker has been processed and whose label words are all written
     output logic [12:0] rows_written        // leading rows of the oldest unfinished frame whose label words are written (a multiple of 4 while the frame runs; 0 when the traceback starts a new frame)
     output logic        busy                // anything queued, being traced, being written, or in the label FIFO
     survivor SRAM wrapper (scu_sram_256x128, instance u_survivor in the lane): output surv_ce, surv_we, [7:0] surv_addr, [127:0] surv_wdata; input [127:0] surv_rdata
     label SRAM wrapper (scu_sram_2048x39, instance u_labels in the lane): output label_ce, label_we, [10:0] label_addr, [38:0] label_wdata; input [38:0] label_rdata
     (wrapper read latency: request in cycle t, rdata valid during cycle t+2, to be registered at the end of t+2)

   The lane (scu_lane) connects row_start/bin/frame_end from scu_cost and scu_lane_input to scu_seam, and frames_done, rows_written and label_sent from scu_traceback to scu_lane_input. The input unit's R6 rule: the first pair of row y of frame f is taken only if every earlier frame is done, or only frame f-1 is unfinished and rows_written > y. The input unit counts frames started; frames_done counts frames finished (each started frame ends with exactly one end marker, including abandoned frames and frames with no complete row).

Clocks, resets and crossings
----------------------------

=========  ==========================  ===========================================
clock      period                      domain
=========  ==========================  ===========================================
``clk``    941 ps (1.0625 GHz)         lanes, core side of both crossings
``hclk``   1,876 ps (533 MHz)          register file, fabric side of both crossings
shift      10 ns (100 MHz) on both     every scan chain, in scan shift mode
=========  ==========================  ===========================================

``clk`` and ``hclk`` are asynchronous. Each reset is synchronized by two plain
flip-flops (``scu_reset_sync``) and then used as a synchronous reset, so every
flip-flop can become a scan flip-flop (ASAP7 has no scan flip-flop with an
asynchronous reset). Two crossings join the domains, both four-phase request
and acknowledge handshakes over two-flip-flop synchronizers (``scu_sync``)
with qualified data:

* configuration, fabric to core: the send copy is held from request to
  acknowledge and loaded into the core's applied configuration;
* counters, core to fabric: the core copies all counters and lane status into
  a held copy on the request, and the fabric loads its snapshot on the
  acknowledge.

The send copy, the core's held copy and the snapshot have no reset; only the
request, acknowledge and state flip-flops do. A requester leaving reset waits
until the acknowledge it sees is low before it raises a new request.
``rst_n`` is also synchronized into ``hclk`` for STATUS.CORE_RESET and for the
resend after a core reset.

Each lane has one clock gate (``ICGx1_ASAP7_75t_R`` in ``scu_clock_gate``)
with ``scan_en`` as its test enable. There are two modes. In ``func`` the SDC
holds ``scan_en`` at 0 by case analysis. In ``shift`` both clock ports carry
the 100 MHz shift clock and ``scan_en`` is left free, so shift and capture
paths and the scan enable tree are all timed. Full scan uses 16 chains, none
mixing ``clk`` and ``hclk`` (so no lockup latches are needed) and none ending
on a synchronizer's first stage. The scan ports stand in the RTL with
``scan_out`` tied low and are listed as inserted.

Budgets
-------

=====================================  ==================================================================
item                                   budget
=====================================  ==================================================================
setup at SS, 0.63 V, 100 C             941 ps less 28 ps uncertainty; 5% derate on cells and nets, 10% on the SRAMs
hold at SS and FF                      8 ps uncertainty, same derates
SRAM timing                            typical view only: 218 ps clock to output, 50 ps setup and hold (estimates)
pixel ports                            380 ps outside the block, both directions
label ports                            420 ps outside the block, both directions
AHB-Lite ports                         1,000 ps outside the block on ``hclk``, both directions
crossings                              at most one ``clk`` period (941 ps) from launch to capture, no hold check
SLVT                                   at most 35% of cells
hold buffers                           under 10% of cell area
IR drop                                2% of supply per rail
clock tree                             80 ps skew over flip-flops and SRAM clock pins, at most 350 ps insertion delay
placed timing before routing           worst setup slack no worse than -47 ps at SS with scan, clock gates, derates and uncertainty
=====================================  ==================================================================

With the SRAMs' derated clock to output of 240 ps, an SRAM read leaves
941 - 28 - 240 - 47 (flip-flop setup at SS) = about 625 ps for logic after the
macro, so every SRAM output is registered before it meets wide logic other
than one selection.

Release 1.1c: compact derivative
--------------------------------

A second SoC takes the seam cutter in a smaller slot. Release 1.1c carries
the logic of release 1.1 unchanged onto a compact outline: the RTL is
``rtl/`` with ``eco/rtl.patch`` applied and the testbench ``tb/`` with
``eco/tb.patch`` applied, as the 1.1 build makes them, and the patched RTL is
synthesized with the settings of release 1.0. That netlist, the one that
the 1.1 change is judged against, is then taken through the whole flow from
floorplan to GDS with scan, clock tree, routing, fill and the hand-off views.
The ID register reads 0x04200101 as in 1.1, because it names the logic
revision and the logic is the same.

Function, ports, clocks, modes, port budgets, keep-out rule, pin edges,
layers, threshold mix, clock tree and hold-buffer targets, scan structure and
IR limit are those of release 1.1, so the budgets above hold as they stand.
Only the outline, the floorplan and the power grid pitches change, and they
are derived in the floorplan document. The stage scripts are one set for all
releases. The derivative differs in its settings (``flow/settings/compact``)
and its build folder (``build/compact``), and the rebuilt final DEFs of 1.0
and of the 1.1 change stay byte-identical to their release builds.

==================================  ==========================================================
item                                target of release 1.1c
==================================  ==========================================================
outline                             about 1.3:1, sized for 65% utilization with macros, taps and
                                    cells after scan counted, on the site and row grid
die area                            at most 68,100 um2 (and at most 83,438 um2, the limit of 1.0)
keep-out                            36 x 36 um on M1 to M9 and a 4 um placement halo, centred one
                                    third of the die width from the west edge and at mid-height
placed timing before routing        worst setup slack no worse than -47 ps at SS
every other item                    as release 1.1
==================================  ==========================================================

The derivative has its own sign-off configuration (``scu-compact``) with the
block's limits and the die-area goal. Its abstract, timing models and pin
and scan chain lists are committed in ``views-1.1c/``, while its GDS,
netlist and SPEF are rebuilt and never committed. Its risks are routing congestion in the narrower channels
and around the keep-out, the pixel-to-statistics paths of lanes 0 and 3 that
set the worst slack of 1.0, and IR drop, because the same power is drawn
from a smaller area.

Release 1.2: spare cells and a metal-only change
------------------------------------------------

Releases 1.0 to 1.1c carry no spare cells, so every logic change to them
needs a new layout from the base layers up. Release 1.2 gives the compact
derivative a base with spare cells and then makes one change on that base
in the lower metal layers alone, so that it costs only the masks of the
layers it touches. The base and the change are signed off separately.

Base with spare cells
~~~~~~~~~~~~~~~~~~~~~

The base has the logic of release 1.1c (``rtl/`` with ``eco/rtl.patch``,
ID 0x04200101) and its netlist, outline, floorplan, power grid and
settings, and adds islands of spare cells. An island holds 14 RVT cells:
inverters, a buffer, a hold buffer, two-input NAND and NOR gates, AOI22,
OAI22, a two-input XOR, a scan flip-flop and a tie-high and a tie-low cell.
The base is a build of its own, with ``flow/settings/spares`` read after
``flow/settings/compact`` and the build folder ``build/spares``, so the
final DEFs of 1.0, 1.1 and 1.1c stay those of their release builds.

Islands are placed by query from the placed macros, their halos and the
keep-out's blockage. Every macro channel and every narrow row piece beside
the keep-out gets a line of islands of its own, and the open areas get a
staggered grid, with a second island at each grid point in the register
file's region and in the lane control next to the south edge, where the
changes so far have landed. Every standard-cell row segment must reach an
island of each kind within 20 um. The island, the placement rule and the
measure of reach are given in the floorplan document.

==============================  ==============================================================
item                            estimate for the base
==============================  ==============================================================
islands                         about 80 to 100, second islands included
spare cells                     1,100 to 1,400, 1.2 to 1.5% of the 90,797 cells of the 1.1c
                                layout
spare cell area                 about 0.8% of the cell area of the 1.1c layout, so the
                                utilization rises by about 0.2% of the core
die                             that of release 1.1c
every other item                as release 1.1c
==============================  ==============================================================

These figures are estimates. The built counts come from the reach report on
the base's layout (``make spares-reach``). The base built at commit a8317e2
has 138 islands and 1,932 spare cells (2.1% of its 92,549 cells, 1.2% of its
cell area), because the channel lines take 64 islands and the fill step of
the floorplan document 22 more. The base's final DEF is the start
of every metal-only change made on it, so its SHA-256 is recorded at its
release, and ``make check-release-defs`` compares the final DEFs of 1.0,
1.1, 1.1c and the base with their release builds before the change is
built.

The change
~~~~~~~~~~

Release 1.2 changes the register file on ``hclk``:

==============================  =========================  ======================================
item                            1.1, 1.1c and the base     1.2
==============================  =========================  ======================================
write to a read-only register   ignored with OKAY          two-cycle ERROR response, no register
                                                           changed
ID                              0x04200101                 0x04200102 (minor revision 2)
==============================  =========================  ======================================

The read-only registers are STATUS, ID, FRAMES<k>, LABELS<k>, STALLS<k> and
ERRORS<k>, 18 in all.

Driver software must see a write to a read-only register as a bus error,
so that a wrong register map is caught in bring-up instead of being
ignored. Everything else at the ports stays as it is, as the interface
document states. The read-only test is made in the address phase from
``ahb_hwrite`` and the decoded address, beside the size, alignment and map
checks, so it joins the decision that already drives the ERROR response and
adds no flip-flop. The two ID bits that change are constants that synthesis
has folded into the read data select, so they too are made from spare gates
and tie cells.

===================================  ==============================
layers                               in release 1.2
===================================  ==============================
M1 to M4, V1 to V3                   changed
M5 to M9, V4 to V9                   held
every base layer                     held
===================================  ==============================

No cell is added, removed, resized or moved, and the fill stays as it is.
Only the inputs of the spares that the change uses move from their tie to
functional nets. Base gates that the change cuts out stay in place, with
their inputs left where the change leaves them or moved onto a tie.
Incremental routing of a whole changed net would rip up and redraw its M5
to M7 segments, so the existing wiring of every changed net stays as it is
on the held layers, its old connections are cut in M1 to M4, and only the
new pin connections are routed, on M1 to M4.

The change is found and made on the base's final database as follows:

#. ``eco/rtl-1.2.patch`` is applied after ``eco/rtl.patch`` to a copy of
   ``rtl/``, and the result is synthesized with the settings of release 1.0.
   Equivalence judges the change against that netlist.
#. The cones that differ from the base netlist are synthesized again onto
   the spare kinds alone, and each new gate is bound to a free spare of its
   kind, nearest first, so that the nets stay short and local.
#. The project's own equivalence run proves the base netlist with the bound
   patch equal to the patched netlist. It must be seen to fail once on a
   spare bound to the wrong net.
#. Hold on the changed nets is estimated before routing and repaired with
   spare buffers and hold buffers only.
#. The new connections are routed, the layout is extracted, and the GDS,
   the picture ``doc/layout-1.2.png`` and the hand-off views are written.

The testbench change is ``eco/tb-1.2.patch``, applied after ``eco/tb.patch``
to a copy of ``tb/``. It runs on the patched RTL and on the 1.2 netlist.

Sign-off
~~~~~~~~

Release 1.2 adds two sign-off configurations. Both include the locked
limits of the block and of the derivative unchanged.

================  ===========================  =============================  ===================
configuration     file                         design                         views
================  ===========================  =============================  ===================
``scu-spares``    ``signoff/scu_spares.toml``  the base: logic of 1.1c with   ``views-1.2-base/``
                                               the spare islands
``scu-eco2``      ``signoff/scu_eco2.toml``    the change on the base's       ``views-1.2/``
                                               final database
================  ===========================  =============================  ===================

The ``[frozen]`` table of ``scu-eco2`` starts from the base's final
database and keeps the base layers, the ports, pin shapes and pin order,
the outline and the clock tree, with M5 to M9 and V4 to V9 held. Its goals
are set from the bound patch and its hold estimate before the layout is
built: no cell added, removed, resized or moved, and at most as many
rerouted nets as the patch has, plus the tie net of each island that it
uses, plus two for each possible hold fix. At commit 8ed4496, ``make
signoff`` builds and signs off 1.0, the 1.1 change, the 1.1c derivative, the
base and the 1.2 change.

Release 1.3: STATUS.APPLIED
---------------------------

Release 1.3 makes STATUS.APPLIED exact: bit *k* reads 1 only for a lane
that has taken a ``sof`` since the configuration last sent arrived in the
core, after any number of commits and after either reset (interface
document, Registers and Configuration and commit). Everything else at the
ports stays as in 1.2, and ID reads 0x04200103.

==============================  ======================================  =======================================
item                            1.0 to 1.2                              1.3
==============================  ======================================  =======================================
what a lane keeps               4-bit commit number, copied at ``sof``  applied flag: set by a ``sof``, cleared
                                                                        by an arrival and while the lane does
                                                                        not run (reset, restart, flush, off)
crossing to ``hclk``            the numbers in the held copy and the    the flags in the held copy and the
                                snapshot                                snapshot
APPLIED[k]                      snapshot's number equals the            snapshot's flag, cleared while SENDING
                                committed one                           is high or the core is in reset
flip-flops                      60 (lanes, core link, held copy,        12 (lanes, held copy, snapshot)
                                snapshot, send copy, committed set)
==============================  ======================================  =======================================

The core link's load of a configuration clears the lane flags in the same
core cycle as it loads the lanes' configuration, so a ``sof`` in that cycle,
which copies the set before the load, leaves its flag clear. A lane's flag
also clears in every cycle in which the lane does not run: a ``sof`` taken
in the cycle after an arrival that disables the lane sets it for one cycle,
and once the lane is off its gated clock would miss later loads.

A held copy taken before the load, or up to two core cycles after it, may
carry a flag from before the arrival or that one-cycle flag. Its
acknowledge rises before the transfer's acknowledge falls, which needs the
register file to see the transfer's acknowledge (two ``hclk`` stages), drop
its request, and the core to see that (two ``clk`` stages) and answer, so
the register file loads such a copy while SENDING is still high, which
clears the flags. Every copy that loads once SENDING has fallen was taken
after the arrival.

The mend removes the commit numbers and adds flip-flops in the four lanes,
the core link's held copy and the register file, with a load line from the
core link to each lane. A metal-only change on the 1.2 layout could remove
nothing, and would have to build 12 loadable flip-flops with clears from
spare scan flip-flops and gates on islands spread over the lanes and the
core link. Release 1.3 is therefore a new layout:

#. ``eco/rtl-1.3.patch`` is applied after ``eco/rtl.patch`` and
   ``eco/rtl-1.2.patch`` to a copy of ``rtl/`` (``make r13-sources``), and the
   result is synthesized with the settings of release 1.0.
#. The netlist is taken from floorplan to GDS with the settings, outline,
   floorplan, power grid and island placement of the 1.2 base
   (``flow/settings/compact`` and ``flow/settings/spares``) in the build
   folder ``build/r13`` (``make r13-build``). The islands stay for later
   metal-only changes on 1.3, so the final DEF's SHA-256 is recorded at the
   release (``flow/release_defs-1.3.sha256``).
#. The testbench changes are ``eco/tb-1.3.patch`` and
   ``eco/tb-1.3b.patch``, applied after ``eco/tb-1.2.patch``.

Release 1.3 has one sign-off configuration, ``scu-r13``
(``signoff/scu_r13.toml``), with the limits of the block and of the
derivative unchanged, and its views in ``views-1.3/``. ``make signoff``
builds and signs off 1.3 alone. The builds of 1.0, 1.1c and the 1.2 base
(``flow/compact.mk``, ``flow/spares.mk``) and the engineering changes of 1.1
and 1.2 (their logic patches, layout changes and make includes in
``eco/``) stay in the tree outside the build and CI; they run at commit
8ed4496, whose ``make signoff`` builds and signs off all five.
