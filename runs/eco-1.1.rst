Release 1.1 engineering change
==============================

Release 1.1 adds the read-only ID register at 0x020 as a functional change on
the routed and filled database of release 1.0. The patched RTL is
synthesized with the settings of 1.0 (71,440 cells against 73,252 for 1.0,
since synthesis draws the whole netlist anew), and ``eco/patch.py`` finds the
endpoints whose function differs by simulating both netlists on 32,768
shared random states.

Patch
-----

179 endpoints changed: the next state of every RW register and of the
committed set (through the write and commit strobes), the data-phase
legality flip-flop and 25 bits of ``ahb_hrdata``. Eight nets of the 1.0
database put all of them right once given a new function (write strobe 153
endpoints, commit strobe 20, address check 1, five read-data nets 5). Their
new cones were built from existing nets wherever one had the function.

=========================  =====
figure                     value
=========================  =====
cells copied               75
cells for design rules     5 (and 4 copied cells resized)
cells for hold             1
gates removed (dead)       78
fill removed and placed    1,085 and 1,226
nets rerouted (own list)   290
=========================  =====

The goals were set from the patch before the layout was built: at most 85
cells added (75 and 10 for repair), at most 78 removed, none moved, and at
most 300 nets rerouted (the 284 nets whose pins the patch changes and 16 for
repair). The base has no spare cells, so this is an all-layer change.

Runs
----

The first build (``eco-1``) failed sign-off ``electrical``: four pins over the
200 ps slew limit at SS on copied cells, worst ``eco1_cell_23/A`` 224.7 ps,
since the copies keep the sizes that synthesis chose without wires. Its
power and IR checks stopped on the workload name. Every other check that
had run by then passed (frozen, placement, routing, LVS, equivalence, RTL,
slack, clocks, crossings, coverage, bench). It was stopped when the layout
changed under it. The second build (``eco-2``) repairs slew and load on the
new cells alone, before the one routing pass. Sign-off ``electrical``,
``frozen`` and ``goals`` on it:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   fail nets_rerouted: 386 (at most 300)

cells added 81, removed 78, moved 0, resized 0. The miss is the goal's.
A comparison of the NETS sections of the 1.0 and 1.1 DEFs (net by net, the
routing text after ``+ ROUTED``) gives 227 nets whose wires changed, 81 new
nets and 78 nets gone with the dead gates: 386, sign-off's figure, so
sign-off counts new and removed nets as rerouted. Of the 227, 209 are in the
layout step's own list and 18 are neighbours that the router moved. The
goal counted only the 284 nets whose pins the patch changes. Without the 18
neighbours this patch would still give 368, so holding the neighbours' wires
cannot meet the goal; the goal was not raised, and the miss stands in
``signoff/pending``. A whole sign-off run of ``eco-2`` and the release run
were not made.

Timing of the changed database, from the layout step's own extraction (one
corner a session):

========================  ==============================  ==============================
figure                    1.0                             1.1 (eco-2)
========================  ==============================  ==============================
func setup, SS / FF       +64.7 / +279.5 ps               +64.7 / +279.3 ps
func hold, SS / FF        +41.5 / +14.6 ps                +41.5 / +14.6 ps
shift setup, SS / FF      +701.0 / +829.9 ps              +701.0 / +829.9 ps
worst ``ahb_`` setup, SS  +198.1 ps (``ahb_hrdata[11]``)  +107.6 ps (``ahb_hrdata[12]``)
worst ``ahb_`` hold, FF   +20.1 ps (``ahb_hwrite``)       +19.9 ps (``ahb_hready``)
========================  ==============================  ==============================

The 1.1 LEF differs from the 1.0 LEF in obstruction shapes only.

Testbench
---------

The patched bench passes all eleven runs on the patched RTL in sign-off
(15 of 15 items, 29.6 s of simulation) and fails every run on the 1.0 RTL.
Coverage and mutants of it passed (run ``mut-1.1``): survivors 29, 102 and
107 as in 1.0. The new ``edge_weights`` run does not kill survivor 29: bit
10 of a digit product needs an edge strength of 342 or more, which on this
scene lies only at the box sides next to the zero-difference interior, so
the seam never takes it. Not checked: equivalence of the final netlist with
the patched RTL by the team's own equivalence job ended undecided after 17
minutes on the first build (registers paired by name failed in the scan
netlist), while sign-off's ``equiv`` and ``rtl`` passed on that build.
