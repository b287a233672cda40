First routed slice and full sign-off run
========================================

Run ``slice-r1`` took the base slice of ``slice-c4`` (clock tree without hold repair) through global and detailed routing, fill and the GDS stream, and the whole ``signoff run`` was then run on it. The aim was to see every class of violation at once, not to close.

Routing
-------

Global routing left no overflow, with 30% of every layer held back. The detailed router started from 22,357 violations after its first pass and ended clean after 45 minutes on 7 threads::

   route: global route done (98 s)
   [INFO DRT-0199]   Number of violations = 0.
   route: detailed route done (2920 s)
   Total wire length = 389933 um.

The GDS was streamed by KLayout with the platform's technology. The SRAM cells are empty in it, since the kit has abstract views only.

Sign-off
--------

``signoff run signoff/rwe_slice.toml -D variant=base`` passed 24 checks, among them routing (no router marker, no open or short), DRC, LVS (metal traced to the pins, as the kit has no LVS deck), equivalence, gate-level simulation, crossings, coverage, mutants and power. It failed these::

   FAIL  slack        setup/func/SS -0.231 ns, bc_bucket_q[2] to pb_data[29]; 112 endpoints
                      hold/func/FF -0.116 ns, bc_data[424] to bc_data_q[424]; 1457 endpoints
   FAIL  clocks       port_skew 77 to 82 ps (at most 50); clock slew 332 ps at TT (at most 60)
   FAIL  electrical   slew, 515 pins over 150 ps at SS, worst 444 ps at u_compare_gate ENA
   FAIL  ir           drop/VDD 1.487 % (at most 1), 10.4 mV at u_shard.u_references.u_macro
   ERROR record       runs/signoff.csv has no row for rwe_slice-base

Each stands in ``signoff/pending`` with its figure, except ``record``, which a run with ``--record`` answers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack
     - -0.231 ns
   * - hold slack
     - -0.163 ns
   * - clock latency, mean
     - 0.494 ns
   * - clock skew
     - 0.161 ns
   * - port skew
     - 0.082 ns
   * - clock slew, TT
     - 332 ps
   * - IR drop, VDD
     - 1.49% (10.4 mV)
   * - power, workload
     - 63.9 mW, of which 54.2 mW in the SRAMs
   * - placed cells, cell area
     - 32,413, 4,813.7 um2
   * - utilization (sign-off reading)
     - 63.0%

Causes and next steps
---------------------

Timing, clock and slew failures all come from the first clock tree (``runs/slice-clock-tree.rst``): the gated branches are 300 to 400 ps behind the free-running registers, hold was not repaired, and the SRAM clock pins were added to leaves that were then overloaded (433 ps of slew at the SRAM clock pins). The tree has to balance the gated branches and drive the SRAMs from leaves sized for them, after which hold repair needs room beside the SRAM pins.

The IR drop is the slice's own share with the feed points of the plan: the top feeds the M6 straps only where its M7 straps cross, every 11.184 um, and the worst point is at the reference SRAM in the east column. Shorter M7 pitch over the slice, or wider M6 straps, are the two levers; both change the top's grid or the slice's interface and are to be decided with the top's own IR run.

Not run: the final revision and the top through these stages, and flat timing.

Second routed pass
------------------

Run ``slice-r2`` routed both revisions from the balanced trees of ``slice-c6``. Global routing left no overflow. The detailed router ended clean on the base slice after 48 minutes and with two markers on the final one after 64 minutes, both on 7 threads. A first attempt of each stopped after detailed routing at DPL-0050, because the fill step had no filler for the SLVT rows; the stage now fills each threshold's rows with its own filler and saves the routed block before fill.

The full sign-off runs (``signoff run signoff/rwe_slice.toml -D variant=...``) failed these, each now in ``signoff/pending``::

   base   slack        setup/func/SS -0.247 ns, read_bank to pb_data; 76 endpoints
                       hold/func/FF -0.124 ns, compare_mismatch to bc_data_q SI; 449 endpoints
          clocks       port_skew 127 to 138 ps at bc_data_q; clock slew 176 ps at TT
          electrical   slew, 734 pins over 150 ps at SS, worst 0.477 ns at a bc_data_q input
          ir           drop/VDD 1.487 %, 10.4 mV at u_shard.u_references.u_macro
   final  slack        setup/func/SS -0.732 ns, bc_data_q to compare_mismatch; 170 endpoints
                       hold/func/FF -0.209 ns; pulse width -0.114 ns at two read_bank clock pins
          clocks       port_skew 191 to 208 ps; clock slew 582 ps at TT
          electrical   slew, 1,187 pins, worst 1.375 ns; capacitance, 3 hold buffer outputs
          routing      2 M3 spacing markers between bc_data pin wires at the inner edge
          ir           drop/VDD 1.488 %

