Seam cutter interface
=====================

The seam cutter (SCU) has four identical lanes. Lane *k* takes co-sited pixel
pairs of overlap band *k* on its own valid/ready stream and returns one seam
label per row on another. A register file on the fabric clock holds the
configuration and the counters of all lanes. Everything in this document can be
observed at the block's ports, and the testbench checks it from here and from
the algorithm in the plan.

Clocks and resets
-----------------

============  =====  ================================================================
port          dir    description
============  =====  ================================================================
``clk``       in     core clock, 941 ps (1.0625 GHz), lanes and core side of crossings
``rst_n``     in     core reset, active low, asynchronous assertion
``hclk``      in     fabric clock, 1,876 ps (533 MHz), asynchronous to ``clk``
``hrst_n``    in     fabric reset, active low, asynchronous assertion
============  =====  ================================================================

Each reset is synchronized by two flip-flops of its own clock and then acts
synchronously, so the clock must run while the reset is asserted. The logic
behind a reset is held in reset for two further cycles of its clock after the
pin rises.

============  ================================================================
reset         minimum assertion
============  ================================================================
``rst_n``     16 ``clk`` cycles and 8 ``hclk`` cycles, with both clocks running
``hrst_n``    8 ``hclk`` cycles and 16 ``clk`` cycles, with both clocks running
============  ================================================================

The length covers the two synchronizer stages and the reset cycle in the
domain, detection of a core reset by the fabric (two ``hclk`` stages), and a
return of both crossings to idle. A four-phase handshake in flight returns to
idle through two synchronizer delays in each direction, which is at most three
``hclk`` and three ``clk`` cycles after the reset has acted.

Core reset alone (``rst_n``)
   Every lane returns to its reset state: labels in the lanes and label
   FIFOs are discarded, ``label<k>_valid`` and ``pix<k>_ready`` fall, the
   counters clear, and the previous-frame flags clear. The core's applied
   configuration returns to its reset values, in which every lane is
   disabled. The register file keeps its registers. It sees the core reset
   (STATUS.CORE_RESET) and, once the core reset has ended, sends its committed
   configuration again, after which the enabled lanes restart and wait for
   ``sof``. Counter reads during a core reset complete with no wait states and
   return the last snapshot taken before the reset.

Fabric reset alone (``hrst_n``)
   The register file's registers and the committed configuration return to
   their reset values (all lanes disabled). After the reset the committed
   configuration is sent to the core, so every lane is then disabled and
   flushed as described under lane enables. Lanes keep running until the new
   configuration arrives. The counter snapshot is not reset: it keeps its
   last value until the first refresh after the reset, and STATUS.SNAPSHOT_VALID
   is low until that refresh.

No port accepts a transfer while the logic behind it is in reset:
``pix<k>_ready`` is low during a core reset and a lane restart, and an AHB
transfer addressed to the block while the register file is in reset is held
with ``ahb_hreadyout`` low and carried out after the reset ends.

Pixel input, lane *k* (west edge)
---------------------------------

=================  ===  ====  ===========================================================
port               dir  bits  description
=================  ===  ====  ===========================================================
``pix<k>_valid``   in   1     a pair is offered
``pix<k>_ready``   out  1     the lane takes the pair; registered
``pix<k>_sof``     in   1     first pair of a frame
``pix<k>_eol``     in   1     last pair of a row
``pix<k>_a``       in   20    view A: bits 9:0 luma, bits 19:10 chroma
``pix<k>_b``       in   20    view B: bits 9:0 luma, bits 19:10 chroma
=================  ===  ====  ===========================================================

A pair is transferred in a cycle in which both valid and ready are high. The
chroma sample is Cb on even columns and Cr on odd ones. ``pix<k>_ready`` comes
from a flip-flop, and a two-entry buffer stands behind it, so a lane with room
takes one pair every cycle. The sender may drop valid at any time.

A frame is a sequence of rows of exactly 1,536 pairs. Its first pair carries
``sof``, the last pair of each row carries ``eol``, and the number of rows is
36 times FRAME_HEIGHT as it stood when the frame's ``sof`` was taken.

