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

The figures below come from ``make sram-paths`` with the script of commit
d1dda44, on the layout of commit f39e97b (run flow-5, the layout that passed
run 4 of the first sign-off runs) and the parasitics that run 4 extracted from
it. The layout's stage checksums match the scripts of f39e97b, and the RTL is
unchanged since f182950. Each corner took about 4 s and 1 GB on 4 threads.

Results
-------

The table is the target's output as written. To regenerate it on a later
layout, build the layout, run sign-off on it for the extraction, run
``make sram-paths`` and replace the table with the new file.

==========  =======  ============  =====  ======  ==========  ==============================================================  ==============================================================  ================  ===============
role        macro    pins          check  corner  slack (ps)  start point                                                     end point                                                       macro clock (ps)  flop clock (ps)
==========  =======  ============  =====  ======  ==========  ==============================================================  ==============================================================  ================  ===============
statistics  256x128  address       setup  SS      +492.8      ``u_lane3.u_stats0.addr_q[2]$_DFF_P_/QN``                       ``u_lane3.u_stats0.u_macro/addr_in[2]``                         293.1             333.0
statistics  256x128  address       hold   SS      +101.1      ``u_lane1.u_stats0.addr_q[0]$_DFF_P_/QN``                       ``u_lane1.u_stats0.u_macro/addr_in[0]``                         333.1             272.2
statistics  256x128  data          setup  SS      +487.6      ``u_lane3.u_stats1.wdata_q[13]$_DFF_P_/QN``                     ``u_lane3.u_stats1.u_macro/wd_in[13]``                          294.9             331.1
statistics  256x128  data          hold   SS      +96.2       ``u_lane1.u_stats0.wdata_q[48]$_DFF_P_/QN``                     ``u_lane1.u_stats0.u_macro/wd_in[48]``                          333.1             291.3
statistics  256x128  write enable  setup  SS      +547.4      ``u_lane2.u_stats0.we_q$_DFF_P_/QN``                            ``u_lane2.u_stats0.u_macro/we_in``                              289.8             322.2
statistics  256x128  write enable  hold   SS      +105.5      ``u_lane3.u_stats0.we_q$_DFF_P_/QN``                            ``u_lane3.u_stats0.u_macro/we_in``                              338.0             285.6
statistics  256x128  chip enable   setup  SS      +528.9      ``u_lane1.u_stats1.ce_q$_DFF_P_/QN``                            ``u_lane1.u_stats1.u_macro/ce_in``                              292.1             325.0
statistics  256x128  chip enable   hold   SS      +137.5      ``u_lane0.u_stats1.ce_q$_DFF_P_/QN``                            ``u_lane0.u_stats1.u_macro/ce_in``                              319.6             275.4
statistics  256x128  read data     setup  SS      +331.8      ``u_lane1.u_stats0.u_macro/rd_out[11]``                         ``u_lane1.u_background.next_mean_b[3]$_DFFE_PP_/D``             333.1             289.5
statistics  256x128  read data     hold   SS      +172.6      ``u_lane0.u_stats1.u_macro/rd_out[98]``                         ``u_lane0.u_background.read_stats[98]$_DFFE_PP_/D``             276.8             341.3
survivors   256x128  address       setup  SS      +605.8      ``u_lane3.u_survivor.addr_q[6]$_DFF_P_/QN``                     ``u_lane3.u_survivor.u_macro/addr_in[6]``                       289.1             331.3
survivors   256x128  address       hold   SS      +104.6      ``u_lane1.u_survivor.addr_q[4]$_DFF_P_/QN``                     ``u_lane1.u_survivor.u_macro/addr_in[4]``                       340.4             286.8
survivors   256x128  data          setup  SS      +536.8      ``u_lane2.u_survivor.wdata_q[8]$_DFF_P_/QN``                    ``u_lane2.u_survivor.u_macro/wd_in[8]``                         285.1             316.0
survivors   256x128  data          hold   SS      +102.4      ``u_lane3.u_survivor.wdata_q[104]$_DFF_P_/QN``                  ``u_lane3.u_survivor.u_macro/wd_in[104]``                       334.6             284.3
survivors   256x128  write enable  setup  SS      +616.5      ``u_lane2.u_survivor.we_q$_DFF_P_/QN``                          ``u_lane2.u_survivor.u_macro/we_in``                            285.1             324.8
survivors   256x128  write enable  hold   SS      +111.7      ``u_lane0.u_survivor.we_q$_DFF_P_/QN``                          ``u_lane0.u_survivor.u_macro/we_in``                            331.3             282.2
survivors   256x128  chip enable   setup  SS      +516.0      ``u_lane1.u_survivor.ce_q$_DFF_P_/QN``                          ``u_lane1.u_survivor.u_macro/ce_in``                            293.6             327.9
survivors   256x128  chip enable   hold   SS      +163.6      ``u_lane2.u_survivor.ce_q$_DFF_P_/QN``                          ``u_lane2.u_survivor.u_macro/ce_in``                            330.0             273.9
survivors   256x128  read data     setup  SS      +586.1      ``u_lane2.u_survivor.u_macro/rd_out[24]``                       ``u_lane2.u_traceback.survivor_word[24]$_DFF_P_/D``             330.0             263.1
survivors   256x128  read data     hold   SS      +168.2      ``u_lane2.u_survivor.u_macro/rd_out[63]``                       ``u_lane2.u_traceback.survivor_word[63]$_DFF_P_/D``             285.1             313.6
labels      2048x39  address       setup  SS      +484.3      ``u_lane0.u_labels.addr_q[1]$_DFF_P_/QN``                       ``u_lane0.u_labels.u_macro/addr_in[1]``                         299.9             323.0
labels      2048x39  address       hold   SS      +107.4      ``u_lane2.u_labels.addr_q[10]$_DFF_P_/QN``                      ``u_lane2.u_labels.u_macro/addr_in[10]``                        338.4             285.9
labels      2048x39  data          setup  SS      +467.0      ``u_lane0.u_labels.wdata_q[13]$_DFF_P_/QN``                     ``u_lane0.u_labels.u_macro/wd_in[13]``                          299.9             328.1
labels      2048x39  data          hold   SS      +109.2      ``u_lane1.u_labels.wdata_q[13]$_DFF_P_/QN``                     ``u_lane1.u_labels.u_macro/wd_in[13]``                          334.5             278.9
labels      2048x39  write enable  setup  SS      +491.4      ``u_lane0.u_labels.we_q$_DFF_P_/QN``                            ``u_lane0.u_labels.u_macro/we_in``                              299.9             320.9
labels      2048x39  write enable  hold   SS      +124.8      ``u_lane2.u_labels.we_q$_DFF_P_/QN``                            ``u_lane2.u_labels.u_macro/we_in``                              338.4             285.8
labels      2048x39  chip enable   setup  SS      +514.6      ``u_lane0.u_labels.ce_q$_DFF_P_/QN``                            ``u_lane0.u_labels.u_macro/ce_in``                              299.9             320.7
labels      2048x39  chip enable   hold   SS      +141.1      ``u_lane2.u_labels.ce_q$_DFF_P_/QN``                            ``u_lane2.u_labels.u_macro/ce_in``                              338.4             286.1
labels      2048x39  read data     setup  SS      +483.9      ``u_lane2.u_labels.u_macro/rd_out[0]``                          ``u_lane2.u_traceback.read_data[0]$_DFFE_PP_/D``                338.4             271.5
labels      2048x39  read data     hold   SS      +183.2      ``u_lane1.u_labels.u_macro/rd_out[27]``                         ``u_lane1.u_traceback.read_data[27]$_DFFE_PP_/D``               291.4             325.6
statistics  256x128  address       setup  FF      +691.3      ``u_lane3.u_stats0.addr_q[2]$_DFF_P_/QN``                       ``u_lane3.u_stats0.u_macro/addr_in[2]``                         181.9             207.1
statistics  256x128  address       hold   FF      +20.2       ``u_lane1.u_stats0.addr_q[0]$_DFF_P_/QN``                       ``u_lane1.u_stats0.u_macro/addr_in[0]``                         201.6             167.6
statistics  256x128  data          setup  FF      +690.9      ``u_lane3.u_stats1.wdata_q[9]$_DFF_P_/QN``                      ``u_lane3.u_stats1.u_macro/wd_in[9]``                           184.4             205.3
statistics  256x128  data          hold   FF      +17.7       ``u_lane3.u_stats0.wdata_q[107]$_DFF_P_/QN``                    ``u_lane3.u_stats0.u_macro/wd_in[107]``                         208.9             179.1
statistics  256x128  write enable  setup  FF      +721.0      ``u_lane2.u_stats0.we_q$_DFF_P_/QN``                            ``u_lane2.u_stats0.u_macro/we_in``                              180.4             198.6
statistics  256x128  write enable  hold   FF      +20.0       ``u_lane3.u_stats0.we_q$_DFF_P_/QN``                            ``u_lane3.u_stats0.u_macro/we_in``                              208.9             177.1
statistics  256x128  chip enable   setup  FF      +707.7      ``u_lane1.u_stats1.ce_q$_DFF_P_/QN``                            ``u_lane1.u_stats1.u_macro/ce_in``                              179.7             202.6
statistics  256x128  chip enable   hold   FF      +38.3       ``u_lane0.u_stats1.ce_q$_DFF_P_/QN``                            ``u_lane0.u_stats1.u_macro/ce_in``                              195.5             170.5
statistics  256x128  read data     setup  FF      +508.9      ``u_lane1.u_stats0.u_macro/rd_out[11]``                         ``u_lane1.u_background.next_mean_b[3]$_DFFE_PP_/D``             201.6             182.3
statistics  256x128  read data     hold   FF      +172.8      ``u_lane0.u_stats1.u_macro/rd_out[98]``                         ``u_lane0.u_background.read_stats[98]$_DFFE_PP_/D``             170.2             212.3
survivors   256x128  address       setup  FF      +746.6      ``u_lane3.u_survivor.addr_q[6]$_DFF_P_/QN``                     ``u_lane3.u_survivor.u_macro/addr_in[6]``                       177.1             202.0
survivors   256x128  address       hold   FF      +20.6       ``u_lane2.u_survivor.addr_q[0]$_DFF_P_/QN``                     ``u_lane2.u_survivor.u_macro/addr_in[0]``                       203.3             169.8
survivors   256x128  data          setup  FF      +716.6      ``u_lane2.u_survivor.wdata_q[8]$_DFF_P_/QN``                    ``u_lane2.u_survivor.u_macro/wd_in[8]``                         176.6             192.6
survivors   256x128  data          hold   FF      +20.1       ``u_lane3.u_survivor.wdata_q[99]$_DFF_P_/QN``                   ``u_lane3.u_survivor.u_macro/wd_in[99]``                        203.8             175.4
survivors   256x128  write enable  setup  FF      +752.1      ``u_lane2.u_survivor.we_q$_DFF_P_/QN``                          ``u_lane2.u_survivor.u_macro/we_in``                            176.6             199.9
survivors   256x128  write enable  hold   FF      +24.3       ``u_lane0.u_survivor.we_q$_DFF_P_/QN``                          ``u_lane0.u_survivor.u_macro/we_in``                            201.1             172.3
survivors   256x128  chip enable   setup  FF      +706.5      ``u_lane1.u_survivor.ce_q$_DFF_P_/QN``                          ``u_lane1.u_survivor.u_macro/ce_in``                            182.9             203.0
survivors   256x128  chip enable   hold   FF      +50.1       ``u_lane2.u_survivor.ce_q$_DFF_P_/QN``                          ``u_lane2.u_survivor.u_macro/ce_in``                            203.3             169.9
survivors   256x128  read data     setup  FF      +623.6      ``u_lane2.u_survivor.u_macro/rd_out[24]``                       ``u_lane2.u_traceback.survivor_word[24]$_DFF_P_/D``             203.3             162.5
survivors   256x128  read data     hold   FF      +178.9      ``u_lane2.u_survivor.u_macro/rd_out[63]``                       ``u_lane2.u_traceback.survivor_word[63]$_DFF_P_/D``             176.6             192.1
labels      2048x39  address       setup  FF      +684.1      ``u_lane0.u_labels.addr_q[1]$_DFF_P_/QN``                       ``u_lane0.u_labels.u_macro/addr_in[1]``                         186.4             200.2
labels      2048x39  address       hold   FF      +20.2       ``u_lane3.u_labels.addr_q[3]$_DFF_P_/QN``                       ``u_lane3.u_labels.u_macro/addr_in[3]``                         207.9             173.4
labels      2048x39  data          setup  FF      +682.3      ``u_lane0.u_labels.wdata_q[13]$_DFF_P_/QN``                     ``u_lane0.u_labels.u_macro/wd_in[13]``                          186.4             203.2
labels      2048x39  data          hold   FF      +20.3       ``u_lane1.u_labels.wdata_q[22]$_DFF_P_/QN``                     ``u_lane1.u_labels.u_macro/wd_in[22]``                          206.2             168.6
labels      2048x39  write enable  setup  FF      +691.3      ``u_lane0.u_labels.we_q$_DFF_P_/QN``                            ``u_lane0.u_labels.u_macro/we_in``                              186.4             199.3
labels      2048x39  write enable  hold   FF      +25.2       ``u_lane1.u_labels.we_q$_DFF_P_/QN``                            ``u_lane1.u_labels.u_macro/we_in``                              206.2             172.7
labels      2048x39  chip enable   setup  FF      +697.4      ``u_lane0.u_labels.ce_q$_DFF_P_/QN``                            ``u_lane0.u_labels.u_macro/ce_in``                              186.4             199.7
labels      2048x39  chip enable   hold   FF      +37.8       ``u_lane2.u_labels.ce_q$_DFF_P_/QN``                            ``u_lane2.u_labels.u_macro/ce_in``                              209.4             178.1
labels      2048x39  read data     setup  FF      +539.2      ``u_lane2.u_labels.u_macro/rd_out[0]``                          ``u_lane2.u_traceback.read_data[0]$_DFFE_PP_/D``                209.4             168.8
labels      2048x39  read data     hold   FF      +182.9      ``u_lane1.u_labels.u_macro/rd_out[28]``                         ``u_lane1.u_traceback.read_data[28]$_DFFE_PP_/D``               180.2             200.9
==========  =======  ============  =====  ======  ==========  ==============================================================  ==============================================================  ================  ===============

