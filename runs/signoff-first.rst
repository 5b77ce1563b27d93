First sign-off runs
===================

The block was taken from a clean synthesis at 32 seam positions to GDS with
``make final gds`` and judged by ``signoff run signoff/scu.toml`` in both
modes (``func``, ``shift``) at the SS, TT and FF corners.

Run 1: names in the layout netlist
----------------------------------

The first whole run (RTL of commit f182950, layout of the same commit) read
14 minutes and failed every check that reads the netlist written from the
layout:

.. code-block:: text

   ERROR rtl  ... final.v:141970: ERROR: Cannot add cell `\scan_enable_0_0'
   because a signal with the same name was already created at final.v:26569
   FAIL  parasitics  fail SS: 2401 of 96540 loaded nets have no or partial
   parasitics: scan_enable_0_0, scan_enable_0_1, ...

The scan enable tree and the clock leaf buffers were created with a net of
the same name as their buffer, which a Verilog module can't hold. The nets
now carry a ``_net`` suffix (commit ebfedca). Timing (36 of 36), DRC, LVS,
routing, clocks and coverage passed in the same run.

Run 2: two misses
-----------------

The second run (commit c5f34c8 less its last two commits, on the renamed
layout) passed 26 checks and failed two:

.. code-block:: text

   FAIL  structure  fail unread_input: 9 unread inputs not listed under
         [[allow]] what = "unread_input": ahb_htrans[0], ahb_hwdata[24], ...
   FAIL  electrical fail slew/func/SS: 6 pins over; worst scan_enable_1_23/A
         0.2108 ns (at most 0.2)

The unread inputs are by design (SEQ is served as NONSEQ, and no register has
a bit above 23) and are listed with that reason. The slew misses sat on the
inputs of first-level scan enable buffers, driven over long nets by the
BUFx12f buffers of the second level, which repair leaves alone. A span limit
on the tree's groups was tried in a scratch layout and moved the miss to the
root (296 ps), so the second level was given BUFx16f, and the flow's own
report then showed no slew miss.

Run 3: the slew misses again
----------------------------

The third run (commit c5f34c8) failed electrical in both modes at all three
corners, now worse:

.. code-block:: text

   FAIL  electrical  fail slew/func/SS: 4 pins over; worst
         scan_enable_1_21/A 0.2188 ns (at most 0.2)

The stronger driver could not help, because the slew came from the long nets
themselves, and the flow's report reads about 10% below sign-off's
extraction. The tree's groups are now bounded to 100 um at every level and a
further level stands below the root, which drives at most four buffers
(commit f39e97b): 1,024, 64, 8 and 4 buffers from the leaves up. On a scratch
layout of that commit the electrical check passed 19 of 19 before the whole
run was repeated. The third run was stopped once its electrical result was
known.

=================================  =======================  ==================
figure (run 2)                     value                    limit
=================================  =======================  ==================
setup slack, func SS / TT / FF     +63.2 / +215 / +277      0
setup slack, shift SS              +690 ps                  0
hold slack, SS / TT / FF           +37.9 / +23.9 / +13.9    0
clock latency, SS                  284 ps                   350 ps (plan)
clock skew                         35 ps                    80 ps (plan)
clock slew at TT                   30.6 ps                  60 ps
port skew                          19 ps                    30 ps
IR drop                            1.62% (11.3 mV)          2%
power (workload)                   160.7 mW                 \-
DRC, router violations             0, 0                     0
mutants, all / control             86.7% / 80%              85% / 70%
coverage, lines / branches         100% / 99.6%             90%
bench_pairs_per_cycle              3.9996                   3.99
=================================  =======================  ==================

SRAM paths rest on typical-only views with a 10% derate, so every slack
through an SRAM is an estimate. Power is 120 mW of SRAM power at the
specification's estimates and 41 mW of the standard cells.

Run 4: pass
-----------

The fourth run, on the layout of commit f39e97b rebuilt from synthesis, ended
with ``SIGNOFF PASS scu: 28 passed`` (frozen, antenna, rebuilt, levels and
faults had nothing to judge) in 30 minutes on 15 cores. Its main figures were
recorded with ``--record`` in ``runs/signoff.csv``.

=================================  =============================  ==================
figure (run 4)                     value                          limit
=================================  =============================  ==================
setup slack, func SS / TT / FF     +104.5 / +228.1 / +283.9 ps    0
setup slack, shift SS              +704.8 ps                      0
hold slack, SS / FF                +37.9 / +14.6 ps               0
clock latency (sign-off, SS)       303 ps                         \-
clock skew (sign-off)              42.5 ps                        \-
clock slew at TT                   28.8 ps                        60 ps
port skew                          22.6 ps                        30 ps
IR drop                            1.60% (11.2 mV)                2%
power (workload)                   161.0 mW                       \-
DRC, router violations             0, 0                           0
mutants, all / control             86.7% / 80%                    85% / 70%
coverage, lines / branches         100% / 99.6%                   90%
bench_pairs_per_cycle              3.9996                         3.99
=================================  =============================  ==================

The project's own checks on the same layout: skew 43.1 ps (SS) and 31.2 ps
(FF), insertion delay 344.4 ps (SS) and 213.7 ps (FF) against 350 ps, SLVT
2.1% of cells, hold buffers 6.2% of the cell area, 16 chains shifted, no
unknown control output after reset, floorplan targets met. The insertion
delay leaves 6 ps to its limit.
