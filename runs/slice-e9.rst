ECO routes and threshold swaps on the routed slices (slice-e9, slice-s2, slice-e10)
=================================================================================

All three runs start from the routed databases of ``slice-r11`` (final) and ``slice-r11b`` (base), which the build folder still held. The final slice's routing stage was built at commit ``77ff83f`` and the base slice's at ``d87f683``; the final slice's estimate (-34.4 ps) lies inside the 15% gate that ``d87f683`` added, so the current routing stage gives the same database, and its content stamp was brought to the current inputs by hand rather than routing it again.

The ECO with the memory nets routed again (slice-e9)
----------------------------------------------------

Commit ``36d0a0f`` removes the wires of every signal net on a memory pin ahead of the ECO's detailed route, so that the router takes those pins as new, and on DRT-1231 removes the wires of the nets that the router's messages name and routes again, at most twice.

On the final slice the repair matched ``slice-e8`` (16 clock drivers upsized, +19.0 ps and +5.0 ps after legalizing, 1,326 instances changed, 2,408 nets touched); 1,812 memory nets lost their wires as well. No memory pin stopped the route this time, but a flop's scan input did, in the third pass, 50 minutes in::

    [ERROR DRT-1231] Pin u_egress.template_s3\[474\]$_DFF_P_/SI does not have access point

That net (``_03322_``, the functional output of ``template_s3[442]`` that also feeds the scan input) lost its wire and the route ran again from the start. It passed the third pass this time and ended its tenth with 371 markers, the last six passes between 380 and 371. The extraction then read -103.6 ps of setup, -74.8 ps of hold and 439 slew and capacitance violations, against -49.5 ps, -16.2 ps and 560 on the routed database it started from. The stage took 6,550 s on 7 threads to its detailed route's end.

The worst setup path shows why the repair's own figure did not hold: a hold buffer at the broadcast input ``bc_data[376]`` drives the routed wire to its input buffer (``hold25666``, HB4xp67, 28.9 fF at 681.8 ps of slew), a net that the repair had timed on a placement estimate (``runs/reports/slice-e9-final-setup.txt``).

The markers of the last pass, sorted by whether each net among their sources had been routed again (new or changed guides) or kept its wire:

.. list-table::
   :header-rows: 1

   * - Markers
     - Kind
     - Sources
   * - 71
     - short
     - a kept net and a routed one
   * - 66
     - spacing
     - a kept net and a supply shape
   * - 56
     - cut spacing
     - routed nets
   * - 45
     - end-of-line keep-out
     - a kept net and a routed one
   * - 30
     - spacing
     - a routed net and a supply shape
   * - 103
     - other
     - mixed

The legalization had also moved every cell of the block a little (9,188 um of displacement over 36,374 cells, 0.2 um on average, 59.6 um at most), so that each moved cell's nets counted as touched. The kept wires that the router could not clear lie beside cells that moved or were added.

On the base slice the repair read +12.6 ps and +5.0 ps after legalizing, 3,351 instances changed and 5,670 nets were touched, with 1,385 memory nets besides. The global route of those nets needed two sets of 50 extra rounds and 5,024 s, the timer then read -873.7 ps, and the detailed route's first pass left 19,014 markers. The run was stopped there, unfinished, to free the cores.

Threshold swaps on the routed databases (slice-s2)
--------------------------------------------------

The swap stage (``flow/swap.tcl``, extraction in a session of its own) ran on each routed database (``SWAP_SOURCE = 6_route``), and the final stage took its result (``FINAL_SOURCE = 6_2_swap``):

.. list-table::
   :header-rows: 1

   * - Slice
     - Swapped to SLVT
     - Setup, before and after
     - Hold, before and after
   * - final
     - 39 cells, 1 back to RVT for hold
     - -49.5 ps, +11.3 ps
     - -16.2 ps, -10.1 ps
   * - base
     - 1,015 cells, 1 back to RVT
     - -215.9 ps, -12.8 ps
     - -103.1 ps, -103.1 ps

