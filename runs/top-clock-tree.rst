Top clock tree
==============

Run ``top-c1`` built the base top's ``clk`` tree on the placement of ``top-p7``, with the views of the routed base slice (``slice-r2``). The slices' mean register arrival, read from the slice's own routed database and written beside its views, is 295.7 ps at SS.

The flow sets the eight slice clock pins aside, lets the tree builder clock the top's 3,769 registers and 62 clock gates in SLVT buffers, and balances its branches and leaves with delay chains as in the slice (197 delay buffers, goal 611.6 ps at SS). A spine of twelve ``BUFx12f`` repeaters, 80 um apart, then runs east from the ``clk`` pin at the height of the slices' clock pins, with one ``BUFx8`` for each column's two slices, and delay chains ahead of the early columns. The tree builder stopped on a second call made for the slice pins alone (CTS-0065), which is why the spine is built by the flow.

.. code-block:: text

   clock: spine of 12 repeaters and 4 column drivers
   cts: blocks' pins at 465.5 ps, their registers at 761.2 ps, the top's at 611.6 ps, 7 delay buffers
   memory u_slice0/clk    448.2 ps
   memory u_slice6/clk    458.8 ps
   branch u_broadcast_west.u_stage_gate.u_icg  registers 565  mean 726.7  min 719.3  max 736.2 ps

The common chain of seven delay buffers ahead of the register tree brings the top's registers to about 720 to 737 ps at SS, against the slices' 750 ps (pin arrival plus their mean register arrival), on placement parasitics. Setup and hold after the stage's two repair rounds read 0.0 and +5.0 ps.

The top's registers and the slices are thus clocked through separate paths of about 750 ps each from the ``clk`` pin, so the 5% derates of sign-off apply to most of that latency on every path between the levels. The flat timing run and the top's sign-off run show what that costs; a spine that also feeds the top's registers from the column taps would share more of the path.

Routing
-------

Run ``top-r1`` routed the tree of ``top-c1``. With 30% of every layer held back, the global router was still running extra rounds to remove overflow after 44 of them (about 50 minutes); with 15% it ended without overflow in 11 minutes, using at most 34% of any layer (M2). The detailed router then stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice0/bc_bucket[0] (rwe_slice).
   [ERROR DRT-0073] No access point for u_slice4/bc_bucket[0] (rwe_slice).

The slice abstract, written with bloated obstructions, covered every layer of the block from edge to edge, the pins included. ``flow/abstract.tcl`` now cuts each layer's obstruction back from an edge by the depth of the pins on that edge (0.24 um on M3 at the south edge and on M5 at the north edge), and the top was placed, clocked and routed again on the new abstract (``top-r2``, same tree figures, global route again without overflow). The detailed router stopped with the same two lines. The router reports one pin for each of the two slice orientations, so every M3 pin is taken to lack access: the pins are 0.24 um long, on the top's M3 tracks, and the abstract still covers M2 and M4 over them, while the routed slice has 3,599 M4 shapes and 33 M2 shapes within 0.3 um of its south edge, so opening those layers in the abstract would hide real metal. The slice must keep a band along each pin edge free of the layers next to its pins (a routing blockage on M2 and M4 at the south edge, on M4 and M6 at the north edge) and lengthen its pins into that band, so that the top can land a via on each pin. That changes the slice's floorplan, and with it every slice stage.

The final revision's top came through its tree stage (``top-c1``, final) with -263.9 ps of setup at the slices' broadcast inputs, which carry the final slice's late capture clock in its timing view, and hold repair stopped at its limit of 10% of the cells (RSZ-0060) with -10.7 ps left. It was not routed.

