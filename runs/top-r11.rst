Final top routed on the APB slave that launches once per transfer (top-r11)
==========================================================================

The final top was taken from its tree of ``top-p10`` (RTL of commit ``b534e00``, chain goal 110 ps later, flow of commit ``850fa65``) through the routing stage, the final stage and GDS at 14 threads, alone on the machine for most of its detailed routing. The base top was not routed (``runs/top-p10.rst``).

.. list-table:: Flow figures of the final top (setup at SS, hold at the worse of SS and FF, ps)
   :header-rows: 1

   * - Reading
     - ``top-r11`` final
     - ``top-r10`` final
   * - global route, before repair
     - -85.8 and -38.7 (TNS -6,551.8)
     - -78.0 and -12.0 (TNS -10,418.0)
   * - slew and capacitance repair
     - -62.3 and -38.7
     - -105.8 and -12.0
   * - setup and hold repair
     - +0.1 and -38.7 (hold repair stopped at its setup margin)
     - -8.3 and -5.7
   * - legalized, then threshold swaps
     - 0.0 and -41.0
     - -7.9 and -5.8
   * - detailed route
     - 11,919, 2,241, then 61, 13, 5 and 0 markers after passes 0 to 6 (9,088 s into the stage, 14 threads)
     - 0 markers after the seventh pass (14,776 s, 7 threads)
   * - flow extraction (final stage)
     - -51.8 (TNS -1,341.8) and -39.7 (TNS -912.3)
     - -41.1 and -7.2
   * - ``make check-routed``
     - all flow checks passed; SLVT 3.8% (1,323 of 35,082 cells); 3,776 scan flops in 12 chains, at most 315 a chain
     - SLVT 4.0%

Against ``top-r10``, the later slices did not pay on the routed final top. The broadcast data's setup miss moved from -41.1 ps over 130 endpoints to -51.8 ps over 101 endpoints: the global-route estimate that the repair met lost 52 ps through detailed routing and extraction, against 33 ps in ``top-r10``. The egress inputs' hold miss at FF grew from -7.2 ps (scan links) to -39.7 ps (``eg3_req_valid`` into ``u_slice3``). The input budgets count from the top's mean register clock, so an input's hold at a slice gets worse by as much as the slice's clock moves later, and the routing stage's hold repair could not add delay there within its setup margin.

Own checks on the routed final top
----------------------------------

- ``make check-routed``: all flow checks pass (figures above).
- ``make scan-shift``: all 12 chains shift, and the test fails on a broken chain.
- ``make scan-inputs`` and ``make scan-outputs``: both proofs pass and fail on their faulty copies. ``make slice-views``, which runs ahead of them, now passes on all three corners of both slices' views (the pairing accepts input capacitances between the rise and fall bounds of the loads).

Sign-off
--------

Two runs on the final top: ``top-final-r11``, every check but DRC, and ``top-final-r11-drc``, DRC alone, side by side.

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-final-r10`` (commit ``7dcda9c``)
     - ``top-final-r11``
   * - setup at SS
     - -41.1 ps, 130 endpoints
     - -51.8 ps, 101 endpoints, 1.342 ns in all (``bc_east_data[125]`` into ``u_slice7``: 594 ps from the register's output to the slice pin)
   * - hold
     - -7.2 ps at FF, 12 endpoints (scan links)
     - -39.3 ps at FF (105 endpoints), -24.3 ps at TT (6), -12.3 ps at SS (2), egress ``req_valid`` inputs into the slices, in both modes
   * - slew at SS
     - 543 pins, worst 0.274 ns
     - 612 pins, worst 0.265 ns (``place40405/A``)
   * - crossings
     - fails: one first stage fed both APB reset synchronizers
     - the structure passes; the check fails only because its pending row no longer fails, and the row is removed
   * - lock, size, design, structure, equiv, rtl, bench, coverage, gatesim, mutants, grid, parasitics, corners, macros, placement, LVS, power
     - passed in a first run stopped for memory, or in the second
     - pass
