Seam cutter verification
========================

The seam cutter is verified at its ports by one self-checking testbench,
``tb/scu_tb.sv`` (top module ``scu_tb``, the design instantiated as ``dut``
with its default parameters). The testbench is written from the interface
and plan documents and never looks inside the design. Expected labels come
from the lane model, ``model/scu_model.py``, through one expected-results
file per run in ``tests/cases/``.

Testbench
---------

``clk`` runs at the period given by ``+period_ns`` (0.941 ns when absent) and
``hclk`` at 1.876 ns. Every run starts with both resets asserted together for
their minimum length (16 ``clk`` and 8 ``hclk`` rising edges), so a run
started from random flip-flop contents also tests that length. Nothing at the
ports is judged before that reset has acted, and counter values only after
STATUS has shown a snapshot refresh, because the snapshot has no reset.
Inputs are decided at the rising edge of their clock and driven at the
falling edge, clear of the lane clock gates.

Each lane has a pixel driver and a label monitor. The driver sends whole rows
of the test scene below, computed in the testbench with the same formula
as the model, either in every cycle or with random gaps. It
follows a frame plan read from the expected-results file, which gives each
frame's height and any framing error to inject, and it can be told to hold a
frame until the sequence releases it or to abandon a frame. The monitor
drives ``label_ready`` high, at random, or low for a given number of row
times (a row time is 1,536 cycles).

The register interface is driven by an AHB-Lite master through a small
interconnect. The design is selected for addresses 0x0000 to 0x0FFF, a dummy
slave with programmable wait states for 0x1000 to 0x1FFF, and a default slave
that answers ERROR elsewhere. ``ahb_hready`` is the ready of the slave that
owns the data phase, so the design sees wait states of other slaves. A
background process reads counters and STATUS at random throughout most runs.

A run is chosen with ``+test=NAME``. ``+seed=N`` seeds the random gaps,
stalls and reset times, none of which changes the expected labels.
``+cases=DIR`` reads the expected results from another folder than
``tests/cases``. The last line printed is ``BENCH PASS`` or ``BENCH FAIL``
with the reason, and a label mismatch names the lane, frame, row, expected
label and seen label.

Expected results
----------------

``tests/cases/gen_cases.py`` writes ``tests/cases/NAME.hex`` for every run and
the files are committed with it. A file holds the scene seed, the register
values of each configuration the run commits, run parameters, the frame plan
of each lane, and a tree of expected frames per lane. Run the generator again
after any change to the model:

.. code-block:: sh

   python3 tests/cases/gen_cases.py

Where a frame's outcome depends on timing, its node in the tree has one child
per possible outcome, and the monitor keeps every child that the labels seen
so far agree with. Three cases use this:

* A commit that may arrive just before or just after a ``sof`` gives two
  children, one per configuration. Each child uses one configuration for the
  whole frame, and a configuration never goes back to an older one, so a
  frame that mixes settings or reverts matches nothing. The generator draws
  configurations until the two children differ in their labels.
* A disable, or the resend of the reset configuration after a fabric reset,
  ends a frame at a row that is not known in advance. The frame has one
  child for every number of complete rows, and the testbench keeps only
  those between the rows complete at the ports when the disable was issued
  and when the driver stopped.
* A core reset discards labels in flight. Frames that a core reset may cut
  are marked, and the tree moves past them when the reset is asserted.

Test scene
----------

The testbench and the model compute every pixel from one formula, so no
pixel data is stored. All arithmetic is on 32-bit unsigned words, and ``%``
is taken only of non-negative values. For scene seed *s*, lane *k*, frame
*f* (counted per lane from 0 within a run), row *y* and column *c*:

