Runs
====

Every run of the flow that decided something, newest last. Timing is setup at SS with OCV and uncertainty, on placement parasitics with ideal clocks unless the stage says otherwise. Utilization is the plan's reading (standard cells over the rows beside the macros). Hold, DRC and routed figures come with the first full pass. Layout pictures are drawn by ``flow/layout_image.py`` from each run's DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, revision
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Record
   * - slice-p1
     - slice, base
     - placement
     - -22.4
     - -57.8
     - not run
     - not run
     - not run
     - 56.1% of 120.96 um outline
     - slice-outline
   * - slice-p1
     - slice, final
     - placement
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 5,128.9 um2 (57.7%)
     - slice-outline
   * - slice-p2
     - slice, base
     - placement
     - -7.0
     - -12.7
     - not run
     - not run
     - not run
     - 4,659.0 um2 (40.3%)
     - slice-outline
   * - slice-p2
     - slice, final
     - global route
     - -2.2
     - -2.2
     - not run
     - 345
     - not run
     - 5,128.9 um2 (43.1%)
     - slice-outline
   * - slice-p3
     - slice, base
     - global route
     - -3.9
     - -4.7
     - not run
     - 0
     - not run
     - 4,638.5 um2 (39.9%)
     - slice-outline
   * - slice-p3
     - slice, final
     - global route
     - -40.4
     - -40.4
     - not run
     - 0
     - not run
     - 5,011.5 um2 (43.1%)
     - slice-outline, select-copies
   * - slice-p4
     - slice, base
     - global route
     - 0.0
     - 0.0
     - not run
     - 0
     - not run
     - 4,712.7 um2 (40.5%)
     - select-copies
   * - slice-p4
     - slice, final
     - global route
     - 0.0
     - 0.0
     - not run
     - 0
     - not run
     - 5,041.1 um2 (43.3%)
     - select-copies
   * - slice-p5
     - slice, base
     - placement
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 4,712.7 um2 (40.5%)
     - runs table
   * - slice-p5
     - slice, final
     - global route
     - 0.0
     - 0.0
     - not run
     - 0
     - not run
     - 5,041.1 um2 (43.3%)
     - runs table
   * - slice-p6
     - slice, base
     - placement, chains stitched
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 4,738.2 um2 (40.7%)
     - runs table
   * - slice-c4
     - slice, base
     - clock tree, no hold repair
     - -93.3
     - -355.8
     - -124.6 (TNS -55,642)
     - not run
     - not run
     - 4,813.7 um2 (41.4%)
     - slice-clock-tree
   * - slice-r1
     - slice, base
     - routed, GDS, full sign-off
     - -231 (extracted)
     - not kept
     - -163 at SS, -116 at FF
     - 0
     - 0 router markers, DRC pass
     - 4,813.7 um2
     - slice-first-signoff
   * - slice-c5
     - slice, base
     - balanced clock tree, hold repair
     - not kept
     - not kept
     - 1,312 endpoints before repair
     - not run
     - not run
     - not kept
     - slice-clock-tree
   * - slice-c6
     - slice, base
     - balanced clock tree, two repair rounds
     - -4.4
     - -4.4
     - -1.3 (TNS -1.3)
     - not run
     - not run
     - 42.6% (plan reading)
     - slice-clock-tree
   * - slice-c6
     - slice, final
     - balanced clock tree, two repair rounds
     - -1.0
     - -1.0
     - -3.8 (TNS -3.8)
     - not run
     - not run
     - 45.4% (plan reading)
     - slice-clock-tree
   * - slice-r2
     - slice, base
     - routed, GDS, full sign-off
     - -247 (extracted)
     - -5,027 (flow's extraction)
     - -117 at SS, -124 at FF
     - 0
     - 0 router markers, DRC pass
     - 4,958.4 um2
     - slice-clock-tree, slice-first-signoff
   * - slice-r2
     - slice, final
     - routed, GDS, full sign-off
     - -732 (extracted)
     - -36,286 (flow's extraction)
     - -198 at SS, -209 at FF
     - 0
     - 2 M3 spacing markers
     - 5,283.0 um2
     - slice-clock-tree, slice-first-signoff
   * - slice-p8
     - slice, base
     - placement, pin bands kept free, global route
     - 0.0
     - 0.0
     - not run
     - 0
     - not run
     - 41.2% (plan reading)
     - top-clock-tree
   * - slice-c7
     - slice, base
     - balanced clock tree on slice-p8
     - 0.0
     - 0.0
     - -0.7 (TNS -0.7)
     - not run
     - not run
     - not kept
     - top-clock-tree
   * - top-p1
     - top, base
     - placement
     - -0.9
     - -0.9
     - not run
     - not run
     - not run
     - 4,114.5 um2
     - top-placement
   * - top-p2
     - top, base
     - placement
     - -25.5
     - -112.2
     - not run
     - not run
     - not run
     - 4,123.3 um2
     - top-placement
   * - top-p3
     - top, base
     - placement
     - -19.6
     - -169.1
     - not run
     - not run
     - not run
     - 4,034.5 um2
     - top-placement
   * - top-p4
     - top, base
     - placement
     - -19.6
     - -169.1
     - not run
     - not run
     - not run
     - 4,034.5 um2
     - top-placement
   * - top-p5
     - top, base
     - placement, chains stitched
     - -19.5
     - -170.5
     - not run
     - not run
     - not run
     - not kept
     - top-placement
   * - top-p6
     - top, base
     - placement, chains stitched
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 4,116.4 um2
     - top-placement
   * - top-p7
     - top, base
     - placement, on the slice's clock-tree views
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 4,121.5 um2
     - top-clock-tree
   * - top-c1
     - top, base
     - clock tree, two repair rounds
     - 0.0
     - 0.0
     - +5.0
     - not run
     - not run
     - 4,673.6 um2
     - top-clock-tree
   * - top-r1
     - top, base
     - global route; detailed route stopped (DRT-0073)
     - not read
     - not read
     - not read
     - 0 at a 15% reserve; not removed at 30%
     - not reached
     - 4,673.6 um2
     - top-clock-tree
   * - top-r2
     - top, base
     - global route; detailed route stopped (DRT-0073)
     - not read
     - not read
     - not read
     - 0 at a 15% reserve
     - not reached
     - 4,673.6 um2
     - top-clock-tree
   * - top-c1
     - top, final
     - clock tree, hold repair at its limit
     - -263.9
     - -3,149.1
     - -10.7
     - not run
     - not run
     - not kept
     - top-clock-tree
   * - slice-c8a
     - slice, base
     - clock tree with the tree builder's clock-net repair at 80 um, global route at 30%
     - -657.0 (global route)
     - not read
     - -243.9 (global route)
     - not read
     - not run
     - not kept
     - slice-clock-tree
   * - slice-c8b
     - slice, base
     - clock tree with a buffer distance of 60 um, global route at 30%
     - -734.8 (global route)
     - not read
     - -261.8 (global route)
     - not read
     - not run
     - not kept
     - slice-clock-tree
   * - slice-c8
     - slice, base
     - clock tree with long nets split, global route at 30% on M2 to M4 and 10% on M5 and M6
     - 0.0 (tree); -50.9 (global route)
     - 0.0 (tree); -425.4 (global route)
     - +5.0 (tree); -8.2 (global route)
     - 0
     - not run
     - 5,007.3 um2
     - slice-clock-tree
   * - slice-c8
     - slice, final
     - clock tree with long nets split, global route as the base
     - -0.6 (tree); -58.9 (global route)
     - -0.6 (tree)
     - +1.3 (tree); -20.7 (global route)
     - 0
     - not run
     - 5,287.3 um2
     - slice-clock-tree
   * - slice-r3
     - slice, base and final
     - detailed route of slice-c8, stopped after 13 and 11 rounds
     - not read
     - not read
     - not read
     - 0
     - about 2,110 markers, 2,031 of them M3 rectangle rules at the 0.024 um pins
     - not kept
     - top-clock-tree
   * - slice-c9
     - slice, base and final
     - clock tree of slice-c8 on 0.018 um M3 pins
     - base 0.0, final -0.6 (tree); base -50.6, final -59.0 (global route)
     - base 0.0, final -0.6 (tree)
     - base +5.0, final +1.3 (tree); base -8.2, final -20.7 (global route)
     - 0
     - not run
     - base 5,007.3 um2, final 5,287.3 um2
     - slice-clock-tree
   * - slice-r4
     - slice, base and final
     - detailed route of slice-c9, stopped in round 11
     - not read
     - not read
     - not read
     - 0
     - 67 markers from round 8 on, base
     - not kept
     - top-clock-tree
   * - slice-r5
     - slice, base
     - routed in ten rounds, GDS, full sign-off
     - -62.6 (sign-off, SS)
     - not read
     - met at SS; -8.3 at FF
     - 0
     - 67 router markers, 59 of them at the north M5 pins beside VSS
     - 5,007.3 um2 at the tree stage; 43.0% (plan reading)
     - slice-first-signoff
   * - slice-r5
     - slice, final
     - routed in ten rounds, GDS, full sign-off
     - -55.3 (sign-off, SS)
     - not read
     - -11.3 at SS; -16.4 at FF
     - 0
     - 67 router markers, all in the pin bands
     - 5,287.3 um2 at the tree stage; 45.4% (plan reading)
     - slice-first-signoff
   * - top-p8
     - top, base and final
     - placement on the views of slice-c9
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - base 4,102.1 um2, final 4,157.7 um2
     - top-clock-tree
   * - top-c2
     - top, base
     - clock tree on the views of slice-r5, hold repair left misses (RSZ-0064)
     - -4.8
     - -4.8
     - -67.7 (TNS -403.0), at the egress inputs into the slices
     - not run
     - not run
     - 4,574.1 um2
     - top-clock-tree
   * - top-c2
     - top, final
     - clock tree on the views of slice-r5
     - -11.2
     - -20.0
     - -47.3 (TNS -234.9)
     - not run
     - not run
     - 4,587.1 um2
     - top-clock-tree
   * - top-r3
     - top, base and final
     - global route at 15%; detailed route past pin access, stopped in its second round
     - base -103.7, final -90.5 (global route)
     - not read
     - base -74.9, final -25.4 (global route)
     - 0 (both)
     - 13,947 (base) and 13,287 (final) after the first round
     - as top-c2
     - top-clock-tree
   * - top-r4
     - top, base and final
     - global route as in top-r3; detailed route stopped 13 minutes into its first round
     - base -103.7, final -90.5 (global route)
     - not read
     - base -74.9, final -25.4 (global route)
     - 0 (both)
     - not reached
     - as top-c2
     - top-clock-tree
   * - top-c3a
     - top, base
     - trial of the register tree on the spine, on the placement of top-p8 and the views of slice-r5
     - -4.6
     - -4.9
     - -36.2 (TNS -162.0), 1,969 hold buffers against 2,931 in top-c2
     - not run
     - not run
     - not read
     - top-clock-tree
   * - slice-r6
     - slice, base
     - rows 1.08 um from the pin edges; placed, tree, routed with no marker in 41 minutes, GDS
     - -38.4 (routed, extracted); -39.1 (global route)
     - -333.1
     - -0.4 (routed, extracted)
     - 0
     - 0 router markers
     - 43.5% (plan reading, routed)
     - slice-first-signoff
   * - slice-r6
     - slice, final
     - as the base; routed with no marker in 48 minutes, GDS
     - -511.0 (routed, extracted); -531.7 (global route)
     - -12,142.7
     - -111.3 (routed, extracted)
     - 0
     - 0 router markers
     - 46.6% (plan reading, routed)
     - slice-first-signoff
   * - top-p9
     - top, base and final
     - placement on the views of slice-r6's tree stage
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 10.5% and 10.7% (plan reading)
     - top-clock-tree
   * - top-c3
     - top, base
     - register tree on the spine, on the views of slice-r6
     - 0.0
     - 0.0
     - -11.6 (TNS -28.5), 1,493 hold buffers
     - not run
     - not run
     - 4,456.1 um2
     - top-clock-tree
   * - top-c3
     - top, final
     - as the base
     - -90.7 at the broadcast inputs of the final slice
     - -600.1
     - +3.6, 2,079 hold buffers
     - not run
     - not run
     - 4,576.9 um2
     - top-clock-tree
   * - slice-c10a
     - slice, final
     - trial: tree-builder delay buffers removed, clock nets of two loads or more split beyond 60 um; tree stage and global route only
     - -79.4 (tree); -374.0 (global route)
     - -191.9 (tree)
     - -5.1 (tree); -69.6 (global route)
     - 0
     - not run
     - 47.3% (plan reading, tree)
     - slice-first-signoff
   * - top-r5
     - top, base
     - routed in ten rounds (2 h 2 min on 7 threads), GDS, flat timing; full sign-off started
     - -100.8 (flow extraction); -195.9 flat; -82.7 (global route)
     - -13,192.4 (flow extraction)
     - -28.0 at FF (flow extraction and flat)
     - 0
     - 35 router markers, in the centre of the channel
     - 4,456.1 um2 at the tree stage
     - top-clock-tree
   * - top-r5
     - top, final
     - routed in ten rounds (2 h 11 min), GDS, flat timing; full sign-off started
     - -91.3 (flow extraction); -509.9 flat, inside the final slice; -105.0 (global route)
     - -12,144.9 (flow extraction)
     - -21.2 (flow extraction); -110.3 flat
     - 0
     - 7 router markers, in the centre of the channel
     - 4,576.9 um2 at the tree stage
     - top-clock-tree
   * - slice-e1
     - slice, base
     - trial of the ECO stage on the routed slice-r6: 8 clock drivers upsized, 99 slew and 123 hold buffers, global route; detailed route stopped by the machine's shutdown
     - +10.0 (after repair, extracted parasitics); -16.0 (global route)
     - not read
     - +5.0 (after repair); -2.0 (global route)
     - 0
     - not run
     - not read
     - top-first-signoff
   * - top-tie1
     - top, base
     - trial: one tie cell for each constant load, density 0.40 with one site of padding; placement only
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - centre bins of the spine 40 to 56% of cell area (50 to 61% in top-r5)
     - top-first-signoff
   * - top-r6
     - top, base
     - every stage again on a new machine, flow of d2a414c (ties, split leaves, density 0.40); routed with no marker in ten rounds (1 h 53 min), GDS; sign-off without DRC
     - -134.4 (flow extraction); -156.7 flat; -95.8 (global route)
     - -10,386.1 (flow extraction)
     - -50.7 at FF (flow extraction and flat)
     - 0 (after extra rounds)
     - 0 router markers; deck not read
     - 30,380 cells (flow check)
     - top-first-signoff
   * - top-r6
     - top, final
     - as the base; routed with no marker (2 h 7 min), GDS; sign-off without DRC
     - -156.8 (flow extraction), -157 (sign-off); -510.1 flat, inside the final slice; -175.8 (global route)
     - -16,866.2 (flow extraction)
     - -36.1 (flow extraction and sign-off, FF); -110.5 flat
     - 0 (after extra rounds)
     - 0 router markers; deck not read
     - not read
     - top-first-signoff
   * - slice-g1 to slice-g4
     - slice, base
     - trials: the routing stage's repair on the global routes, from the tree stage of ``slice-r6``, up to the repaired global route
     - -4.6 to -164.8 (global route, after repair)
     - not read
     - -27.4 to +4.7 (global route)
     - 0
     - not run
     - not read
     - route-repair
   * - slice-r7
     - slice, base
     - every stage again on a new machine; routing stage with one round of repair on the global routes; routed with no marker (48 min on 7 threads), GDS, full sign-off
     - -39.1 before repair, -4.6 after (global route); -65.8 (flow extraction); -66 sign-off (7 endpoints)
     - -106.7 (flow extraction)
     - +0.6 (sign-off, FF)
     - 0
     - deck clean, LVS clean
     - 5,029.4 um2 (sign-off)
     - route-repair
   * - slice-r7
     - slice, final
     - as the base; the repair on the global routes took about an hour, and its incremental global route had written nothing for 23 minutes when it was stopped
     - -531.7 before repair, -500.1 after repair, before legalization (global route)
     - -14,140.8 before repair (global route)
     - -127.9 before repair, -5.3 after (global route)
     - not read
     - not run
     - not read
     - route-repair
   * - top-r7
     - top, base
     - every stage again on the views of ``slice-r7``, with the core straps stopped 0.54 um from the slices and one round of repair on the global routes; routed with no marker in ten rounds (2 h 14 min), GDS, full sign-off
     - -94.3 before repair, -45.3 after (global route); -84.7 (flow extraction)
     - -5,479.1 (flow extraction)
     - -29.5 (global route, after repair); -18.1 at FF (flow extraction)
     - 0 (after extra rounds)
     - 0 router markers
     - not read
     - route-repair
   * - slice-g5
     - slice, base
     - trial: the kept round of repair on the global routes, then the whole block routed globally again in place of the incremental route; stopped in detailed routing
     - -4.6 (incremental) against -27.7 (full), global route after repair
     - not read
     - -1.6 (incremental) against -21.0 (full), global route after repair
     - 0
     - not run
     - not read
     - route-repair
   * - slice-g6
     - slice, final
     - trial: the kept round of repair on the global routes (58 min, 2,881 cells added, removed or resized), legalized, then the whole block routed globally again; the global router had not cleared its overflow after 50 rounds, dropped a clock net's rule and began 50 more, and was stopped
     - -531.7 before repair, -500.1 after repair, before legalization (global route)
     - not read
     - -127.9 before repair, -5.3 after (global route)
     - not cleared after 50 rounds
     - not run
     - not read
     - route-repair
   * - slice-r8
     - slice, base
     - routing stage again, its repair gated on the estimate; the base takes the repair and the incremental route, as in ``slice-r7``; routed database and DEF identical to ``slice-r7`` (same MD5), views unchanged
     - as ``slice-r7``
     - as ``slice-r7``
     - as ``slice-r7``
     - 0
     - as ``slice-r7``
     - as ``slice-r7``
     - route-repair
   * - slice-r8
     - slice, final
     - routing stage at this commit: the estimate misses setup by more than 200 ps, so no repair; routed with no marker in nine rounds (the same marker counts as ``slice-r6``), GDS, full sign-off (SIGNOFF OPEN, every failure pending)
     - -531.7 (global route); -511 sign-off (107 endpoints)
     - -12,170 (sign-off, SS)
     - -111 at SS, -106 at FF (sign-off)
     - 0 after extra rounds
     - deck clean, LVS clean
     - 46.6% (plan reading, routed)
     - route-repair
   * - slice-g7
     - slice, final
     - trial: a partial placement blockage (30% density) over the ninth column below the small memories, from y = 12 um up, to thin out the logic that the word-3 channel feeds across the east replica; the placement stage stopped at legalization (DPL-0036, cells left without a site)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not read
     - route-repair
   * - top-r8
     - top, base
     - routing stage again at this commit on the unchanged views of the base slice (repair kept, -94.3 ps); stopped in detailed routing after two rounds to leave the machine to the final top; every figure up to there equal to ``top-r7``'s
     - -94.3 before repair, -45.3 after (global route)
     - not read
     - -58.5 before repair, -29.5 after (global route)
     - 0 (after extra rounds)
     - 15,183 and 3,855 markers after rounds 0 and 1, as in ``top-r7``
     - not read
     - route-repair
   * - top-r8
     - top, final
     - every stage again at this commit on the views of the final ``slice-r8``, repair kept (-147.4 ps); routed with no marker in nine rounds (2 h 12 min on 7 threads), GDS; sign-off and flat timing not run
     - -76.5 (tree); -147.4 before repair, -121.1 after (global route); -123.3 (flow extraction)
     - -3,971.3 (flow extraction)
     - +5.0 (tree); -20.1 before repair, -1.4 after (global route); -10.0 (flow extraction)
     - 0 before repair (after extra rounds)
     - 0 router markers
     - not read
     - route-repair
   * - slice-g8
     - slice, base
     - trial: sign-off's IR check on ``slice-r7`` with twice the feed points (the top's M7 pitch halved to 5.592 um)
     - not read
     - not read
     - not read
     - not read
     - not read
     - IR 1.31% (VDD), 1.19% (VSS)
     - closure
   * - slice-r9
     - slice, base
     - every stage again with the port budgets read after each stage's parasitics and M5 straps every 1.35 um over the small memories; routed with no marker in five rounds (57.5 minutes on 7 threads), GDS, sign-off
     - -43.9 before repair, -48.6 after (global route); -43.9 (flow extraction); -44 (sign-off, SS, 9 endpoints)
     - -144.8 (sign-off, SS)
     - -18.4 before repair, -6.2 after (global route); -0.2 (flow extraction); +0.2 (sign-off)
     - 0 (after extra rounds)
     - 0 router markers; deck clean, LVS clean
     - 43.5% (plan reading, tree stage)
     - closure
   * - slice-e2
     - slice, base
     - trial of the ECO stage on ``slice-r7``'s routed database: 10 clock drivers upsized, repair to +12.2 ps and +5.0 ps before legalizing, 2,169 touched nets routed again globally; the detailed route among the kept wires broke 2,966 nets and ended
     - -66.2 before repair (extraction), +12.2 after
     - not read
     - +0.4 before repair, +5.0 after
     - not read
     - 709,073 markers in the first pass
     - not read
     - closure
   * - slice-e3
     - slice, base
     - the ECO stage on ``slice-r9``: 12 clock drivers upsized; the setup repair stopped at its first move with GRT-0703
     - -43.9 before repair (extraction), -9.5 after slew repair
     - not read
     - -0.2 before repair, -25.6 after slew repair
     - not reached
     - not reached
     - not read
     - closure
   * - slice-g9
     - slice, final
     - trial: the RTL that reduces each record word's probe select and compare in its own channel, through the tree and the global route; the routing stage's repair ran (estimate above -200 ps), and legalizing its cells stopped at DPL-0036 (8 cells without a site, among them ``bc_data_q[121]`` to ``[123]``)
     - -150.5 (tree); -139.9 before repair, 0.0 after (global route)
     - -722.0 before repair (global route)
     - -7.8 (tree); -13.5 before repair, -9.0 after (global route)
     - not read
     - not reached
     - 46.4% (plan reading, tree stage)
     - closure
   * - slice-e4
     - slice, base
     - the ECO stage on ``slice-r9`` with a full global route ahead of the incremental one: 12 clock drivers upsized, slew repaired; the setup repair stopped at its first move with GRT-0703, merging nets that the open incremental route held no routes for
     - -43.9 before repair (extraction), -9.5 after slew repair
     - not read
     - -0.2 before repair, -25.6 after slew repair
     - not reached
     - not reached
     - not read
     - slice-r10
   * - slice-e5
     - slice, base
     - the ECO stage on ``slice-r9`` with the incremental route brought up to date between the repair steps and no buffer removal in the setup repair: repaired, legalized (1,240 instances changed, 2,272 nets) and routed globally in 12.8 minutes; the detailed route was stopped after its first pass to free the cores for ``slice-r10``
     - -43.9 before repair (extraction), +14.2 after repair
     - not read
     - -0.2 before repair, +5.0 after repair
     - not read
     - stopped
     - not read
     - slice-r10
   * - slice-g10
     - slice, final
     - trials of the legalization after the routing stage's repair, on ``slice-r10``'s tree and global route: 569 cells moved over 3 um, up to 53.7 um, the input and hold buffers at the bottoms of pair channels 1 and 2 among them; a bound of 5 um across and 40 um along the channel, a second repair round, and threshold swaps alone after legalizing
     - -12.7 before legalizing (fresh global route), -127.6 after; -272.8 with the narrow bound; +3.3 after threshold swaps
     - not read
     - +0.2 before legalizing, -9.7 after; -37.4 after a second round's slew repair
     - not read
     - not reached
     - not read
     - slice-r10
   * - slice-c10
     - slice, base
     - trial: the tree stage of ``slice-r10`` with leaf clusters held to 20 um in diameter, then the global route; leaf nets no longer span the east replica, but upper tree nets still cross it at up to 4.1 times their half-perimeter
     - -165.3 (global route, against -197.9 in ``slice-r10``)
     - not read
     - -89.1 (global route, against -115.0)
     - not read
     - not reached
     - not read
     - slice-r10
   * - slice-e6
     - slice, final
     - the ECO stage on ``slice-r10``'s routed final slice, global route over the detailed wires: it routed no net (GRT-0014: 0 nets), its estimates after legalizing were void and 1,049 threshold swaps acted on them; stopped in the detailed route
     - -49.5 before repair (extraction), +19.0 after; -793.8 on the void estimate
     - not read
     - -16.2 before repair, +5.0 after
     - not read
     - stopped
     - not read
     - slice-r10
   * - slice-e7
     - slice, final
     - the ECO stage with every signal wire removed and the block routed globally ahead of the repair: 12 clock drivers upsized, then the repair stopped with EST-0104
     - -49.5 (extraction)
     - not read
     - -16.2 (extraction)
     - not read
     - not reached
     - not read
     - slice-r10
   * - slice-s1
     - slice, final
     - trial of the threshold-swap stage on ``slice-r10``'s routed final slice (no ECO): 39 RVT cells to their SLVT twins, one SLVT cell back to RVT for hold; placement check clean, no wire changed
     - -49.5 before (extraction), +11.3 after
     - not read
     - -16.2 before, -10.1 after
     - not read
     - unchanged
     - not read
     - slice-r10
   * - slice-r10
     - slice, base
     - every stage with each record word reduced in its own channel and the small memories' straps carried across the keep-out; the routing stage's repair ran, its first legalization failed (DPL-0036, ``bc_data_q[354]``), the block-wide one took the estimate to -1,511.8 ps, and the threshold swaps left 49 overlaps (DPL-0033): no routed database
     - -80.2 (tree); -197.9 before repair, -56.6 after, -1,511.8 after legalizing (global route)
     - not read
     - -115.0 before repair, -71.6 after, -513.6 after legalizing (global route)
     - not read
     - not reached
     - not read
     - slice-r10
   * - slice-r10
     - slice, final
     - every stage as the base; repair on the global routes, legalized, threshold swaps, routed with no marker (58 minutes on 7 threads); ECO (``slice-e6`` order changed to a full re-route) and swap stages on it, whose databases failed sign-off's routing, DRC and LVS checks; the sign-off run of the routed database itself was cut off
     - -34.4 before repair, +0.6 after, -195.6 after legalizing, +0.6 after the swaps (global route); -49.5 (flow extraction)
     - not read
     - -17.8 before repair, +5.0 after, -15.5 after the swaps (global route); -16.2 (flow extraction)
     - not read
     - 0 router markers
     - 45.9% (plan reading, routed)
     - slice-r10
   * - slice-r11
     - slice, final
     - every stage again at commit ``77ff83f`` (the same result as ``slice-r10`` through the routed database), routed with no marker, GDS, views; sign-off of the routed database as the final one
     - -34.4 before repair, +0.6 after the swaps (global route); -49.5 (flow extraction); -49.5 (sign-off, SS, 11 endpoints)
     - -270.5 (flow extraction)
     - -15.5 (global route); -16.2 (flow extraction); -16.5 (sign-off, FF, 11 endpoints)
     - 0
     - 0 router markers; deck clean, LVS clean, sign-off's routing check passed
     - 45.9% (plan reading, routed)
     - slice-r11
   * - slice-r11a
     - slice, base
     - every stage again at commit ``77ff83f``; the routing stage's repair ran, its first legalization failed and the doubled bound placed the cell, after which the incremental global route took 48 minutes; stopped after the threshold swaps
     - -80.2 (tree); -197.9 before repair, -34.6 after, -1,565.8 after legalizing, -854.9 after the swaps (global route)
     - -4,073.5 before repair (global route)
     - -115.0 before repair, -71.6 after, -569.6 after legalizing (global route)
     - 0 before repair (after 12 extra rounds)
     - not reached
     - not read
     - slice-r11
   * - slice-r11b
     - slice, base
     - the routing stage again at commit ``d87f683``, with its repair left out (estimate below -150 ps); routed with no marker (7,431 s of the stage on 7 threads), GDS, views, sign-off
     - -197.9 (global route); -215.9 (flow extraction); -215.9 (sign-off, SS, 56 endpoints)
     - -4,702.8 (flow extraction)
     - -115.0 (global route); -103.1 (flow extraction); -103.2 (sign-off, FF, 140 endpoints)
     - 0 (after 12 extra rounds)
     - 0 router markers; LVS clean, sign-off's routing check passed
     - 43.6% (plan reading, routed)
     - slice-r11
   * - slice-e8
     - slice, final
     - the ECO stage on ``slice-r11``'s routed final slice, extraction in a session of its own and a route of the touched nets only: 16 clock drivers upsized, 1,326 instances changed, 2,408 nets touched; the detailed route stopped in its third pass with DRT-1231 on two memory pins of untouched nets
     - -49.5 before repair (extraction), +19.0 after legalizing
     - not read
     - -16.2 before repair (extraction), +5.0 after legalizing
     - not read
     - 10,633 markers after the first pass, 656 after the second
     - not read
     - slice-r11
   * - slice-e9
     - slice, final
     - the ECO stage at commit ``36d0a0f`` on ``slice-r11``'s routed final slice: the memory nets routed again with the 2,408 touched nets; DRT-1231 on a flop's scan input in the third pass, that net routed again from the start; ended after ten passes with markers; 6,550 s on 7 threads
     - -49.5 before repair (extraction), +19.0 after legalizing, -103.6 after routing (extraction)
     - -474.7 after routing (extraction)
     - -16.2 before repair (extraction), +5.0 after legalizing, -74.8 after routing (extraction)
     - not read
     - 11,689 markers after the first pass, 1,055 after the second, 371 after the tenth
     - not read
     - slice-e9
   * - slice-e9
     - slice, base
     - the same ECO on ``slice-r11b``'s routed base slice: 3,351 instances changed, 5,670 touched and 1,385 memory nets; their global route took 5,024 s and two sets of 50 extra rounds; stopped unfinished in the detailed route's first pass
     - -215.9 before repair (extraction), +12.6 after legalizing
     - not read
     - -103.1 before repair (extraction), +5.0 after legalizing
     - not cleared after 100 extra rounds
     - 19,014 markers after the first pass
     - not read
     - slice-e9
   * - slice-s2
     - slice, final
     - threshold swaps on ``slice-r11``'s routed database (39 cells to SLVT, 1 back to RVT), final database, GDS, views, sign-off ``slice-final-r11s``
     - -49.5 before (extraction), +11.3 after; +11.3 (sign-off, SS)
     - 0.0 (extraction)
     - -16.2 before (extraction), -10.1 after; -10.4 (sign-off, FF, 11 endpoints)
     - not run
     - deck clean, LVS clean, sign-off's routing check passed
     - 45.9% (plan reading), SLVT 1.7%
     - slice-e9
   * - slice-s2
     - slice, base
     - threshold swaps on ``slice-r11b``'s routed database (1,015 cells to SLVT, 1 back to RVT), final database, GDS, views, sign-off ``slice-base-r11s``
     - -215.9 before (extraction), -12.8 after; -12.3 (sign-off, SS, 3 endpoints)
     - -19.5 (extraction)
     - -103.1 (extraction); -103.2 (sign-off, FF, 140 endpoints)
     - not run
     - deck clean, LVS clean, sign-off's routing check passed
     - 43.6% (plan reading), SLVT 4.6%
     - slice-e9
   * - slice-e10
     - slice, final
     - the ECO stage at commit ``39ef6a6``: unchanged cells locked in the legalization (475 instances changed), 829 touched nets, 3,322 nets on the 2,394 cells beside the changed ones and 1,677 memory nets routed again; DRT-1231 in the third pass of both detailed routes (the second time on the scan input of ``template_s3[474]``, as in ``slice-e9``); stopped after the second, no routed result
     - -49.5 before repair (extraction), +19.0 after legalizing
     - not read
     - -16.2 before repair (extraction), +5.0 after legalizing
     - not read
     - 18,461 and 1,224 markers after the first two passes; 19,547 and 2,339 on the second try
     - not read
     - slice-e9
   * - slice-e10
     - slice, base
     - the same ECO on the routed base slice: the locked legalization failed at 60 um by 30 um and passed at 120 um by 60 um; 1,059 instances changed, 1,795 touched nets and 5,997 beside them; stopped in the global route, unfinished
     - +12.6 after legalizing
     - not read
     - +5.0 after legalizing
     - not read
     - not reached
     - not read
     - slice-e9
   * - slice-e11
     - slice, final
     - the ECO stage at commit ``b671b39`` on ``slice-r11``: the same repair as ``slice-e10`` (475 instances changed), then every signal wire removed and the block routed again from a new global route (187 s) and ten detailed passes, with no DRT-1231; the swap stage took the routed input instead (``slice-s2``)
     - -49.5 before repair (extraction), +19.0 after legalizing, -5.0 on the new global route, -25.0 after routing (extraction)
     - -75.4 (extraction)
     - -16.2 before repair, +5.0 after legalizing, -65.3 on the new global route, -52.3 after routing (extraction, FF, a broadcast-clock leaf fed over 64.9 um of M3)
     - none
     - 0 markers after the eighth pass; 436 slew and capacitance violations (extraction)
     - not read
     - slice-e11
   * - slice-e11
     - slice, base
     - the same ECO on ``slice-r11b``: locked legalization at 120 by 60 um, 1,059 instances changed, every signal wire removed; the new global route took 3,017 s and 50 extra rounds; stopped before the detailed route
     - +12.6 after legalizing, -1,760.6 on the new global route
     - not read
     - +5.0 after legalizing, -281.8 on the new global route
     - total 277 (M2 2, M3 41, M4 68, M5 118, M6 48), at the bottoms of two pair channels
     - not reached
     - not read
     - slice-e11
   * - slice-e11s
     - slice, final
     - the swap stage at commit ``b671b39`` on the ECO database of ``slice-e11``, in a scratch folder (51 cells to SLVT, 4 back to RVT); not on the path
     - -24.8 before (extraction), +13.4 after
     - not read
     - -51.7 before and after (extraction)
     - none
     - not run
     - not read
     - slice-e11
   * - top-r9
     - top, base
     - every stage at commit ``b671b39`` on the views of ``slice-s2``'s base slice; the route's tail, final stage and GDS at ``5c8a2f7``; sign-off ``top-base-r9`` without DRC and the function checks, and flat timing
     - -82.5 before repair, -9.0 after (global route), -46.5 (sign-off), -89.3 (flat)
     - -6,513.0 before repair (global route)
     - -43.8 before repair, -13.0 after (global route), -30.7 at FF (sign-off), -102.6 at FF (flat, inside the slices)
     - 0 (after extra rounds)
     - 0 markers after the seventh pass; sign-off routing and LVS pass
     - 4,269.7 um2 of standard cells (sign-off)
     - top-r9
   * - top-r9
     - top, final
     - every stage at commit ``b671b39`` on the views of ``slice-s2``'s final slice; the route run again from the tree stage, the final stage and GDS; partial sign-off ``top-final-r9``
     - -82.0 before repair, +0.1 after (global route), -55.0 (flow extraction and sign-off)
     - -833.3 (flow extraction)
     - -27.3 before and after repair (global route; RSZ-0064), -37.2 (flow extraction), -38.1 at FF (sign-off, egress inputs into the slices)
     - 0 (after extra rounds)
     - 0 markers after the ninth pass
     - not read
     - top-r9
   * - slice-c12
     - slice, base
     - trial in a scratch folder on the placement of ``slice-c11``: leaf clusters held to 20 um in diameter, no splits at the memories; tree stage and global route; taken into the flow
     - -1.3 after the tree, -106.5 on the global route before repair
     - -1,854.7 (global route)
     - +5.0 after the tree, -9.4 on the global route
     - 0 after 7 extra rounds (108 s)
     - not routed
     - 43.7% (plan reading, tree)
     - slice-c12
   * - slice-e12
     - slice, final
     - the ECO stage at commits ``3ffb2ec`` and ``50612af`` on ``slice-r11``: the repair of ``slice-e10`` with the upsized clock drivers held in place (504 instances changed, 624 nets touched), the touched nets routed globally around the kept wires, then every wire removed and the block routed in detail on the guides; a first attempt stopped on DPL-0033 and a second was killed for memory
     - -49.5 before repair (extraction), +19.0 after legalizing, -156.3 after the global route, -115.3 after routing (extraction)
     - -582.2 (extraction)
     - -16.2 before repair, +5.0 after legalizing, -32.5 after the global route, -29.0 after routing (extraction)
     - none
     - 0 markers after the ninth pass (5,537 s); 373 slew and capacitance violations (extraction)
     - not read
     - slice-e12
   * - slice-e12s
     - slice, final
     - the swap stage on the ECO database of ``slice-e12``, in a scratch folder (94 cells to SLVT); not on the path
     - -117.0 before (extraction), +2.7 after
     - not read
     - -27.0 before and after (extraction)
     - none
     - not run
     - not read
     - slice-e12
   * - slice-c11
     - slice, base
     - trial in a scratch tree from synthesis: capture registers moved into their pair channels after global placement (192 of 512), and clock nets across a memory split with a buffer for each far side (22 nets, 31 buffers); taken to the global route; not taken
     - -68.3 after the tree, -559.7 on the global route before repair
     - -21,273.9 (global route)
     - +4.2 after the tree, -99.3 on the global route
     - 0 after 39 extra rounds (1,619 s)
     - not routed
     - not read
     - slice-c11
   * - slice-r12
     - slice, base
     - every stage again on a new machine, with the placement and tree of slice-c12; routing stage with its repair under the 15% gate, stopped after the in-place swaps
     - -106.5 before repair, +1.8 after, -590.4 after legalizing, -368.4 after the swaps (global route)
     - not read
     - -9.4 before repair, -3.8 after, -5.3 after legalizing (global route)
     - 0 after 7 extra rounds; the incremental route took 50 minutes
     - not routed
     - 43.7% (plan reading, tree)
     - slice-r12
   * - slice-r12
     - slice, base
     - routing stage again with the 10% gate (no repair), routed with no marker, threshold swaps (521 to SLVT), final database, GDS, views, hand-off views, sign-off ``slice-base-r12``
     - -116.6 before the swaps, -2.0 after (extraction); -3.4 (sign-off, SS, 1 endpoint)
     - not read
     - -14.0 (extraction); -14.0 (sign-off, FF, 29 endpoints)
     - 0 after 7 extra rounds
     - deck clean on 56 of 280 windows, LVS clean, routing check passed
     - 43.7% (plan reading), SLVT 3.5%
     - slice-r12
   * - slice-r12
     - slice, final
     - every stage again on a new machine; routing stage with its repair (-26.6 to +0.8 on the global routes), routed with no marker, threshold swaps (90 to SLVT), final database, GDS, views, hand-off views, sign-off ``slice-final-r12``
     - -42.1 before the swaps, +9.5 after (extraction); passes (sign-off, SS)
     - not read
     - -16.7 (extraction); -16.6 (sign-off, FF, 13 endpoints)
     - 0 after 4 extra rounds
     - deck clean on 56 of 280 windows, LVS clean, routing check passed
     - 46.2% (plan reading), SLVT 2.3%
     - slice-r12
   * - top-p9
     - top, both
     - synthesis with the mended APB slave, placement on the tree-stage views of slice-r12, and the tree on its routed views; not routed
     - 0.0 after placement and after the tree (placement estimates)
     - 0.0
     - -32.4 (base) and -7.4 (final) after the tree
     - not run
     - not run
     - 9.9% and 9.8% (plan reading, placement)
     - slice-r12
   * - top-r10
     - top, base
     - routing stage from the tree of ``top-p9`` at commit ``7dcda9c`` (mended APB slave, slices of ``slice-r12``), final stage and GDS; sign-off ``top-base-r10`` without DRC and the function checks; flat timing
     - -69.9 before repair, -12.9 after (global route), -44.7 (flow extraction and sign-off), -88.9 (flat)
     - -6,052.7 before repair (global route)
     - -23.0 before repair, -24.3 after (global route; RSZ-0064), -31.2 (flow extraction), -32.3 at FF (sign-off), -42.7 at FF (flat)
     - 0
     - 0 markers after the sixth pass (14,500 s into the stage); sign-off routing and LVS pass; DRC not run
     - SLVT 3.7% (``make check-routed``)
     - top-r10
   * - top-r10
     - top, final
     - routing stage from the tree of ``top-p9`` at commit ``7dcda9c``, final stage and GDS; sign-off ``top-final-r10`` without DRC and the function checks; flat timing
     - -78.0 before repair, -7.9 after (global route), -41.1 (flow extraction and sign-off), -84.9 (flat)
     - -10,418.0 before repair (global route)
     - -12.0 before repair, -5.8 after (global route), -7.2 (flow extraction), -7.2 at FF (sign-off), -15.0 at FF (flat)
     - 0
     - 0 markers after the seventh pass (14,776 s); sign-off routing and LVS pass; DRC not run
     - SLVT 4.0% (``make check-routed``)
     - top-r10
   * - top-p10
     - top, both
     - synthesis at commit ``b534e00`` (APB slave launching once per transfer), placement on the tree-stage views of slice-r12 and trees on its routed views, at 14 threads; first trees, then trees with the chain's goal 110 ps later; routing stopped at global route on the first trees of both and on the second tree of the base top
     - global route: -135.3 (base) and -116.8 (final) on the first trees; -143.5 (base, left unrepaired by the stage) and -85.8 (final) on the second
     - -27,000.8 and -10,720.8; -46,675.1 and -6,551.8 (global route)
     - -63.4 and -15.2; -44.7 and -38.7 (global route)
     - 0
     - not run
     - 11.2% (plan reading, tree)
     - top-p10
   * - top-r11
     - top, final
     - routing stage from the second tree of ``top-p10`` (flow of commit ``850fa65``), final stage and GDS at 14 threads; sign-off ``top-final-r11`` (every check but DRC); DRC run ``top-final-r11-drc`` stopped unfinished; flat timing
     - -85.8 before repair, 0.0 after (global route), -51.8 (flow extraction and sign-off), -104.8 (flat)
     - -6,551.8 before repair (global route), -1,341.8 (flow extraction)
     - -38.7 before repair, -41.0 after (global route), -39.7 (flow extraction), -39.3 at FF (sign-off), -20.8 at FF (flat)
     - 0
     - 0 markers after the sixth pass (9,088 s into the stage); sign-off routing and LVS pass
     - SLVT 3.8% (``make check-routed``)
     - top-r11
   * - top-r12
     - top, final
     - threshold swaps on the routed database of ``top-r11`` (flow of commit ``5418617``), final stage and GDS at 14 threads; sign-off ``top-final-r12`` (every check but DRC) and ``top-final-r12-drc``; flat timing
     - -51.8 before the swaps, +5.0 after (flow extraction), +5.5 (sign-off), -86.4 (flat)
     - -1,341.8 before the swaps (flow extraction)
     - -39.7 (flow extraction, unchanged by the swaps), -39.2 at FF (sign-off), -20.8 at FF (flat)
     - 0
     - 0 markers (``top-r11``); sign-off routing, LVS and DRC (532 windows) pass
     - SLVT 6.2% (``make check-routed``)
     - top-r12
   * - top-r12
     - top, base
     - routing stage from the second tree of ``top-p10``, left unrepaired beyond the 10% bar; threshold swaps, final stage and GDS at 14 threads; sign-off ``top-base-r12`` (every check but DRC); DRC run ``top-base-r12-drc`` unfinished; flat timing
     - -143.5 (global route), -133.8 before the swaps, -15.3 after (flow extraction), -15.4 (sign-off), -60.5 (flat)
     - -46,675.1 (global route), -46.3 after the swaps (flow extraction)
     - -44.7 (global route), -29.6 (flow extraction), -29.6 at FF (sign-off), -46.2 at FF (flat)
     - 0
     - 0 markers after the eighth pass (12,402 s into the stage); sign-off routing and LVS pass; DRC unfinished
     - SLVT 13.9% (``make check-routed``)
     - top-r12
   * - top-e13
     - top, final
     - functional ECO of the APB slave (``eco/apb_response.patch``, DR-30 and DR-31) on the final database of ``top-r12``, at commit ``a39dc60``: 33 cells added, 10 removed, 372 nets routed again around held wires at 14 threads, final stage and GDS; sign-off ``ecotop-final-r13`` (every check but DRC) and ``ecotop-final-r13-drc``
     - 0.0 (flow extraction, as before), +5.5 (sign-off)
     - 0.0 (flow extraction)
     - -39.7 (flow extraction, as before), -39.2 at FF (sign-off)
     - 0
     - 0 markers after the ECO's route; sign-off routing and LVS pass; DRC passes on the 532 windows that the deck samples (ecotop-final-r13-drc, 8,457 s at 6 jobs)
     - 34 cells added, 11 removed, none moved (sign-off's frozen check)
     - top-e13
   * - top-e13
     - top, base
     - the same ECO on the final database of the base top of ``top-r12``: 33 cells added, 10 removed, 381 nets routed again; sign-off ``ecotop-base-r13`` (every check but DRC) and ``ecotop-base-r13-drc``
     - -15.3 (flow extraction, as before), -15.5 (sign-off)
     - -46.3 (flow extraction)
     - -29.6 (flow extraction, as before), -29.6 at FF (sign-off)
     - 0
     - 0 markers after the ECO's route; sign-off routing and LVS pass; DRC passes on the 532 windows that the deck samples (ecotop-base-r13-drc, 7,056 s at 8 jobs)
     - 34 cells added, 11 removed, none moved (sign-off's frozen check)
     - top-e13

The slice outline is 197.1 x 120.96 um in ``slice-p1``, 197.1 x 134.46 um in ``slice-p2`` and 197.1 x 135.0 um from ``slice-p3`` on. ``slice-p5`` widened the reserved M6 bands from 28 to 29 tracks, because 28 tracks in every 5.4 um reserve 33.2% of the tracks, just under a third (flow check: 700 of 2,109); it now reserves 725 (34.4%). ``slice-p6`` is the base slice with its scan chains stitched after global placement. ``top-p1`` placed the top on the views of ``slice-p2``, ``top-p2`` and ``top-p3`` on those of ``slice-p4``, ``top-p4`` and ``top-p5`` on those of ``slice-p5``, and ``top-p6`` on those of ``slice-p6``. From ``top-p5`` on, the top's M7 strap pitch is 11.184 um, which divides the slice column pitch, and the top's chains are stitched. Synthesis counts for both values of ``SPLICE_POINTS`` are in the splice-points record.

Runs ``slice-c5`` on use SLVT clock buffers with balanced branches, ``slice-c6`` on repair hold in two rounds, and ``slice-r2`` is the routed result of ``slice-c6`` for both revisions, streamed to GDS and run through the full sign-off. ``top-p7`` placed the top on the views of the slice's clock-tree stage, ``top-c1`` built the top's tree on the views of the routed ``slice-r2``, and ``top-r1`` and ``top-r2`` routed it, before and after the abstract's pin bands were opened; neither reached detailed routing. ``slice-p8`` and ``slice-c7`` are the base slice with 0.45 um pins and their bands kept free of the neighbouring layers, taken through the clock tree only; the top's pin access test passed on their views. ``slice-c8a``, ``slice-c8b`` and ``slice-c8`` compare three ways of repeating the slice tree's long nets, and ``slice-c8`` the reserve on M5 and M6; ``slice-c9`` is the kept tree on pins as wide as their layer's wire. ``slice-r3`` and ``slice-r4`` are detailed routes that were stopped, ``slice-r5`` the routed result with its sign-off runs. ``top-p8``, ``top-c2`` and ``top-r3`` took the top of both revisions through placement, tree and global route on the views of ``slice-c9`` and ``slice-r5``.
