SRAM paths
==========

Every SRAM of the seam cutter sits behind a wrapper that registers address,
write data, write enable and chip enable next to the macro, and every word
read is registered by the unit that uses it. Each macro clock pin has a leaf
driver of its own, fed from the net that feeds the leaf of its wrapper's
nearest flip-flops, so each path into or out of a macro is one register stage whose two ends hang on
different leaves of the clock tree. This record gives the worst of those paths
for each SRAM role at SS and FF on the reference layout.

==========  ================  ======================  ====================================================
role        macro             instances               used by
==========  ================  ======================  ====================================================
statistics  fakeram_256x128   ``u_stats0`` and        background unit: prefetch of the statistics and
                              ``u_stats1``, 8 in all  running sums, and their read-modify-write as
                                                      segments and sub-cells close
survivors   fakeram_256x128   ``u_survivor``, 4       traceback unit: one write per row, survivor reads
                                                      of the trace
labels      fakeram7_2048x39  ``u_labels``, 4         traceback unit: label word read-modify-write, and
                                                      the seam unit's read at the start of each row
==========  ================  ======================  ====================================================

Run
---

``make sram-paths`` times the final layout with ``flow/sram_paths.tcl``, one
corner a session, in the functional mode and on sign-off's extraction of the
same layout, which sign-off also uses at every corner. For each role it
reports the worst setup and the worst hold path into the macros (address,
write data, write enable and chip enable pins) and out of them (read data to
the flip-flops that take it). The table goes to
``build/sram-paths/sram_paths.rst`` and the clock-expanded report of every row
beside it. The target fails when a group has no path, and when the parasitics
file is missing or older than the layout.

The figures below come from ``make sram-paths`` (run sram-2) with the script
of commit d1dda44, on the layout of the SLVT clock tree (run flow-7, built at
commit 686d5dd with the layout scripts of ec55f38) and the parasitics that
sign-off run 6 (``runs/signoff-closure.rst``) extracted from it. The RTL is
unchanged since f182950. Each corner took about 5 s and 1 GB on 4 threads.
An earlier table on the layout of f39e97b (run sram-1, LVT clock tree) is
replaced; its worst figures are kept under Observations.

Results
-------

The table is the target's output as written. To regenerate it on a later
layout, build the layout, run sign-off on it for the extraction, run
``make sram-paths`` and replace the table with the new file.

