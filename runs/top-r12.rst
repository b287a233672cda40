Both tops on the present RTL, with threshold swaps on the routed database (top-r12)
===================================================================================

Both tops carry the RTL of commit ``b534e00`` (the APB slave that launches an access once per transfer) on the slices of ``slice-r12``. The final top is the routed database of ``top-r11``, now taken through the threshold swaps (``flow/swap.tcl``) before its final stage; the base top was routed from its second tree of ``top-p10`` (the chain goal 110 ps later) and taken through the same swaps. Every stage ran at 14 threads, with the flow of commit ``5418617`` (``FINAL_SOURCE_rwe_top`` is ``6_2_swap``).

Threshold swaps on the routed final top
---------------------------------------

The routed final top of ``top-r11`` missed setup at SS by 51.8 ps on the broadcast data into the slices, 594 ps of buffers and wire from a register to a slice pin. The swap stage replaces each RVT cell whose output lies on a failing setup path, and holds at least 10 ps of hold slack, by its SLVT twin, which has the same footprint and pins, so no wire changes. Stage log of ``make LEVEL=rwe_top VARIANT=final swap`` (flow extraction in a session of its own):

.. code-block:: text

   swap: routed, setup -51.8 ps, hold -39.7 ps
   swap: round 1 swapped 841 cells, setup 5.0 ps, hold -39.7 ps
   swap: 841 cells swapped to SLVT, setup 5.0 ps, hold -39.7 ps
   swap: 24 hold swaps undone, they cost setup

Worst hold was -39.7 ps before and after the swaps (the egress ``req_valid`` inputs into the slices, which the swaps did not touch). Two of the swapped cells are ``ICGx1`` clock gates, which the scan shift simulation had no model for in SLVT; it now writes the model for both thresholds. The final stage's extraction reads setup 0.0 ps (no failing endpoint) and hold -39.7 ps. ``make check-routed``: all flow checks pass, SLVT 6.2% (2,164 of 35,082 cells), 3,776 scan flops in 12 chains of at most 315. ``make scan-shift`` on the final database: all 12 chains shift, and the test fails on a broken chain. ``make handoff reserved-bands reserved-bands-fault``: the hand-off views were written, every band is open in the abstract, and the check fails on a copy with a band closed.

Sign-off of the swapped final top
---------------------------------

``top-final-r12`` ran every check but DRC at 4 jobs; DRC ran on its own (``top-final-r12-drc``). A first DRC run at 2 jobs and a second at 4, beside the base top's detailed routing, were stopped after 4 and 20 of the 532 sampled windows, since at that rate they would not have finished within the session; the third, at 10 jobs while the routing used few threads, passed in 5,858 s (excerpt ``runs/reports/top-r12-final-drc.txt``). The final slice's own sign-off was run again first (``slice-final-r12b``, on the slice GDS that the final stage of ``top-r11`` streamed again, the same database as ``slice-final-r12``): SIGNOFF OPEN, 26 checks passed, open slack, clocks and electrical, each under its pending row. With that run beside it, the top's level check links the slice and reads its verdict, and the IR check counts the slices' own power.

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-final-r11``
     - ``top-final-r12``
   * - setup at SS
     - -51.8 ps, 101 endpoints
     - +5.5 ps: passes
   * - hold
     - -39.3 ps at FF (105 endpoints), -24.3 ps at TT, -12.3 ps at SS
     - -39.2 ps at FF (108 endpoints), -24.5 ps at TT (7), -12.0 ps at SS (4); the egress ``req_valid`` inputs into the slices, in both modes, and at SS two scan links from ``bc_west_data`` into ``bc_center_data`` (-7.2 and -0.1 ps)
   * - slew
     - 612 pins at SS, worst 0.265 ns
     - 595 pins at SS, worst 0.265 ns (``place40405/A``)
   * - clock slew at TT
     - 94.5 ps, 58 of 3,789 pins
     - 94.5 ps, 58 of 3,789 pins
   * - IR drop
     - 0.49% (VDD), without the slices' own power
     - 1.91% (VDD) and 1.85% (VSS), with each slice's power from its own run (limit 2%)
   * - levels
     - open: no slice run had judged the slice GDS
     - open: the slice's own run says OPEN
   * - power
     - 5.38 mW, the top's own cells
     - 527.2 mW, slices included
   * - lock, size, design, structure, equiv, rtl, bench, coverage, gatesim, mutants, crossings, grid, parasitics, corners, macros, placement, routing, LVS, power, IR, SDC, constrained, exceptions, goals
     - crossings failed on a removed row; the rest passed
     - pass