Sign-off of the final slice through the swaps (``slice-final-r11s``) gave SIGNOFF FAIL with 24 checks passed: setup now passes at every corner (+11.3 ps), and routing, DRC, LVS and IR pass on the swapped database, where every swapped database of ``slice-r10`` had failed them. The extraction in a session of its own (``flow/extract.tcl``) thus cured the swap stage. Open: hold -10.4 ps at FF (11 endpoints, ``bc_data[366]``, captured on a broadcast-clock leaf 59 ps after the input budget's reference register, ``runs/reports/slice-s2-final-hold.txt``), clock slew 81.2 ps at TT (25 pins), 554 slew pins at SS and 2 capacitance pins. Base: see below.

Sign-off of the base slice through its swaps (``slice-base-r11s``) gave SIGNOFF OPEN with 24 checks passed and every failure under a pending row. Setup reads -12.3 ps at SS on three endpoints, the reset input's path to the enable of the egress stage-2 clock gate (``rst_n`` to ``u_egress.u_gate_s2.u_icg``), where it read -215.9 ps on ``read_bank`` paths before the swaps. The swaps raised the SLVT share from 1.7% to 4.6% (1,581 of 34,111 cells, ``make check-routed``). Hold is unchanged at -103.2 ps at FF (140 endpoints, the scan link into ``bc_data_q[491]``), as are port skew (121.8 ps) and clock slew (142.1 ps at TT); 1,123 pins miss the slew limit at SS and 3 the capacitance limit. Routing, DRC, LVS and IR pass.

Both slices' ``FINAL_SOURCE`` is now the swaps' database (``6_2_swap``, from ``SWAP_SOURCE = 6_route``); the top keeps its routed one. The views and insertion delays are unchanged by the swaps (mean register arrival 328.4, 256.4 and 217.7 ps at SS, TT and FF in the base slice, 323.9, 252.6 and 214.5 ps in the final).

The ECO with locked legalization and neighbours routed again (slice-e10)
------------------------------------------------------------------------

Commit ``39ef6a6`` changes two things in the ECO stage. Every unchanged cell is locked while the new and resized ones are legalized, and the nets on each cell within 0.5 um of a changed cell, in its own row and the next ones, lose their wires with the touched nets, since a cell's access points depend on its neighbours.

On the final slice only 475 instances changed (1,326 in ``slice-e9``), 829 nets were touched, and the 2,394 cells beside the changed ones gave 3,322 more nets, with 1,677 memory nets besides. The repair's figures were those of ``slice-e9`` (+19.0 ps and +5.0 ps after legalizing, 19 slew and capacitance violations). The global route took 156 s, and the timer read -45.9 ps and -44.7 ps after it, against -196.5 ps and -77.6 ps in ``slice-e9``. The detailed route left 18,461 markers after its first pass and 1,224 after its second, then stopped in its third, 3,507 s into the stage::

    [ERROR DRT-1231] Pin u_egress.g_ipv4.u_fill.filled\[472\]$_DFF_P_/D does not have access point

The named net lost its wire and the route began again from its first pass, which left 19,547 markers after its first pass and 2,339 after its second. Its third pass stopped again with DRT-1231, 6,747 s into the stage, on the pin that had stopped ``slice-e9``'s first route (``u_egress.template_s3[474]`` scan input), although that net had lost its wire at the start. The run was stopped there, with no routed result, so that the record could land.

On the base slice the locked legalization failed at 60 um by 30 um (DPL-0036) and passed at 120 um by 60 um; 1,059 instances changed, 1,795 nets were touched and 5,997 nets lay beside them, with 1,418 memory nets. The run was stopped in its global route, unfinished, to leave the cores to the final slice and the sign-off runs.

In all five detailed routes that reached it, DRT-1231 came in the third pass: on two write-data pins of one memory, on a flop's data input, and twice on the same scan input, once on a net that had just been routed anew. In OpenROAD's detailed router the message is raised where none of a pin's access points lies inside the routing box of the worker that holds the pin. A likely cause, not yet shown, is kept wires that meet their pins away from the access points that the new session computes. Not tried yet: stopping the first route after its second pass and starting a new one on the saved wires, and giving the kept nets' wires back to the router only near the markers.
