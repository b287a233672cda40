First sign-off of the routed tops
=================================

First sign-off read (top-r5)
----------------------------

The full ``signoff run signoff/rwe_top.toml -D variant=... --record -j 3`` was run on the routed GDS of ``top-r5`` for both revisions, from the flow of commit ``36dc5d8``, which gave the top's run a typical view of the slice (a first try had stopped every timing check with "a macro's lib has no entry for TT"), budgeted the APB scan chain on ``pclk`` and allowed the word-address and protection inputs of the APB slave that are not decoded (``apb_paddr[1:0]``, ``apb_pprot``). The machine was shut down before the runs ended; the checks that had reported by then read:

.. list-table::
   :header-rows: 1

   * - Checks
     - Base
     - Final
   * - lock, size, structure, design, equiv, bench, rtl, coverage, crossings, gatesim, placement, grid, macros, parasitics, corners, power, exceptions, constrained, sdc
     - pass
     - pass
   * - ir
     - pass (2%)
     - not reported
   * - slack
     - setup -0.101 ns at SS (423 endpoints, ``stage_word`` to ``response_data``); hold -0.028 ns at FF (179 endpoints, ``bc_west_data`` to ``bc_east_data`` in shift mode)
     - setup -0.091 ns (453 endpoints, ``bc_east_data`` into the slices' ``bc_data``); hold -0.018 ns at FF (104 endpoints); output hold -0.018 ns at ``scan_out[171]`` in shift mode
   * - electrical slew
     - 1,092 pins over 150 ps at SS, worst 1.086 ns at ``u_slice3/cfg_shard_id[1]``
     - 914 pins, worst 1.351 ns at ``u_slice7/cfg_shard_id[2]``
   * - clocks slew
     - 271 ps against 60 ps at TT at ``u_sequencer.written[3]`` (38 of 3,786 clock pins)
     - 300 ps at ``u_sequencer.written[7]`` (93 pins)
   * - routing, lvs
     - 5 shorts and the router's 35 markers; LVS 3 shorts
     - 1 short and 7 markers; LVS 1 short
   * - drc, mutants, levels
     - not reported
     - not reported

Every failure that reported is in ``signoff/pending`` with its figure. The causes, read from the reports and the routed database:

- Slew on the slices' ``cfg_shard_id`` pins, the reset synchronizers' set and reset pins and the clock gates' test enables: synthesis leaves one tie cell for many constant loads, and in the top those loads lie up to the length of the spine apart. ``repair_tie_fanout -separation 1`` in the floorplan stage now gives each load a tie of its own (24 TIELO and 33 TIEHI in the trial below); they are then left unplaced, since ties placed at the origin stopped the power grid stage (PSM-0069).
- Clock slew at ``u_sequencer.written[3]``: the leaf ``clknet_3_4_1_clk_regs`` was driven by a ``BUFx8`` at x = 606 um and served registers at x = 432 to 443 um. The top's tree now splits a net whose loads span more than 100 um into groups behind ``BUFx8`` buffers of their own, as the slice's does.
- Routing markers and shorts: the centre of the spine, where the staging and broadcast logic sits, filled 50 to 61% of its 20 x 10 um bins with cells after the tree and hold repair, and every marker lies there.
- Output hold at ``scan_out[171]`` in shift mode: the shift constraints budgeted every scan port against ``clk``'s mean register arrival, and the APB chain's output is launched on ``pclk``, whose tree is shorter. The budgets per chain clock now live in ``constraints/rwe_top.scan.sdc``, which both modes read.

Placement trial (top-tie1)
--------------------------

The base top was placed with those changes and a global density of 0.40 (was 0.50) with one site of padding on each side of every cell. The timing-driven pass raised the density to 0.428; 12,441 buffers were placed; the centre bins of the spine fell from 50 to 61% to 40 to 56% of cell area, with WNS 0.0 ps at placement and 45 tie cells in the netlist. The trial's tree stage was stopped by the machine's shutdown. These settings are in the flow from commit ``d2a414c``.

ECO stage trials on the slice (slice-e1)
----------------------------------------

The ECO stage (``flow/eco.tcl``) was rebuilt: it extracts the routed database, reads the SPEF for each corner and estimates only the nets that it changes, upsizes the drivers of clock nets whose slowest load has over 62 ps of slew at SS (in two rounds, reading the SPEF again after each), repairs design rules, setup with a 10 ps margin and hold, legalizes (without a bound where the bounded pass fails, DPL-0036 on the final revision), and routes again in full. On the base slice of ``slice-r6`` (setup -38.4 ps, hold -0.4 ps) it upsized 8 clock drivers, added 99 slew and 123 hold buffers and read +10.0 ps setup and +5.0 ps hold before routing; the global-route estimate then read -16.0 ps and -2.0 ps. The detailed route of that trial, and a first trial on the final revision (51 clock drivers upsized before the SPEF re-read existed), were stopped by the machine's shutdown; an earlier try had run out of memory beside two sign-off runs. The stage is not in the chain (``FINAL_SOURCE`` stays at the routed database) until a routed result shows it gains.

Every stage again (top-r6)
--------------------------

The development machine was replaced, with an empty build folder, so every level and revision was built again from commit ``d2a414c`` (``make LEVEL=rwe_top VARIANT=base final`` and ``VARIANT=final``, side by side, 7 threads each). Both slices came out as in ``slice-r6``: the same global-route estimate (-39.1 ps on the base), the same router counts (final: 25,388, 6,143, 5,569, ... 0) and the same extracted timing (base -38.4 ps setup and -0.4 ps hold, final -511.0 and -111.3 ps), so the slices' sign-off figures of ``slice-r6`` stand for them. The top's stream then stopped, because it reads the slice's GDS, which only the slice's own ``final`` target made; the top's GDS now depends on it (commit ``5cc8045``).

The top, with one tie cell for each constant load, the long register-tree leaves split, density 0.40 and one site of padding (the trial ``top-p10``), read:

.. code-block:: text

   base   tree: wns max -5.1 tns max -17.2, worst slack min -18.4; blocks' registers at 865.8 ps, the top's at 887.8 ps (SS)
          global route: 145 s with extra rounds to remove overflow; estimate setup -95.8 ps, hold -43.7 ps
          [INFO DRT-0199]   Number of violations = 13437, 3710, 2753, 540, 273, 163, 75, 16, 16, 0   (6,779 s)
          extracted: wns max -134.4 tns max -10386.1, worst slack min -50.7 tns min -3307.7
   final  tree: wns max -76.5 tns max -307.9, worst slack min 5.0; blocks' registers at 817.7 ps, the top's at 834.2 ps
          global route: 353 s with extra rounds; estimate setup -175.8 ps, hold -50.2 ps
          [INFO DRT-0199]   Number of violations = 14023, 3533, 2702, 442, 214, 76, 29, 29, 0   (7,637 s)
          extracted: wns max -156.8 tns max -16866.2, worst slack min -36.1 tns min -746.5

Both tops routed with no marker, where ``top-r5`` left 35 and 7 in the centre of the channel, and the final top's LVS shorts are gone. Timing went the other way. In ``top-r5`` the global router had ended without extra rounds and read -82.7 and -105.0 ps; here it needed them, and the clock nets of the top's register tree came out long: ``bc_west_data[257]`` is clocked at 838.7 ps on placement parasitics and at 1,018.6 ps on the global-route estimate (final), 185 ps after the top's mean. The base's worst routed path runs from ``center_gt_valid[0]`` to the enable of the clock gate ``u_broadcast_center.u_stage_gate`` (-134.4 ps): the launching register hangs behind a split buffer at 951 ps, while the gate's own clock comes from higher up the tree, and the data crosses four placement buffers (300 ps) to reach it, since the spread placement put the centre's control registers further from the gates they enable. The final's worst paths are the broadcast data into the slices, where the final slice's view asks for up to 383 ps of setup at ``bc_data`` (its own late capture branch, ``slice-r6``).

Own checks on the routed base top: ``make LEVEL=rwe_top VARIANT=base SCAN_STAGE=6_final scan-shift`` passed all 12 chains and failed, as it must, on a cut chain 171; ``make LEVEL=rwe_top VARIANT=base check-routed`` passed (SLVT share 3.3%, 994 of 30,380 cells; channels at most 4.212 um; 12 chains of at most 315 flops). Flat timing first stopped in every session on the scan budgets (Error 2201 at ``get_property ... is_buffer``: in the flat netlist a slice's scan output is driven by a hierarchical cell, which has no library cell); the chain sort now reads the driver's cell name (commit ``484b7e1``), which gives the same chains in the flow, and the flat runs read:

.. code-block:: text

   base   func-ss setup -156.7 ps (668 endpoints), hold -32.1 ps; func-ff hold -50.7 ps (358 endpoints)
          top mean 833.6 ps against the slices' 845.1 ps (SS), 537.8 against 563.1 ps (FF); 3 top registers over 50 ps at SS
          slice copies' means spread 33.4 ps (SS) and 54.7 ps (FF)
   final  func-ss setup -510.1 ps (1,855 endpoints), hold -110.5 ps (SS) and -107.5 ps (FF), inside the final slice

That change to the constraints made ``make`` rebuild the top's stages from the floorplan on; two such rebuilds were stopped in the routing stage, and their tree stages gave the same figures as above (base -5.1 and -18.4 ps, final -76.5 and +5.0 ps). The routed databases that were signed off are those of the runs above. Beside them, the first base sign-off run and the ECO trial on the base slice were killed by the kernel for want of memory (the sign-off's own process at 9.5 GB, the ECO at 13.7 GB) and the sign-off was started again; the ECO trial was not, and ``slice-e1`` still has no routed result.

Sign-off of top-r6
------------------

``signoff run signoff/rwe_top.toml -D variant=... --record`` on the routed GDS of ``top-r6``, from commit ``484b7e1`` (the base at ``-j 6``, the final at ``-j 4``). Neither run ended: the deck checks the top's GDS in 532 windows at about one a minute on each core, the final's had done 116 of them and the base's 114 when both runs were stopped for the session's end; the level check had not reported either, and ``runs/signoff.csv`` has no figures from these runs.

.. list-table::
   :header-rows: 1

   * - Checks
     - Base
     - Final
   * - lock, size, structure, design, equiv, rtl, crossings, placement, bench, gatesim, coverage, grid, macros, power, parasitics, corners, exceptions, constrained, mutants, sdc
     - pass
     - pass
   * - lvs
     - no short; fails only on the stale pending row
     - no short; fails only on the stale pending row
   * - routing
     - no marker; fails only on the stale pending rows
     - no marker; fails only on the stale pending rows
   * - slack
     - setup -0.134 ns at SS (260 endpoints, ``center_gt_valid[0]`` to the enable of ``u_broadcast_center.u_stage_gate``); hold -0.051 ns at FF (636 endpoints, scan shift paths between the broadcast registers)
     - setup -0.157 ns at SS (455 endpoints, ``bc_west_data[257]`` into ``u_slice0``); hold -0.036 ns at FF (97 endpoints); the output hold miss at ``scan_out[171]`` is gone
   * - electrical
     - slew: 166 pins over at SS, worst 0.995 ns at ``clone_1_u_apb_slave.u_request_gate.u_icg/ENA``; capacitance: 1 pin, 51.2 fF against 46.1 fF at ``_10443_/Y``
     - slew: 165 pins over at SS, worst 0.901 ns at the same enable
   * - clocks
     - slew 117.6 ps at TT at ``slice_rst_n[0]$_DFF_P_/CLK`` (50 of 3,786 pins)
     - slew 130.8 ps at TT at ``slice_rst_n[1]$_DFF_P_/CLK`` (48 pins)
   * - ir
     - pass: 0.40% on VDD, 0.34% on VSS
     - 3.47% on VSS against 2%, 24.3 mV at ``clkbuf_3_0_2_clk_regs`` (308.5, 141.5 um); VDD 0.46%
   * - drc, levels
     - not reported
     - not reported

Against ``top-r5``, the tie cells took the slew on the slices' ``cfg_shard_id`` pins away (1,092 pins over to 166, base), the split leaves cut the worst clock slew from 271 to 118 ps, and LVS and routing are clean; what is left of the slew is the APB side's enable nets, one driver of which is also over its capacitance limit. Setup and hold got worse, as the flow's extraction said. The final top's IR drop of 3.47% on VSS is local to one place: its VDD reads 0.46% and the base top's VSS 0.34%, and every VSS pin of the M1 rail at y = 141.48 um from x = 253.7 to 741.5 um reads over 10 mV (1,479 pins, from ``VSS.voltage.csv``), A count of the VSS special wiring in the routed databases (an OpenROAD probe of ``6_final.odb``) finds that rail joined to the straps by only two via stacks between x = 250 and 745 um, the same in both revisions: the grid leaves that row of the spine fed only near its ends, and the final top's register-tree buffers on it draw enough to show it. The grid in the spine needs straps or vias on that row. Every failure that reported is in ``signoff/pending`` with its figure.
