Slice clock tree, first attempts
================================

Runs ``slice-c1`` to ``slice-c4`` built the clock tree of the base slice on the placement of ``slice-p5`` with stitched chains. The flow takes the ten SRAM clock pins off the clock net before the tree is built and hangs them on the free-running register tree afterwards, so that the tree builder does not give them a tree of their own. None of these runs closed, and the tree is the main open item of the slice.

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
