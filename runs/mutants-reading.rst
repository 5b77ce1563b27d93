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
deviation sum is caught by it, which gives 26 of 30. Still surviving:

* ``u_lane3.u_cost.weight_motion[1]`` stuck at 0 (a change of 2 in the motion
  penalty, which moves no label of the scenes);
* ``u_lane3.u_background.next_mean_b[2]`` stuck at 1 (the previous frame's
  mean of view B as a deviation reference);
* ``u_lane2.u_stats0.addr_q[4]`` stuck at 1 (statistics addresses 0 to 15
  moved to 16 to 31, which frames of up to 3 sub-cell rows never tell
  apart);
* bit 10 of a cost unit's edge product stuck at 0;
* control: a flush buffer write condition, a row count compare in the
  traceback queue, the snapshot load of the lane tags, and a step of the
  background finalization.

Not checked: whether these survivors would be caught by frames of 9 or more
sub-cell rows, which the 40 s budget of the testbench rules out.