.. code-block:: text

   hash32(x) = x ^= x >> 16; x *= 0x7feb352d; x ^= x >> 15; x *= 0x846ca68b; x ^= x >> 16
   key = hash32((s << 24) ^ (k << 22) ^ (y << 11) ^ c)
   ya  = ((c >> 2) + (y >> 1) + (key & 63)) & 1023
   ca  = (512 + ((c ^ y) & 127)) & 1023
   x0  = 200 + ((3y + 150k + 37s + 40f) % 1100)
   if |c - x0| < 64:  yb = ya, cb = ca
   else:              yb = (ya + 64 + ((key >> 8) & 255)) & 1023, cb = ca ^ ((key >> 16) & 63)
   r0  = (29f + 7k) % 64, c0 = (150f + 300k) % 1300
   if r0 <= y < r0 + 40 and c0 <= c < c0 + 200:
                      ya = yb = 1000 - (key & 31), ca = cb = 512
   pix_a = (ca << 10) | ya, pix_b = (cb << 10) | yb

The corridor around ``x0``, where both views agree, draws the seam, and the
bright box moves with the frame number, so the background unit flags its
sub-cells as moving from the second frame on.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - rule
   * - labels
     - every label, with ``sof`` and ``eof``, equals the expected one
   * - no label without a row
     - labels sent never exceed the rows whose ``eol`` pair was taken
   * - row limit
     - rows taken (counted at their first pair) less labels sent never exceed 96
   * - label stability
     - once ``label_valid`` is high the label and its flags hold until taken
   * - reset
     - no pair and no label is taken from 4 ``clk`` edges after ``rst_n`` falls until 3 edges after it rises, and ``label_valid`` is low then
   * - unknown values
     - after the first reset no control output, label or read data is unknown
   * - AHB responses
     - OKAY with no wait state, ERROR in exactly two cycles, except while the register file is in reset
   * - counter reads
     - every value read is one that the counter held within the last 160 ns, or before a core reset, fabric reset or stopped clock in that window
   * - STATUS
     - CORE_RESET follows ``rst_n`` and SNAPSHOT_VALID rises after a fabric reset; bits 31:11 read as zero
   * - counters at the end
     - FRAMES, LABELS, STALLS and ERRORS of every lane equal the counts seen at the ports (STALLS within 3 after a core reset)
   * - completion
     - every lane reaches the last expected frame; a watchdog ends a run that stalls for 400,000 cycles (614,400 in long_stall, whose stalls last up to 300 row times) or runs three times its expected length

Runs
----

The runs use frames of 1 to 3 sub-cell rows, so the 36-row sub-cell and every
rule of the flow control stay as at full height. The exception is
previous_frame, whose three frames after the reset have 9 sub-cell rows, so
that statistics words 16 and above are written and read with a previous
frame. Frames of full height are left to the long regression below. The
times are Verilator run times of the sign-off build, without the build, from
``signoff run signoff/scu.toml -j 4 --only lock,design,bench`` at commit
1b99173 on an idle machine. Under load they grow by up to a third.

