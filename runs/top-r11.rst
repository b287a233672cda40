Final top routed on the APB slave that launches once per transfer (top-r11)
===========================================================================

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

Two runs on the final top, side by side: ``top-final-r11``, every check but DRC, and ``top-final-r11-drc``, DRC alone at 6 jobs. The DRC run had worked through about 100 of the 532 sampled windows after 55 minutes, beside the other run, the flat timing and CI, and was stopped with the session: it gave no result, and DRC has not run to a result on this top.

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
   * - clock slew at TT
     - 73.7 ps, 27 of 3,788 pins
     - 94.5 ps, 58 of 3,789 pins (``center_init_done[1]``)
   * - IR drop
     - 1.91% (VDD), with each slice's power from its own run
     - 0.49% (VDD) and 0.46% (VSS), without the slices' own power: the final stage streamed the slice GDS again, and no slice run has judged that file
   * - levels
     - open: the final slice's own sign-off does not pass
     - open: that, and no run of the slice's own has judged its GDS
   * - lock, size, design, structure, equiv, rtl, bench, coverage, gatesim, mutants, grid, parasitics, corners, macros, placement, routing, LVS, power, SDC, constrained, exceptions, goals
     - passed in a first run stopped for memory, or in the second; goals erred
     - pass (power 5.38 mW for the top's own cells)

Verdict of ``top-final-r11``: SIGNOFF FAIL, 23 checks passed; failed crossings (the removed row); open slack, clocks, electrical and levels; DRC not in this run.

Flat timing (``make VARIANT=final flat-timing``, both levels flat with each copy's parasitics; excerpt in ``runs/reports/top-r11-final-flat.txt``):

.. code-block:: text

   session    setup WNS  setup TNS failing hold WNS   hold TNS failing top mean slice mean top offset spread
   func-ss       -104.8   -55111.8    1133      9.8        0.0       0    940.2      990.5      -85.8   40.4
   func-ff            -          -       -    -20.8     -285.4      48    615.8      653.8      -61.5   44.5

The worst setup paths are broadcast data from ``bc_west_data`` registers into the capture registers of ``u_slice4`` and ``u_slice0``, the worst hold paths the egress ``req_valid`` inputs into ``u_slice3``, ``u_slice7`` and ``u_slice6``. 1,609 top registers lie more than 50 ps from the slices' mean at SS, all of them early, since the chain now sets the slices about 50 ps after the top's registers; ``top-r10`` final had 32.

The hand-off views were written (``make handoff``), and the band check passes on their abstract and fails on a copy with a band closed (``make reserved-bands reserved-bands-fault``). Not run: the outline and pin check, which needs the base top of the same RTL, not routed.
