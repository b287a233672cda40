The ECO routed again in full (slice-e11)
=========================================

Commit ``b671b39`` changes the ECO stage's routing: after the repair and the locked legalization, every signal wire is removed, and the block is routed globally and in detail as in the routing stage (ten detailed passes), on 7 threads. Both slices started from the routed databases of ``slice-r11`` (final) and ``slice-r11b`` (base), as in ``slice-e9`` and ``slice-e10``. The change followed three runs in which routing only the touched nets around the kept wires stopped with DRT-1231 on the final slice, and a base-slice global route around the kept wires that took 5,024 s (``runs/slice-e9.rst``).

Final slice
-----------

The repair was the same as in ``slice-e10``: 16 clock drivers upsized, +19.0 ps of setup and +5.0 ps of hold after the locked legalization, 475 instances changed and 829 nets touched. The global route of all 37,623 signal nets took 187 s. The detailed route ran into no DRT-1231 and ended its eighth pass with no marker (24,207, 6,078, 5,443, 193, 7, 4, 4 and 0 markers, against 24,463, 6,185, 5,463, 258, 3, 2, 2 and 0 in the routing stage of ``slice-r11``). The stage took 7,638 s to its detailed route's end.

.. list-table:: Final slice, flow timer
   :header-rows: 1

   * - Reading
     - Setup (ps)
     - Hold (ps)
     - Slew and capacitance violations
   * - routed input (extraction)
     - -49.5
     - -16.2
     - 560
   * - after repair and legalization (extraction, placement estimates for changed nets)
     - +19.0
     - +5.0
     - 19
   * - after the new global route
     - -5.0
     - -65.3
     - 316
   * - after the detailed route (extraction)
     - -25.0
     - -52.3
     - 436

The new route gained setup and slew but lost 36 ps of hold, which the global route had already shown. The worst hold path (``bc_data_q[380]``, from ``scan_in[8]``, at FF) is captured on the broadcast-clock leaf ``clkbuf_leaf_8_bc_clk``, whose input net from ``clksplit_324732`` now reads 237 ps of slew and 79 ps of wire delay. The repair had upsized that driver twice (BUFx8 to BUFx12f at 99.1 ps of edge at SS, then to BUFx16f at 85.9 ps), so its net counted as touched, and the wider cell was legalized 6.2 um away (from (110.05, 29.70) to (107.46, 35.37) um). In the new route the net has 64.9 um of M3 and 66.3 um of M5, where the routed input had 0.9 um of M3 and 104.0 um of M5, for 219 um of wire against 196 um. Over the whole block the clock nets' wire per layer barely moved (M3 2,899 um against 2,768 um), so the loss sits on the few clock nets that were routed anew along the pair channels. The new hold buffers at the broadcast inputs drive routed wire of up to 496 ps of slew at SS (``hold26654``), since the repair sized their nets on placement estimates.

The swap stage was run on this database in a scratch folder, not on the path (see its figures below). The slice's final database stays the swap stage on the routed database of ``slice-r11`` (``slice-s2``), since the ECO's result misses hold by 52 ps against 10 ps there.

Base slice
----------

The locked legalization failed at 60 by 30 um (DPL-0036) and passed at 120 by 60 um; 1,059 instances changed and 1,795 nets were touched, with +12.6 ps and +5.0 ps read after legalizing. All 35,637 signal wires were removed. The global route then needed 50 extra rounds and 3,017 s (50 minutes), and ended with 277 overflowing edges (2 on M2, 41 on M3, 68 on M4, 118 on M5, 48 on M6) and 568,633 um of wire, against no overflow and 505,292 um for the same block in the routing stage (263 s). The timer read -1,760.6 ps of setup, -281.8 ps of hold and 1,057 slew and capacitance violations. The run was stopped before the detailed route.

Of the 187 congested global-route cells in its report, 58 lie between x = 100 and 120 um and 117 between x = 140 and 160 um, all within 30 um of the inner edge: the bottoms of the pair channels at the inner edge, where the broadcast inputs' hold and input buffers already sit and where the legalization put the repair's new cells. Repair on this placement cannot be routed; the base slice needs the placement work that the design review asks for (crossings over the east replica, the pair channels' fill, the word-3 capture registers).

Why routing only the touched nets stopped
-----------------------------------------

In the detailed router's source (FlexDR worker, ``initNet_term_helper``), a later pass takes a pin into a routing window when a wire of its net ends on the pin's shape inside the window, or has a via there, and keeps only those of the pin's access points that lie inside the window; with none, it stops with DRT-1231. The routing stage's wires always end on access points, so the stop needs a kept wire whose landing is not an access point that the ECO's router computed for that pin, on a pin that a window edge cuts.

``flow/pin_landings.py`` (a diagnostic that reports counts and decides nothing) lists the vias that land on a cell pin away from every access point that the database holds for that pin. It read:

- the routed final slice of ``slice-r11``: 126,962 landings on cell pins, all on stored access points;
- the same database after the ECO's repair and legalization and a new ``pin_access`` (a scratch run of ``flow/eco.tcl`` stopped before the wires were removed): 126,408 landings, one away from every access point, on the output of a cell that the repair had resized, whose net the ECO routes again. The pin access run found 275 unique instance patterns, against 280 on the unchanged block, but the database still held 6,938 access points, the routing stage's count, so it is not shown that ``pin_access`` wrote its new points back.

The check compares with the access points of every pattern of a master pin, since odb's bindings do not give an instance's own pattern, so it can miss a landing that lies on another pattern's point. Which kept landing stood off its pin's new access points in ``slice-e8`` to ``slice-e10`` therefore remains unknown; the smallest case that stops the router was not built.

Swaps on the ECO's final slice (scratch)
----------------------------------------

The swap stage of commit ``b671b39`` ran on the ECO's final slice in a folder of its own (``SWAP_SOURCE = 6_1_eco``, one thread), so that the build folder kept the swaps of ``slice-s2``. It read -24.8 ps and -51.7 ps on its extraction, swapped 51 cells to SLVT for +13.4 ps of setup and 4 back to RVT, which left hold at -51.7 ps. The threshold swaps do not reach a hold miss that sits in a clock net's wire.

What the runs point to
----------------------

These are readings of the runs above, not tried. On the final slice the full route held setup and slew but moved hold by the clock nets that were routed anew, so a full route after the repair would need to keep the clock nets' wires and place an upsized clock driver where its old wire still lands; with clock wires kept, the DRT-1231 condition above can still arise on clock pins. On the base slice no ECO can route while the repair's cells are legalized into the bottoms of the pair channels; that needs the placement work first.
