Closure of the base slice
=========================

The base slice was rebuilt from synthesis (``slice-r9``) with two changes: every stage now reads the port budgets after its own parasitics, and the two small memories have a denser M5 grid of their own. The ECO stage was rebuilt to repair on extracted parasitics and route again what it touched, and was tried on the routed ``slice-r7`` (``slice-e2``) and ``slice-r9`` (``slice-e3``). Neither trial reached a routed result.

Port budget reference
---------------------

The flow was thought to pick its budget reference register before the timer had updated, 130 ps from the mean, which would have moved every port budget and crowded the south edge with hold buffers. Each stage now reads the constraints once after its own parasitics, prints the reference and the mean at each corner, and fails when they differ by more than 10 ps. The stage logs of ``slice-r9``::

    cts: clk budgets count from u_egress.template_s3[259]$_DFF_P_/CLK at 355.1 ps, mean 355.1 ps, at ss
    route: clk budgets count from u_egress.fields_s2[119]$_DFF_P_/CLK at 368.4 ps, mean 368.5 ps, at ss
    eco: clk budgets count from u_egress.header_out[314]$_DFF_P_/CLK at 337.4 ps, mean 337.4 ps, at ss

Read in the old order on the routed ``slice-r7`` (constraints before any parasitics, global-route estimate after), the reference came 4.1 ps from the mean (372.2 against 368.1 ps at SS). The hold buffers did not change:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``slice-r7``
     - ``slice-r9``
   * - Tree, hold buffers (within 15 um of the south edge)
     - 1,219 (582)
     - 1,224 (586)
   * - Routed, hold buffers (south edge)
     - 1,312 (608)
     - 1,334 (599)

The 206 ps against 335 ps lay only in the mean that the views recorded, which has been read after an update since ``slice-r7``. The crowding at the inner edge has another cause, still open.

The check was seen to fail once: the routing stage's check, run with a tolerance of 0 ps on ``slice-r7``'s routed database, stopped with ``FAIL: route: a budget reference register is 0.1 ps from the mean, over 0.0 ps``. That run is not repeated by any target.

Grid over the small memories
----------------------------