==========  =======  ============  =====  ======  ==========  ==============================================================  ==============================================================  ================  ===============
role        macro    pins          check  corner  slack (ps)  start point                                                     end point                                                       macro clock (ps)  flop clock (ps)
==========  =======  ============  =====  ======  ==========  ==============================================================  ==============================================================  ================  ===============
statistics  256x128  address       setup  SS      +541.1      ``u_lane3.u_stats0.addr_q[6]$_DFF_P_/QN``                       ``u_lane3.u_stats0.u_macro/addr_in[6]``                         232.5             258.8
statistics  256x128  address       hold   SS      +103.7      ``u_lane0.u_stats1.addr_q[4]$_DFF_P_/QN``                       ``u_lane0.u_stats1.u_macro/addr_in[4]``                         264.0             221.2
statistics  256x128  data          setup  SS      +523.0      ``u_lane2.u_stats0.wdata_q[27]$_DFF_P_/QN``                     ``u_lane2.u_stats0.u_macro/wd_in[27]``                          233.6             252.5
statistics  256x128  data          hold   SS      +99.8       ``u_lane3.u_stats1.wdata_q[96]$_DFF_P_/QN``                     ``u_lane3.u_stats1.u_macro/wd_in[96]``                          263.9             222.0
statistics  256x128  write enable  setup  SS      +540.7      ``u_lane3.u_stats0.we_q$_DFF_P_/QN``                            ``u_lane3.u_stats0.u_macro/we_in``                              232.5             258.5
statistics  256x128  write enable  hold   SS      +108.2      ``u_lane0.u_stats0.we_q$_DFF_P_/QN``                            ``u_lane0.u_stats0.u_macro/we_in``                              269.5             226.8
statistics  256x128  chip enable   setup  SS      +537.8      ``u_lane3.u_stats0.ce_q$_DFF_P_/QN``                            ``u_lane3.u_stats0.u_macro/ce_in``                              232.5             259.0
statistics  256x128  chip enable   hold   SS      +119.6      ``u_lane2.u_stats0.ce_q$_DFF_P_/QN``                            ``u_lane2.u_stats0.u_macro/ce_in``                              271.9             220.8
statistics  256x128  read data     setup  SS      +351.2      ``u_lane1.u_stats0.u_macro/rd_out[8]``                          ``u_lane1.u_background.next_mean_b[0]$_DFFE_PP_/D``             262.0             217.6
statistics  256x128  read data     hold   SS      +189.6      ``u_lane0.u_stats1.u_macro/rd_out[98]``                         ``u_lane0.u_background.read_stats[98]$_DFFE_PP_/D``             226.5             271.4
survivors   256x128  address       setup  SS      +573.9      ``u_lane0.u_survivor.addr_q[5]$_DFF_P_/QN``                     ``u_lane0.u_survivor.u_macro/addr_in[5]``                       223.8             256.2
survivors   256x128  address       hold   SS      +104.2      ``u_lane2.u_survivor.addr_q[2]$_DFF_P_/QN``                     ``u_lane2.u_survivor.u_macro/addr_in[2]``                       265.9             220.5
survivors   256x128  data          setup  SS      +546.5      ``u_lane0.u_survivor.wdata_q[53]$_DFF_P_/QN``                   ``u_lane0.u_survivor.u_macro/wd_in[53]``                        223.8             252.0
survivors   256x128  data          hold   SS      +101.5      ``u_lane3.u_survivor.wdata_q[97]$_DFF_P_/QN``                   ``u_lane3.u_survivor.u_macro/wd_in[97]``                        262.5             223.3
survivors   256x128  write enable  setup  SS      +618.1      ``u_lane2.u_survivor.we_q$_DFF_P_/QN``                          ``u_lane2.u_survivor.u_macro/we_in``                            229.5             260.2
survivors   256x128  write enable  hold   SS      +112.2      ``u_lane1.u_survivor.we_q$_DFF_P_/QN``                          ``u_lane1.u_survivor.u_macro/we_in``                            263.7             220.5
survivors   256x128  chip enable   setup  SS      +576.0      ``u_lane0.u_survivor.ce_q$_DFF_P_/QN``                          ``u_lane0.u_survivor.u_macro/ce_in``                            223.8             256.2
survivors   256x128  chip enable   hold   SS      +112.3      ``u_lane2.u_survivor.ce_q$_DFF_P_/QN``                          ``u_lane2.u_survivor.u_macro/ce_in``                            265.9             219.3
survivors   256x128  read data     setup  SS      +597.0      ``u_lane0.u_survivor.u_macro/rd_out[15]``                       ``u_lane0.u_traceback.survivor_word[15]$_DFF_P_/D``             258.2             208.7
survivors   256x128  read data     hold   SS      +168.1      ``u_lane0.u_survivor.u_macro/rd_out[55]``                       ``u_lane0.u_traceback.survivor_word[55]$_DFF_P_/D``             223.8             251.0
labels      2048x39  address       setup  SS      +542.0      ``u_lane3.u_labels.addr_q[10]$_DFF_P_/QN``                      ``u_lane3.u_labels.u_macro/addr_in[10]``                        231.3             260.7
labels      2048x39  address       hold   SS      +105.1      ``u_lane2.u_labels.addr_q[5]$_DFF_P_/QN``                       ``u_lane2.u_labels.u_macro/addr_in[5]``                         262.4             221.5
labels      2048x39  data          setup  SS      +533.5      ``u_lane0.u_labels.wdata_q[15]$_DFF_P_/QN``                     ``u_lane0.u_labels.u_macro/wd_in[15]``                          236.0             251.8
labels      2048x39  data          hold   SS      +96.4       ``u_lane1.u_labels.wdata_q[14]$_DFF_P_/QN``                     ``u_lane1.u_labels.u_macro/wd_in[14]``                          275.9             221.3
labels      2048x39  write enable  setup  SS      +521.3      ``u_lane0.u_labels.we_q$_DFF_P_/QN``                            ``u_lane0.u_labels.u_macro/we_in``                              236.0             249.0
labels      2048x39  write enable  hold   SS      +114.6      ``u_lane2.u_labels.we_q$_DFF_P_/QN``                            ``u_lane2.u_labels.u_macro/we_in``                              262.4             217.1
labels      2048x39  chip enable   setup  SS      +533.3      ``u_lane0.u_labels.ce_q$_DFF_P_/QN``                            ``u_lane0.u_labels.u_macro/ce_in``                              236.0             265.0
labels      2048x39  chip enable   hold   SS      +115.4      ``u_lane1.u_labels.ce_q$_DFF_P_/QN``                            ``u_lane1.u_labels.u_macro/ce_in``                              275.9             216.1
labels      2048x39  read data     setup  SS      +517.8      ``u_lane2.u_labels.u_macro/rd_out[1]``                          ``u_lane2.u_traceback.read_data[1]$_DFFE_PP_/D``                262.4             216.4
labels      2048x39  read data     hold   SS      +198.2      ``u_lane0.u_labels.u_macro/rd_out[24]``                         ``u_lane0.u_traceback.read_data[24]$_DFFE_PP_/D``               236.0             254.6
statistics  256x128  address       setup  FF      +711.1      ``u_lane3.u_stats0.addr_q[3]$_DFF_P_/QN``                       ``u_lane3.u_stats0.u_macro/addr_in[3]``                         154.2             172.0
statistics  256x128  address       hold   FF      +20.0       ``u_lane0.u_stats1.addr_q[4]$_DFF_P_/QN``                       ``u_lane0.u_stats1.u_macro/addr_in[4]``                         175.3             148.1
statistics  256x128  data          setup  FF      +708.3      ``u_lane3.u_stats0.wdata_q[99]$_DFF_P_/QN``                     ``u_lane3.u_stats0.u_macro/wd_in[99]``                          154.2             170.2
statistics  256x128  data          hold   FF      +19.6       ``u_lane2.u_stats1.wdata_q[98]$_DFF_P_/QN``                     ``u_lane2.u_stats1.u_macro/wd_in[98]``                          176.7             150.5
statistics  256x128  write enable  setup  FF      +714.2      ``u_lane3.u_stats0.we_q$_DFF_P_/QN``                            ``u_lane3.u_stats0.u_macro/we_in``                              154.2             171.9
statistics  256x128  write enable  hold   FF      +22.4       ``u_lane0.u_stats0.we_q$_DFF_P_/QN``                            ``u_lane0.u_stats0.u_macro/we_in``                              176.0             149.4
statistics  256x128  chip enable   setup  FF      +712.7      ``u_lane3.u_stats0.ce_q$_DFF_P_/QN``                            ``u_lane3.u_stats0.u_macro/ce_in``                              154.2             172.5
statistics  256x128  chip enable   hold   FF      +26.4       ``u_lane2.u_stats0.ce_q$_DFF_P_/QN``                            ``u_lane2.u_stats0.u_macro/ce_in``                              181.3             149.2
statistics  256x128  read data     setup  FF      +514.0      ``u_lane1.u_stats0.u_macro/rd_out[8]``                          ``u_lane1.u_background.next_mean_b[0]$_DFFE_PP_/D``             167.7             145.3
statistics  256x128  read data     hold   FF      +181.1      ``u_lane1.u_stats0.u_macro/rd_out[84]``                         ``u_lane1.u_background.read_sums[84]$_DFFE_PP_/D``              146.9             179.0
survivors   256x128  address       setup  FF      +728.1      ``u_lane0.u_survivor.addr_q[5]$_DFF_P_/QN``                     ``u_lane0.u_survivor.u_macro/addr_in[5]``                       148.1             170.0
survivors   256x128  address       hold   FF      +19.2       ``u_lane0.u_survivor.addr_q[4]$_DFF_P_/QN``                     ``u_lane0.u_survivor.u_macro/addr_in[4]``                       169.6             145.7
survivors   256x128  data          setup  FF      +720.8      ``u_lane0.u_survivor.wdata_q[53]$_DFF_P_/QN``                   ``u_lane0.u_survivor.u_macro/wd_in[53]``                        148.1             162.7
survivors   256x128  data          hold   FF      +19.7       ``u_lane0.u_survivor.wdata_q[115]$_DFF_P_/QN``                  ``u_lane0.u_survivor.u_macro/wd_in[115]``                       169.6             145.1
survivors   256x128  write enable  setup  FF      +753.7      ``u_lane2.u_survivor.we_q$_DFF_P_/QN``                          ``u_lane2.u_survivor.u_macro/we_in``                            151.6             169.9
survivors   256x128  write enable  hold   FF      +23.9       ``u_lane1.u_survivor.we_q$_DFF_P_/QN``                          ``u_lane1.u_survivor.u_macro/we_in``                            171.9             145.2
survivors   256x128  chip enable   setup  FF      +728.9      ``u_lane0.u_survivor.ce_q$_DFF_P_/QN``                          ``u_lane0.u_survivor.u_macro/ce_in``                            148.1             170.0
survivors   256x128  chip enable   hold   FF      +24.0       ``u_lane2.u_survivor.ce_q$_DFF_P_/QN``                          ``u_lane2.u_survivor.u_macro/ce_in``                            174.3             145.0
survivors   256x128  read data     setup  FF      +629.1      ``u_lane0.u_survivor.u_macro/rd_out[15]``                       ``u_lane0.u_traceback.survivor_word[15]$_DFF_P_/D``             169.6             139.1
survivors   256x128  read data     hold   FF      +176.5      ``u_lane0.u_survivor.u_macro/rd_out[55]``                       ``u_lane0.u_traceback.survivor_word[55]$_DFF_P_/D``             148.1             165.8
labels      2048x39  address       setup  FF      +711.5      ``u_lane0.u_labels.addr_q[7]$_DFF_P_/QN``                       ``u_lane0.u_labels.u_macro/addr_in[7]``                         156.7             167.0
labels      2048x39  address       hold   FF      +19.3       ``u_lane1.u_labels.addr_q[8]$_DFF_P_/QN``                       ``u_lane1.u_labels.u_macro/addr_in[8]``                         176.4             142.4
labels      2048x39  data          setup  FF      +711.4      ``u_lane0.u_labels.wdata_q[15]$_DFF_P_/QN``                     ``u_lane0.u_labels.u_macro/wd_in[15]``                          156.7             168.0
labels      2048x39  data          hold   FF      +20.4       ``u_lane1.u_labels.wdata_q[26]$_DFF_P_/QN``                     ``u_lane1.u_labels.u_macro/wd_in[26]``                          176.4             145.6
labels      2048x39  write enable  setup  FF      +709.2      ``u_lane0.u_labels.we_q$_DFF_P_/QN``                            ``u_lane0.u_labels.u_macro/we_in``                              156.7             167.2
labels      2048x39  write enable  hold   FF      +24.6       ``u_lane2.u_labels.we_q$_DFF_P_/QN``                            ``u_lane2.u_labels.u_macro/we_in``                              173.1             145.6
labels      2048x39  chip enable   setup  FF      +712.1      ``u_lane0.u_labels.ce_q$_DFF_P_/QN``                            ``u_lane0.u_labels.u_macro/ce_in``                              156.7             174.2
labels      2048x39  chip enable   hold   FF      +26.9       ``u_lane1.u_labels.ce_q$_DFF_P_/QN``                            ``u_lane1.u_labels.u_macro/ce_in``                              176.4             144.8
labels      2048x39  read data     setup  FF      +562.4      ``u_lane2.u_labels.u_macro/rd_out[1]``                          ``u_lane2.u_traceback.read_data[1]$_DFFE_PP_/D``                173.1             144.7
labels      2048x39  read data     hold   FF      +189.6      ``u_lane0.u_labels.u_macro/rd_out[27]``                         ``u_lane0.u_traceback.read_data[27]$_DFFE_PP_/D``               156.7             171.5
==========  =======  ============  =====  ======  ==========  ==============================================================  ==============================================================  ================  ===============