Against ``slice-r1``, hold at SS fell from 971 to 48 failing endpoints in the base slice and the SRAM clock pins left the slew list, while port skew grew from 82 to 138 ps: the broadcast capture branch is the one branch that routing made late (slice clock tree record). Both runs passed DRC, LVS, equivalence, gate-level simulation, crossings, coverage, mutants and power. The flow's own checks on the routed databases (``make check-routed``) pass: utilization 42.6% (base) and 45.4% (final) by the plan's reading, SLVT share 1.6% and 1.7%, 20 chains of at most 244 and 252 flops, 725 of 2,109 M6 tracks reserved.

A second full run of each, with these rows in place and ``--record``, gives the verdicts and the figures in ``runs/signoff.csv``.

Second routed pass (slice-r5)
-----------------------------

Run ``slice-r5`` routed both revisions with the 0.018 um M3 pins, the split clock nets of ``slice-c9`` and the 10% reserve on M5 and M6, with detailed routing ended after ten rounds (about 57 minutes on 7 threads each, 67 markers left on each). The full sign-off runs (``signoff run signoff/rwe_slice.toml -D variant=... --record -j 2``) read, against ``slice-r2``::

   base   slack        setup/func/SS -0.063 ns (was -0.247), read_bank to pb_data; 12 endpoints (76)
                       hold met at SS (was -0.117); hold/func/FF -0.008 ns (-0.124), 22 endpoints
          clocks       port_skew 55 ps (138), 9 of 1,380 registers; clock slew 69 ps at TT (176), 19 pins
          electrical   slew, 491 pins over 150 ps at SS (734), worst 0.427 ns at an inner-edge input buffer
          routing      54 spacing and cut markers, 14 shorts (3 to VSS), all in the pin bands
          lvs          shorts: VSS to eg_hdr_data[261], eg_hdr_data[298] and gt_status[2]
          ir           drop/VDD 1.487 %, unchanged
   final  slack        setup/func/SS -0.055 ns (was -0.732), 23 endpoints; hold -0.011 ns at SS, -0.016 ns at FF (-0.209)
          clocks       port skew met (208 ps); clock slew 122 ps at TT (582), 47 pins
          electrical   slew, 620 pins over at SS (1,187); capacitance met (3 pins)
          routing      56 spacing and cut markers, 11 shorts (3 to VSS), all in the pin bands
          lvs          the same three shorts
          ir           drop/VDD 1.487 %

The worst setup path starts at a ``read_bank`` register of the free-running tree, clocked at 389 ps at SS (the branches' means lie near 325 ps on extracted parasitics), behind eleven ``BUFx12f`` delay buffers that the tree builder put ahead of the register tree (``delaybuf_24_clk`` to ``delaybuf_34_clk``, 170 ps) and a split buffer:

.. code-block:: text

     2   18.7324    0.0854    0.0313    0.0313 ^ clk (in)
     1    3.6912    0.0138    0.0236    0.0549 ^ delaybuf_24_clk/Y (BUFx12f_ASAP7_75t_SL)
     ...
     2   12.4703    0.0176    0.0176    0.2217 ^ delaybuf_34_clk/Y (BUFx12f_ASAP7_75t_SL)
     4   21.1166    0.0393    0.0509    0.3886 ^ clksplit_1222610/Y (BUFx8_ASAP7_75t_SL)
     3    2.4631    0.0515    0.1072    0.5008 v u_replica.g_select[3].read_bank$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)

Verdicts: SIGNOFF FAIL on both, for routing, DRC and LVS (the final run also failed three pending rows that no longer fail, since removed); slack, clocks, electrical and IR open. The deck found 19 markers in the 56 of 280 windows it ran, all at the north pin band (M5.S.2 16, M5.AUX.3 2, V4.S.1-2-3 1). Both passed equivalence, gate-level simulation, crossings, coverage, mutants and power. Figures are in ``runs/signoff.csv``.

