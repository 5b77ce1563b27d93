Integration notes
=================

The seam cutter is delivered as one hard block, ``scu``, with its routed
layout, its scan-inserted netlist, the constraints of both modes and the
parasitics. It abuts the warper on its west edge and faces the blender
across a channel on its east edge. The ports and their behaviour are given in
the interface document.

Pin order
---------

Pins are on M4 on the west and east edges and on M5 on the south edge, evenly
spread over their stretch of edge. Nothing is placed on the north edge.

===========  ======================================================================
edge         order, from the north (west and east edges) or from the west (south)
===========  ======================================================================
west         lane 0 in the northmost quarter down to lane 3; in each lane
             ``pix<k>_valid``, ``pix<k>_sof``, ``pix<k>_eol``, ``pix<k>_a[0]``
             to ``[19]``, ``pix<k>_b[0]`` to ``[19]``, ``pix<k>_ready``
east         lane 0 in the northmost quarter down to lane 3; in each lane
             ``label<k>_valid``, ``label<k>_sof``, ``label<k>_eof``,
             ``label<k>_seam[0]`` to ``[5]``, ``label<k>_ready``
south        ``scan_in`` and ``scan_out`` of chains 0 to 6 in pairs,
             ``scan_in[15]`` and ``scan_out[15]``, ``scan_en``, ``rst_n``,
             ``clk`` at the middle of the edge, ``hclk``, ``hrst_n``, the
             AHB-Lite port (``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``,
             ``ahb_hsize``, ``ahb_haddr``, ``ahb_hready``, ``ahb_hreadyout``,
             ``ahb_hresp``, ``ahb_hwdata``, ``ahb_hrdata``, buses from bit 0),
             then the pairs of chains 7 to 14
===========  ======================================================================

The warper's and the blender's pins should follow the same order, lane 0
northmost, so that the buses cross without turns.

Timing at the boundary
----------------------

Port budgets count from the mean clock arrival at the block's registers.

==========================  ================  ==================================
interface                   clock             time outside the block
==========================  ================  ==================================
pixel inputs and ready      ``clk``           380 ps, both directions
label outputs and ready     ``clk``           420 ps, both directions
AHB-Lite                    ``hclk``          1,000 ps, both directions
other ports (func)          ``clk``           470 ps
every port (shift)          shift clock       3,000 ps
==========================  ================  ==================================

``pix<k>_ready`` and ``label<k>_valid`` come straight from flip-flops through
a port buffer. ``rst_n`` and ``hrst_n`` are asynchronous and go only to
synchronizers. ``scan_en`` must be held low in functional mode. Each reset
must be held for at least 16 ``clk`` and 8 ``hclk`` cycles with both clocks
running.

Power
-----

The block's supply pins are the vertical M9 straps. The static IR drop limit
of 2% per rail holds at this level only; in a hierarchy the drops of the
levels add, so the chip's grid must keep its own share below the chip-level
limit less the block's. The IR analysis takes each 256x128 SRAM at 4 mW and
each 2048x39 SRAM at 6 mW (estimates).

Hand-off views
--------------

``make signoff`` rebuilds the block and writes, under ``build/flow/``, the
final DEF and netlist (``final.def``, ``final.v``), the GDS (``scu.gds``),
the extracted parasitics of both corners (``final.slow.spef``,
``final.fast.spef``) and the constraints that the layout reads. The SRAM
views are typical only, so every timing figure through an SRAM is an
estimate.
