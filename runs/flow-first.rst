First layouts
=============

The first layouts took the 48-position netlist of the first synthesis from the
floorplan to GDS with the stage scripts of ``flow/`` on 8 threads. They
decided the clock structure, the constraints that the layout reads and the
port buffering.

Clock gates by region
---------------------

The RTL has one clock gate per lane, and each lane's flip-flops spread from
the pixel column on the west edge to the label column on the east edge. One
gate cannot reach them with at most two buffer levels below it and an
insertion delay under 350 ps, so the clock tree stage copies each gate for
every region of at most 288 flip-flops within 96 um (about 33 copies a lane,
132 in all), each copy with the same clock, enable and test enable. The SRAM
clock pins are taken off the tree while it is built and then get a leaf
driver each from the net of their wrapper's flip-flops.

Constraints read by the layout
------------------------------

The layout was first given the functional constraints with ``scan_en`` free,
so that hold repair would see the shift paths. Placement then reported
-1,034 ps from ``scan_en`` to the scan enable pins, because the port was timed
against both clocks on their functional periods. The layout now reads the
functional constraints unchanged and repairs hold in the shift mode in a
second pass with the shift constraints. The same placement ended at +62 ps.

Ports and scan enable
---------------------

An early sign-off spot check found a 264 ps slew on the long ``scan_en``
port net. The scan enable tree now has one root buffer beside its pin, and
every switching port gets its own buffer, which repair may not remove.

Results
-------

=====================================  ==============  ==============
48 positions, routed and extracted     slow            fast
=====================================  ==============  ==============
worst setup slack                      +51.5 ps        +260 ps
worst hold slack                       +38.7 ps        +14.0 ps
clock insertion delay                  298 to 340 ps   178 to 213 ps
clock skew                             42 ps           35 ps
=====================================  ==============  ==============

Placed worst setup slack was +11.6 ps at the slow corner, on the traceback
position loop (the survivor bit select feeding the next position), the seam
unit's 17-bit sums and the background unit's segment restart. Global routing
ended with no overflow and the router with no violation. Hold buffers were
6.8% of the cell area and SLVT cells 1.7% of the cells. Run times: floorplan
3 s, scan 3 s, placement 10 s, clock tree 37 s, global route 11 s, detailed
route 23 s, ECO 17 s, GDS 57 s, at most 2.8 GB.

Not checked in these runs: DRC, LVS, power and IR drop, and equivalence of
the routed netlist, which the sign-off runs cover.