The clock columns give the arrival at the macro clock pin and at the clock pin
of the flip-flop at the other end of the path, as the check uses them: late at
the launching pin and early at the capturing pin for setup, the other way
round for hold, with the 5% derates of the constraints. The slack also holds
the credit for the part of the tree that both clock paths share, which the
two columns do not show (19.0 ps in the survivors address hold path at FF).

On the layout of f39e97b, where sign-off's functional timing of run 4 listed
the same endpoint (56 of the 60 groups), its slack agreed with the table
within 0.8 ps. That comparison was not repeated on this layout.

Typical-only SRAM views
-----------------------

The fakeram Liberty files have a single typical view (218 ps clock to output,
50 ps setup and 50 ps hold at every pin, whatever the slew and load, and no
internal clock delay). The flow and sign-off read it at every corner, with the
10% derate of the constraints. In every row the flip-flops, buffers, wires and
clock tree are timed at the row's corner, and only the macro's own figures are
typical, so every figure in the table is an estimate. A setup or hold slack of
a path into a macro says how much the macro's real setup or hold time may
exceed 50 ps at that corner, and a slack of a path out of a macro how far its
derated clock to output may rise above 239.8 ps (setup) or fall below
196.2 ps (hold).
An internal clock delay of the real macro moves its clock pin later, which
costs hold into the macro and setup out of it.

