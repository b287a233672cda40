Timing constraints
==================

The engine is timed at two levels. The hardened slice ``rwe_slice`` is closed on its own with budgets at its pins, and the top ``rwe_top`` is closed with the eight slices as timing views. Each level has two modes. In ``func`` the core clock runs at 1.0 GHz and ``scan_en`` is held low. In ``shift`` every clock runs at 10 ns and ``scan_en`` is held high.

The constraints are in ``constraints/``. You read one file for each level and mode, and it sources the others.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rwe_slice.func.sdc``, ``rwe_slice.shift.sdc``
     - slice clock, scan enable and scan budgets of the mode
   * - ``rwe_slice.margins.sdc``
     - uncertainty, derates, slew and fanout limits
   * - ``rwe_slice.drivers.sdc``
     - input drivers, left out when a timing view is written
   * - ``rwe_slice.ports.sdc``
     - loads, port budgets and the static shard index
   * - ``rwe_top.func.sdc``, ``rwe_top.shift.sdc``
     - top clocks, scan enable and scan budgets of the mode
   * - ``rwe_top.margins.sdc``
     - uncertainty, derates, slew and fanout limits
   * - ``rwe_top.ports.sdc``
     - drivers, loads, egress and APB budgets
   * - ``rwe_top.crossings.sdc``
     - bounds on the ``clk`` and ``pclk`` crossings and on the resets

Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - ``func`` period
     - ``shift`` period
   * - ``clk``
     - both
     - 1000 ps
     - 10000 ps
   * - ``pclk``
     - top
     - 10000 ps
     - 10000 ps

``pclk`` is asynchronous to ``clk``. Every clock has 30 ps of setup and 8 ps of hold uncertainty. Clocks are ideal until the tree is built and propagated after it, when the flow sets ``clock_tree_built``.

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF. Cells and nets are derated by 5% early and late. The three SRAMs (``fakeram_256x128``, ``fakeram7_128x64`` and ``fakeram7_64x28``) have a typical view only. The constraints derate their cell delays by 10% each way at every corner, a figure that the kit does not give, so every setup figure at SS and every hold figure at FF on a path through an SRAM is an estimate on the typical model.

The kit's own cells show what a memory built from them would do at the other corners. The table gives OpenSTA's delay of four RVT cells at 20 ps input transition and 2 fF load (rise and fall, in ps), from the kit's NLDM views.

.. list-table::
   :header-rows: 1

   * - Arc
     - TT
     - SS
     - FF
     - SS / TT
     - FF / TT
   * - ``DFFHQNx1`` CLK to QN
     - 44.5, 42.9
     - 65.6, 65.5
     - 32.0, 30.5
     - 1.47, 1.53
     - 0.72, 0.71
   * - ``INVx1`` A to Y
     - 10.1, 8.6
     - 15.7, 13.4
     - 6.7, 5.8
     - 1.56, 1.56
     - 0.66, 0.68
   * - ``BUFx2`` A to Y
     - 18.3, 18.8
     - 27.2, 28.7
     - 13.2, 13.4
     - 1.49, 1.53
     - 0.72, 0.71
   * - ``NAND2xp5`` A to Y
     - 19.0, 17.4
     - 29.8, 26.6
     - 13.1, 12.3
     - 1.57, 1.53
     - 0.69, 0.71

A memory that scaled like these would need a late derate of about 1.57 at SS and an early derate of about 0.67 at FF, where the constraints use 1.10 and 0.90. At SS the 256x128 read would then take about 0.34 ns against the 0.24 ns that the constraints time, which is about 100 ps more on the slice's paths from the replica reads. The flow and sign-off keep the 10% derate. The slice's setup at SS and hold at FF on memory paths are therefore listed as estimates on the typical model, and the derived derate is not met by them.