.. list-table::
   :header-rows: 1
   :widths: 14 28 44 8 6

   * - run
     - plusargs
     - checks
     - findings
     - time
   * - workload
     - ``+test=workload``
     - two back-to-back frames of 72 rows on every lane, a pair offered in every cycle and the blender always ready; every label within 65 row times of its row and the last 64 within two row times of the frame end; a ``sof`` waits at most 64 cycles; prints ``FIGURE pairs_per_cycle`` and the longest label latency as ``FIGURE label_latency_rows``
     -
     - 1.0 s
   * - commit_frames
     - ``+test=commit_frames +seed=2``
     - seven back-to-back frames of 36 rows, every register but the height changed and committed at a random cycle of every frame, random valid gaps and random ``label_ready``; the box of the scene crosses sub-cell 0
     - R9, R13
     - 2.1 s
   * - stalls
     - ``+test=stalls +seed=3``
     - one frame of 108 rows then two back-to-back frames of 72; lane 0 has ``label_ready`` low from row 64 for H - 60 row times in every frame, lane 1 for 40 and lane 2 for 60 row times, lane 3 random stalls; lanes 0 to 2 must stop exactly at 96 rows and resume
     - R6, R7
     - 2.1 s
   * - framing
     - ``+test=framing +seed=4``
     - every kind of framing error: ``eol`` early (at row 70 of 72, and at column 0), a ``sof`` pair that carries ``eol``, column 1,535 without ``eol`` (in row 0 and in the last row), ``sof`` inside a frame (mid-row and at a row start), pairs after a frame end; the complete rows are flushed with ``eof``, the next frames have no previous frame, FRAMES and ERRORS read back. Lanes 0 and 2 end with the ``sof`` pair that carries ``eol`` while the flush of the complete frame before it is read. Lanes 1 and 3 end with a frame broken while the blender holds the flush of the frame before. The generator picks the label after which the blender stops and the row of the break, so that the rows traced at the break differ from the labels still waiting in the end-of-frame buffer
     - S1
     - 1.9 s
   * - enable
     - ``+test=enable +seed=5``
     - lane 0 disabled mid-frame while two commits change the weights of the other lanes; lane 1 disabled at its ``sof`` while its last frame flushes; lane 2 disabled during the flush of a complete frame; lane 3 disabled mid-frame with ``label_ready`` low and enabled again during its flush; then all counters read with ``rst_n`` held low and with ``clk`` stopped, each with no wait state and the last snapshot
     - R1, S2
     - 1.6 s
   * - core_reset
     - ``+test=core_reset +seed=6``
     - ``rst_n`` alone at minimum length at each of 12 ``clk`` cycles after a commit, then three times in mid-traffic at a random time, 1 and 4 ``hclk`` after a commit and once after writes that were never committed; a pair and an AHB read in the first cycle after each; the next frames show the committed configuration
     - R2
     - 2.6 s
   * - fabric_reset
     - ``+test=fabric_reset +seed=7``
     - ``hrst_n`` alone at each of 8 ``hclk`` cycles after a commit, then in mid-traffic, where the lanes must flush and stop; an address phase taken through the dummy slave's ``hready`` during the reset is held and carried out; both resets together in mid-traffic; registers return to their reset values
     - R2, S4
     - 1.9 s
   * - commit
     - ``+test=commit +seed=8``
     - several registers written then COMMIT, with the ``sof`` of the four lanes at 0 to 11 ``clk`` cycles after the commit over three frames; a second COMMIT while the first crosses; STATUS.SENDING, and STATUS.APPLIED against the first frame that uses each commit
     - R8, S3
     - 1.9 s
   * - registers
     - ``+test=registers +seed=9``
     - reset values, read-back in the cycle after a write, unlisted bits, ERROR for every other size, unaligned and unmapped addresses and frame heights 0, 121 and 127, writes to read-only registers, IDLE, BUSY and SEQ transfers; a frame that shows uncommitted writes unused
     -
     - 0.3 s
   * - previous_frame
     - ``+test=previous_frame +seed=10 +verilator+rand+reset+2 +verilator+seed+10``
     - eight frames of 36 rows, ``rst_n``, three frames of 324 rows at full rate, then a frame of 36 rows; after the reset, thresholds of 0 and counts of 1 let flags and stored labels follow every frame; all memories and flip-flops start from random values
     - R3, S5
     - 9.7 s

The runs take 25.0 s of processor time together. The bench of commit
cd95825, run right after on the same idle machine, took 19.2 s, and the
difference lies in the taller frames of previous_frame.

The frame-end configuration switch of R9 matters for the labels of 3 to 16
frames of commit_frames for each of the thresholds, counts and seam weights,
as the generator reports. A stale sub-cell 0 at the next ``sof`` (R13)
changes the labels of one frame, and stale sub-cells 0 to 3 of six.

Long regression
---------------

The long regression runs the same testbench on frames of full height. It is
kept out of the sign-off bench, whose runs must stay within 40 s together,
and out of CI. ``make long`` runs it, and ``make signoff`` runs it after the
project's own checks. Each run is simulated with the four-state simulator of
``tools/sim.mk``, one run at a time, into ``build/long/NAME/``, and
``build/long/summary.txt`` lists every run with its verdict, wall time and
printed figures. A run passes only when the simulator exits with 0 and the
last line of its log is ``BENCH PASS``. A run without a simulator, or one
still going after ``LONG_TIMEOUT`` seconds (3,600 by default), fails. The
target fails after the last run if any run failed. ``LONG_RTL`` and
``LONG_CASES`` take other sources and another folder of expected results.