Sign-off's IR drop of 1.49% sat at the reference memory (``u_shard.u_references.u_macro``). The solver's currents around it ran through the few cuts where the core's three M5 straps cross the memory (1.475 mA through a single M5-M6 via stack at x = 184.716 um). Doubling the feed points, by halving the top's M7 pitch, read only 1.31% on VDD and 1.19% on VSS (trial ``slice-g8``, sign-off's IR check on ``slice-r7`` with a second sources file). The small memories now get a macro grid with M5 straps every 1.35 um:

.. list-table::
   :header-rows: 1

   * - Memory
     - M4-M5 cuts before
     - after
     - M5-M6 cuts before
     - after
   * - reference (64x28), VDD
     - 24
     - 88
     - 6
     - 22
   * - bucket (128x64), VDD
     - 84
     - 336
     - 12
     - 48

The M6 straps, and with them the feed points, are unchanged.

The routed ``slice-r9``
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-r7``
     - ``slice-r9``
   * - Global route, before repair (setup, hold)
     - -39.1 ps, -9.9 ps
     - -43.9 ps, -18.4 ps
   * - After repair, before legalizing
     - not recorded
     - +2.5 ps, -4.6 ps
   * - After legalizing and the incremental route
     - -4.6 ps, -1.6 ps
     - -48.6 ps, -6.2 ps
   * - Detailed route
     - 0 markers
     - 0 markers after 5 rounds, 57.5 minutes on 7 threads
   * - Flow extraction (setup, hold)
     - not recorded
     - -43.9 ps, -0.2 ps

Legalizing the repair's cells lost 51 ps again, as in ``slice-r7``'s second round. Sign-off read:

.. list-table::
   :header-rows: 1

   * - Sign-off
     - ``slice-r7``
     - ``slice-r9``
   * - Setup at SS
     - -66 ps, 7 endpoints (``bc_data[331]``)
     - -44 ps, 9 endpoints (``read_bank`` to ``pb_data[26]``)
   * - Hold
     - +0.6 ps
     - +0.2 ps
   * - Port register skew
     - 54.6 ps
     - 56.2 ps (``slot_probe``)
   * - Clock slew at TT
     - 70.9 ps, 7 pins
     - 67.8 ps, 9 pins (``return_probe``)
   * - Slew pins over 150 ps at SS
     - 422, worst 0.484 ns
     - 428, worst 0.504 ns (``input21108/A``)
   * - IR drop, VDD
     - 1.49%
     - within 1%
   * - IR drop, VSS
     - 1.35%
     - 1.30%, 9.07 mV at the reference memory
   * - DRC, LVS, routing
     - pass
     - pass

VSS gained little because the small memories' M5 straps stop at the memory's edge, and over the reference memory they meet only one VSS M6 strap, at y = 59.064 um (11 M5-M6 cuts against 22 on VDD). The other VSS strap, at y = 53.664 um, lies 0.34 um below the memory. Extending the straps over the keep-out to the neighbouring M6 straps is the next change to try.

The first sign-off run of ``slice-r9`` read the checkout while the bench was being changed, and its design check failed on a bench line that reached inside the design. It was run again on a clean copy of commit ``2dbfc7a``, with ``--record``: SIGNOFF OPEN, 23 checks passed, and ir, slack, clocks and electrical open, each on the pending list.

ECO trials
----------

``slice-e2`` ran the ECO stage on ``slice-r7``'s routed database, on 4 threads. It read -66.2 ps of setup, +0.4 ps of hold and 422 slew and capacitance violations on the extraction, upsized 10 clock drivers and repaired to +12.2 ps and +5.0 ps before legalizing. Legalizing changed 1,171 instances, and the incremental global route of their 2,169 nets took 10.6 minutes. The detailed router was then given the touched nets with every other wire kept, and failed::

    Completing 30% with 709073 violations.
    Error: checkConnectivity break, net net21609
    ...
    Error: checkConnectivity break, net eg_req_valid

It broke 2,966 nets and the process ended without a message. The touched nets were found from instances that are new, resized or moved. A net that keeps all of its instances but loses a buffer that the repair removed, so that two nets merge, keeps its old wire and is not found that way. That may explain the broken nets, but it has not been tested. The smallest case, one net's wire removed with nothing else changed, broke no net and ended after four passes with 2 markers (the pass limit was 3), but it took 66 minutes on 2 threads, since the router works through the whole die even for one net.

The stage was then changed to remove every signal wire after the incremental global route and to follow the kept guides. ``slice-e3`` ran it on ``slice-r9``. It read -43.9 ps, -0.2 ps and 428 violations, upsized 12 clock drivers, and after repair_design read -9.5 ps and -25.6 ps. The setup repair then stopped at its first move::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The incremental global route is opened ahead of the repair there, so that it sees every net the repair changes. In ``slice-e2``, on ``slice-r7``, the same order passed. The final database is still taken from the routed one (``FINAL_SOURCE = 6_route``).

Record words in their own channels
-----------------------------------

In a trial RTL, each 128-bit record word selects its own 32-bit probe lane and registers its own eight compare flags (``g_word[w].u_word``), so only a 32-bit probe chain and one flag per word leave its channel. The bench and design checks passed at both revisions. Trial ``slice-g9`` took the final slice with that RTL through the tree and the global route. The crossings were counted by the pins of each net, between the word-3 channel (x = 148.5 to 156.1 um) and the ninth column below the small memories (x above 172.8 um, y below 54 um), with the same count run on the earlier databases:

.. list-table::
   :header-rows: 1

   * - Global route
     - base, ``slice-r9``
     - final, ``slice-r8``
     - final, ``slice-g9``
   * - Nets across the east replica
     - 283
     - 424
     - 212
   * - Over three times their half-perimeter
     - 0
     - 98
     - 0
   * - Setup estimate before repair
     - -43.9 ps
     - -538.7 ps
     - -139.9 ps

The crossings and detours now meet the review's bar, and setup does not yet (within 5% of the period, 50 ps, was asked). The routing stage then repaired, since the estimate lies above -200 ps, to 0.0 ps and -9.0 ps, and legalizing the repair stopped::

    [ERROR DPL-0036] Detailed placement failed.

with eight cells left without a site, among them ``bc_data_q[121]`` to ``[123]``, ``bc_data_q[30]`` and ``[31]``, a hold buffer and a wire buffer. The word-3 capture registers are not fenced yet, and the base revision has not been run with this RTL.

The change is not in the repository. With the slice held as a black box in the top's synthesis, read_slang gave every slice instance a parameter ``w`` from the new generate loop (``rwe_slice #(.w(32'b...11)) u_slice0``), and OpenSTA stopped on the top's netlist with STA-0171 in CI's early sign-off run.

Not run
-------

The top was not rebuilt, and the trial RTL has no routed result.