Verdict of ``top-final-r12``: SIGNOFF FAIL, 24 checks passed; slack failed because the pending row of setup no longer fails (the row is removed), with hold open under its row; open clocks, electrical and levels; DRC passes in ``top-final-r12-drc`` (excerpts ``runs/reports/top-r12-final-signoff.txt``, ``runs/reports/top-r12-final-drc.txt``).

Flat timing of the swapped final top (``flow/flat_report.py --variant final --jobs 2``, the script of ``make flat-timing`` at two sessions at a time for memory):

.. code-block:: text

   session    setup WNS  setup TNS failing hold WNS   hold TNS failing top mean slice mean top offset spread
   func-ss        -86.4   -46296.6     952     -7.2       -7.4       2    940.0      990.5      -85.8   40.4
   func-ff            -          -       -    -20.8     -293.9      50    615.7      653.8      -61.5   44.5
   shift-ss       263.6        0.0       0     -7.2       -7.4       2    940.0      990.5      -85.8   40.4
   shift-ff           -          -       -     -9.9     -228.1      50    615.7      653.8      -61.5   44.5

Flat setup moved from -104.8 to -86.4 ps; its worst paths are now the egress ``req_fields`` inputs into the slices' request registers, which the top's sign-off times against the slice view's setup at the pin. Flat hold at SS reads -7.2 ps from ``bc_west_data[367]`` to the scan input of ``bc_center_data[375]``, a scan link inside the top, as in the top's sign-off at SS (-7.2 and -0.1 ps on two such links, beside the egress inputs). 1,609 top registers lie more than 50 ps from the slices' mean at SS, as in ``top-r11``.

Base top: routing and threshold swaps
-------------------------------------

The base top's routing stage started from its second tree of ``top-p10``. Its global-route estimate read -143.5 ps of setup and -44.7 ps of hold (TNS -46,675.1 ps), as in ``top-p10``, so the stage left its repair out (``flow/route.tcl``: beyond 10% of the period) and went to detailed routing unrepaired, beside the final top's sign-off runs and at times a slice's. Detailed routing left 11,742, 2,176, 1,784, 282, 116, 7, 2, 2 and 0 markers after passes 0 to 8, 12,402 s into the stage.

The swap stage then read the routed block on its own extraction and swapped 3,724 cells in one round; a second round found no cell left to swap, the failing paths' remaining RVT cells holding less than the 10 ps hold guard:

.. code-block:: text

   swap: routed, setup -133.8 ps, hold -29.6 ps
   swap: round 1 swapped 3724 cells, setup -15.3 ps, hold -29.6 ps
   swap: round 2 found no cell to swap
   swap: 3724 cells swapped to SLVT, setup -15.3 ps, hold -29.6 ps
   swap: 2 cells swapped back to RVT for hold, setup -15.3 ps, hold -29.6 ps

Worst hold was -29.6 ps before and after. The final stage's extraction reads setup -15.3 ps (TNS -46.3 ps) and hold -29.6 ps (TNS -2,290.9 ps). Detailed routing and extraction gained about 10 ps of setup and 15 ps of hold on the global-route estimate, where the final top of ``top-r11`` lost 52 ps after its repair.

The base top's final stage also made the base slice's GDS again, since the slice's final database was newer than its stream (the slice's final stage had run again in ``top-p10``); the stream's content changes with each writing, so the slice run ``slice-base-r12`` no longer judges the file that the base top streams.

Own checks on the routed base top: ``make check-routed`` passes every flow check, SLVT 13.9% (4,867 of 34,893 cells), 3,776 scan flops in 12 chains of at most 315; ``make scan-shift`` shifts all 12 chains and fails on a broken chain; ``make scan-inputs`` and ``make scan-outputs`` pass and fail on their faulty copies; ``make handoff reserved-bands reserved-bands-fault`` writes the hand-off views, finds all 50 bands open from x = 0 to 826.956 um and fails on a copy with a band closed. With both tops routed on the same RTL, ``make outline-pins`` passes (the slices' abstracts and DEFs alike in size and 1,370 pins, the tops' DEFs alike in die area, 826.956 x 313.2 um, and 5,967 pins) and ``make outline-pins-fault`` fails on a slice abstract with one pin moved, as it must. The final top's scan-input and scan-output proofs pass on its swapped netlist too.