.. list-table::
   :header-rows: 1
   :widths: 14 28 44 8 6

   * - run
     - plusargs
     - checks
     - findings
     - time
   * - long_workload
     - ``+test=long_workload``
     - two back-to-back frames of 4,320 rows on every lane with the reset configuration, a pair offered in every cycle and the blender always ready; every label and its latency as in workload; prints ``FIGURE pairs_per_cycle`` and ``FIGURE label_latency_rows``
     -
     - 20.5 s
   * - long_label_wait
     - ``+test=long_label_wait +seed=21``
     - three back-to-back frames each of 1, 2 and 7 sub-cell rows, with a commit between the heights; lanes 0 and 1 have ``label_ready`` low from row 64 for H - 60 row times in every frame, or from row 32 for 12 row times in frames of 36 rows; lane 1 has random valid gaps, lane 2 random stalls, and lane 3 runs at full rate; lanes 0 and 1 must stop exactly at 96 rows
     - R6
     - 5.8 s
   * - long_stall
     - ``+test=long_stall +seed=22``
     - three back-to-back frames of 4,320 rows with thresholds of 2 and counts of 1, so that flags and stored labels follow every frame; ``label_ready`` low for 40 row times from row 2,000 of the first frame on lane 0 and for 300 row times on lane 1, for 40 row times from row 1,000 of the second frame and 300 from row 3,000 of the third on lane 2, random stalls on lane 3; lanes 0 to 2 must stop exactly at 96 rows
     - R7
     - 34.3 s
   * - long_framing
     - ``+test=long_framing +seed=23``
     - on every lane a frame of 4,320 rows broken after 2,000 complete rows (``eol`` at column 800 or at column 0 of row 2,000, no ``eol`` at its column 1,535, ``sof`` at its column 300), then a complete frame; random gaps and ``label_ready`` on lanes 2 and 3
     - S1
     - 16.0 s

The times are wall times of ``make long`` at commit 1b99173, with the
simulator on 4 threads, on an idle machine. The four runs took 1 min 17 s
together, and 2 min 27 s under a load of about 16 on the machine's 15
cores. The simulator takes about 0.65 million ``clk`` cycles per second on
long_workload, so it serves here and no other simulator is needed. In the
release run (``make signoff`` from a fresh clone of release 1.0, commit
70ef1bd, ``runs/signoff-closure.rst``) the four runs passed in 34.5, 9.3,
60.6 and 24.8 s, 129 s together, with nothing else running; why they were
slower than at 1b99173 was not looked into.

With the blender always ready, the longest label latency in long_workload is
64.06 row times. The check applies the interface's bound of 65 row times
after the row's last pair, and two row times after the frame's last row for
the last 64 labels, which lies within the specification's limit of 100 row
times. The third frame of long_stall shows the statistics of every
sub-cell row of the second one, because the generator reports that its
labels change on all four lanes if sub-cell rows 8 and above took the
statistics of the row eight below.

The regression was seen to fail on bad inputs, at the same commit:

* With bit 4 of the bank 0 statistics address held high in every lane (a
  copy of the RTL given as ``LONG_RTL``), long_stall failed at lane 1 label
  5,236 (frame 1, row 915), while long_workload passed.
* With one label of a copy of ``long_label_wait.hex`` changed (given as
  ``LONG_CASES``), long_label_wait failed at that label (lane 3, frame 8,
  row 251).
* With no simulator (``make long simulate_rtl=``), every run failed.

Adaptations
-----------

The design review asks for some cases at sizes that would not fit the
bench's run time. The bench runs them smaller, where the behaviour checked
is the same, and the long regression runs R6, R7 and S1 at the review's
sizes:

