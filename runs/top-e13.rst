APB slave ECO on both routed tops (top-e13)
===========================================

Both routed tops of ``top-r12`` carry the RTL of commit ``b534e00``. Two faults of its APB slave were found after layout (design review DR-30 and DR-31): the answer to an access that the master withdrew at an APB reset was taken into ``port_ready`` and completed the next transfer, which never ran, and a ``CMD`` write held through an APB reset longer than the core's answer time opened no command. The mend is a change of three registers' next state, so it was carried into the routed databases as an ECO rather than by routing the tops again, which took 2.3 hours (final, detailed route of ``top-r11``) and 3.4 hours (base, ``top-r12``). The frozen design stays as it is, and ``make`` rebuilds its databases; the mend and the new bench cases are the patch ``eco/apb_response.patch``.

Patch and bench
---------------

``make eco-tree`` copies the sources to ``build/eco/tree`` and applies the patch, and the frozen flow synthesizes the patched top there (``make eco-synth``). The patch's bench and cases were run on the frozen RTL (a copy of the patched tree with ``rtl/top/rwe_apb_slave.sv`` of commit ``b534e00``, ``signoff run --only bench``, and the bench that it built run again with ``+max_errors=1000``): ``apb_reset_edge`` fails with 29 errors in each revision and every other case passes (excerpt ``runs/reports/top-e13-frozen-rtl-bench.txt``). The errors are the access after a withdrawn read completing with that read's answer (``R 020: data expected 41945e5a got a0d7d3f9``, a ``STAGE8`` write lost), a ``STAGE9`` read returning x's data, ``CMD`` writes never run (``CMD_COUNT`` one short, then two and three), y completing OKAY where a core reset made it PSLVERR, and ``STATUS`` reading 0x102 where 0x3d2 is due after ``CMD`` writes held through 20, 40 and 60 ns of APB reset. With the patched RTL all ten bench runs of both revisions pass (``signoff run signoff/rwe_top_eco.toml --only lock,design,bench``), with at most five wait states for the access after the reset and three after an unseen APB reset with no access in flight.

ECO stage
---------

``flow/feco_cones.py`` compares the next-state cone of every register of the frozen and the patched netlists. A first comparison by structure found 348 of 3,789 cones changed, since ABC maps unchanged logic differently from one synthesis to the next; simulated on 8,192 random values of their leaves, 345 of them have the same function and three do not, in both revisions:

.. code-block:: text

   feco: 3789 registers compared on 8192 random values: 345 cones changed shape only, 3 changed function
   feco: changed: u_apb_slave.command_open D
   feco: changed: u_apb_slave.port_error D
   feco: changed: u_apb_slave.port_ready D
   feco: 33 cone cells to add

``flow/feco.tcl`` adds the 33 cone cells to the frozen top's final database, drives the three registers' D pins from them, and removes the 10 gates of the old cones that no longer drive anything. A first placement took the mean of every pin on the nets that the new cells join, which put a cell 165 um from the APB slave; the next joined each leaf at its register's output and took only drivers, but a minimum flop (``response_error``) then drove a 258 ps wire to the new gates, and the final top's extraction read -449.5 ps on the crossing's 1 ns bound (``max_delay``) into ``command_open``. Each leaf is now tapped at the copy of its signal, the register's own net or a plain buffer's output below it, nearest to the changed registers, and every new cell lies within 26 um of the west edge; the crossing paths then meet their bound, and the final top's setup reads 0.0 ps again.

Routing the touched nets in detail around the kept wires rerouted the whole block: the detailed router's first pass took every net of the top anew (258 markers after 20% of it, 10 minutes in), on course for the 2.3 hours of a full route. ``flow/feco_route.py`` routes them in a scratch copy instead, where every other net is held as routing obstructions and leaves its pins, so the router sees only the touched nets. Holding the nets as special wiring stopped the router with a memory fault as it wrote its result back, and with every other net held the first trial left five shorts on M2 between new pins and held wires, in the sites that the new cells took; the nets with wires on M1 to M3 near a new cell are therefore routed again with them. Within one micron of the new cells, one end-of-line keep-out marker against a held wire stayed after ten passes; within two microns, none did. ``flow/feco_splice.py`` copies the routed wires into the placed database step by step, and ``flow/feco_fill.tcl`` fills the rows and checks antennas.

.. list-table::
   :header-rows: 1

   * - Figure
     - final
     - base
   * - nets touched by the edits
     - 65
     - 64
   * - nets beside the new cells routed again
     - 307
     - 317
   * - held as obstructions
     - 41,003 nets, 1,569,829 boxes
     - 40,804 nets, 1,577,030 boxes
   * - detailed route (14 threads)
     - 222 s, markers 149, 3, 0
     - 332 s, markers 165, 0
   * - antennas after fill
     - 0
     - 0
   * - flow extraction, setup at SS
     - 0.0 ps (frozen 0.0)
     - -15.3 ps, TNS -46.3 (frozen the same)
   * - flow extraction, hold
     - -39.7 ps, TNS -920.3 (frozen -921.8)
     - -29.6 ps, TNS -2,290.8 (frozen -2,290.9)

