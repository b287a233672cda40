Both slices rebuilt from synthesis with the leaf clusters of slice-c12 (slice-r12)
==================================================================================

The machine's build folder was empty, so both slice revisions were built again from synthesis, at 7 threads, with the flow of commit ``bee9ae9`` for placement and the tree (capture registers moved into their pair channels, leaf clusters of 20 um) and the routing, swap and view stages of this run's commits. The base slice's placement and tree reproduced ``slice-c12`` to the picosecond (global-route estimate -106.5 ps of setup and -9.4 ps of hold before repair).

Base slice, routing stage with the repair
-----------------------------------------

The first attempt ran the routing stage's repair, since -106.5 ps lay inside the 150 ps gate of the time. It was stopped after the threshold swaps.

.. list-table:: Base slice, routing stage, first attempt (setup at SS, hold at the worse corner, ps)
   :header-rows: 1

   * - Step
     - Setup
     - Hold
     - Time into the stage
   * - global-route estimate before repair
     - -106.5
     - -9.4
     - 169 s
   * - slew and capacitance repaired
     - -114.5
     - -22.9
     - 930 s
   * - setup repaired
     - +1.8
     - -22.9
     - 956 s
   * - hold repaired
     - +1.8
     - -3.8
     - 1,268 s
   * - legalized, incremental global route
     - -590.4
     - -5.3
     - 4,452 s
   * - threshold swaps in place
     - -368.4
     - -5.3
     - 4,655 s

The repair met setup and nearly met hold on the global routes, but the pair channels have no room for its cells. Legalizing moved cells by up to 70.1 um (19,917.8 um in all, HPWL +5%), and the incremental global route of the changed nets then took 50 minutes, single-threaded, and read -590.4 ps, as the 48-minute route of ``slice-r11a`` had read -1,565.8 ps. The final slice, whose estimate read -26.6 ps, went through the same steps in 4 minutes to +0.8 ps. The routing stage's gate is now 10% of the period (commit ``dafc842``), so the base slice goes to detailed routing on its unrepaired estimate and the final slice keeps its repair. A stop of the base run also stopped the final slice's detailed route, and both routing stages were run again from the tree.

Both slices, routed
-------------------

With the gate at 10%, the base slice went to detailed routing on its unrepaired global routes, and the final slice kept its repair (-26.6 ps before, +0.8 ps after the repair, its legalization and its in-place swaps). Both detailed routes ended with no marker.

.. list-table:: Routing stage, 7 threads
   :header-rows: 1

   * - Reading
     - Base
     - Final
   * - global route: extra rounds, wire
     - 7, 492,888 um
     - 4, 507,425 um
   * - estimate ahead of detailed routing, setup and hold (ps)
     - -106.5 and -9.4 (no repair)
     - +0.8 and -15.8 (repaired)
   * - detailed route: markers after the first pass, at the end
     - 21,718, 0
     - 24,828, 0
   * - stage time
     - 7,699 s
     - 8,973 s

Threshold swaps
---------------

The swap stage now compares each cell's output slack in seconds (commit ``71657f6``). Before, ``get_property`` gave the pin slacks in picoseconds while the margins were in seconds, so every cell with any positive hold slack passed the 10 ps hold guard, and any positive setup slack passed the 40 ps spare for a return to RVT. On two ASAP7 flops and an inverter, one endpoint read 9.267e-10 from ``sta::worst_slack_cmd`` and 926.73 from ``get_property``.

.. list-table:: Swap stage on the routed databases, flow extraction (worst over SS and FF, ps)
   :header-rows: 1

   * - Reading
     - Base
     - Final
   * - routed: setup, hold
     - -116.6, -14.0
     - -42.1, -16.7
   * - cells swapped to SLVT
     - 521 (round 1; round 2 found none with 10 ps of hold slack to spare)
     - 90 (one round)
   * - after the swaps: setup, hold
     - -2.0, -14.0
     - +9.5, -16.7
   * - SLVT cells swapped back to RVT for hold
     - 0
     - 0