* R6 asks for 1, 2 and 7 sub-cell rows. In the bench, frames of 1 sub-cell
  row are in commit_frames, commit and previous_frame, frames of 2 and 3 in
  stalls. A frame of 3 sub-cell rows (108 rows) already exceeds the 96-row
  limit. long_label_wait runs 1, 2 and 7.
* R7 asks for stalls of 40 and 300 row times at full height. The stalls run
  uses 40 and 60 row times from row 64 of a 108-row frame, where the lane
  reaches the 96-row limit after 31 row times in both cases. long_stall runs
  40 and 300 row times in frames of 4,320 rows.
* R1 asks for every lane to be disabled mid-frame, at ``sof`` and during the
  flush. The lanes are identical, so each case is run on one lane.
* R2 asks for every ``clk`` and ``hclk`` phase across each handshake. The
  configuration transfer is swept cycle by cycle with the lanes idle, and
  four resets land in mid-traffic. The counter snapshot handshake runs
  without pause, so its phase at each reset is random.
* S1 describes a framing error after 2,000 rows. The framing run breaks a
  frame at row 70, after labels have left mid-frame, which exercises the same
  flush and row count. long_framing breaks frames of 4,320 rows after 2,000
  rows.

Readings of the specification
-----------------------------

* ``rows taken`` in the flow control rules is counted at the port, where a
  pair is taken. The row limit is therefore checked on pairs taken at the
  port, not on pairs taken out of the input buffer.
* Pairs offered after a framing error and before the next ``sof`` would be a
  second error or not depending on the reading. The driver always follows a
  broken frame directly with the next ``sof``, and pairs after a frame end
  are only sent after a complete frame.
* A framing error of the kind "pairs after a frame end" clears the
  previous-frame flag like the others.
* After a disable the driver stops offering pairs and starts the next frame
  with its ``sof`` once the lane is enabled again.
* An enable that arrives while a flush is held by the blender shows in
  STATUS.ACTIVE once the lane restarts, after the last flushed label has
  been taken. The testbench reads ACTIVE only when no flush is pending.
* STATUS.APPLIED may lag the ``sof`` at the port by up to 64 cycles in the
  input buffer plus the snapshot refresh.

Release 1.1
-----------

Release 1.1 adds the ID register (interface document, Registers). Its bench
is ``tb/scu_tb.sv`` and ``tests/cases/gen_cases.py`` with the patch
``eco/tb.patch`` applied to copies in ``build/eco/`` (``make eco-sources``);
``tb/`` and ``tests/`` stay those of release 1.0. Every run above stays in
the patched bench and gains these checks:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - rule
   * - ID in every run
     - every read of 0x020 returns 0x04200101 in all 32 bits; every eighth
       background read of the register poll goes to ID in place of the
       address drawn, and a background read that gets ERROR fails
   * - ID after each reset
     - core_reset reads ID in the first or the second data cycle after each
       ``rst_n`` pulse, next to a counter read, with no wait state;
       fabric_reset reads it next to STATUS in the first cycles after each
       ``hrst_n`` pulse; enable reads it with ``rst_n`` held low and with
       ``clk`` stopped
   * - ID held over the fabric reset
     - fabric_reset holds an ID read's data phase behind the dummy slave
       during ``hrst_n`` and expects it completed with OKAY and the value,
       then a second ID read and the reset values
   * - ID in the register run
     - 8- and 16-bit reads and writes of 0x020 and its unaligned addresses
       get ERROR; 0x024 to 0x0FC (every word), 0x140, 0x144, 0x200, 0x800
       and 0xFFC stay unmapped, and no refused write starts a configuration
       transfer; a write of all ones to ID gets OKAY, after which ENABLE, the
       other five RW registers and ID read back unchanged, and a COMMIT with
       every lane disabled starts no lane for 200 cycles; a burst of ID, the
       counter at 0x120 that shares its index bits 5:2, ID, ENABLE, ID and
       STATUS gets no ERROR, ID reads its value and the counter and ENABLE
       (both at 0 then) read 0