Framing errors
   The lane counts columns and rows. Each of the following is one framing
   error, which is counted in FRAME_ERRORS:

   * ``eol`` on a pair that is not column 1,535, or column 1,535 without ``eol``;
   * ``sof`` on a pair that is not the first pair of a frame, while a frame is
     in progress (the new frame starts with this pair);
   * a pair without ``sof`` after a frame has ended or after a reset or
     restart, counted once until the next ``sof``; such pairs are taken and
     discarded;
   * a ``sof`` pair that also carries ``eol`` (the frame opens and breaks at
     once, with no complete row).

   A ``sof`` pair with ``eol`` in the middle of a frame counts two framing
   errors: one ends the frame, the other breaks the frame it opens.

   On a framing error the current frame is abandoned. Its complete rows
   (those whose ``eol`` pair was taken) are flushed: each gets its label, and
   the last label carries ``label<k>_eof``. The broken row gets no label and
   leaves the row count below. A frame with no complete row sends no labels.
   The lane then discards pairs until the next ``sof`` without counting them
   again, and the next frame has no valid previous frame.

Flow control
   The lane holds ``pix<k>_ready`` low (through its buffer) in these cases,
   so a pair is never lost:

   * the first pair of a row waits while the rows taken, counted from their
     first pair, exceed the labels sent by 96 or more (rows abandoned by a
     framing error or a disable leave the count);
   * the first pair of row *y* waits until the previous frame's label word
     for row *y* has been written (this matters for frames of one or two
     sub-cell rows, or under label back-pressure). The frame before counts
     here even if it was abandoned; a row that it never reached waits until
     its last label word is written;
   * a ``sof`` pair waits until the previous frame has left the pixel-rate
     units, at most 64 cycles after that frame's last pair;
   * the lane is disabled, restarting or in reset.

   With the blender always ready and frames of two or more sub-cell rows, a
   lane takes a pair every cycle apart from the ``sof`` wait.

Label output, lane *k* (east edge)
----------------------------------

===================  ===  ====  =====================================================
port                 dir  bits  description
===================  ===  ====  =====================================================
``label<k>_valid``   out  1     a label is offered; registered
``label<k>_ready``   in   1     the blender takes the label
``label<k>_sof``     out  1     label of row 0 of a frame
``label<k>_eof``     out  1     last label of a frame, of an abandoned frame, or of a disable flush
``label<k>_seam``    out  6     seam position, 0 to SEAM_POSITIONS - 1
===================  ===  ====  =====================================================

Labels leave in row order, one per complete row. Once valid is high the label
and its flags stay until taken. The label of row *y* is offered no later than
65 row times after the last pair of row *y* when the warper and the blender
keep up; the last min(*H*, 64) labels of a frame of *H* rows follow its last
row within two row times. A frame of one row carries ``sof`` and ``eof`` on
the same label.

AHB-Lite slave (south edge, ``hclk``)
-------------------------------------

===================  ===  ====  ==========================================
port                 dir  bits  description
===================  ===  ====  ==========================================
``ahb_hsel``         in   1     slave select
``ahb_haddr``        in   12    byte address
``ahb_htrans``       in   2     transfer type; NONSEQ and SEQ are served
``ahb_hwrite``       in   1     write
``ahb_hsize``        in   3     transfer size; only 3'b010 (32 bits) is served
``ahb_hwdata``       in   32    write data
``ahb_hready``       in   1     bus ready (address phase taken)
``ahb_hrdata``       out  32    read data
``ahb_hreadyout``    out  1     slave ready
``ahb_hresp``        out  1     0 OKAY, 1 ERROR
===================  ===  ====  ==========================================

An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high (``ahb_htrans[0]`` is not used, so SEQ is served
as NONSEQ). Reads and writes complete in their first data cycle with OKAY
(no wait states), except that:

* a transfer whose size is not 32 bits, whose address is not word aligned,
  or whose address is not in the register map gets the two-cycle ERROR
  response and changes nothing;
* from release 1.2, a write to a read-only register (STATUS, ID,
  FRAMES<k>, LABELS<k>, STALLS<k> or ERRORS<k>) also gets the two-cycle
  ERROR response and changes nothing;
* a write of FRAME_HEIGHT takes one wait state, because its range check
  needs ``ahb_hwdata``, which arrives late in the data cycle; a value of bits
  6:0 outside 1 to 120 then gets ERROR and changes nothing (bits 31:7 are
  ignored);
* while the register file is in reset, a pending data phase is held with
  ``ahb_hreadyout`` low and is carried out once the reset ends.

A read in the cycle after a write to the same register returns the new
value. In releases 1.1 and 1.1c, and in the spare-cell base of release 1.2,
which has the logic of 1.1c, writes to the 18 read-only registers are
ignored with OKAY. In release 1.0 address 0x020 is unmapped, so a write
there gets ERROR, and a write to one of the other 17 is ignored with OKAY.

