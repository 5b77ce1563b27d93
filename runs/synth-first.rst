First synthesis
===============

The RTL of commit b47f8c1 was synthesized at the slow corner (SS, 0.63 V,
100 C) against the functional constraints, at 32, 48 and 64 seam positions,
with ``make synth SEAM_POSITIONS=N SYNTH_DIR=build/synth/rN``. Each netlist was
then proved equal to the RTL with ``make equivalence``. The cell counts replace
the plan's estimate of about 52,000 cells at 48 positions.

Cells by unit
-------------

Counts are summed over the four lanes. The rest holds the lane glue, the SRAM
wrappers' registers, the clock gates, the reset synchronizers and the tie
cells. Areas are standard cell areas from the slow libraries.

=============================  ===========  ======  ======  ======  ==========  ===========
unit                           plan at 48   32      48      64      flip-flops  area (um2)
                                                                    at 48       at 48
=============================  ===========  ======  ======  ======  ==========  ===========
``scu_lane_input``             \-           4,226   4,183   4,192   1,148       600
``scu_background``             13,000       17,667  17,579  17,707  3,964       2,568
``scu_cost``                   10,400       6,696   6,699   6,706   1,952       1,050
``scu_seam``                   10,400       13,211  17,263  21,615  4,728       2,578
``scu_traceback``              5,200        17,901  18,396  18,477  4,912       2,725
``scu_regs``                   \-           2,844   2,847   2,866   784         414
``scu_core_link``              \-           4,339   4,350   4,347   1,144       592
rest                           \-           3,965   4,000   3,976   1,888       653
input, registers, crossings,   13,000       15,374  15,380  15,381  4,964       2,259
glue (four rows above)
SRAM macros                    \-           16      16      16      \-          29,927
total                          52,000       70,865  75,333  79,902  20,520      41,107
=============================  ===========  ======  ======  ======  ==========  ===========

The block is 45% above the plan at 48 positions, and 36% above it even at 32.
The seam units grow by about 66 cells per position and lane, mostly the
16-bit metric registers and their read selection. Every other unit is independent of the parameter,
so the accepted value nearest the plan's estimate is 32. The traceback units
are 3.5 times their estimate. Each holds 1,228 flip-flops, of which the row
queue takes 440, the flush buffer 384 and the survivor word 96. The background units are 35% over. The cost units are 36% under.

The standard cells take 11,180 um2 at 48 positions before scan, against the
10,773 um2 from which the outline was sized. With 20,520 flip-flops growing
by 0.0729 um2 each into their scan twins, the core comes to about 53.6%
utilization, not 53.0%.

Timing
------

By the layout estimate of the synthesis (wires, clock tree and port buffers),
the clock of 941 ps is met at all three sizes, with 0 to 3 ps to spare. The
netlist is built to just meet it under a late derate of 10%, twice that of
the constraints, so every path of the table below stands within a few
picoseconds of the clock and the layout has 5% of each path as margin. With
ideal clocks and before any buffering, the worst slack at 48 positions is
-102 ps (total -46.7 ns), on nets of high fan-out that are left to the layout
to buffer, such as the write selects of the traceback's flush buffer that
``trace_position`` drives.

No path is far over the period, so no unit needs another pipeline stage. The
latest paths at 48 positions, by the estimate:

===================================  ============================================  ===================================================================  =======
start                                end                                           logic                                                                arrival
===================================  ============================================  ===================================================================  =======
``u_lane2.u_seam.frame_start``       ``u_lane2.u_seam.step_offset[16]``            fan-out of 26, then the step penalty less the row minimum (17 bits)  884 ps
``u_lane3.u_background.first2``      ``u_lane3.u_background.segment_deviation_a``  restart select and 17-bit deviation sum                              881 ps
``u_lane2.u_seam.cost_temporal[0]``  ``u_lane2.u_seam.metric[11]``                 path metric sum, saturated to 16 bits                                883 ps
``u_lane0.u_seam.step_offset[0]``    ``u_lane0.u_seam.right_sum[16]``              right neighbour's metric plus the step offset                        883 ps
``u_regs.phase_index[0]``            ``ahb_hrdata[2]``                             read data select, required at 673 ps                                 668 ps
===================================  ============================================  ===================================================================  =======

The share of SLVT cells is 1.4% at 48 positions (1,022 cells), 1.9% at 32 and
1.5% at 64, far below the limit of 35%. LVT cells are 9.6% at 48.

Settings that were tried
------------------------

The settings were compared at 48 positions on the same RTL. The chosen one is
the first row.

============================================================  ======  ===========  =========
setting                                                       cells   area (um2)   estimate
============================================================  ======  ===========  =========
high effort, late derate 10%, units kept, registers kept      75,333  41,107       met
medium effort                                                 77,571  41,210       met
late derate 5%, as in the constraints                         74,869  41,093       met
flat, no units kept                                           74,472  41,096       met
registers free to merge and drop                              74,381  40,956       met
============================================================  ======  ===========  =========

High effort saves 3% of the cells. The extra derate costs 0.6% of the cells
for 5% of margin in the layout. Keeping the units as modules, which the
report by unit needs, costs 1.1%. Keeping every register as the RTL names it
costs 1.3% and 200 flip-flops, and lets the sign-off RTL check pair the
registers.

Run time and equivalence
------------------------

Each synthesis took 15 to 18 s on 8 threads and at most 1.4 GB. Each of the
three netlists was proved equal to the RTL in 8 to 9 s, with under 2 GB.
The equivalence check was also run on a netlist with two label outputs
swapped, which it did not pass. A netlist is only taken as equal when the
checker proves it so.

The 48-position netlist was then taken through the floorplan, scan and
placement stages of the layout flow. The placed netlist, with its 16 chains
stitched and its repair buffers, was proved equal to the RTL with
``scan_en`` held at 0 and ``scan_out`` left out of both designs, in 12 s.

On the synthesized and on the placed 48-position design, the early sign-off
run passed the constraints, exceptions and port budgets in both modes. The
hclk chain holds the 786 hclk flip-flops and is chain 15, as the constraints
assume. The crossings check passed on the synthesized netlist with five
crossing entries: the reset pins in each mode, the handshake synchronizers
and the two held copies.

Constraints for the layout
--------------------------

The layout was first given the functional constraints with ``scan_en`` free,
so that hold repair would see the shift paths. Placement then reported a
worst slack of -1,034 ps from ``scan_en`` to the scan enable pins, because
the port was timed against both clocks on their functional periods. The
shift checks of the scan flip-flops stay timed under the case analysis of
the functional mode, so the layout now reads the functional constraints
unchanged. Placement of the same netlist then ended with +62 ps.

============================================  ===========  ====================================
placement of the 48-position netlist          worst slack  worst path
============================================  ===========  ====================================
functional constraints, ``scan_en`` free      -1,034 ps    ``scan_en`` to a scan enable pin
functional constraints as signed off          +62 ps       enable of the clock gate of lane 0
============================================  ===========  ====================================

Not checked
-----------

The RTL can read past the end of three arrays (``metric_array`` of the seam
unit at 48 positions, ``queue`` and ``survivor_word`` of the traceback unit).
The reference holds an unknown value there, which the netlist may replace with
any value, so the proof covers these reads only if the indexes never pass the
end. The routed netlist is not proved yet. Glitches on clocks and resets are
not looked for by the equivalence check. The scan enable tree is timed only in
the shift mode, which the layout does not repair, so its hold is left to
sign-off.
