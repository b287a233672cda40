The ECO routed on the routing stage's guides (slice-e12)
=========================================================

Commit ``3ffb2ec`` changed the ECO stage's routing once more, and ``50612af`` its legalization. After the repair and the locked legalization, the touched nets lose their wires and are routed globally around the kept ones, which gives them new guides, while every other net keeps the guide of the routing stage. Then every signal wire is removed, and the detailed router routes the whole block on those guides. No kept wire is left to land off a new access point (the DRT-1231 stops of ``slice-e8`` to ``slice-e10``), and the untouched nets, the clock nets among them, follow their old routes (the hold loss of ``slice-e11``). A scratch trial on the routed final slice showed first that the global router keeps the guides of the nets that hold a wire and gives new ones to the nets without. Upsized clock drivers are now held where they stand while their row neighbours within 4 um make room, since ``slice-e11`` had moved one 6.2 um and its net had been routed anew along a pair channel.

The run started from the routed final slice of ``slice-r11``, as ``slice-e9`` to ``slice-e11`` did, on 7 threads.

- The first attempt stopped at its placement check (DPL-0033): six of the eleven held drivers overlapped row-end tap cells. The stage now slides such a driver off the tap by whole sites before holding it, and falls back to free legalization if the check still fails.
- The second attempt was killed by the kernel's out-of-memory handler in the detailed route's second pass, with a top's detailed route, a scratch global route, flat timing and a sign-off run beside it on the 47 GiB machine. Two detailed routes of this size (about 19 GB and 13 GB at their peaks) leave room for little else.
- The third attempt ran to its end.

The repair was that of ``slice-e10`` and ``slice-e11`` (16 clock drivers upsized, +19.0 ps and +5.0 ps after legalizing). The eleven drivers held in place moved 0.54 um at most; 504 instances changed and 624 nets were touched. Their global route took 59 s. The detailed route left 25,012, 6,276, 5,585, 256, 24, 6, 3, 3 and 0 markers after passes 0 to 8 and took 5,537 s of the stage, against 7,638 s for ``slice-e11``.

.. list-table:: Final slice, flow timer (setup at SS, hold at the worse corner, ps)
   :header-rows: 1

   * - Reading
     - Setup
     - Hold
     - Slew and capacitance violations
   * - routed input, ``slice-r11`` (extraction)
     - -49.5
     - -16.2
     - 560
   * - after repair and legalization
     - +19.0
     - +5.0
     - 19
   * - after the global route of the touched nets
     - -156.3
     - -32.5
     - 248
   * - after the detailed route (extraction)
     - -115.3
     - -29.0
     - 373
   * - ``slice-e11`` after its detailed route, for comparison
     - -25.0
     - -52.3
     - 436

The route on kept guides gave the fewest slew and capacitance violations of the three ECO forms and lost 23 ps less hold than ``slice-e11``, but setup fell to -115.3 ps. The worst setup paths are broadcast inputs through the hold buffers that the repair added (``bc_data[147]``: the new ``hold26469``, an HB4xp67, drives 15.4 fF at 360 ps of slew and takes 237 ps). The repair sized those nets on placement estimates, and their guides came from a global route around the kept wires, which read -156.3 ps before the detailed route. The worst hold path is the one of ``slice-e11`` (``scan_in[8]`` into ``bc_data_q[380]``, -29.0 ps against -52.3 ps). Holding the upsized broadcast-clock drivers kept their nets on their old guides, but the leaves they drive still read up to 167.5 ps of input slew at SS (``clkbuf_leaf_7_bc_clk``), so the split nets' wire, not their drivers, sets those edges.

The swap stage of the same commit, run on this database in a folder of its own (one thread, not on the path), read -117.0 ps and -27.0 ps on its extraction and swapped 94 cells to SLVT, for +2.7 ps of setup; hold stayed at -27.0 ps. Against the swaps on the routed input (``slice-s2``: +11.3 ps of setup and -10.4 ps of hold at sign-off), this trades 17 ps of hold for fewer slew violations, and no sign-off run was made on it.

The final slice's database stays the swap stage on the routed database (``slice-s2``). Across the three forms, the ECO's repair on placement estimates is what fails after routing: the hold buffers at the broadcast inputs and the upsized clock drivers are sized before their nets have wire. A second round on the extracted parasitics of this result, which would size those nets on routed wire, was not run (each round is a detailed route of about 1.5 h).
