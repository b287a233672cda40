Integration notes
=================

Springhare-RWE is delivered as one hardened block, ``rwe_top``, with the eight slices inside it. This note gives what the chip needs from its surroundings. The ports and registers are specified in the interface document (Springhare-RWE interface), and the constraints in the timing constraints document.

Block and pins
--------------

The block is 826.96 um wide and 313.2 um high. The egress pins of pipes 0 to 3 are on the north edge on M5 and those of pipes 4 to 7 on the south edge, each pin directly outside the slice pin that it feeds. The scan pins of each slice sit on M7 beside that slice's egress pins. APB, clocks, resets and the top's own scan chains enter on the west edge on M4. The block routes up to M7. You must keep M8 and M9 over the block for its supply grid, and leave the reserved M6 bands free: 29 tracks every 5.4 um across each row of slices, a third of the M6 tracks, for the traffic manager's packet buses.

Clocks
------

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, asynchronous to each other. Every port budget counts from the mean clock arrival at the block's port registers. The chip's clock tree must therefore present ``clk`` at the egress pipes aligned with that arrival. The block's timing view carries its insertion delay in the clock-to-output of its registers, and the chip's tree must balance against it.

Resets and scan
---------------

``rst_n`` and ``presetn`` assert asynchronously and release synchronously inside the block, each through its own synchronizer in every domain that it resets. Either can be asserted alone. While scan shifts, the tester must hold both resets inactive and ``scan_en`` high. The block has 172 scan chains: 20 for each slice and 12 for the top, at most 400 flops each. The scan outputs of a chain invert the data that is shifted in when its length is odd.

Power
-----

The supply enters on the M9 straps of the block's grid. For the block's IR budget, the bumps of each rail stand 50 um apart with 16 um pads, and each pad feeds the M9 straps under it. The static drop inside the block is at most 3% per rail, of which the slices hold 1% and the top 2%. The chip's own grid drop comes on top of that.

Views
-----

The Makefile builds the views from the repository: GDS, abstract LEF, a timing view for each corner (each written in a session of its own, from constraints without input drivers) and the netlist. At present it builds them for the slice, which the top reads. The top's own views and the SPEF of both levels are not built yet. Figures that rest on the SRAMs' typical-only models are estimates.
