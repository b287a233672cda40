Slice clock tree
================

Runs ``slice-c1`` to ``slice-c4`` built the clock tree of the base slice on the placement of ``slice-p5`` with stitched chains. The flow takes the ten SRAM clock pins off the clock net before the tree is built and hangs them on the free-running register tree afterwards, so that the tree builder does not give them a tree of their own. None of these runs closed. Runs ``slice-c5`` and ``slice-c6`` then rebuilt the tree in SLVT, balanced its branches and leaves with delay chains, and gave each SRAM a driver of its own (last section).

SRAM clock point
----------------

The SRAMs need 50 ps of hold on every input at both corners. ``slice-c1`` hung them three levels above their nearest leaf, meant to clock them ahead of the registers that feed them. Three levels reached the root net, whose wire put the SRAM clocks 400 ps apart at FF, and both directions then failed hold::

   401.6  493.3 ^ u_replica.g_bank[0].g_word[0].u_sram.u_macro/clk (fakeram_256x128)
   -193.8   slack (VIOLATED)      bc_data_q[99] -> wd_in[99], FF
   -207.2   slack (VIOLATED)      rd_out[124] -> u_egress.descriptor_s2[28], SS

Hold repair inserted 4,600 buffers and detailed placement failed (DPL-0036). An earlier try picked its leaf among all clock buffers and put three SRAMs on gated branches, which would change the function; the leaf is now taken only from branches that trace back to ``clk`` without a clock gate. From ``slice-c3`` the SRAMs take their nearest free-running leaf. Hold repair then stopped at its limit of 615 buffers, and 437 cells found no legal site beside the SRAM pins::

   [INFO RSZ-0046] Found 2227 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 615 hold buffers.
   [ERROR DPL-0036] Detailed placement failed.

Gated branches
--------------

``slice-c4`` left hold repair out, to carry the slice on to routing and a full sign-off run. Its tree shows why hold is so far off::

   [INFO CTS-0011]  Clock net "clk" for macros has 14 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 83 sinks.
   [INFO CTS-0010]  Clock net "u_egress.gclk_s4" has 935 sinks.

   171.6   598.9 latency      (SRAM clock pin, compare_mismatch[30] register)
           427.3 skew

The tree builder treats the 14 clock gates as macro sinks and builds them a tree apart from the free-running registers, and each gated branch then gets a deep tree of its own behind its gate. The free-running registers and the SRAMs are clocked at 170 to 300 ps, the gated registers at up to 600 ps. The 5% port-register window and hold at the SRAM pins both need these balanced.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM clock
     - Hold repair
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Result
   * - slice-c1
     - root net
     - 4,600 buffers
     - not reached
     - -207 (before repair)
     - DPL-0036
   * - slice-c3
     - nearest free leaf
     - 615 (limit)
     - not reached
     - not reached
     - DPL-0036, 437 cells
   * - slice-c4
     - nearest free leaf
     - off
     - -93.3
     - -124.6 (TNS -55,642)
     - saved, routed for the first full sign-off run

The worst setup path of ``slice-c4`` runs from ``rst_n`` to the enable of a clock gate, whose clock arrives early. The next step is a tree that balances the gated branches against the free-running ones: clock gates on the register tree, with the gated registers' arrival matched, and hold repair with room beside the SRAM pins.

Balanced tree
-------------

The first full sign-off run (``slice-r1``) read a clock slew of 332 ps and 380 ps at the SRAM clock pins, where a 25 fF memory pin had been added to a leaf that already drove 24 registers. Its branch arrivals, read at SS on placement parasitics with rising edges only, were not as far apart as the latency report suggested: the gated branches' means lay between 478 and 580 ps, but the free-running registers spread from 318 to 593 ps, the late ones on the leaves that also drove SRAMs.

``slice-c5`` changed four things. The tree buffers are SLVT (``BUFx4``, ``BUFx6f``, ``BUFx8``, root ``BUFx12f``), which shortened the tree as built to a mean of 337 to 353 ps in every branch. A delay chain of ``BUFx2`` SLVT cells (about 20 ps each at SS) goes ahead of each branch whose mean lies more than half a cell before the goal, and then ahead of each leaf buffer whose registers do, the goal being the 90th percentile of the leaf means weighted by register count. Each SRAM gets its own ``BUFx8`` beside its clock pin, fed from the free-running net whose arrival comes closest to 30 ps before the goal. Only the slice's one register on the root net had to wait 196 ps for the rest.

.. code-block:: text

   clock: branch balance inserted 19 delay buffers
   clock: leaf round 1, goal 362.4 ps, 84 of 250 groups delayed
   clock: leaf balance inserted 128 delay buffers
   branch u_egress.u_gate_s3.u_icg   registers 1124  mean 361.2  min 351.2  max 375.1 ps
   branch free_1                     registers   48  mean 387.5  min 372.5  max 393.1 ps
   memory u_replica.g_bank\[0\].g_word\[0\].u_sram.u_macro/clk  332.8 ps

