Top placement
=============

Runs ``top-p1`` to ``top-p6`` placed the base revision of the top on its designed floorplan, with the eight slices as abstracts and timing views of the placed slice (``slice-p2`` for ``top-p1``, ``slice-p4`` after). The views were written one corner per session, from the slice SDC without input drivers. The figures rest on those views, which carry ideal slice clocks, so they are estimates until the slice is routed.

Floorplan
---------

The top is 826.96 x 313.2 um (312.12 um in ``top-p1``, with the 134.46 um slice). The slices stand in two rows of four with 4.212 um channels, the lower row mirrored. The west strip holds the APB slave and crossing, the spine the sequencer, staging, CRC-32, broadcast and gather. Each egress and slice scan port sits on the outer edge beside the slice pin that it feeds: 2,924 pins on each of the north and south edges and 117 on the west edge. The flow check reads the layout back::

   check: channels at most 4.212 um
   check: every pin on its edge
   check: 3769 scan flops in 12 chains, at most 315 a chain

Scan chains
-----------

``top-p1`` had 10 top chains for 3,722 scan flops, 373 a chain, which leaves 7% to the limit of 400 where the plan asks for 10%::

   check: FAIL 3722 scan flops in 10 chains leave under 10% margin

The top now has 12 chains, 315 a chain with the 3,769 scan flops of ``top-p4``. The 17 flops with an asynchronous reset are the reset and crossing synchronizers and stay out of the chains.

Crossing decode
---------------

In ``top-p2`` the worst paths were crossing paths under the one-period bound, from the held APB request registers in the west strip to the core's response registers::

   Startpoint: request_address[10]$_DFF_P_ (clocked by pclk)
   Endpoint: response_data[3]$_DFF_P_ (clocked by clk)
     wire45800 .. wire45798, place27855 (BUFx16f), place27850 (BUFx12f)   506.3
     _11566_ (OA222x2) .. place27628                                     985.8
   slack (VIOLATED)  -25.5

The core side decoded the held address and selected the read data straight from the ``pclk`` registers, so one path crossed the spine twice within the bound. The core now captures the held request into its own registers in the cycle in which it sees the request toggle, and decodes from them in the next cycle, as before. The staging buffer is written from the same registers. The bench passes unchanged. In ``top-p3`` the crossing paths end at those registers with slack to spare, and the worst paths are core paths from the captured address through the read mux to the response registers (-19.6 ps), within the goal. ``top-p4`` repeated the run with the reserved M6 bands widened to 29 tracks and gave the same figures. The read mux spans the west strip and the spine, and is the first path to look at when the clock tree is in.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice views
     - WNS (ps)
     - TNS (ps)
     - Cells placed
     - Cell area
   * - top-p1
     - slice-p2
     - -0.9
     - -0.9
     - 31,486
     - 4,114.5 um2
   * - top-p2
     - slice-p4
     - -25.5
     - -112.2
     - 31,652
     - 4,123.3 um2
   * - top-p3
     - slice-p4
     - -19.6
     - -169.1
     - 31,033
     - 4,034.5 um2
   * - top-p4
     - slice-p5
     - -19.6
     - -169.1
     - 31,033
     - 4,034.5 um2
   * - top-p5
     - slice-p5
     - -19.5
     - -170.5
     - not kept
     - not kept
   * - top-p6
     - slice-p6
     - 0.0
     - 0.0
     - 31,518
     - 4,116.4 um2

Stitched chains
---------------

From ``top-p5`` the top's own chains are stitched after global placement (11 chains of 334 to 335 flops on ``clk`` and one of 86 on ``pclk``), and the M7 straps have a pitch of 11.184 um, which divides the column pitch so that every slice is fed at the same points. ``top-p5`` read slice views without stitched chains and gave -19.5 ps. Until then the top's flow check had found the 160 slice scan outputs unconstrained, because those views had no arc to ``scan_out``. ``top-p6`` read the views of the stitched ``slice-p6``: the check is clean and placement meets timing (WNS 0.0 ps).

Hold, the clock tree and routing of the top were not run.
