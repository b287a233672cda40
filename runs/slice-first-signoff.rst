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