The design limits are a transition of 150 ps and a fanout of 32, on every net at both levels. At SS a BUFx4 that drives 100 um of wire gives 60 to 80 ps of slew, so the limit leaves room for a repeater stage every 100 um. Note that the fanout limit also binds the clock tree, so a tree leaf must not drive more than 32 sinks.

Port budgets at the top
-----------------------

The top budgets are the specification's. Every budget counts from the mean clock arrival at the registers of its level. Each port file sources ``/opt/signoff/sdc.tcl`` after the clocks, the case analysis and the loads, and gives each delay with ``at_mean_arrival``. This is ``-clock`` alone before the tree and adds a reference pin after it. Every top register is clocked at the slices' register arrival, so the top mean and the slice mean are the same instant and a budget can be carried across the slice pins unchanged.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``eg<k>_req_valid``, ``eg<k>_req_tid``, ``eg<k>_req_fields``, ``eg<k>_req_len``
     - ``clk``
     - 450 ps
     -
   * - ``eg<k>_req_ready``, ``eg<k>_hdr_*``
     - ``clk``
     -
     - 400 ps
   * - ``apb_*`` inputs
     - ``pclk``
     - 4000 ps
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     -
     - 4500 ps
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 4000 ps
     - 4500 ps

Every ``-min`` delay is 0. The scan budgets are not in the specification. They are taken equal to the APB budgets, because both interfaces run at 100 MHz from outside the chip.

Slice budgets
-------------

The slice budgets are derived from the top's by adding what the top places between its own reference and the slice pin. The delays below were computed with OpenSTA at SS with the 5% derate, using the RVT libraries. Wires are M4 at 0.19 fF and 20 ohm per um, and each 100 um segment adds about 15 ps of distributed RC delay on top of the lumped load.

