Clock tree: insertion delay
===========================

The layout that passed sign-off first (flow-5, commit f39e97b) had a ``clk``
insertion delay of 344.4 ps at SS on the flow's own extraction, 6 ps under
the specification's 350 ps. Timed on the parasitics that sign-off extracted
from the same layout, it was 349.9 ps, 0.1 ps under. The clock check now
reads sign-off's extraction and measures ``hclk`` as well.

Where the delay went
--------------------

The latest flip-flop of flow-5 sat nine stages below the port, every cell
LVT. Each stage took 30 to 49 ps at SS, and the loads were light (14 to
26 fF), so the delay was mostly the cells' own:

.. code-block:: text

   clk (in)                                   6.6    6.6
   clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)        31.2   37.7
   clkbuf_1_0_0_clk/Y (BUFx12f_ASAP7_75t_L)   44.8   82.6
   clkbuf_2_0_0_clk/Y (BUFx16f_ASAP7_75t_L)   48.9  131.5
   clkbuf_3_2__f_clk/Y (BUFx12f_ASAP7_75t_L)  41.4  172.9
   clkbuf_leaf_2_clk/Y (BUFx12f_ASAP7_75t_L)  34.4  207.3
   clkbuf_leaf_15_clk/Y (BUFx12f_ASAP7_75t_L) 29.5  236.8
   u_lane3.u_clock_gate.u_icg_6/GCLK (ICGx5)  37.6  274.4
   ..._u_icg_6_branch_1/Y (BUFx12f)           29.5  304.0
   ..._u_icg_6_leaf_12/Y (BUFx6f)             31.7  335.7

The trunk from the south-middle port to the gate copies took about 240 ps,
the gate, branch and leaf below a copy about 100 ps. A copy held up to 288
flip-flops in 96 um, which needed 9 to 16 leaves, so most copies had a
branch level and some did not. The tree builder balances the gate copies as
sinks, so the copies with and without a branch level also made much of the
46 ps of skew.

Trials
------

Each trial ran the tree, routing and ECO stages from the same placement and
was timed on the flow's extraction at SS. Trial 0 only swapped the cells of
the flow-5 tree in the routed database and timed it on sign-off's
extraction, to size the gain before building anything.

======  ============================================================  ==========  ========  ==============
trial   change                                                        insertion   skew      setup WNS (SS)
======  ============================================================  ==========  ========  ==============
flow-5  LVT tree, branch level under copies of up to 288 flip-flops   344.4 ps    43.1 ps   +95.5 ps
0       every tree cell of flow-5 swapped to SLVT, no new routing      295.6 ps    38.6 ps   +104.5 ps
a       SLVT tree, built again                                        274.0 ps    30.6 ps   +27.1 ps
b       SLVT, leaves grouped under copies of at most 8 leaves         269.7 ps    29.2 ps   +64.7 ps
        in 64 um, no branch level
c       as b with larger leaves (BUFx12f, 32 flip-flops in 32 um)     288.2 ps    51.6 ps   +44.7 ps
d       as b, trunk slew aim doubled and 45 ps slew bound at sinks    270.1 ps    42.4 ps   +44.3 ps
======  ============================================================  ==========  ========  ==============

Trial 0 is on sign-off's extraction and shows the cells alone are worth
54 ps. In trial a the worst setup path ran through two hold buffers at the
output of a flip-flop whose copy came 40 ps later than the capturing one.
Trial b gives every gated flip-flop the same depth below the trunk (a copy
and a leaf) and removes the branch stage, which took both the latency and
the skew down further. Larger leaves (c) were slower than the branch stage
they replaced. The trunk builder's slew aim (d, and the same run with a
ratio of 0.9) did not change its number of levels, only its skew. Trial b
is what the flow now builds.

Result
------

On sign-off's extraction of the new layout (flow-6, commit ec55f38), with
the same check:

=====================  ======================  ======================
figure                 flow-5 (f39e97b)        flow-6 (ec55f38)
=====================  ======================  ======================
``clk`` latency, SS    303.8 to 349.9 ps       241.7 to 275.9 ps
``clk`` skew, SS       46.0 ps                 34.2 ps
``clk`` latency, FF    185.2 to 217.4 ps       160.0 to 181.3 ps
``clk`` skew, FF       32.2 ps                 21.3 ps
``hclk`` latency, SS   133.1 to 136.1 ps       111.9 to 115.0 ps
``hclk`` skew, SS      3.0 ps                  3.0 ps
``hclk`` latency, FF   77.4 to 80.8 ps         68.8 to 72.6 ps
``hclk`` skew, FF      3.4 ps                  3.8 ps
hold buffers           6.2% of cell area       5.5% of cell area
SLVT                   2.1% of cells           3.5% of cells
=====================  ======================  ======================

The SS insertion delay is 275.9 ps, 44 ps under the plan's aim of 320 ps and
74 ps under the specification's limit. The trunk still has seven stages from
the port to a gate copy (207 ps of the 273 ps to the latest flip-flop),
because the tree builder makes a low-fanout tree over about 320 sinks (254
gate copies and the clusters of ungated flip-flops); none of its options
tried here changed that.

The flow's own extraction reads the clock arrivals a little low against
sign-off's: the SS insertion delay of flow-6 is 269.7 ps on the flow's
extraction and 275.9 ps on sign-off's (6.2 ps, 2.3%), and 178.2 against
181.3 ps at FF. Giving the flow's extraction the cut resistances of the
platform's wire estimates changed no arrival, so the check judges on
sign-off's extraction alone.