Own checks
----------

``make eco-checks`` on both tops after the ECO: every flow check passes (SLVT 6.2%, 2,164 of 35,105 cells, final; 13.9%, 4,867 of 34,916 cells, base; 3,776 scan flops in 12 chains of at most 315), the scan shift simulation shifts all 12 chains of each, and it fails on a broken chain (``scan_out[171]``), as it must. ``make eco-handoff`` wrote the hand-off views of both tops, and the band check finds all 50 reserved M6 bands open in their abstracts from x = 0 to 826.956 um. Flat timing, the scan-input and scan-output proofs and the outline and pin check were not run again; sign-off's frozen check finds the ports, pins and outline unchanged against the frozen tops, which pass the outline and pin check.

Sign-off
--------

Sign-off judges the tops after the ECO with ``signoff/rwe_top_eco.toml``: the same limits and shared settings as the frozen tops, the patched sources, a ``[frozen]`` table against the frozen top's final database, and the ECO's own targets (no cell moved or resized, at most 40 cells added and 15 removed, at most 400 nets routed again). A first frozen check on the final top listed the ten removed gates and ``command_open``, which takes the name that synthesis of the patched RTL gives it; they are listed under ``except``.

The base slice's own sign-off was run again first (``slice-base-r13``, on the slice GDS that the base top's final stage streamed again in ``top-r12``): SIGNOFF OPEN, 25 checks passed, with the figures of ``slice-base-r12``. With that run beside it, the base top's level check links the slice and reads its verdict, and its IR check counts the slices' power.

The first run of the final top's checks was stopped by the kernel's out-of-memory killer (exit 137) while four sign-off runs and the project's own checks ran side by side on the 47 GB machine; the base top's first DRC run was stopped by hand for the same reason, and its second, at 4 jobs, was started again at 8 once the other runs had ended, to finish within the session. Both were run again, the DRC runs with the kernel's out-of-memory score raised so that they would give way first.

.. list-table::
   :header-rows: 1

   * - Check
     - ``ecotop-final-r13``
     - ``ecotop-base-r13``
   * - frozen (against the frozen top's final database)
     - passes: 34 cells added, 11 removed, none moved or resized, 270 nets routed again; clock tree, ports, pins and outline unchanged
     - passes: 34 added, 11 removed, none moved or resized, 276 nets routed again
   * - goals (the ECO's own targets and the specification's)
     - pass
     - pass
   * - equiv, rtl, bench, coverage, mutants, gatesim
     - pass (the patched netlist and RTL, the bench with the new cases)
     - pass
   * - setup at SS
     - +5.5 ps: passes
     - -15.5 ps, 4 endpoints (``eg7_req_valid`` into ``u_slice7``)
   * - hold
     - -39.2 ps at FF (108 endpoints), -24.5 ps at TT (7), -12.0 ps at SS (4), the egress ``req_valid`` inputs
     - -29.6 ps at FF (272 endpoints), -13.3 ps at TT (21), -8.2 ps at SS (4)
   * - slew at SS
     - 593 pins, worst 0.265 ns (``place40405/A``)
     - 787 pins, worst 0.694 ns (``clone_1_u_apb_core.u_held_gate.u_icg/SE``)
   * - clock slew at TT
     - 94.5 ps, 58 pins
     - 140.3 ps, 23 pins
   * - IR drop, each slice's power from its own run
     - 1.91% (VDD), 1.85% (VSS)
     - 1.89% (VDD), 1.83% (VSS)
   * - routing
     - 0 violations, 0 shorts, 0 of 41,380 signal nets open
     - 0 violations, 0 shorts, 0 of 41,190 signal nets open
   * - levels
     - open: ``slice-final-r12b`` says OPEN
     - open: ``slice-base-r13`` says OPEN
   * - verdict (every check but DRC)
     - SIGNOFF PARTIAL, 25 passed; slack, clocks, electrical and levels open under their rows
     - SIGNOFF PARTIAL, 25 passed; the same
   * - DRC (532 sampled windows, a run of its own)
     - Passes on the 532 sampled windows, 8,457 s at 6 jobs (excerpt ``runs/reports/top-e13-final-drc.txt``)
     - Passes on the 532 sampled windows, 7,056 s at 8 jobs, after runs at 5 and 4 jobs were stopped (memory, then time) (excerpt ``runs/reports/top-e13-base-drc.txt``)

Timing, slew and clock slew are the frozen tops' of ``top-r12`` (excerpts ``runs/reports/top-r12-*-signoff.txt``) to within the nets that the ECO routed again: two slew pins fewer on each top, and the base top's worst slew 9 ps lower, on nets beside the APB slave. Excerpts: ``runs/reports/top-e13-base-signoff.txt``, ``runs/reports/top-e13-final-signoff.txt``, ``runs/reports/top-e13-final-eco.txt``.
