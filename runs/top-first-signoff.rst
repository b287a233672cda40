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

Placement trial (top-p10)
-------------------------

The base top was placed with those changes and a global density of 0.40 (was 0.50) with one site of padding on each side of every cell. The timing-driven pass raised the density to 0.428; 12,441 buffers were placed; the centre bins of the spine fell from 50 to 61% to 40 to 56% of cell area, with WNS 0.0 ps at placement and 45 tie cells in the netlist. The trial's tree stage was stopped by the machine's shutdown. These settings are in the flow from commit ``d2a414c``.

ECO stage trials on the slice (slice-e1)
----------------------------------------

The ECO stage (``flow/eco.tcl``) was rebuilt: it extracts the routed database, reads the SPEF for each corner and estimates only the nets that it changes, upsizes the drivers of clock nets whose slowest load has over 62 ps of slew at SS (in two rounds, reading the SPEF again after each), repairs design rules, setup with a 10 ps margin and hold, legalizes (without a bound where the bounded pass fails, DPL-0036 on the final revision), and routes again in full. On the base slice of ``slice-r6`` (setup -38.4 ps, hold -0.4 ps) it upsized 8 clock drivers, added 99 slew and 123 hold buffers and read +10.0 ps setup and +5.0 ps hold before routing; the global-route estimate then read -16.0 ps and -2.0 ps. The detailed route of that trial, and a first trial on the final revision (51 clock drivers upsized before the SPEF re-read existed), were stopped by the machine's shutdown; an earlier try had run out of memory beside two sign-off runs. The stage is not in the chain (``FINAL_SOURCE`` stays at the routed database) until a routed result shows it gains.