From release 1.2 the ERROR response to a write to a read-only register does
not depend on the resets. The fabric reset takes effect two ``hclk`` edges
after ``hrst_n`` falls. A write whose address phase is taken at that edge
(to STATUS, for example) is held with ``ahb_hreadyout`` low and OKAY through
the reset and completes with ERROR once the reset ends. A write taken
earlier has started its ERROR response before the reset takes effect, and a
started ERROR response always finishes in its next cycle. A write in the
first data cycle after ``hrst_n`` or ``rst_n`` ends gets ERROR as well. None
of these changes a register.

Scan (south edge)
-----------------

=================  ===  ====  ===========================================
port               dir  bits  description
=================  ===  ====  ===========================================
``scan_en``        in   1     shift enable; 0 in functional mode
``scan_in``        in   16    chain inputs
``scan_out``       out  16    chain outputs; tied low until scan insertion
=================  ===  ====  ===========================================

``scan_en`` also opens every lane clock gate and forces every SRAM's chip
enable low.

Registers
---------

All registers are 32 bits wide. Unlisted bits read as zero and ignore
writes. Only the offsets in the table are mapped, so 0x024 to 0x0FC and 0x140
to 0xFFC are unmapped. ID is present from release 1.1, and release 1.0 leaves
0x020 unmapped as well.

=========  ===============  ====  ================================================================
offset     name             type  fields
=========  ===============  ====  ================================================================
0x000      ENABLE           RW    [3:0] lane enables; reset 0
0x004      COMMIT           WO    any write commits the configuration; reads 0
0x008      STATUS           RO    see below
0x00C      FRAME_HEIGHT     RW    [6:0] frame height in sub-cell rows of 36 rows, 1 to 120; reset 120
0x010      COST_WEIGHTS     RW    [7:0] difference weight Wd, reset 16; [15:8] edge weight We, reset 8; [23:16] motion penalty Wm, reset 64
0x014      SEAM_WEIGHTS     RW    [7:0] step penalty Ws, reset 32; [15:8] temporal weight Wt, reset 4
0x018      MOTION_THRESH    RW    [7:0] mean threshold Tm, reset 4; [13:8] spread threshold Ts, reset 3
0x01C      HYSTERESIS       RW    [2:0] motion set count Hs, reset 2; [6:4] motion clear count Hc, reset 3; [10:8] label count Hl, reset 2
0x020      ID               RO    [7:0] minor revision, 1 (2 in release 1.2, 3 in 1.3); [15:8] major revision, 1; [23:16] SEAM_POSITIONS of the build, 32; [27:24] lanes, 4
0x100+16k  FRAMES<k>        RO    frames of lane *k* taken complete
0x104+16k  LABELS<k>        RO    labels of lane *k* sent
0x108+16k  STALLS<k>        RO    cycles of lane *k* with ``pix<k>_valid`` high and ``pix<k>_ready`` low
0x10C+16k  ERRORS<k>        RO    framing errors of lane *k*
=========  ===============  ====  ================================================================

A hysteresis count of 0 acts as 1. Counters are 32 bits, wrap, run on the
ungated core clock, and clear only on the core reset. A counter counts its
event one core cycle after it happens.

=====  ==================  ==========================================================
bit    name                meaning
=====  ==================  ==========================================================
3:0    APPLIED             lane *k* runs with the configuration last sent: it has taken a ``sof`` since that set arrived
7:4    ACTIVE              lane *k* runs or is restarting; an enable that arrives during a flush shows once the lane restarts
8      CORE_RESET          ``rst_n`` is asserted (synchronized to ``hclk``)
9      SENDING             a configuration transfer is pending or in flight
10     SNAPSHOT_VALID      the counter snapshot has been refreshed since the fabric reset
=====  ==================  ==========================================================

STATUS bits 3:0 and 7:4 come from the counter snapshot, so they follow the
core by at most 11 ``hclk`` cycles at the rated clocks (14.1 where
synchronizer stages resolve a cycle late), the time from one copy in the
core to the load of the next, and they read 0 until SNAPSHOT_VALID is set.
The snapshot is not refreshed during a core reset, so ACTIVE then keeps its
last value. ACTIVE reads 0 while a lane flushes after a disable. SENDING is
high from a commit until the acknowledge of the transfer that carries it has
fallen.