==================  ==================  ========  ==================================================
check               worst group         slack     passes while the real macro at that corner has
==================  ==================  ========  ==================================================
into, setup at SS   labels, write en.   +521.3    a setup time under 571 ps
into, hold at FF    survivors, address  +19.2     a hold time plus internal clock delay under 69.2 ps
out, setup at SS    statistics, read    +351.2    a derated clock to output plus internal clock
                                                  delay under 591.0 ps
out, hold at FF     survivors, read     +176.5    a derated clock to output above 19.7 ps
==================  ==================  ========  ==================================================

Setup at FF and hold at SS rest on the same typical figures and have wider
margins.

Observations
------------

Setup has a wide margin on every SRAM path, at least +351.2 ps at SS (+331.8
on the f39e97b layout). The thinnest is the statistics prefetch, where the
read word passes the bank and slot selection into the background unit.
Survivor and label reads have +597.0 and +517.8 ps.

Hold into the macros at FF is where the margin is thin. Address, data and
write enable of every role end between +19.2 and +24.6 ps, and chip enable
between +24.0 and +26.9 ps, against the views' 50 ps hold time (on the
f39e97b layout: +17.7 to +25.2 ps, and +37.8 to +50.1 ps). Repair padded
these inputs with hold buffers to meet that figure, so a real macro whose hold
time at FF exceeds it by about 19 ps would fail. The worst hold of the whole
block at FF is +14.4 ps on a flip-flop path (sign-off run 6), so the SRAM
inputs are close to it but not the worst.