Every router marker lies within 0.55 um of the north or south edge: north M5 pins and south M3 pins beside the grid's VSS shapes at the edge rows, and M6 wires against the M6 band obstruction at the north edge. Three of them are shorts, which LVS reports as well. The pins and bands must keep clear of those grid shapes before the next route.

Third routed pass (slice-r6)
----------------------------

The floorplan now stops the rows 1.08 um from the north and south edges, in the same outline (197.1 x 135.0 um) and pins. The edge rail is then VSS at y = 1.08 and 133.92 um, its M5 straps end at 133.943 um, and about 0.6 um, twelve M4 tracks, lie between them and the pin ends at 134.55 um; at 0.54 um the straps had ended 0.067 um below the pins. The rows lose 213 um2.

Both revisions went through every stage again (``slice-r6``, 7 threads each). Detailed routing ended with no marker on both, the base after six optimization rounds in 41 minutes and the final after nine in 48 minutes, where ``slice-r5`` had left 67 markers after ten rounds in 57 minutes:

.. code-block:: text

   base   [INFO DRT-0199]   Number of violations = 22064, 5180, 4525, 224, 7, 0
   final  [INFO DRT-0199]   Number of violations = 25388, 6143, 5569, 251, 16, 6, 5, 5, 0

The base's timing on extracted parasitics improved: setup -38.4 ps (TNS -333.1 ps), from a ``read_bank`` register to ``pb_data[9]``, and hold -0.4 ps. The final revision's went the other way, already at global routing (estimate -531.7 ps setup and -127.9 ps hold, against -59.0 and -20.7 ps for ``slice-c9``); once routed and extracted it reads -511.0 ps setup (TNS -12,142.7 ps) and -111.3 ps hold (TNS -8,624.8 ps). Both worst paths lie in its clock tree:

.. code-block:: text

   setup  u_replica.g_select[3].read_bank/CLK at 575.5 ps (mean register arrival 319.3 ps): 11 delaybuf_*_clk, then
          clknet_3_4_0_clk_regs, a 121 um net with two loads, then a split buffer whose 3-load net arrives with 288 ps of slew
   hold   bc_sig_q[2]/CLK at 527.5 ps: clksplit_424714 drives 55 fF with 71.1 ps of wire delay and 217.8 ps of slew

On placement parasitics the same tree had read -3.1 ps setup and +2.3 ps hold after repair, with the ``compare_clk`` branch 100 ps after the mean and the ``read_bank`` registers 67 to 84 ps after it. Clock nets that span the memory rows with two or three loads are left whole by the long-net split (which needs four loads), and their routed wire is far slower than the placement estimate. The final revision's rows are also fuller: 46.6% of the plan's reading against 45.4% in ``slice-r5``, within the 47% goal. The slice tree needs its long nets split whatever their load count and the tree builder's delay chain ahead of the register tree removed; that means every stage of both levels again.

Two tree-builder options were tried on the base slice's placement, tree stage only, at one thread: ``-delay_buffer_derate 0.0`` and ``0.01`` left the tree exactly as it was (the same 34 ``delaybuf`` cells and arrivals), and ``-no_insertion_delay`` needed 679 branch delay buffers against 27 to reach a goal of 426.3 ps against 370.0 ps. Neither was kept.

A third trial (``slice-c10a``, final revision, on the placement of ``slice-r6``, one thread) removed the tree builder's 32 ``delaybuf`` cells after the tree was built and split every clock net of two loads or more that spans over 60 um (42 nets, 80 buffers). The branch goal rose from 386.5 to 478.5 ps, with 158 branch and 205 leaf delay buffers against 47 and 125, and the tree stage ended at -79.4 ps setup and -5.1 ps hold. Its global-route estimate read -374.0 ps setup and -69.6 ps hold, against -531.7 and -127.9 ps for the tree of ``slice-r6`` in the same session; the worst setup paths (``read_bank`` to ``pb_data``, ``compare_mismatch``, ``bc_data_q``) then lie in the data nets, which cross the memory rows through buffers sized on placement parasitics (a ``BUFx2`` driving 72 um and 33 fF arrives with 193 ps of slew once routed). Not kept: the final slice needs its data nets across the memory rows buffered for their routed length as well, before its tree is worth changing again.
