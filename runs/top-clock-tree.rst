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

Register tree on the spine
--------------------------

The detailed routes of ``top-r3`` were run again on the same trees (``top-r4``, both revisions, 7 threads each); their global routes gave the same estimates as in ``top-r3`` (-103.7 and -74.9 ps on the base, -90.5 and -25.4 ps on the final). They were stopped 13 minutes into their first round: the top's hold misses had been traced to its tree (below), and the slice was to be routed again with its rows further from the pin edges (``slice-r6``).

Hold at the egress inputs is measured from the mean register arrival, which sign-off takes one corner at a time. ``make LEVEL=rwe_top clock-corners`` (``flow/clock_corners.tcl``) loads one corner per session and prints the slices' pin arrival, that plus the slices' own mean register arrival from their views, and the top's registers on the core clock. On the tree of ``top-c2`` (base):

.. code-block:: text

   clock corners: 5_1_cts_tree SS at base, slice pins 458.6 ps, slice registers 750.7 ps, top registers 739.0 ps (3794, 705.4 to 806.8 ps)
   clock corners: 5_1_cts_tree FF at base, slice pins 311.2 ps, slice registers 501.1 ps, top registers 454.9 ps (3794, 440.8 to 521.7 ps)

Balanced at SS, the top's registers come 46 ps ahead of the slices' at FF. Their path ran from the ``clk`` pin through seven wire buffers along the channel to the tree's root, a common chain of five delay buffers and the tree, cell delays that fall by about half from SS to FF, while the slices' path runs through the spine's 80 um wires, whose delay does not change with the corner, and through the slice's own tree (190.0 ps at FF against 292.1 ps at SS). On the worst path, ``eg3_req_valid`` into ``u_slice3``, the input's reference register was clocked at 396.0 ps at FF while ``u_slice3``'s clock pin was at 328.7 ps with 141.8 ps of hold time from its view.

The top's register tree now hangs on a driver of its own beside the column driver nearest to it (``clkcolumn_14``, 13.6 um from the roots' mean x), on that driver's input, after the column's balance chain. The seven wire buffers from the port to the roots are removed, and the chain that balances the two levels at SS goes ahead of each column driver when the top's registers are the later, as now (four delay buffers), or ahead of the register tree's driver otherwise (``clock_register_tap`` in ``flow/lib/clock.tcl``). A trial on the placement of ``top-p8`` (``top-c3a``, base, tree stage only):

.. code-block:: text

   clock: 2 register tree roots fed beside clkcolumn_14 at x 413.8 um, 13.6 um from their mean x, 7 wire buffers removed
   cts: blocks' pins at 452.7 ps, their registers at 744.7 ps, the top's at 817.0 ps, -4 delay buffers
   cts: after the chain, blocks' registers at 807.0 ps, the top's at 815.8 ps
   clock corners: 5_1_cts_tree SS at base, slice pins 523.1 ps, slice registers 815.2 ps, top registers 827.2 ps (3794, 793.1 to 894.6 ps)
   clock corners: 5_1_cts_tree FF at base, slice pins 349.9 ps, slice registers 539.9 ps, top registers 534.6 ps (3794, 520.4 to 600.9 ps)

The gap between the levels is now 12.0 ps at SS and -5.3 ps at FF, against -11.7 and -46.2 ps; the two paths share the spine up to the column's input. The cost is 65 ps more insertion delay at SS (815 ps against 751 ps at the slices' registers), from the four delay buffers ahead of the columns. The spread of the top's registers (about 100 ps between earliest and latest at SS) is unchanged: it lies in the register tree itself.

After the stage's two repair rounds the trial reads -4.6 ps of setup and -36.2 ps of hold (TNS -162.0 ps), where ``top-c2`` read -4.8 and -67.7 ps (TNS -403.0 ps), and hold repair added 1,958 and 11 buffers in its two rounds against 2,923 and 8. The worst hold path is still ``eg3_req_valid`` into ``u_slice3`` at FF. Its reference register, which ``at_mean_arrival`` picks as the one nearest the mean at every corner, was clocked at 465.2 ps at FF in the flow's two-corner session, 69 ps before the FF mean that ``clock-corners`` reads with FF alone; sign-off loads one corner at a time. The trial ran at one thread, and its database was then overwritten by a scratch rebuild, so only its log figures remain.

