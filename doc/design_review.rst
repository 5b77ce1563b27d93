Design review
=============

The plan's design review, made before design work from the requirements and
the plan alone, gave the findings below. Each has a failing case worked
through the plan, the fix now in the
specification, and the test or run that covers it. A second reading of the
plan added findings S1 to S5. Test names are runs of the testbench
(``+test=NAME``) unless another check is named. Runs whose names begin with
``long_`` belong to the long regression (``make long``), which runs the
review's cases at full size outside the bench's time budget.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A counter read while ``rst_n`` is held or ``clk`` is stopped waits for a core snapshot and holds ``ahb_hreadyout`` low for the whole reset or forever. A disabled lane never sees ``sof``, so an enable applied at ``sof`` never applies.
     - serious
     - Counters, applied enables and the core halves of the crossings run on the ungated clock. Enables apply on arrival. Reads return a continuously refreshed snapshot with no wait states. A disable flushes the received rows with ``eof`` and then gates the lane.
     - ``enable`` (disable and enable of each lane, commits for other lanes, counter reads with ``rst_n`` held and ``clk`` stopped)
   * - R2
     - ``hrst_n`` lands one ``hclk`` after a request rises with frame height 60; the core loads a copy that is being reset to 120 and can take a mix. A core reset clears the snapshot while the fabric samples it. Nothing resends the configuration after a reset of one side.
     - serious
     - The send copy, the core's held copy and the snapshot have no reset. Requesters leave reset waiting for the acknowledge to be low. The committed set is sent after the fabric reset and after each core reset. Minimum reset lengths cover a return of both crossings to idle.
     - ``core_reset``, ``fabric_reset`` (each reset alone at minimum length across the handshake, both together in mid-traffic)
   * - R3
     - After eight frames and a core reset, stale label words are taken as the previous frame. A height change takes words from frames long past. Statistics words have no validity, so the first frame after power-up reads X.
     - serious
     - A previous-frame flag and height per lane, cleared by reset, restart, framing error and height change. Without a previous frame there is no motion, no temporal term, and counts start at 0.
     - ``previous_frame`` (eight frames, ``rst_n``, three frames, a height change, random start state)
   * - R4
     - A parallel add-compare-select array at 48 positions needs about 17,500 flip-flops and 21,500 arithmetic cells, so the block reaches about 67,000 cells and 63% utilization.
     - serious
     - One add-compare-select element per lane computes position *p* when bin *p* closes, with the previous row's metrics kept in place and a one-entry window.
     - first synthesis (runs/synth-first.rst); floorplan check in CI; every testbench run at 32 positions (48 and 64 only in the unit-level checks of the model)
   * - R5
     - M6 and M8 both run horizontally and M7 carried only signals, so the M9 pins reach nothing below M8.
     - serious
     - Sparse vertical M7 straps join M6 and M8, with the wider via cut pitch.
     - sign-off grid and IR checks with the SRAM power of the specification
   * - R6
     - With frames of 72 rows and a blender stall from row 64, row 4 of the next frame reads a label word that the traceback has not yet written.
     - moderate
     - The first pair of row *y* waits until the previous frame's label word for row *y* is written. The frame end traces min(*H*, 64) labels.
     - ``stalls`` (blender stalled from row 64 for *H* - 60 row times, frames of 1 to 3 sub-cell rows); ``long_label_wait`` (the same stalls in back-to-back frames of 1, 2 and 7 sub-cell rows, and random stalls)
   * - R7
     - A blender stall of 40 row times gives a label latency of 105 rows, and two rows in flight could overwrite survivor rows still needed.
     - moderate
     - The first pair of a row waits while the rows taken exceed the labels sent by 96.
     - ``stalls`` (stalls of 40 and 60 row times; the 96-row bound is checked at the ports in every run); ``long_stall`` (stalls of 40 and 300 row times in frames of 4,320 rows)
   * - R8
     - Software writes ``Ws`` and then ``Wt`` two ``hclk`` cycles apart, and a ``sof`` between the two handshakes gives a frame with new ``Ws`` and old ``Wt``.
     - moderate
     - A commit register sends the whole configuration in one handshake, and a per-lane status bit shows that it is applied.
     - ``commit`` (``sof`` swept across the crossing, STATUS.APPLIED)
   * - R9
     - With back-to-back frames, the last row's add-compare-select, the flush and the last finalization of frame *f* run after the ``sof`` of frame *f* + 1 and would use its configuration.
     - moderate
     - A ``sof`` waits until the previous frame has left the pixel-rate units and the seam unit. The traceback gets its settings with each row.
     - ``commit_frames`` (back-to-back frames with every setting changed at random cycles)
   * - R10
     - A 25 fF SRAM clock pin on a leaf sized for 20 flip-flops raises that leaf's slew to about 110 ps and delays its flip-flops by 45 ps.
     - moderate
     - Each SRAM clock pin has its own leaf driver from the parent of its wrapper's flip-flops, balanced after the tree.
     - sign-off clock checks; the project's skew script
   * - R11
     - The path from the south clock pin to the north corners around the keep-out is about 378 um, and RVT clock cells give about 364 ps of insertion delay.
     - moderate
     - LVT clock buffers and gates, at most two levels below each gate.
     - sign-off clock latency; the project's insertion delay script
   * - R12
     - The SRAM views exist only at a typical corner, so a 5% derate understates their delay.
     - minor
     - 10% derate on the SRAMs; every SRAM path figure is marked as an estimate.
     - sign-off sdc check; timing report of the survivor and statistics paths
   * - R13
     - With one sub-cell row per frame, finalizing all statistics at the end of the row leaves sub-cell 0 of the next frame with the old mean and flag.
     - minor
     - Each sub-cell is finalized as soon as it closes on the last row.
     - ``commit_frames`` (frames of one sub-cell row with the moving box in sub-cell 0)
   * - S1
     - A framing error after 2,000 rows leaves about 65 accepted rows that never get a label, so the row limit hangs the next frame.
     - serious
     - The complete rows of an abandoned frame are flushed with ``eof`` on the last label, and the broken row leaves the row count.
     - ``framing`` (an error at row 70 followed by normal frames, every error kind); ``long_framing`` (an error after 2,000 rows of a frame of 4,320 rows, on every lane, followed by a full frame)
   * - S2
     - An enable committed during a disable flush with the blender stalled resets the lane and loses the remaining labels and the ``eof``.
     - moderate
     - The enable is remembered and the restart follows once the flush is done and the label FIFO is empty.
     - ``enable`` (lane 3 enabled again during its flush with ``label_ready`` low)
   * - S3
     - A second commit four ``hclk`` cycles after the first, while the handshake runs, is lost or later sends registers written after it.
     - moderate
     - A committed set is loaded on every commit and sent whenever the crossing is idle, also after resets.
     - ``commit`` (a second commit while the first crosses)
   * - S4
     - An AHB address phase taken through another slave's ``hready`` while the register file is still in its synchronized reset is completed but lost.
     - moderate
     - The data-phase record has no reset; a pending data phase is held with ``hreadyout`` low and carried out after the reset.
     - ``fabric_reset`` (an address phase taken through the other slave's ``hready`` during the reset)
   * - S5
     - In a frame without a previous frame the spread needs the segment's own mean, known only after its last pair, so a one-pass unit can't compute it.
     - moderate
     - The reference is fixed in advance: the segment's first luma in the first row of a sub-cell row, else the same segment's mean in the row above, kept in the running-sum word.
     - ``previous_frame`` and ``commit_frames`` (first frames after enable and reset, against the model)

Release 1.1
-----------

The identification register of release 1.1 is an engineering change, so it
was reviewed on its own from the requirements, the plan's section on the
change and the changed interface, by reading only. E1 to E4 came first, and
E5 to E10 from a second reading. A run named ``eco:`` is a step of the change
(``make eco-build``), and ``scu-eco1`` names a check of its own sign-off
configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A 32-bit write of 0x0000000F to 0x020 passes the widened address check and answers OKAY, but the write decode reads only index bits 2:0, which are ENABLE's code for index 8. ENABLE becomes 0xF and the next COMMIT turns on every lane. A change that copies only the read-path cones keeps the old ENABLE cone, and equivalence fails on ``enable[3:0]``.
     - serious
     - The write decode and the COMMIT strobe also require index bit 3 to be 0. The change patches every endpoint whose function differs between the 1.0 and the patched netlists, the next state of ENABLE and of the committed set included.
     - ``registers`` (all ones written to 0x020, then ENABLE, every RW register and ID read back unchanged, and no lane starts after a COMMIT), ``scu-eco1`` ``equiv`` and ``rtl``
   * - E2
     - The 1.0 database is filled on every free site, so with every start cell locked the new cells find no site.
     - serious
     - Fill is removed around the new cells before placement and placed again after routing. Sign-off's placement comparison does not count fill cells, so only the removed gates are frozen exceptions.
     - ``scu-eco1`` ``frozen`` and ``placement``, ``eco:`` layout step (cells added, removed and moved)
   * - E3
     - 1.0 and 1.1 would share the committed views, and the 1.1 read-data arcs differ by more than the rebuild tolerance, so one of the two rebuild checks fails or the 1.1 views are never compared.
     - moderate
     - The 1.1 views are committed in a folder of their own, compared by the change's own rebuild entries. The 1.0 views and entries are unchanged.
     - ``rebuilt`` of both configurations
   * - E4
     - The plan quoted the short ``hclk`` to ``ahb_hrdata`` arc (350 to 400 ps). The long arcs to ``ahb_hrdata`` and ``ahb_hreadyout`` are 610 to 655 ps at SS, so the read path has about 190 ps to give against 848 ps, not about 450.
     - minor
     - Figure corrected. The patched path is judged on the change's own extracted timing.
     - ``scu-eco1`` ``slack`` and ``clocks``, ``eco:`` timing before and after (worst ``ahb_`` path)
   * - E5
     - If the ENABLE leg of the read select decodes only index bits 2:0, a read of 0x020 with ENABLE at 0xF returns 0x0420010F.
     - moderate
     - ID takes priority in the read select whenever index bit 3 is set outside the counter space.
     - every run with background reads (one read in eight goes to ID while lanes are enabled), ``registers`` (ID, 0x120, ID, ENABLE back to back)
   * - E6
     - Copying the whole fan-in cones of the changed endpoints (the COMMIT strobe reaches 74 committed-set flip-flops, and the read mux of each data bit has up to 23 inputs) gives several hundred cells, beyond the plan's 30 to 60 and the fill window that it implies.
     - moderate
     - The patch changes only the few nets (write strobe, commit strobe, address check, five read-data nets) whose new function puts every changed endpoint right. At each it keeps the old logic behind one gate with existing nets wherever that gives the new function, and copies only the part of a new cone that has no existing net of the same function; every endpoint that a new cell reaches is proved equal to the resynthesized netlist's. Design rules and hold are repaired on the new cells alone.
     - ``eco:`` patch step (12 cells added and 8 removed, the proof, and the proof seen to fail on a changed gate), ``scu-eco1`` ``goals``, ``electrical`` and ``slack``
   * - E7
     - Equivalence of the database with the resynthesized netlist shows only that the copy is faithful, not that the patched RTL is met.
     - moderate
     - The resynthesized netlist is proved equal to the patched RTL in CI, and sign-off's RTL check compares the final netlist with the patched RTL as well.
     - ``ci-eco-equivalence``, ``scu-eco1`` ``rtl`` and ``equiv``
   * - E8
     - "After the fabric reset ends" can be read as the rise of ``hrst_n`` or as the release two cycles later, which differ in wait states for a read issued at once.
     - minor
     - The interface counts the end of the reset from the release, two ``hclk`` cycles after the pin rises, as it does for every register, and a transfer before that is held.
     - ``fabric_reset`` (ID read in the first cycles after the reset, and a data phase held over the reset)
   * - E9
     - A write decode without the counter-space term would let a write of all ones to 0x100 land in ENABLE and one to 0x104 strobe COMMIT.
     - minor
     - None needed: the write decode already requires the counter-space bit low, and the patch keeps it.
     - ``registers`` (all ones written to STATUS and every counter, read back, STATUS checked)
   * - E10
     - The statement of work plans 48 seam positions, while the ID table gives 32.
     - minor
     - None needed: the block is built at 32 positions (see the plan's size section), and the field is the build's parameter.
     - every run (ID compared in all 32 bits with the value of the 32-position build)

Release 1.1c
------------

The compact derivative changes the outline and the floorplan, so its section
of the plan was reviewed from the requirements and that section alone. C1 to
C4 came from the plan's review, and C5 to C11 from the review of the written
section. A run
named ``compact:`` is a target of the derivative's build (``make
compact-<target>``), and ``scu-compact`` names a check of its own sign-off
configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The nominal core of 292.592 x 225.071 um with 2.16 um margins gives a die of 68,109 um2, over the goal of 68,100 um2, and rounding the rows up on the grid gives 68,137 um2.
     - serious
     - The outline is put on the site and row grid under the goal with the row count that the M4 pin rule allows: 5,440 sites by 828 rows, 65.0% after scan, a die of 298.08 x 227.88 um (67,926 um2). With 836 rows no core under the goal reaches 65%.
     - ``scu-compact`` ``goals`` (die area at most 68,100 and 83,438 um2), ``compact:check-floorplan`` (outline and utilization of at least 65%)
   * - C2
     - With the grid of 1.0 the same power flows through fewer M9 straps while the cells' power density rises by 1.45 to 1.58 times, so VSS can read about 2.5% against the 2% limit, and M7 straps added after placement take tracks from full channels.
     - serious
     - The grid is set before placement: M8 and M9 at 19.44 um keep the strap count of 1.0 on each rail, M7 at 17.28 um is 1.5 times as dense, and its tracks are counted in the channel widths. The flow's static IR analysis runs on the placed design before the clock tree.
     - ``compact:ir-place`` (placed IR figure per rail in the run record), ``scu-compact`` ``ir``
   * - C3
     - The project's floorplan check was written for the 1.0 outline, so on the derivative it either fails on 1.0's keep-out centre and utilization or, reading positions from the layout alone, passes whatever outline it is given.
     - moderate
     - The check takes the outline, the keep-out centre and the utilization floor from the derivative's settings, and checks the centre against the one-third and mid-height rule. The included 1.0 goal of at most 83,438 um2 holds for the derivative too, so the two locked goals do not conflict.
     - ``compact:check-floorplan`` on the placed and the final layout, and ``compact:check-floorplan-negative`` (the same check with the keep-out of 1.0 must fail), both in CI
   * - C4
     - Of the 112 um of free width, halos and back-to-back gaps take about 32 um and the east edge rule at least 12 um, so at 70% local density the channels leave about 6 um, and the row pieces beside the keep-out still need taps and end caps.
     - minor
     - Channel budget stated in the floorplan document. Logic that does not fit spreads into the bands under the label macros and around the keep-out, while the statistics and survivor access logic stays at the macro pins. Three channel budgets were compared at placement and global routing.
     - ``compact:`` floorplan study (overflow by layer, placed timing, layout picture), ``scu-compact`` ``placement`` (taps, legality)
   * - C5
     - The section said the derivative's views are committed, while GDS, netlists and SPEF must never be.
     - minor
     - The section names the committed views (abstract, timing models, pin and scan chain lists); GDS, netlist and SPEF are rebuilt by ``make compact-views`` and not committed.
     - ``scu-compact`` ``rebuilt`` (the six committed views against the rebuilt ones)
   * - C6
     - The outline of 1.0 is fixed at RTL freeze at 53%, so the derivative's 65% and smaller die seem to break the block's limits.
     - minor
     - None needed: the derivative's outline is set by its own locked limits (die area at most 68,100 um2), the block's limits hold no outline but the die-area goal of 83,438 um2, which the derivative meets, and the floorplan check reads the derivative's settings (C3).
     - ``scu-compact`` ``goals``, ``compact:check-floorplan``
   * - C7
     - The section gave about 2 um between the keep-out's placement blockage and the halos of the statistics macros; the gap of 55.56 um between the macros leaves 3.78 um on each side.
     - minor
     - Figure corrected, and the blockage's x range stated (77.36 to 121.36 um, inside the statistics group).
     - ``compact:check-floorplan`` (keep-out empty), ``scu-compact`` ``placement`` (taps, legality)
   * - C8
     - Placed IR figures do not bound the routed drop: 1.0 read VSS 1.11% placed and 1.75% at sign-off, and the placed VDD of 1.0 (2.06%) is raised at the south macro pins, so the placed comparison cannot accept the grid.
     - moderate
     - Placed figures only compare floorplans with each other. The grid is accepted on sign-off's static IR analysis of the routed layout.
     - ``scu-compact`` ``ir`` on the routed layout, recorded in the run record
   * - C9
     - The 1.0 utilization of 52.9% does not follow from the patched netlist's figures on the 1.0 core (52.75%), and taps differ by outline.
     - minor
     - Each utilization is stated with its own netlist and tap area (1.0 netlist with 375 um2 of taps; patched netlist with 329 um2).
     - ``compact:check-floorplan`` (utilization of the placed and final layouts)
   * - C10
     - The channel table summed to 96 um against 112.12 um of free width, because the four back-to-back gaps were not listed, and the edge columns hold one halo, not two.
     - minor
     - Gaps listed as a row, the table sums to the free width, and the halo rule stated per channel kind.
     - ``compact:floorplan`` log (west and east columns as placed)
   * - C11
     - The survivor channel loses 60% of its usable width (20 to 8 um) while its access logic must stay at the macro pins, and an M7 strap pair blocks 1.09 um wherever it falls, 14% of that channel.
     - moderate
     - The channel widths were chosen at the floorplan study by global-route overflow and placed timing: with a 10 um survivor channel the worst placed path was lane 0's traceback, and the chosen budget routes with no overflow.
     - ``compact:`` floorplan study (overflow by layer, placed timing per arrangement), ``scu-compact`` ``routing`` and ``drc``

Release 1.2
-----------

Release 1.2 adds spare cells to the compact derivative and makes a
metal-only change with them, so its section of the plan was reviewed on its
own from the requirements and that section alone. A run named ``spares:``
is a target of the base's build (``make spares-<target>``), one named
``eco2:`` a step of the change's build, and ``scu-spares`` and ``scu-eco2``
name checks of their own sign-off configurations.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A regular 20 um grid puts an island column in an 11 um statistics channel about half the time, and in an 8 um channel less often. The fakeram views block M1 to M4 over the 167 um macro column, so the logic of a missed channel cannot use the islands of the next one, and a change there routes about 100 um.
     - serious
     - Every macro channel and narrow row piece beside the keep-out gets its own line of islands at most 20 um apart, and the grid serves only the open areas. Reach is the M1 to M4 route distance around the blockages, at most 20 um from every row segment to an island of each kind.
     - ``spares:reach`` on the base's layout; ``spares:reach-negative`` (one channel's islands removed, must fail); the base's layout picture with the islands marked
   * - P2
     - Incremental routing of a whole changed net (a new driver of ``ahb_hrdata[1]``, a new sink on ``ahb_hwrite``) rips up and redraws its M5 to M7 segments and changes held masks. A new V4 cut on an old M5 segment would pass a check that lists metal layers alone.
     - moderate
     - M5 to M9 and the cuts V4 to V9 are held. The existing wiring of a changed net stays on the held layers, old connections are cut in M1 to M4, and only the new pin connections are routed, on M1 to M4.
     - ``scu-eco2`` ``frozen`` with M5 to M9 and V4 to V9 held
   * - P3
     - A later edit of the spare settings moves one island. make rebuilds the base, the change's frozen comparison starts from the rebuilt base and passes, and the 1.2 masks no longer fit wafers of the released base.
     - moderate
     - The base's final DEF SHA-256 is recorded at its release, and make compares it with those of 1.0, 1.1 and 1.1c before the change is built.
     - ``check-release-defs`` with four entries, and ``check-release-defs-negative``
   * - P4
     - A later change uses a spare flip-flop, which then stays out of every chain while the scan check skips it by name.
     - moderate
     - Spare flip-flops are scan flip-flops without reset, stitched into the chains of their clock domain, and the scan check has no name exception.
     - ``check-scan`` (chain check and shift simulation) on the base and on the 1.2 layout
   * - P5
     - A write to STATUS whose address phase is taken just before ``hrst_n`` asserts is held through the reset, and could complete with OKAY if the legality decision were cleared. A write to a read-only register in the first data cycle after each reset is not tested.
     - moderate
     - The interface document states that both end in ERROR with no register changed, and the 1.2 testbench patch tests them.
     - ``eco/tb-1.2.patch`` on the patched RTL and on the 1.2 netlist
   * - P6
     - A goal of rerouted nets set from the bound patch alone misses the tie net of each island used and the nets that a hold buffer splits.
     - moderate
     - The goal counts the patch's nets, the tie net of each island that it uses, and two nets for each possible hold fix, from a hold estimate before routing.
     - ``scu-eco2`` ``goals``
   * - P7
     - 80 islands of 14 cells are already 1,120 cells, and the second islands come on top.
     - minor
     - The plan's estimates count 80 to 100 islands with the second islands, as a share of the cells and cell area of the 1.1c layout, and the built counts replace them.
     - ``spares:reach`` (counts of islands and spare cells)
   * - P8
     - The 1.2 patches stood in a folder of their own, while the RTL and test changes of an engineering change belong in ``eco/``.
     - minor
     - ``eco/rtl-1.2.patch`` and ``eco/tb-1.2.patch`` stand beside the 1.1 patches, which stay as released.
     - ``scu-eco2`` ``lock`` (1.1 patches unchanged)
   * - P9
     - The run that must fail on a spare bound to the wrong net was taken for a test of sign-off's equivalence check.
     - none
     - None needed: the proof is the project's own equivalence run of the bound patch, as in release 1.1, and like every own check it must be seen to fail once.
     - ``eco2:`` proof of the bound patch, and its negative run with a spare bound to the wrong net