The new run ``edge_weights`` (``+test=edge_weights +seed=11``) covers the
upper half of the edge weight field, which no run of 1.0 sets above 63
(survivor 29 of 1.0, mutants reading). It runs three frames of 36 rows on
every lane of scene seed 32, whose seam corridor crosses a side of the box,
with random gaps and ``label_ready`` on lanes 1 to 3. The generator draws the
edge weight of frame *n* from 64 to 127, 128 to 191 and 192 to 255 and keeps
a draw only when, by the model, every lane's labels of that frame change
when any set bit of bits 7:6 reads as zero, and change in 4 rows or more
when both do. It draws 76, 136 and 194. The expected results come from the
model through the patched generator (``gen_cases.py --only edge_weights``),
run by ``make eco-sources``.

The patched bench runs on the patched RTL in sign-off configuration
``scu-eco1`` (``bench``, ``coverage``, ``mutants``, ``gatesim``) and in
``make ci``; ``make signoff`` runs the long regression on the patched RTL.
Figures are in the release 1.1 record (``runs/eco-1.1.rst``).

Release 1.2
-----------

Release 1.2 refuses writes to the 18 read-only registers with the two-cycle
ERROR response and reads ID as 0x04200102 (interface document, AHB-Lite
slave and Registers). Its bench is that of release 1.1 with the patch
``eco/tb-1.2.patch`` applied after ``eco/tb.patch`` to the copies in
``build/eco2/`` (``make eco2-sources``), which also applies
``eco/rtl-1.2.patch`` to the RTL there. Every run of release 1.1 stays and
expects ID 0x04200102. The monitor now also counts the wait cycles with
``ahb_hresp`` high, so a two-cycle ERROR can be told from a data phase that
was held through a reset and then refused. The sign-off bench takes at most
twelve runs, so the register checks below are part of the registers run and
``edge_stripes`` is the twelfth run.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - rule
   * - writes to read-only registers
     - after the frame of the registers run, with ENABLE at 0x5 and the
       counters holding their counts, each of STATUS, ID and the 16 counters
       is written with all ones and with zeros; each write gets ERROR in
       exactly two cycles, and a read of the same register, of ENABLE and of
       STATUS queued right behind it complete with OKAY and no wait state and
       return the values from before; every register, counters and STATUS
       included, then reads as before, and a COMMIT leaves STATUS.ACTIVE at
       0x5
   * - write held over the fabric reset
     - a write to STATUS is queued and ``hrst_n`` falls 0, 1, 2 or 3
       ``hclk`` edges later. Every write ends in ERROR with ``ahb_hresp``
       high in its last wait cycle only, and exactly one of the four (the
       write whose address phase is taken at the last edge before the
       register file's reset acts) is held through the reset. The ID read
       behind it returns the value, the registers read their reset values
       and the counters are unchanged
   * - writes as each reset ends
     - a write to ID and a write to a counter, in either order, with the
       first address phase taken in the last cycle of the register file's
       reset or in the first or second cycle after it, both get ERROR and an
       ENABLE read behind them gets OKAY with 0; the same after ``rst_n``,
       where both ERROR responses take exactly two cycles and the counters
       read 0
   * - changed expectations
     - the registers run expected OKAY for its writes of all ones to STATUS
       and to every counter and for its write to ID; these now expect ERROR
       and still check that the counters read 0 and that the write to ID
       starts no configuration transfer

The two reset cases are those of finding P5 of the design review. The
interface document's example, a write to STATUS whose address phase is taken
in the cycle before ``hrst_n`` falls, is the case with the pin falling 2
edges later. Its ERROR response ends before the two synchronizer stages let
the reset act, and the ID read behind it is the one that is held.

The new run ``edge_stripes`` (``+test=edge_stripes +seed=13``) runs three
frames of 36 rows on every lane of scene seed 32, with random gaps and
``label_ready`` on lanes 1 to 3 as in ``edge_weights``. Its scene is the test
scene with both views' luma replaced inside the corridor by stripes one
column wide. The generator writes the two contrasts into word 15 of the
expected-results file, bits 9:0 high and bits 19:10 low, and a file with 0
there has no stripes:

.. code-block:: text

   if |c - x0| < 64:  ya = yb = 300 + (c & 1) * ((c < x0) == (f even) ? high : low)

With high 344 and low 24 the edge strength is 344 on one side of the corridor
centre and 24 on the other. A strength from 342 to 682 sets bit 10 of its
product with a top edge-weight digit of 3 (bits 7:6). With an edge weight of
192 to 195 the high side scores 255, and 8 to 24 if that bit is lost, while
the low side scores 72 or 73. The seam thus takes the low side, and takes the
high side if the bit is lost. The generator draws each frame's configuration
with an edge weight of 192 to 195 and keeps it only when, by the model with
that bit taken out of the weighted sum, every lane's labels change in 12 rows
or more. It draws 192, 194 and 192, and 35 or 36 of the 36 rows of every lane
change.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``signoff run signoff/scu_eco2.toml --only lock,design,bench``
     - PASS, 16 of 16 bench items; the twelve runs took 44.3 s of processor
       time with the machine under a load of about 8, with 1.3 s for
       edge_stripes and 0.7 s for registers (previous_frame took 13.8 s,
       against 9.7 s idle). The bench's budget of 40 s was not checked on an
       idle machine
   * - the same with ``mutants``
     - PASS, 30 of 30 caught over all modules (2 equivalent) and 18 of 20 in
       control logic. The edge-product mutant (survivor 29 of 1.0 and 1.1,
       number 30 in this draw) is caught by edge_stripes. Survivors 102 and
       107 stay, as read in ``runs/mutants-reading.rst``
   * - the 1.2 bench on the 1.1 RTL
     - FAIL, every run with ``ID reads 0x04200101, expected 0x04200102``
   * - the 1.2 bench on the 1.1 RTL with only the ID changed
     - FAIL, registers only, with ``read-only: write of 0x00000008 with size
       2 got OKAY, expected ERROR``

The two runs on the 1.1 RTL used sign-off configurations of their own, with
the RTL and the patched bench copied outside the project. The reset cases
were also seen to fail in the simulator on two copies of the 1.2 RTL. With
the data phase's legality reset to legal during the fabric reset, registers
failed at the held write to STATUS (OKAY after 9 wait states). With the
data phase dropped during the reset, it failed at the write to ID as the
reset ends. A copy with bit 10 of the top edge digit product held at 0 in
every lane passed edge_weights and failed edge_stripes at lane 0, label 1.
None of these copies is kept.

Release 1.3
-----------

Release 1.3 sets STATUS.APPLIED only for a lane that has taken a ``sof``
since the configuration last sent arrived, and reads ID as 0x04200103
(interface document, Registers and Configuration and commit). Its bench is
that of release 1.2 with ``eco/tb-1.3.patch`` and ``eco/tb-1.3b.patch``
applied after ``eco/tb-1.2.patch`` to the copies in ``build/r13/`` (``make
r13-sources``), which also applies ``eco/rtl-1.3.patch`` to the RTL there. Every run of
release 1.2 stays, with the same plusargs, and expects ID 0x04200103. The
checks below are added to existing runs, since the bench has its twelve.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - rule
   * - every STATUS read, every run
     - APPLIED is 0 while SNAPSHOT_VALID is low or SENDING or CORE_RESET is
       high; a lane may read APPLIED = 1 only if it has taken a ``sof`` at
       the port since the last commit, core reset or fabric reset, where for
       a commit the ``sof`` may come up to 160 ns (the bench's snapshot
       allowance) before it, since it can wait in the input buffer and still
       apply the new set; reads within 6 ``hclk`` cycles of the event are not
       judged
   * - reads after a reset
     - STATUS reads APPLIED = 0 besides the lanes, pending and reset bits
       that it checked before
   * - ``commit``: commits without a frame
     - after its frames STATUS reads 0x4FF once settled; then 17 commits,
       each with a new step weight and no ``sof``, and STATUS reads 0x4F0
       once settled after each (settled: SENDING low, SNAPSHOT_VALID high,
       and 160 ns more)
   * - ``core_reset``: core resets at every commit count
     - after its frames STATUS reads 0x4FF once settled; then 17 core
       resets of the minimum length, each of the last 16 after one more
       commit, so that they meet every commit count modulo 16, and STATUS
       reads 0x4F0 once settled after each
   * - ``fabric_reset``: before any ``sof``
     - after its frames STATUS reads 0x4FF once settled; then 0x400 after a
       fabric reset alone, and 0x400 after both resets
   * - ``registers``: moving flags held through a still frame
     - after frame 0 on every lane, lane 0 alone runs three more 36-row
       frames under one drawn configuration (clear count 2, set count 0,
       motion penalty 124): sub-cells set moving in the first are still in
       the second, and by the model a clear count acting as 1 would change
       20 of the third frame's 36 labels; the generator draws until that
       count is 12 or more (``eco/tb-1.3b.patch``)
   * - changed expectation
     - ID 0x04200103 in every run

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``signoff run signoff/scu_r13.toml --only lock,design,bench``
     - PASS, 16 of 16 bench items (the runs took 48 s in all on a loaded
       machine; registers 1.3 s against 0.6 s before its three frames)
   * - the same with ``mutants``
     - PASS; the mutant with bit 1 of the applied motion clear count stuck
       at 0, which survived sign-off run 1 of release 1.3, is caught by
       registers; survivor 102 stays, as read in ``runs/mutants-reading.rst``
   * - the bench on a copy of the 1.3 RTL with that bit held at 0
     - FAIL, registers only, with ``lane 0 label 125: expected frame 3 row
       16 seam 20 ... seen seam 19``
   * - the 1.3 bench on the 1.2 RTL
     - FAIL, every run with ``ID reads 0x04200102, expected 0x04200103``
   * - the 1.3 bench on the 1.2 RTL with only the expected ID changed back
     - FAIL in enable, core_reset and previous_frame (``APPLIED high with
       SNAPSHOT_VALID low or SENDING or CORE_RESET high``, 0x5F4 or 0x5FF
       read while the core reset is seen), and in fabric_reset, commit and
       registers (``lane 0: STATUS.APPLIED high with no sof since the commit
       or reset``, after the fabric reset at 42.669 ns, after the 16th
       commit without a frame at 370,811 ns, and after the power-up reset)

The runs on the 1.2 RTL used a sign-off configuration of their own in the
build folder (``make r13-sources R13_DIR=build/r12x`` with the 1.2 RTL
patches and the 1.3 bench patch), which is not kept. With the per-read
checks taken out as well, the end-of-run checks fail on the 1.2 RTL by
themselves: ``commit 16 without a sof: STATUS reads 0x000004ff, expected
0x000004f0``, ``core reset 1 commits after the last frames`` with the same
values, and 0x40F after the resets in fabric_reset and registers.

Not covered in release 1.3:

* A ``sof`` taken in the cycle after an arrival that disables its lane,
  which sets the flag for one cycle before the lane stops running; the
  case depends on the arrival cycle, which the ports do not show.
* The rise of APPLIED against its bound of 11 ``hclk`` cycles after the
  later of the ``sof`` and the fall of SENDING; the bench allows 160 ns.
* In ``core_reset``, the reset at a commit count of 0 modulo 16 starts from
  APPLIED already cleared by that commit; a reset that clears APPLIED = 1
  is met at a count of 15 and by the resets inside the run.
* The twelve runs took about 53 s in sign-off's bench on a loaded machine
  (``previous_frame`` alone 15 to 20 s), over the bench's budget of 40 s,
  as they did in release 1.2.

Not covered
-----------

* Seam position counts of 48 and 64, because runs may not override
  parameters. The model covers them.
* Full-height frames in the gate-level runs and the mutant check of
  sign-off, which run only the bench, and more than three frames of full
  height in a row.
* Scan shift and ``scan_en``, which have their own simulation.
* Counter wrap at 32 bits.
* Long ``clk`` stops with traffic in flight, and resets shorter than the
  minimum.