The flow then took both revisions through placement (``top-p9``) and the tree with the register tap (``top-c3``) on the views of ``slice-r6``:

.. code-block:: text

   clock: 2 register tree roots fed beside clkcolumn_14 at x 413.8 um, 12.2 um from their mean x, 7 wire buffers removed     (base)
   cts: blocks' pins at 453.0 ps, their registers at 757.1 ps, the top's at 815.7 ps, -3 delay buffers
   cts: after the chain, blocks' registers at 803.8 ps, the top's at 814.4 ps
   clock corners: 5_1_cts_tree SS at base, slice pins 506.7 ps, slice registers 810.8 ps, top registers 823.3 ps (3798, 789.0 to 879.2 ps)
   clock corners: 5_1_cts_tree FF at base, slice pins 339.9 ps, slice registers 539.1 ps, top registers 532.6 ps (3798, 518.7 to 601.2 ps)
   clock corners: 5_1_cts_tree SS at final, slice pins 506.3 ps, slice registers 825.5 ps, top registers 843.5 ps (3803, 820.5 to 909.6 ps)
   clock corners: 5_1_cts_tree FF at final, slice pins 339.6 ps, slice registers 550.6 ps, top registers 545.5 ps (3803, 533.3 to 612.6 ps)

After its two repair rounds the base reads 0.0 ps of setup and -11.6 ps of hold (TNS -28.5 ps) with 1,493 hold buffers, where ``top-c2`` read -4.8 and -67.7 ps with 2,931. The final reads +3.6 ps of hold with 2,079 buffers, and -90.7 ps of setup (TNS -600.1 ps) on the broadcast data into the slices (``bc_east_data[291]`` into ``u_slice3``), whose setup time in the final slice's view follows from that slice's routed capture clock (``slice-r6``, final: the broadcast capture branch reaches its registers through clock nets of up to 55 fF with 70 ps of wire delay). Global routing at 15% ended without overflow on both, with estimates of -82.7 ps setup and -20.1 ps hold on the base and -105.0 and -29.5 ps on the final.

First routed top (top-r5)
-------------------------

Both revisions were routed on the trees of ``top-c3`` (7 threads each). Detailed routing ended after its ten rounds with 35 markers on the base (2 h 2 min; 13,749 after the first round, 3,080 after the third, 122 after the tenth) and 7 on the final (2 h 11 min), all in the centre of the channel between x = 368 and 385 um, where the staging and broadcast logic is densest. The flow's extraction after the final stage reads, at SS and FF:

.. code-block:: text

   base   report: wns max -100.8 tns max -13192.4     report: worst slack min -28.0 tns min -735.3
   final  report: wns max -91.3 tns max -12144.9      report: worst slack min -21.2 tns min -462.6

The base's worst setup path runs from ``stage_word[0]`` to ``response_data[2]``, launched at 839.2 ps through the register tap, with an ``AND4x1`` and an ``OA211x2`` each driving about 15 fF at 140 ps. Its worst hold paths run from ``bc_west_data`` to ``bc_east_data`` at FF.

``make VARIANT=base flat-timing`` on the routed levels (all eight slice copies with their SPEF) fails, as it should with these misses: setup -195.9 ps at SS (780 endpoints), hold -9.0 ps at SS and -28.0 ps at FF; the top's mean register arrival is 791.5 ps against the slices' 780.2 ps at SS and 517.7 against 521.7 ps at FF, but six top registers lie more than 50 ps from the slice mean at FF and the eight copies' means spread 52.8 ps at FF (488.4 ps in the west column, 541.1 ps in the east), since the spine's column balance chains are cell delays. ``make VARIANT=base flat-timing-fault`` then failed the flat run, as it must, once without one copy's parasitics and once with a late clock into ``u_slice5``, on these routed inputs. The final revision's flat run reads -509.9 ps setup and -110.3 ps hold, inside the final slice.

Both tops' full sign-off runs were started on the routed GDS. Before this record was written they had passed lock, design, bench, placement, coverage, grid, macros and mutants, and failed LVS (3 shorts on the base, one to VDD; 1 on the final) and routing (the router's markers above), which ``signoff/pending`` now lists.

Not run yet on the routed tops: the scan shift simulation (``make LEVEL=rwe_top SCAN_STAGE=6_final scan-shift``), ``make check-routed`` and the top's IR.