A second reviewer, given only the requirements and the written release 1.2
sections of the plan, floorplan and interface documents, worked the cases
below through them. Those that held are listed with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P10
     - The fabric reset acts two ``hclk`` edges after ``hrst_n`` falls. A write to STATUS whose address phase is taken in the cycle before ``hrst_n`` asserts has already finished both ERROR cycles when it acts, so it is never held, and a write held through the reset is not the case that the interface document names.
     - moderate
     - The interface document states the held case as an address phase taken at the edge at which the fabric reset takes effect, held with OKAY wait states and then ended with ERROR, and states that a started ERROR response always finishes in its next cycle.
     - ``eco/tb-1.2.patch`` on the patched RTL and on the 1.2 netlist
   * - P11
     - An island may stand up to 6 um from its point when it looks for a free slot, while the bounds of a channel line or the grid leave under 1 um. A line island 6 um along its channel opens a gap of 26 um, and its farthest point is about 22 um away.
     - moderate
     - The fill step measures reach from where the islands stand, after each has found its slot, and adds islands until every row point is within 17.5 um on its grid.
     - ``spares:reach`` on the base's final layout
   * - P12
     - The line and grid bounds do not hold next to a macro, in a column with one halo or in the pixel column, where the grid alone leaves up to 23 um, so the plan's 80 to 100 islands had no basis.
     - minor
     - Fill islands close those gaps, and the built count replaces the estimate.
     - ``spares:reach`` (counts of islands and spare cells)
   * - P13
     - A hold fix with a buffer from an island that the patch does not use changes three nets (the split net, the buffer's output and that island's tie net), where the goal allows two.
     - moderate
     - The goal counts the tie net of every island that the patch or a hold fix uses, and two nets for each hold cell. Inputs of base gates that the patch cuts out are never moved.
     - ``scu-eco2`` ``goals`` and ``frozen``
   * - P14
     - The plan says what must be routed but not how, and the flow's incremental routing redraws every changed net whole.
     - moderate
     - Each new connection is routed on M1 to M4 as a temporary net from the spare's pin to a point already on its net, with every other wire held, and merged into its net afterwards.
     - ``scu-eco2`` ``frozen``, ``drc`` and ``lvs`` (``antenna`` reads not applicable: the kit has no antenna rules)
   * - P15
     - Compared by structure, every cone that the base's repair touched differs from a fresh synthesis.
     - moderate
     - The changed endpoints are found by function, by simulating the base netlist and the resynthesized netlist on the same values of their common leaves and proving the patched cones, never by structure. The base's logic is the netlist synthesized with the 1.0 settings, as the resynthesized one is.
     - ``eco2:`` patch report (changed endpoints) and its proof
   * - P16
     - A negative run that binds a spare to some other net may pick an equivalent one and pass, and a proof run before the hold fixes does not judge the final patch.
     - minor
     - The negative run must end in a counterexample, and the proof is run on the bound patch with its hold fixes.
     - ``eco2:`` proof of the bound patch and its negative run
   * - P17
     - The interface document said the 18 read-only registers were written with OKAY up to release 1.1c, but in release 1.0 address 0x020 is unmapped and a write to it gets ERROR.
     - minor
     - The sentence names releases 1.1, 1.1c and the base.
     - ``scu`` ``bench`` (the register test writes 0x020 as unmapped)
   * - P18
     - The clock of a spare flip-flop of a fill or channel island inside the register file's region, and of one where the two regions overlap, was not stated.
     - minor
     - Every island whose flip-flop stands in the register file's region takes ``hclk``, except the second islands, which take ``clk``.
     - ``check-scan`` on the base (the ``hclk`` chain holds those spare flip-flops)

