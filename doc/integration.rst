Integration guide
=================

Springhare-RWE is the encapsulation-template rewrite engine of the router ASIC, built in ASAP7 at 1.0 GHz. You place it as one hardened block, ``rwe_top``, which holds eight hardened rewrite slices (``rwe_slice``, instances ``u_slice0`` to ``u_slice7``). Slice k serves egress pipe k, and the top holds the APB slave, the command sequencer and the broadcast bus to the slices. Two revisions share one outline and one pin map. ``base`` rewrites headers, and ``final`` adds the outer IPv4 total-length and checksum fill. This guide gives what the chip needs from the block. The ports and registers are specified in the interface document (Springhare-RWE interface).

Levels and views
----------------

Both levels are built in ``build/LEVEL-VARIANT/``, for example ``build/rwe_top-base/``. You place only ``rwe_top``. The slice's views are handed over as well, because the top's timing and power figures rest on them.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Signal layers
     - Supply layers
   * - ``rwe_top``
     - 826.956 x 313.2 um
     - M2 to M7
     - M1 to M9
   * - ``rwe_slice``
     - 197.1 x 135.0 um
     - M2 to M6
     - M1 to M6

``make LEVEL=rwe_top VARIANT=base handoff`` writes the views below into ``build/rwe_top-base/handoff/``, each from the routed database ``6_final.odb`` and the files written with it. You can also build one file, for example ``make LEVEL=rwe_top VARIANT=final build/rwe_top-final/handoff/rwe_top_ff.lib``. The target never reruns the layout. It stops if the routed database is missing. The tops to integrate are those after the ECO of the APB slave: ``make LEVEL=rwe_top VARIANT=base eco-handoff`` writes their views into ``build/rwe_top_eco-base/handoff/`` and checks the reserved bands of their abstract.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, a copy of ``6_final.gds``. The SRAM cells inside the slices are empty, because the kit has abstract views only for them.
   * - ``LEVEL.lef``
     - abstract. Every layer that the level uses is covered, with a window over each edge pin on its own layer and the layers above and below it.
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing views at SS, TT and FF, each written in a session with only that corner loaded, without input drivers and without source latency
   * - ``LEVEL_ss.clock``, ``LEVEL_tt.clock``, ``LEVEL_ff.clock``
     - mean register arrival of each clock at that corner, in ps
   * - ``LEVEL.v``
     - netlist, a copy of ``6_final.v``
   * - ``LEVEL.spef``
     - extracted parasitics, a copy of ``6_final.spef``
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode, written by OpenSTA from the level's constraints

The kit has one set of extraction rules, so the one SPEF serves every corner. The constraints carry no input drivers and no setting of the flow's own. Their budgets are referenced to a register clock pin near the mean arrival, so they belong to the netlist of the same build. In the timing views the arcs of ``scan_en`` are kept, with ``scan_en`` free, since a constant on it would remove them. Every figure that rests on the SRAMs is an estimate, because the SRAMs have a typical view only.

``make outline-pins`` checks that both revisions have the same slice outline and pins (abstract and DEF) and the same top outline and pins (DEF). It passes on the current builds, with 1,370 slice pins and 5,967 top pins alike.

Pins
----

The egress pins of pipes 0 to 3 lie on the north edge and those of pipes 4 to 7 on the south edge, all on M5, each directly outside the slice pin that it feeds. The scan pins of each slice are on M7 beside that slice's egress pins. APB, clocks, resets, ``scan_en`` and the top's own scan pins enter on the west edge on M4. The block routes signals up to M7 and crosses the slices on M7 only. You must keep M8 and M9 over the block for its supply grid.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Mean register arrival, base top (``top-r7``)
     - Mean register arrival, final top (``top-r8``)
   * - ``clk``
     - 1000 ps
     - 10000 ps
     - 835.9 ps (SS), 646.6 ps (TT), 543.7 ps (FF)
     - 813.1 ps (SS)
   * - ``pclk``
     - 10000 ps, asynchronous to ``clk``
     - 10000 ps
     - 157.8 ps (SS), 123.8 ps (TT), 105.7 ps (FF)
     - 160.0 ps (SS)

The arrivals are read from the block's ``clock`` files and count from the clock pin. The ``clk`` registers of the top are clocked at the slices' register arrival, so the whole engine's ``clk`` registers arrive together. Every port budget counts from the mean register arrival of its clock, not from the clock pin. Your clock tree must therefore deliver ``clk`` to the egress pipes' registers aligned with the engine's register arrival, which means that it reaches the block's ``clk`` pin about 836 ps (SS) ahead of those registers in the base top. The timing views show the same thing as clock-to-output and hold figures that include the insertion delay. At SS ``eg0_req_valid`` asks for 676 ps of hold after the edge at the ``clk`` pin. Use the ``clock`` file of each corner for that corner.