Hold repair then found 1,312 endpoints and fixed them all before legalization, but 396 of its cells found no site within 50 by 10 um (DPL-0036). All of them lay in the lowest 10 um of the slice, west of x = 120 um, where the slice's 600 inner-edge inputs enter and their capture registers sit. The inputs' hold time counts from the mean register arrival with a minimum input delay of 0, so each input needs a few tens of ps of delay.

``slice-c6`` lets hold repair use the kit's delay cells (``HB1xp67`` to ``HB4xp67``, barred for synthesis), legalizes within 60 by 30 um, and repairs setup and hold a second time after legalization:

.. list-table::
   :header-rows: 1

   * - Step (slice-c6, base)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - balanced tree, before repair
     - not read (14 endpoints)
     - -67.1 (1,312 endpoints)
   * - first repair, legalized
     - -24.0
     - -24.2
   * - second repair, legalized
     - -4.4
     - -1.3

The final revision's tree came out of the same stage at -1.0 ps setup and -3.8 ps hold, with branch means between 369 and 398 ps. These figures are on placement parasitics; the routed figures are in the run table.

Routed
------

Routing (``slice-r2``) undid most of that balance on one branch only. Read on the extracted parasitics of the routed base slice, every branch's mean lies between 341 and 378 ps at SS except the broadcast capture branch behind ``u_bc_gate``, whose mean moved from 360 to 416 ps and whose latest register from 403 to 499 ps. Its level-1 net is driven by one ``BUFx8`` and reaches twelve leaves and delay chains across 85 by 85 um:

.. code-block:: text

   Net clknet_1_0_0_bc_clk
    Wire capacitance: 63.9
    Number of loads: 12
   149.1   48.5  182.2 ^ u_bc_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
   315.0  104.0  402.5 ^ clkbal_3123263/A (BUFx2_ASAP7_75t_SL)
                 -125.3   slack (VIOLATED)     bc_data[209] -> bc_data_q[209], hold, SS

The placement estimate put 40 ps less on that wire. The broadcast capture registers (564 of them) are spread over half the slice, next to the SRAM inputs that they feed, and the tree builder gives their branch one long net below the gate. The next tree must repeat that net (a buffer distance for the tree builder, or a split of the branch by region) and be judged on extracted parasitics before routing is repeated.

Long clock nets and the routing reserve
---------------------------------------

Three trees were built on the base slice placed with the 0.45 um pins (``slice-p8``) and each was routed globally with the reserve then in use (30% on every layer) in the tree stage's own session. Figures are the slow corner on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Broadcast capture branch, mean / latest (ps)
     - Other branches' latest (ps)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - slice-c8a
     - tree builder, then its clock-net repair at 80 um (8 buffers on 5 nets)
     - 498.3 / 687.2
     - up to 717.6 (free-running)
     - -657.0
     - -243.9
   * - slice-c8b
     - tree builder with a buffer distance of 60 um
     - 459.9 / 607.1
     - up to 747.3 (free-running)
     - -734.8
     - -261.8
   * - slice-c8
     - tree builder, then each net whose loads span more than 100 um split into groups of that span behind a ``BUFx8`` (7 nets, 14 buffers)
     - 417.9 / 547.0
     - up to 750.9 (free-running)
     - -963.1
     - -227.2

The split tree gave the broadcast capture branch the lowest mean and latest arrival, and it is the one kept (``flow/lib/clock.tcl``, ``clock_split_long_nets``). Its setup figure was the worst of the three, on a path from a ``read_bank`` register (its split buffer drives 100 fF to loads spread over the slice) through a 125 um data net. These global-route figures are not steady between sessions: the ``slice-c8a`` database, routed globally again in a session of its own, read -357.4 ps of setup and a latest broadcast capture register of 504.3 ps.

The data net showed the larger fault. Its two pins lie 125 um apart at the same height across the memory rows; the placement estimate gave it 21.6 fF, and the global route 76.6 fF, a route of about 440 um, with a slew of 1,475 ps at its load. Over the memories only M5 and M6 are open, a third of M6 is held for the top's bands, and the 30% reserve took a further share of both. The same ``slice-c8`` tree routed globally with 30% on M2 to M4 and 10% on M5 and M6:

.. list-table::
   :header-rows: 1

   * - Reserve (slice-c8, base, global route)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Slew and capacitance violations
     - That net's route (um)
     - Total wire (um)
   * - 30% on every layer
     - -498.7
     - not read
     - -140.0
     - 771
     - about 440 (from 76.6 fF)
     - not read
   * - 30% on M2 to M4, 10% on M5 and M6
     - -50.9
     - -425.4
     - -8.2
     - 325
     - 137.9 (125.4 on M6)
     - 476,750

The routing stage now uses the second reserve. A repair on global-route parasitics was also tried on that tree at the first reserve: ``repair_design`` added 541 buffers on 351 nets, legalizing them moved cells by up to 60 um, and the incremental global route that follows had not ended after ten minutes; in a second try on one thread the repair itself had not ended after 14 minutes. It is not in the flow.