The macro and flip-flop clock pins see nearly the same tree. In the thinnest
row (survivors address, lane 0) both hang below the same clock gate copy
(``u_lane0.u_clock_gate.u_icg_58``), and from its output the macro's own leaf
takes 21.7 ps (late) and the flip-flop's leaf 16.9 ps (early). Of the 23.9 ps
between the two clock columns of that row, 19.0 ps is derate on the shared
part of the tree, which the credit above returns.

Failure checks
--------------

The target was run once on each of these bad inputs and failed with exit
status 2 from make. The older extraction belongs to an earlier layout of the
flow folder, and the test constraints cut the label write enables.

==============================================  ==========================================================
input                                           message
==============================================  ==========================================================
``SRAM_PATHS_SPEF=build/sram-paths/none.spef``  ``cannot read parasitics build/sram-paths/none.spef; run
                                                sign-off on the final layout or name a SPEF in
                                                SRAM_PATHS_SPEF``
``SRAM_PATHS_SPEF=build/flow/mc2.spef``         ``build/flow/mc2.spef is older than build/flow/final.odb
                                                and may belong to an earlier layout``
``FLOW_SDC=tests/cases/sram_paths_cut.sdc``     ``no path at SS for labels write enable setup, labels
                                                write enable hold``
==============================================  ==========================================================

Not checked
-----------

The scan shift mode and the TT corner are not reported, and only the worst
path of each group is listed, not the spread over the macros. No real SRAM
view was available, so the tolerances above are what the paths can absorb,
not figures of any macro. The parasitics come from one extraction, used at
both corners as in sign-off.