Configuration and commit
~~~~~~~~~~~~~~~~~~~~~~~~

Register writes change only the register file. A write to COMMIT copies
ENABLE and the frame, weight, threshold and hysteresis registers into the
committed set and marks a transfer as pending. Whenever the crossing is idle
and a transfer is pending, the committed set is copied into the send copy and
sent to the core in one four-phase handshake. Commits made while a transfer
is in flight, or in the cycle in which one starts, merge: the set committed
last is sent once that transfer has finished, so a disable and an enable of
the same lane reach it only with SENDING read low between their commits.
Registers written after a commit are never sent without another commit. The committed
set is also sent after the fabric reset and after each core reset ends. At
the rated clocks a transfer started with the crossing idle has arrived, and
SENDING reads 0, at most 9 ``hclk`` cycles after the commit's data cycle (12
where synchronizer stages resolve a cycle late): request, acknowledge and
their falls each cross two synchronizer stages.

In release 1.3 each lane holds one applied flag in the core. The lane sets
it when its input unit takes a ``sof`` pair out of the two-entry buffer,
which is when it copies the frame fields: up to 64 cycles after the port
handshake, or later while flow control holds the ``sof``. The arrival of a
configuration clears it, as does every cycle in which the lane does not run
(core reset, restart, flush or off), and an arrival in the cycle of a
``sof`` wins, since that ``sof`` copies the set before the arrival. The
flags travel with the counter snapshot. The register file clears the
snapshot's flags in every ``hclk`` cycle in which a transfer is pending or
in flight or CORE_RESET is high, a clear winning over a load, and APPLIED
reads 0 while SENDING is high, from the data cycle after a COMMIT's on. So after any number of commits and after either reset, APPLIED reads
0 until the lane takes its next ``sof``, and it reads 1 at most 11 ``hclk``
cycles (14.1) after the later of that ``sof`` and the fall of SENDING. In
releases 1.0 to 1.2, APPLIED also reads 1 for a lane 16 commits behind, and
after a reset for lanes that have taken no ``sof`` since.

In the core, lane enables apply as soon as the configuration arrives. All
other fields apply to whole frames: a lane copies them when it takes the
``sof`` pair of a frame, and uses that copy for the whole frame, including
its flush. So no frame mixes two configurations, and a configuration that
arrives during a frame is first used by the next ``sof``.

Counter snapshot
~~~~~~~~~~~~~~~~

The register file refreshes a snapshot of all counters and of the lane status
continuously, one four-phase handshake after another. Each refresh copies all
counters in the same core cycle. A read returns the held snapshot with no wait
states, whatever the state of the core clock or reset, so no read ever waits
on the core.

Lane enables
~~~~~~~~~~~~

When the core sees a lane's enable fall, the lane drops ``pix<k>_ready``,
abandons its partial row (pairs already in its buffer are discarded), and
flushes the complete rows it has taken as at the
end of a frame, with ``label<k>_eof`` on the last label. Its clock gate closes
when the flush is done and its label FIFO is empty. When the enable rises, the
gate opens, the lane is held in reset for 4 cycles, and it then waits for a
``sof``; its first frame has no valid previous frame. An enable that arrives
during a flush is remembered, and the restart follows once the last label has
been taken, unless a later arrival has disabled the lane again. The counters keep counting across a disable. A row or frame
whose last pair is still in the buffer when the disable arrives is broken:
it gets no label and counts no frame or framing error.

Identification
~~~~~~~~~~~~~~

Driver and blender set-up software reads ID to identify the build. A label
runs from 0 to SEAM_POSITIONS - 1, and SEAM_POSITIONS ranges from 32 to 64
across derivatives of the block, while the revision changes with each
engineering change. The builds with SEAM_POSITIONS = 32 read as follows.

=====================================  ==============
release                                ID
=====================================  ==============
1.1, 1.1c and the base of 1.2          0x04200101
1.2                                    0x04200102
1.3                                    0x04200103
=====================================  ==============

ID is a constant. It has no reset and does not depend on the core, so a read
in the first data cycle after the fabric reset ends returns it, as does a read
during or after a core reset or while ``clk`` is stopped. A data phase that is
pending during the fabric reset is held and then completed as for every
register. A write to ID changes no register, so ENABLE keeps its value and
the next COMMIT starts no lane because of it. Like every write to a
read-only register, it is ignored with OKAY in releases 1.1 and 1.1c and ends in
ERROR from release 1.2.