The swaps left hold where it was in both slices, as the guard intends.

Reserved M6 bands in the abstracts
----------------------------------

The views and hand-off sessions now split the abstract's M6 obstruction around the block's own band obstructions (``flow/bands.tcl``), and ``flow/reserved_bands.py`` checks an abstract against the bands as the integration guide places them. On a view written from the final slice's tree-stage database with the previous abstract code, the check failed on all 25 bands (``bands: FAIL 25 of 25 reserved M6 bands closed``, one M6 obstruction ``RECT 0 0 197.1 134.550``). With the new code, the views and hand-off abstracts of both routed slices pass (``bands: PASS all 25 reserved M6 bands open from x = 0 to 197.1 um``, 170 M6 shapes), and ``make reserved-bands-fault`` fails on a copy with one band closed, as it must.

Sign-off
--------

``signoff run signoff/rwe_slice.toml -D variant=VARIANT -j 4 --record``, runs ``slice-base-r12`` and ``slice-final-r12``.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Check
     - Base
     - Final
   * - setup at SS
     - -3.4 ps (1 endpoint, ``rst_n`` to the enable of ``u_egress.u_gate_s6.u_icg``)
     - passes
   * - hold at FF
     - -14.0 ps (29 endpoints, ``req_tid[2]`` to a replica SRAM's ``addr_in[2]``)
     - -16.6 ps (13 endpoints, ``scan_in[15]`` to ``bc_op_q[2]``)
   * - clock slew at TT
     - 147.9 ps (34 of 4,878 pins)
     - 105.3 ps (24 of 5,035 pins)
   * - port skew
     - passes
     - 65.5 ps at SS (7 of 1,384 port registers, ``bc_data_q[158]`` 65 ps after the mean)
   * - slew at SS, capacitance
     - 988 pins (worst 0.537 ns), capacitance passes
     - 768 pins (worst 0.552 ns), 2 pins (25.4 fF)
   * - routing, LVS, IR, equivalence, bench, coverage
     - pass
     - pass
   * - DRC
     - passes on 56 of 280 windows
     - passes on 56 of 280 windows

Against ``slice-s2``, the base slice's hold miss went from -103.2 ps at 140 endpoints to -14.0 ps at 29, its setup from -12.3 ps to -3.4 ps, its port skew from 121.8 ps to a pass, and its slew violations from 1,123 to 988. The final slice lost ground: its setup still passes, but its hold reads -16.6 ps against -10.4 ps, its clock slew 105.3 ps against 81.2 ps, its slew violations 768 against 554, and its port skew, which passed, now reads 65.5 ps at seven broadcast capture registers. The placement and tree of ``slice-c12`` were chosen on the base slice alone, and this is their first reading on the final slice. The base slice gained on every count.

Verdicts: ``slice-base-r12`` read SIGNOFF FAIL with 25 checks passed, failing on clocks and electrical only because the pending rows of its port skew and capacitance no longer failed (both removed); slack, clock slew and slew stay open. ``slice-final-r12`` read SIGNOFF FAIL with 25 checks passed, failing on clocks for its port skew, which had no row and now has one; slack, clock slew, slew and capacitance stay open. Both runs wrote their figures to ``runs/signoff.csv``.

Tops on the mended RTL (top-p9)
-------------------------------

Both tops were synthesized with the mended APB slave and placed on the slices' tree-stage views of this run, and their trees were built on the routed slices' views, at 7 threads. The placement estimates met setup at both revisions. After the tree, hold read -32.4 ps (base) and -7.4 ps (final) on placement estimates. The chains are 11 of 335 flops on ``clk`` and one of 91 on ``pclk``, where the old RTL had 86: the mended slave's synchronizer second stages have no reset and are chained like other registers. The tops were not routed, since a top's routing stage took 3.6 to 4.5 hours in ``top-r9``.

Not run: the ECO stage, flat timing, the tops' routing and their sign-off.