Release 1.3
-----------

Release 1.3 changes how STATUS.APPLIED is made, so its section of the plan
was reviewed on its own from the requirements, that section, the plan's
sections on frames and configuration and on unit interfaces, and the
interface document, by reading only. Q1 to Q3 came first, and Q4 to Q11
from a second reading. Runs are those of the 1.3 bench
(``eco/tb-1.3.patch`` and ``eco/tb-1.3b.patch`` after the 1.2 bench), where
every STATUS read is checked: APPLIED must be 0 while SNAPSHOT_VALID is low
or SENDING or CORE_RESET is high, and may be 1 only for a lane that has
taken a ``sof`` since the last commit or reset. ``scu-r13`` names a check of
its sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The documents bound the snapshot's age but not the rise of APPLIED after a commit: SENDING falls up to 9 (12) ``hclk`` cycles after the commit, the snapshot's flags are clear then, and the next load comes up to 11 (14.1) cycles later.
     - moderate
     - The interface gives the bound: APPLIED reads 1 at most 11 ``hclk`` cycles (14.1) after the later of the ``sof`` and the fall of SENDING.
     - ``commit_frames`` (APPLIED low more than 160 ns, about 85 ``hclk`` cycles, after a frame used the commit fails; the bench does not judge the tighter bound), ``commit`` (0x4FF once settled)
   * - Q2
     - "Takes a ``sof``" means the port handshake in one place and the input unit taking the pair out of its buffer in another; a ``sof`` can wait there across an arrival and apply the new set, and one taken at the port in the cycle after an arrival that disables the lane must not leave the flag set.
     - moderate
     - The interface says the flag is set when the input unit takes the ``sof`` out of its buffer, when the frame fields are copied, and that it clears in every cycle in which the lane does not run.
     - ``commit_frames`` (the frame that used each commit is found from its labels, with ``sof`` 0 to 11 ``clk`` cycles after the commit); the ``sof`` in the cycle after a disabling arrival is reached by no run
   * - Q3
     - An enable that arrives during a flush "is remembered", and nothing says whether a later disable cancels it.
     - minor
     - The interface says a later arrival that disables the lane cancels it, as the design does (the flush ends in the state that the enable then has).
     - no run sends an enable and then a disable during one flush
   * - Q4
     - If the register file masked the snapshot's flags with SENDING instead of clearing them, a copy loaded just before the arrival would show APPLIED = 1 between the fall of SENDING and the next load.
     - serious
     - The design clears the snapshot's flags in every ``hclk`` cycle with a transfer pending or in flight or CORE_RESET high, a clear winning over a load, and the interface says so.
     - every STATUS read in every run; the window after the fall of SENDING is reached by chance only
   * - Q5
     - A STATUS read whose data cycle follows a COMMIT's could return SENDING = 0 and the old APPLIED, and a driver polling SENDING would go on before anything was sent.
     - serious
     - Read data come from the state in the data cycle, in which the commit's pending transfer is already set, so that read gives SENDING = 1 and APPLIED = 0; the interface says so.
     - ``commit`` (STATUS issued directly after two commits must read SENDING high; the per-read check judges APPLIED)
   * - Q6
     - A commit in the cycle in which a transfer starts could be lost if the start cleared the pending mark after the commit set it.
     - moderate
     - The commit's mark wins, so the set is carried by the next transfer; the interface says that commits in that cycle merge as during a transfer.
     - ``commit`` (a second COMMIT while the first crosses), not at that exact cycle
   * - Q7
     - "A commit made while a transfer is in flight is sent" is wrong for all but the last: a disable and an enable committed during one transfer never reach the lane.
     - moderate
     - The interface says that such commits merge and that a disable and an enable reach the lane only with SENDING read low between their commits.
     - ``commit`` (labels judged against the set that arrives after a second COMMIT while the first crosses)
   * - Q8
     - A reset on one side could clear a send copy or held copy while the other side samples it, giving a torn set or snapshot.
     - moderate
     - Neither copy nor the snapshot has a reset (review R2); no change.
     - ``fabric_reset``, ``core_reset`` (as for R2)
   * - Q9
     - During a core reset the snapshot is not refreshed, so ACTIVE keeps its last value however long the reset, which the STATUS text did not say.
     - moderate
     - The interface says that ACTIVE keeps its last value during a core reset; APPLIED reads 0 then.
     - APPLIED by every STATUS read during the resets of ``core_reset``; no run checks ACTIVE during a core reset
   * - Q10
     - ACTIVE during a disable flush was not given.
     - minor
     - The interface says ACTIVE reads 0 while a lane flushes after a disable.
     - no run: the bench reads ACTIVE only when no flush is pending
   * - Q11
     - Wording: the reset table's "asynchronous assertion" against the synchronized reset, STATUS in the first data cycle after each reset, the rounding of 14.1, the plan's "32, 48 or 64" against "32 to 64" seam positions, and the style of the unit interfaces section.
     - minor
     - Not changed in release 1.3.
     - none