A short test checked that remedy before any slice run. The router's pin access step alone (``pin_access``) reproduces the failure on the top of ``top-r2`` in two minutes. On a scratch top floorplanned with a hand-edited copy of the slice abstract, with its south M3 pins lengthened to 0.45 um and the M2 and M4 obstructions cut back to 0.45 um from the south edge (M4 and M6 likewise at the north edge), pin access passed all 2,975 pins and its 40 unique instance patterns without DRT-0073 (the step was stopped before its later stages ended, which on a floorplan without placed cells had not finished after several minutes). The abstract was only edited for the test; the slice itself still has metal in that band, which its floorplan must first keep free.

The floorplan change followed: every slice pin now reaches 0.45 um into the die, and routing obstructions keep M2 and M4 free along the south edge and M4 and M6 along the north edge to that depth; the abstract opens the same bands. The base slice placed with it (``slice-p8``) meets timing at placement (WNS 0.0 ps, 41.2%), global routing leaves no overflow, and its tree (``slice-c7``) ends at 0.0 ps setup and -0.7 ps hold on placement parasitics. On a scratch top floorplanned on the views of ``slice-c7``, the router's pin access passed all 2,975 pins and its instance patterns without DRT-0073 (stopped, as in the first test, before its later stages ended), where the same step on ``top-r2`` stops at DRT-0073 after 1,000 pins. The slice and the top are still to be routed with it.


The first detailed route of the slice with these pins (``slice-r3``, both revisions, on the trees of ``slice-c8``) did not converge. After 13 optimization rounds on the base (11 on the final) the router still held about 2,110 markers, and stood there from round 8 on:

.. code-block:: text

   Viol/Layer          M3     V3     M4     V4     M5     M6
   CutSpcTbl            0     11      0     12      0      0
   EOL                  0      0      0      0     10      0
   Metal Spacing       13      0     11      0     24      0
   Rect Only         2031      0      0      0      0      0
   Short                1      0      0      0      2      4
   eolKeepOut           0      0      0      0      4      0

M3 allows rectangles only, and only the widths of its width table (0.018, 0.09 um and wider). The south pins were 0.024 um wide, and with M2 and M4 now kept out of the band, the router reaches each one by an M3 wire of 0.018 um that overlaps it, which leaves a shape that is not a rectangle. With 0.24 um pins it had landed vias from M2 or M4 on them. The runs were stopped, and ``place_edge_pins`` now makes each pin as wide as its layer's wire (0.018 um on M3, 0.024 um on M5); every slice stage runs again.

Second pass on the routed slice with 0.018 um pins
--------------------------------------------------

The top was placed again on the views of the slice's tree stage (``top-p8``, both revisions, WNS 0.0 ps) and its tree built on the views of the routed slice (``top-c2``). The routed base slice's mean register arrival is 292.1 ps at SS (final 312.2 ps), against 295.7 ps in ``slice-r2``:

.. code-block:: text

   cts: blocks' pins at 456.3 ps, their registers at 748.4 ps, the top's at 652.3 ps, 5 delay buffers   (base)
   cts: blocks' pins at 466.0 ps, their registers at 778.2 ps, the top's at 615.9 ps, 8 delay buffers   (final)

After the two repair rounds the base top reads -4.8 ps of setup and -67.7 ps of hold (TNS -403.0 ps), the final -11.2 and -47.3 ps. Hold repair added 2,923 buffers in its first round on the base and then stopped short of its margin (RSZ-0064); the worst misses are the egress inputs that run from a top port straight into a slice pin (``eg3_req_valid`` into ``u_slice3``), where the slice's view asks for hold time against an input delay of 0. Global routing at 15% ended without overflow on both revisions (50 s on the final, 796,018 um of wire, at most 31% of M2), with an estimate of -103.7 ps setup and -74.9 ps hold on the base and -90.5 and -25.4 ps on the final (``top-r3``). Their detailed routes passed pin access on every slice pin, with no DRT-0073, and ended their first round after 23 minutes (base, 13,947 markers, 738,066 um of wire) and 21 minutes (final, 13,287 markers) on 7 threads each; both were stopped early in the second round, since the top's detailed route would not have ended within the session, and the top has no routed database yet.