The slices' own mean arrival, which the top adds to its tap delay, is 304.2 ps (SS) and 199.3 ps (FF) in the base slice (``slice-r7``), and 319.3 ps and 211.0 ps in the final slice (``slice-r8``).

Port budgets
------------

The budgets are the specification's. They count from the mean register arrival of the port's clock, and every ``-min`` delay is 0. Every input is taken as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded by 10 fF, about one register and 50 um of wire. Those drivers are not in the handed-over constraints.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` input, output
     - ``shift`` input, output
   * - ``eg<k>_req_valid``, ``eg<k>_req_tid``, ``eg<k>_req_fields``, ``eg<k>_req_len``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``eg<k>_req_ready``, ``eg<k>_hdr_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``apb_*`` inputs
     - ``pclk``
     - 4000 ps
     - 4000 ps
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - 4500 ps
     - 4500 ps
   * - ``scan_in``, ``scan_out``
     - clock of the chain's last register
     - 4000 ps, 4500 ps, with ten ``clk`` cycles for setup
     - 4000 ps, 4500 ps

``rst_n`` and ``presetn`` are bounded to 1000 ps to their synchronizers, without a hold check. Paths between ``clk`` and ``pclk`` registers are bounded the same way inside the block. The specification's limits on every net are a transition of 150 ps and a fanout of 32.

The slice's budgets are derived from the top's and apply inside the block only.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - ``func`` input, output
     - ``shift`` input, output
   * - ``eg_req_*`` inputs, ``eg_req_ready`` and ``eg_hdr_*``
     - 500 ps, 470 ps
     - 500 ps, 470 ps
   * - ``rst_n``, ``bc_*``
     - 400 ps
     - 400 ps
   * - ``gt_*``, ``pb_*``
     - 350 ps
     - 350 ps
   * - ``scan_in``, ``scan_out``
     - 400 ps, 350 ps
     - 5000 ps, 5500 ps

Reserved M6 tracks
------------------

A third of the M6 tracks over each slice row is kept free for the traffic manager's packet buses. The bands are 29 tracks (1.856 um) wide and repeat every 5.4 um, centred on the slice's mid-height, so the mirrored lower row has them at the same places. In block coordinates their centres lie at y = 72.9 + 5.4n um over the lower row (5.4 to 140.4 um) and at y = 240.3 + 5.4n um over the upper row (172.8 to 307.8 um), for every whole n that keeps a band inside its row. The top continues every band through the channels and strips, so the bands run the full width of the block, from x = 0 to 826.956 um. In the routed final slice 731 of the 2,109 M6 tracks are reserved (34.7%, ``slice-r8``). Between two bands lie 55 tracks for a VDD and VSS strap pair and the slice's own wires.

Power
-----

The block's supply pins ``VDD`` and ``VSS`` hold the ends of its grid on M1, M2, M6, M8 and M9. You connect the supplies to its M9 straps, which are 1.6 um wide at a pitch of 25 um. The specification's limit is 3% of static IR drop per rail, of which the top holds 2% and each slice 1%. Your grid's drop comes on top of that. The figures below assume bumps of each rail 50 um apart with 16 um pads, each pad feeding the M9 straps under it, and SRAMs at 3.0 mW for each 256x128 and 1.0 mW for each 128x64 and 64x28.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Fed from
     - Measured
   * - top
     - 2%
     - the M9 straps, through M8 and M7 (0.544 um straps at an 11.184 um pitch)
     - base 1.89% VDD and 1.83% VSS (``top-r7``), final 0.46% VDD and 3.47% VSS (``top-r6``)
   * - slice
     - 1%
     - its M6 straps where the top's M7 straps cross them
     - 1.49% VDD and 1.35% VSS (``slice-r7``, both revisions)

The slice feed points are frozen with its outline. In slice coordinates VDD is fed at x = 2.972 + 11.184m um and VSS at x = 3.772 + 11.184m um, on the M6 straps at y = 5.448 + 5.4n um (VDD) and y = 5.064 + 5.4n um (VSS), 432 points for each rail. ``signoff/rwe_slice.sources.toml`` lists them.

Scan
----

The block has 172 chains, all stitched by placement. Bits [20k+19:20k] of ``scan_in`` and ``scan_out`` belong to slice k, whose 20 chains hold at most 244 flops (base) and 252 (final). Bits [171:160] belong to the top, with eleven chains of 334 to 335 flops on ``clk`` and one of 86 on ``pclk``. The scan outputs of a chain invert the data shifted in when its length is odd.

While shifting you hold ``scan_en`` high and both resets inactive, and run ``clk`` and ``pclk`` at 10 ns from the same edge, because the chains of both clocks shift together. ``scan_en`` is also the test enable of every integrated clock gate, so every gated register shifts. In functional operation ``scan_en`` is held low. Only flops with an asynchronous set or reset are left out of the chains. These are both stages of every reset synchronizer, the first stage of ``apb_sync_rst_n`` and of each toggle synchronizer, and the request toggle. The second stages of those synchronizers and both flops behind ``core_up`` have no reset, so they are scan flops in a chain of their clock like any other register.

Resets
------

The interface document gives the bounds of these steps (Springhare-RWE interface, Resets).

#. At power-up assert ``rst_n`` and ``presetn`` together, with both clocks running, for at least the time given there.
#. Release them. ``eg<k>_req_ready`` rises a few ``clk`` cycles later, and egress requests are served from then on.
#. The slices then initialise. ``STATUS.ready`` is clear and ``CMD`` writes fail until they finish.

Each reset asserts asynchronously and releases through its own synchronizer in every domain that it resets. Later either reset can be asserted alone, for any length of time. A core reset alone clears the template table but keeps the replicas and the staging record, and an APB reset alone resets only the APB slave.

Open items
----------

Nothing is signed off. The figures below are sign-off's unless they name the flow's extraction or flat timing.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - base slice setup and hold
     - setup -3.4 ps at SS (1 endpoint, ``rst_n`` to a clock gate's enable), hold -14.0 ps at FF (29 endpoints, ``req_tid`` into a replica SRAM's address)
     - ``slice-r12``
   * - base slice clocks and electrical
     - clock slew 147.9 ps against 60 ps at TT (34 pins), 988 pins over the slew limit at SS; port skew and capacitance pass
     - ``slice-r12``
   * - final slice hold
     - -16.6 ps at FF (13 endpoints, scan inputs into broadcast capture registers); setup passes
     - ``slice-r12``
   * - final slice clocks and electrical
     - port skew 65.5 ps against 50 ps (7 of 1,384 registers), clock slew 105.3 ps at TT (24 pins), 768 pins over the slew limit at SS and 2 over the capacitance limit
     - ``slice-r12``
   * - slice SS setup and FF hold on memory paths
     - estimates on the SRAMs' typical view with a 10% derate; the kit's cells imply more (see the constraints)
     - ``slice-r12``
   * - slice IR drop
     - 0.89% (VDD) and 0.81% (VSS), within the slice's 1%
     - ``slice-r12``
   * - base top setup and hold
     - setup -15.5 ps at SS (4 endpoints, egress ``req_valid`` into ``u_slice7``), hold -29.6 ps at FF (272 endpoints, slice outputs into the top's gather registers and egress ``req_valid`` inputs), -13.3 ps at TT and -8.2 ps at SS (scan links); routed without the routing stage's repair, whose bar its global-route estimate missed, then given the threshold swaps
     - ``top-e13``
   * - base top electrical and clocks
     - 787 pins over the slew limit at SS (worst 0.694 ns at a clock gate's scan enable) and clock slew 140.3 ps at TT (23 pins). The level check fails while the base slice does
     - ``top-e13``
   * - final top setup and hold
     - setup passes at SS (after the threshold swaps), hold -39.2 ps at FF (108 endpoints, egress ``req_valid`` inputs into the slices), -24.5 ps at TT, -12.0 ps at SS
     - ``top-e13``
   * - final top electrical and clocks
     - 593 pins over the slew limit at SS and clock slew 94.5 ps at TT (58 pins); port skew passes. The level check fails while the final slice does
     - ``top-e13``
   * - top IR drop
     - final 1.91% (VDD) and 1.85% (VSS), base 1.89% (VDD) and 1.83% (VSS), each with every slice's power from its own run, within the top's 2%
     - ``top-e13``
   * - top DRC
     - final top passes on the 532 windows that the deck samples (ecotop-final-r13-drc, 8,457 s at 6 jobs); base top passes on the 532 windows that the deck samples (ecotop-base-r13-drc, 7,056 s at 8 jobs)
     - ``top-e13``
   * - flat timing across both levels, before the ECO
     - final setup -86.4 ps at SS, hold -20.8 ps at FF and -7.2 ps at SS, 1,609 top registers more than 50 ps ahead of the slices' mean at SS (the chain's lag); base setup -60.5 ps at SS, hold -46.2 ps at FF and -8.2 ps at SS, 12 top registers beyond 50 ps
     - ``top-r12``
   * - scan outputs in ``func``
     - ``make scan-outputs`` proves at both levels that each scan output equals its chain's last flop, and ``make slice-views`` ties the top's slice views to the proven netlist by ports, loads and input capacitances, not by timing arcs
     - ``make scan-outputs``, ``make slice-views``