The clock columns give the arrival at the macro clock pin and at the clock pin
of the flip-flop at the other end of the path, as the check uses them: late at
the launching pin and early at the capturing pin for setup, the other way
round for hold, with the 5% derates of the constraints. The slack also holds
the credit for the part of the tree that both clock paths share, which the
two columns do not show (24.0 ps in the statistics data hold path at FF).

Where sign-off's functional timing of run 4 lists the same endpoint (56 of the
60 groups), its slack agrees with the table within 0.8 ps.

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
into, setup at SS   labels, data        +467.0    a setup time under 517 ps
into, hold at FF    statistics, data    +17.7     a hold time plus internal clock delay under 67.7 ps
out, setup at SS    statistics, read    +331.8    a derated clock to output plus internal clock
                                                  delay under 571.6 ps
out, hold at FF     statistics, read    +172.8    a derated clock to output above 23.4 ps
==================  ==================  ========  ==================================================

Setup at FF and hold at SS rest on the same typical figures and have wider
margins.

Observations
------------

Setup has a wide margin on every SRAM path, at least +331.8 ps at SS. The
thinnest is the statistics prefetch, where the read word passes the bank and
slot selection (six cells, one of them a hold buffer, 294 ps) into ``next_mean_b`` of the background
unit. Survivor and label reads have +586.1 and +483.9 ps.

Hold into the macros at FF is where the margin is thin. Address, data and
write enable of every role end between +17.7 and +25.2 ps, and chip enable
between +37.8 and +50.1 ps, against the views' 50 ps hold time. Repair padded
these inputs with hold buffers to meet that figure, so a real macro whose hold
time at FF exceeds it by about 18 ps would fail. The worst hold of the whole
block at FF is +14.6 ps on a flip-flop path, so the SRAM inputs are close to
it but not the worst.

The macro and flip-flop clock pins see nearly the same tree. In the thinnest
row both hang below the same branch buffer of the lane's clock gate copy, and
from there the macro's own leaf takes 25.3 ps (late) and the flip-flop's leaf
19.4 ps (early). Of the 29.8 ps between the two clock columns of that row,
24.0 ps is derate on the shared part of the tree, which the credit above
returns.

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