Sign-off of the base top
------------------------

``top-base-r12`` ran every check but DRC at 4 jobs (excerpt ``runs/reports/top-r12-base-signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-base-r10`` (commit ``7dcda9c``)
     - ``top-base-r12``
   * - setup at SS
     - -44.7 ps, 87 endpoints (broadcast data)
     - -15.4 ps, 4 endpoints (``eg7_req_valid``, ``eg3_req_valid``, ``eg4_req_valid`` and ``eg0_req_valid`` into their slices)
   * - hold
     - -32.3 ps at FF (92 endpoints), -10.1 ps at TT, -7.7 ps at SS
     - -29.6 ps at FF (272 endpoints: slice outputs such as ``u_slice4/gt_tid[7]`` into the top's ``quarter_gt_tid`` registers, and egress ``req_valid`` inputs), -13.3 ps at TT (21), -8.2 ps at SS (4, scan links such as ``bc_east_valid`` to the scan input of ``bc_east_tid[6]``)
   * - slew at SS
     - 543 pins, worst 0.295 ns
     - 789 pins, worst 0.703 ns at the scan enable of the clock gate ``clone_1_u_apb_core.u_held_gate.u_icg``, a net that the routing stage, with its repair left out, never repaired for slew
   * - clock slew at TT
     - 90.7 ps, 43 pins
     - 140.3 ps, 23 of 3,789 pins (``quarter_pb_data[238]``)
   * - crossings
     - fails: one first stage fed both APB reset synchronizers
     - its items pass; fails only on that row, which no longer fails and is removed
   * - IR drop
     - 1.89% with each slice's power
     - 0.35% (VDD) and 0.46% (VSS) without the slices' own power
   * - levels
     - open: the base slice's own sign-off does not pass
     - open: no run of the slice's own has judged the slice GDS that the base top's final stage streamed again
   * - lock, size, design, structure, equiv, rtl, bench, coverage, gatesim, mutants, grid, parasitics, corners, macros, placement, routing, LVS, power, IR, SDC, constrained, exceptions, goals
     - passed where they ran
     - pass

Verdict of ``top-base-r12``: SIGNOFF FAIL, 23 checks passed; crossings failed on its removed row; open slack, clocks, electrical and levels. DRC runs on its own (``top-base-r12-drc``, 10 jobs); it spent about 20 minutes writing its 532 windows and had checked about 511 of them when the session's runs ended, so the base top of the present RTL has no DRC result.

Flat timing of the base top (``flow/flat_report.py --variant base --jobs 2``, excerpt ``runs/reports/top-r12-base-flat.txt``):

.. code-block:: text

   session    setup WNS  setup TNS failing hold WNS   hold TNS failing top mean slice mean top offset spread
   func-ss        -60.5    -6456.0     313     -8.2      -16.8       5    966.9      971.3       61.3   32.6
   func-ff            -          -       -    -46.2    -5378.6     558    654.4      644.4       60.0   51.8
   shift-ss       230.5        0.0       0     -8.2      -16.8       5    966.9      971.3       61.3   32.6
   shift-ff           -          -       -    -46.2    -5324.5     558    654.4      644.4       60.0   51.8

The worst setup path runs from ``bc_east_data[307]`` into ``u_slice3``'s capture register ``bc_data_q[307]``, the worst hold path from ``u_slice4``'s ``gt_tid[7]`` register into the top's ``quarter_gt_tid[43]``. On the routed base top the top's registers lie only 4.4 ps ahead of the slices' mean at SS and 10 ps after it at FF: the base top's register tree grew on routed wire by about as much as the chain's lag (``runs/top-p10.rst``: 107 ps between placement parasitics and global route), so the lag that the final top keeps is gone here, and the slices' outputs into the top's gather registers now miss hold at FF.

Decided
-------

- The tops take the threshold swaps on the routed database before their final stage (``FINAL_SOURCE_rwe_top`` is ``6_2_swap``): they mended the final top's setup at sign-off and took the base top's from -133.8 to -15.3 ps in the flow's extraction, at 6.2% and 13.9% SLVT against the 32% limit, with no wire changed.
- Open: hold at both tops (the final top's egress inputs, the base top's slice outputs into the gather registers), both tops' slew and clock slew, for which no repair runs after detailed routing at the top; the base top's routing without slew and hold repair; the base top's DRC; the level check and the slices' power in the base top's IR, which need a slice run on the GDS that the base top streams.