Egress pins lie directly inside the top's egress pins, across a strip of a few micrometres, and the top has a BUFx4 port buffer on each of them and no register. An input therefore reaches the slice pin 48 ps after the top's port. Of this, 45 ps is the port buffer driving 2.2 fF (the strip and the slice's input buffer), and 3 ps is the load-dependent delay of the outside driver. The strip itself adds under 1 ps. This gives 498 ps, rounded to 500 ps. An output passes the top's port buffer into the top's 10 fF port load, 60 ps, which gives 460 ps. It is rounded to 470 ps to cover the wire and a slower slew from the slice's own output buffer.

Broadcast inputs and the synchronous reset come from a top register at a quarter point, at most about 200 um away. The path is the register's clock-to-output (83 ps), two BUFx4 stages of 100 um each (167 ps) and their RC (30 ps), so about 280 ps. Gather and probe outputs pass a top buffer at the slice pin, two 100 um stages and the quarter-point register's setup, about 230 ps. Each budget keeps about 120 ps above the estimate for detours and placement, because the slice side needs only an input buffer and a register at its inner edge.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Input delay
     - Output delay
     - Estimate
   * - ``eg_req_valid``, ``eg_req_tid``, ``eg_req_fields``, ``eg_req_len``
     - 500 ps
     -
     - 450 + 48 ps
   * - ``eg_req_ready``, ``eg_hdr_*``
     -
     - 470 ps
     - 400 + 60 ps
   * - ``rst_n``, ``bc_*``
     - 400 ps
     -
     - 280 ps
   * - ``gt_*``, ``pb_*``
     -
     - 350 ps
     - 230 ps
   * - ``scan_in``, ``scan_out`` in ``func``
     - 400 ps
     - 350 ps
     - inner edge
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 5000 ps
     - 5500 ps
     - top + 1000 ps

The slice keeps 570 ps of the cycle for a broadcast input and 620 ps for a gather output, after the uncertainty. The shift budgets add 1.0 ns to the top's scan budgets for the wiring between a top scan pin and a slice pin, which can be about 1 mm long at roughly 100 ps per 100 um of repeated wire. The functional-mode scan budgets follow the inner edge, where the scan pins are placed.

Drivers and loads
-----------------

Every input at both levels is driven by ``BUFx4_ASAP7_75t_R``, clocks included. At the top this stands for the chip logic beyond the pins. At the slice it is the top's port buffer on the egress pins, the last repeater of the spine on the inner edge, and a tap buffer on ``clk``. A stronger clock driver would only sharpen the edge, so BUFx4 is the pessimistic choice.

Every top output carries 10 fF, which is the receiving register of the egress pipe or of the APB interconnect with about 50 um of wire. Every slice output carries 5 fF, which is up to 20 um of wire to the top's buffer or repeater and that cell's input.

The slice drivers are in a file of their own. When you write the slice's Liberty view, set ``timing_view`` to 1 before you read the functional constraints. The drivers are then left out, because ``write_timing_model`` otherwise adds the clock driver's delay to every arc.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Constraint
     - Level, mode
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - both, ``func``
     - functional operation has scan_en low
   * - ``set_case_analysis 1`` on ``scan_en``
     - both, ``shift``
     - the chains shift with scan_en high
   * - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold`` from ``cfg_shard_id``
     - slice, both
     - the index is tied at the top and never changes, so it is bounded like an asynchronous input
   * - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold`` between every ``pclk`` and every ``clk`` register, both ways
     - top, both
     - the toggles pass two-flop synchronizers and the data they qualify is held, so each path needs only to settle well within the synchronizer delay
   * - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold`` from ``rst_n`` and ``presetn``
     - top, both
     - the resets assert asynchronously and reach only their reset synchronizers
   * - ``set_multicycle_path -setup 10`` and ``-hold -end 9`` from ``scan_in`` and to ``scan_out``
     - top, ``func``
     - the chains move only at the 10 ns shift rate, and the hold check stays at the launching edge
   * - ``set_multicycle_path -setup 10`` and ``-hold -end 9`` from ``scan_en``
     - both, flow only
     - scan_en changes only between shift cycles

The crossings are bounded and never cut, and no clock groups are used. The register lists come from ``all_registers -clock``, so they follow the netlist without instance names. They leave out the scan ports. At the top each chain's ports are budgeted against the clock of the register that drives its ``scan_out`` (``constraints/rwe_top.scan.sdc``, read by both modes): the ``pclk`` chain against ``pclk`` and the others against ``clk``, since the two trees have different insertion delays. The ``-hold -end`` form keeps the hold check of the core chains at the launching edge in ``func``. The multicycles on the scan ports rest on the argument in the table (a scan flop takes ``SI`` only while ``scan_en`` is high). For the scan inputs, ``tests/formal/scan_inputs.sh`` proves it at both levels. On the top's netlist, which ``make LEVEL=rwe_top scan-inputs`` checks, it shows that with ``scan_en`` low and the test controls at their functional values, no core scan input can change the next state of a top register or clock gate latch, an output port, or a slice pin other than ``scan_in``. With ``--level rwe_slice`` it runs on the slice's netlist, where ``scan_en`` is the only port that the functional constraints hold. There it shows that with ``scan_en`` low no ``scan_in`` port can change the next state of a slice register or clock gate latch, an output port, or an input pin of an SRAM. The proof cuts every register, each slice at the top and each SRAM in the slice into free values that two copies of the netlist share. It merges the cells that are alike in both copies, so that only the cones of the scan inputs stay doubled, and then has Yosys's SAT solver show that the copies agree whatever the scan inputs of each copy are. At either level it must also fail on a copy in which one register's D pin is moved to a scan input. Between them the two levels cover ``scan_in[0]`` to ``scan_in[159]`` from the top's ports to the slices' scan flops.

The scan outputs need a different property. A multicycle to an output port relaxes only the paths that end at that port, and whatever else the same nets feed keeps its own check. What the exception needs is that in ``func`` a scan output shows nothing but the last flop of its chain. The tester samples ``scan_out`` only while shifting, and its first sample after a capture comes a full shift cycle after the capture edge, once ``scan_en`` has risen. The only path to the port is then the one from that flop, which ``shift`` times against the same 4500 ps budget at 10 ns, so the ten core cycles of the multicycle give it the same requirement. If a scan output also carried other state or a functional input in ``func``, the multicycle would relax paths that no mode times at speed. ``tests/formal/scan_outputs.sh`` proves the property. On the top's netlist (``make LEVEL=rwe_top scan-outputs``) it shows that each ``scan_out`` bit equals, for every stored value and every input, the output pin of the last flop that ``scan_chains.txt`` names for the chain, or, for the slices' chains, the ``scan_out[j]`` pin of the slice whose ``scan_in[j]`` its ``scan_in`` bit enters. It proves this with ``scan_en`` held at its ``func`` value and again at its ``shift`` value, so both modes see the same path. On the slice's netlist it shows the same for the slice's 20 chains, which carries the top's statement through the slice pins to the slices' last flops. The comparison has no inversion, because each scan flop inverts and a chain's parity lies in its flops (``doc/integration.rst``, Resets and scan). The proof cuts every register as the scan-input proof does and has the SAT solver compare the cones of the scan outputs, which flatten to plain connections through buffers. It also covers the ``pclk`` chain, which has no multicycle. At either level it must also fail on a copy whose ``scan_out[0]`` buffer is made an AND gate with a functional net. What the tester samples, and when, is not in the netlist: it rests on the test program. The scan shift testbench samples ``scan_out`` 5 ns after the launching edge, earlier than the 5.5 ns that the shift budgets guarantee, which its zero-delay simulation does not show.

The top reads the slice as its timing view, so the levels meet only if that view was written from the routed database whose netlist the slice's proofs ran on. ``tests/formal/slice_views.py`` checks the pairing, and the top's ``scan-inputs`` and ``scan-outputs`` run it first (``make VARIANT=base slice-views``). Each slice proof that passes records the sha256 of its netlist in its work folder, and the check requires that digest of the netlist it is given. It then compares the netlist's ports, names and directions, with the abstract and the three timing views, the loads of each input with the parasitics written beside the netlist, and each input capacitance of each view with the net's extracted capacitance plus the pin capacitance of its loads at the view's corner, which is how ``write_timing_model`` builds it. The two revisions have the same pins, so only the capacitances tell their views apart: with the other revision's views every input differs, and the check must fail on that pair. It does not compare timing arcs, the outputs or the abstract's shapes, and a database routed again with the same input nets and loads would pass it.

Scan shift mode
---------------

In ``shift`` both levels run every clock at 10 ns and hold ``scan_en`` high. The scan ports take the budgets in the tables above. The test program must drive ``clk`` and ``pclk`` from the same edge while shifting, because the chains of both clocks shift together. The functional ports keep their functional budgets in picoseconds. At 10 ns they cost nothing, and with ``-min`` at 0 their hold checks are the same as in ``func``. The crossing and reset bounds stay as in ``func``.

In ``func`` the slice times its scan ports like the rest of its inner edge and with no exception, because its Liberty view is written from the functional constraints and must keep the scan arcs for the top's ``shift`` mode. A false path on an input would remove that pin's arcs from the view.

Constraints in the flow
-----------------------

The flow reads the functional file of its level with ``scan_enable_free`` set to 1. The case analysis on ``scan_en`` is then left out, so that hold repair sees the shift paths. ``scan_en`` gets an input delay instead, and ten core cycles for setup through the multicycle in the table above. Hold does not depend on the period, so the shift mode adds nothing else for repair. Apart from this, the flow and sign-off read the same constraints.

After clock tree synthesis, set ``clock_tree_built`` to 1 and read the constraints again before timing repair, so that the budgets take their reference pins from the built tree.

The slice view is written in one session for each corner, with only that corner's libraries loaded. Set ``timing_view`` to 1, leave ``scan_enable_free`` at 0, read ``rwe_slice.func.sdc`` and run ``write_timing_model``.
