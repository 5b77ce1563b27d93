Mutants and the sign-off reading of the RTL
===========================================

The first mutant check (RTL of commit 8984d6e, 32 positions) stopped before
any mutant was tried:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 54 s
     error run: with no mutant on, run test=workload of scu_tb does not pass on
     the RTL as Yosys reads it: BENCH FAIL lane 0 label 1: expected frame 0
     row 0 seam 3 sof 1 eof 0, seen seam 8 sof 1 eof 0

The same bench passed on the RTL in the simulator, also with random
initialization and unique values for every X, and with the clock gate model
of the sign-off run, so the difference lay in how the RTL is read for
mutants. The check's read script was repeated by hand with each unit read
alone and put back into the RTL build. The background, cost and input units
passed; the seam and traceback units failed. A shadow copy of the read seam
unit, run beside the real one, showed every survivor word of the read copy
as zero. The cause was the indexed part-selects whose base is a constant times
a variable (``survivor_word[2*position[4:0] +: 2] <= survivor``), which the
reading took differently from the simulator and from synthesis. The same form
selected the label slots of the label words and the statistics slots of the
statistics words.

Every such select is now a loop over the slots with constant part-selects
(commit f182950). The design is unchanged, synthesis
and equivalence give the same result, and all ten runs pass both in the
simulator and on the read design.

=================================  ===========================  ==========================
                                   before                       after
=================================  ===========================  ==========================
runs passing on the read design    0 of 10                      10 of 10
mutants caught, all modules        not run                      25 of 30 (2 equivalent)
mutants caught, control logic      not run                      16 of 20
=================================  ===========================  ==========================

Five mutants of all modules survived, one more than the bar of 85% allows.
The previous-frame run then got settings in which moving flags and stored
labels follow every frame (thresholds 0, counts 1, motion penalty 255,
temporal weight 0), and the mutant that forces bit 6 of a lane's view B
deviation sum is caught by it. The bench of commit cecb064 thus caught 26 of
30 mutants of all modules and 16 of 20 of the control logic.

Survivors
---------

The eight survivors were read against the RTL. Five got a test in the bench
(commit 3700b3c), and three are out of reach of any run:

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - mutant
     - effect
     - answer
   * - ``u_lane2.u_stats0.addr_q[4]`` stuck at 1
     - statistics words 0 to 15 of bank 0 are read and written at 16 to 31
     - caught by previous_frame, whose three frames after the reset now have 9 sub-cell rows. Sub-cell rows 0 and 8 then share words 16 to 19, and the third tall frame takes all flags of sub-cell row 0 as set, where the second tall frame had left a mix. With two tall frames, the second one reads a row of flags that are all clear in the design and all set with the mutant, which adds the same penalty to every bin and moves no label.
   * - ``u_lane3.u_cost.weight_motion[1]`` stuck at 0
     - the motion penalty is 2 lower
     - caught by previous_frame. Over 972 rows with flags that follow every frame, a penalty of 253 instead of 255 moves labels that 108 rows did not move.
   * - ``u_lane3.u_background.next_mean_b[2]`` stuck at 1
     - with a previous frame, the view B reference is 16 higher where bit 2 of the old mean is 0
     - caught by previous_frame, where the changed view B spreads change the flags that the next tall frame's labels show.
   * - ``frame_rows != '0`` inverted in ``u_lane3.u_traceback.queue_pop``
     - an end marker with rows no longer waits until the label stage has read the previous flush out of the end-of-frame buffer
     - caught by framing. Lanes 1 and 3 now end with a frame broken after 35 and 43 rows while the blender holds the flush of the frame before after 32 and 40 of its labels, so the broken frame's trace overwrites labels still waiting in the buffer. The generator picks the break so that these differ.
   * - a constant inverted in the ``queue_pop`` branch of ``u_lane2.u_traceback.flush_buffer``
     - taking an end marker also writes the trace position into the buffer slot of the last label of the previous flush
     - caught by framing. Lanes 0 and 2 now end with a ``sof`` pair that carries ``eol`` just after a complete frame of 72 rows. Its end marker has no rows, so it does not wait for the flush, and the write replaces the label of row 71 by that of row 8.
   * - bit 10 of digit 3 of the edge product stuck at 0 in ``u_lane0.u_cost.edge_digit``
     - the weighted edge term loses 65,536 wherever the edge strength times bits 7:6 of the edge weight has bit 10 set
     - no bench run reaches it, and no cheap change was found. The digit is zero unless the edge weight is 64 or more, which no run uses, and the test scene has edge strengths of 342 or more only at the borders of its bright box. With edge weights of 128 to 224, a difference weight of 0 to 2 and no motion penalty, the model moved no label in 32 frames of 36 rows (4 scene seeds, 4 lanes, 2 frames each), because the seam never takes a bin at the box border. With bit 7 of the edge weight set in every random configuration of the bench, the model moved labels on one lane of one run only (fabric_reset, lane 2). Reaching it on every lane needs another test scene in the testbench and the model.
   * - ``step_active[14]`` inverted as the load condition of ``u_lane0.u_background.old_flag``
     - ``old_flag`` is loaded from the old statistics slot in every cycle of a close job but the difference step
     - equivalent at the ports. The old slot is loaded at the total step and holds until the total step of the next job, and ``old_flag`` is read only at the compare and write steps, which follow the difference step of the same job. Both versions hold the same value wherever it is read, and the check's proof did not finish within its minute.
   * - ``u_regs.snapshot_load`` inverted as the load condition of ``u_regs.snapshot_tags``
     - the fabric's copy of the lane tags follows the core's held copy in every cycle but the load
     - not observable at the ports. STATUS.APPLIED then follows the core a few ``hclk`` cycles sooner than the counters and ACTIVE of the same refresh. The interface lets the lane bits of STATUS lag the core by the snapshot's refresh time, so a sooner APPLIED breaks no rule that a read can check.

The five bench changes were checked first against hand-made copies of the
RTL with the same change in the same lane, simulated with the simulator of
``tools/sim.mk``: each failed previous_frame or framing, and the unchanged
RTL passed both. The hand-made copies are not kept.

The mutant check was then run at commit 1b99173, whose bench is that of
commit 3700b3c:

.. code-block:: sh

   signoff run signoff/scu.toml -j 4 --only lock,design,bench,coverage,mutants --out build/verif-mutants

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 449 s
           note: survivor 29 (all): bit 10 of 'edge_strength * weight_edge[2 * k +: 2]' stuck at 0 ...
           note: survivor 102 (control): rtl/scu_background.sv:615: u_lane0.u_background.step_active[14] inverted ...
           note: survivor 107 (control): rtl/scu_regs.sv:295: u_regs.snapshot_load inverted ...

The draw is the same as before, because the RTL is unchanged.

=================================  ===========================  ==========================
                                   bench of commit cecb064      bench of commit 3700b3c
=================================  ===========================  ==========================
mutants caught, all modules        26 of 30 (2 equivalent)      29 of 30 (2 equivalent)
mutants caught, control logic      16 of 20                     18 of 20
lines and branches covered         100%, 99.6%                  100%, 99.6%
bench processor time               19.2 s                       25.0 s
=================================  ===========================  ==========================

The bench times are the runs' processor time as the sign-off bench check
reports it (``rtl_simulation_s``), from ``signoff run signoff/scu.toml -j 4
--only design,bench`` on the two commits one after the other on an idle
machine (the bench of commit cecb064 is unchanged up to commit cd95825,
which was run). The long regression does not reach survivor 29 either,
since none of its configurations has an edge weight of 64 or more. Not
checked: the survivors of another draw (``--seed``).
