Design review
=============

The plan was reviewed before design work by reviewers who worked concrete cases through it. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. DR-13 to DR-16 come from a second review of the plan, and DR-17 to DR-24 from a review of the routed levels at commit ``3fdddef``. DR-25 to DR-27 are faults of the APB slave in the RTL of commit ``f1c71a7``, DR-28 a fault of the mend of DR-25 in the RTL of commit ``7dcda9c``, DR-29 a second fault of the mend of DR-25, and DR-30 and DR-31 faults of the RTL of commit ``b534e00``, which the routed tops carry, mended by the ECO ``eco/apb_response.patch``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With one bucket per template, a third distinct template in a bucket fails; the first bucket-full came at about 170 templates.
     - high
     - Two candidate buckets in the shard (CRC bits 9 to 3 and 16 to 10), allocation in the emptier.
     - Bench case ``inserts``: over 400 distinct templates, every status and ID compared with the model.
   * - DR-2
     - A staging write that lands before the write broadcast leaves a mix of two templates in the replicas, with the first one's signature in the bucket.
     - high
     - A staging write while a command runs completes with PSLVERR and changes nothing.
     - Bench case ``staging``: a staging write during an insert, then the stored record read back by probe.
   * - DR-3
     - The splice stages shift the descriptor into the header, and a nonzero IPv4 code past the header length writes fill beyond ``eg_hdr_len``.
     - medium
     - The egress copy zeroes record bytes 60 to 63; an IPv4 code is valid only where 2c+20 is at most the header length.
     - The bench checks on every header that bytes at and beyond ``eg_hdr_len`` are zero; case ``inserts`` expects the rejection of bad codes.
   * - DR-4
     - A 14-bit reference count saturates at 16,383 adjacencies.
     - medium
     - 20-bit count; a free entry keeps its next free ID in the bucket field.
     - Slice unit test ``tests/shard``: preloaded count near the limit, saturation and its error.
   * - DR-5
     - Dividing all lost cycles by all operations counts a broadcast write eight times.
     - low
     - The figure is taken for each pipe against operations on its own replica, and the largest is reported.
     - Bench case ``workload`` prints ``lost_cycles_per_op`` so defined.
   * - DR-6
     - A core reset alone after an odd number of accesses lets the core see a request edge and run the held access again.
     - high
     - The request toggle and both synchronizers are reset by the core reset in both domains; an access waiting at a core reset ends with PSLVERR and is never run.
     - Bench case ``core_reset``: resets after odd and even access counts, in mid-traffic, with an access in the first cycle after.
   * - DR-7
     - A command 30 to 60 cycles after a core reset reaches a shard that is still clearing its buckets.
     - high
     - Each slice reports initialisation done; commands fail with PSLVERR until all eight have.
     - Bench case ``core_reset``: a command in the first cycle after the reset fails, a later one succeeds.
   * - DR-8
     - A short core reset between two polls leaves status idle with result ID 0.
     - high
     - A sticky ``core_reset`` flag and an ``abandoned`` flag in the ``pclk`` domain, shown until software clears them.
     - Bench case ``core_reset``: a reset while an insert is open, then the flags and code 13.
   * - DR-9
     - Records that no insert checked (power-up, scan, IDs not inserted since a core reset) reach the splice stages with lengths up to 125.
     - high
     - The decode stage repeats the descriptor checks and sends a zero header of length 0 for a record that fails them.
     - Bench case ``random``: requests to IDs never inserted; gate-level runs start from random memory contents.
   * - DR-10
     - At 3:2 and 47% the slice is too narrow for nine macro columns with halos and four pin channels.
     - high
     - The SRAM row sets the width, with channels sized for their nets; the height follows from 47%.
     - Runs ``slice-p1`` to ``slice-p4`` (record: slice outline and channel congestion). The placed final revision reads 43.3% with 6% left for the clock tree and hold repair, and global routing leaves no overflow in the pair channels. The one overflow found, at the inner-edge pins under the bucket SRAM, was removed by placing the shard SRAMs at the top of their column. Runs ``slice-c5``, ``slice-c6`` and ``slice-r2`` (record: slice clock tree): each SRAM clock pin has its own driver 30 ps ahead of the registers, the pin channels took no hold buffers, and the crowding moved to the inner edge, where the inputs' hold buffers need up to 60 by 30 um of legalization.
   * - DR-11
     - Balancing only the quarter-point registers to the slice insertion puts that step as skew on over a thousand broadcast paths.
     - high
     - Every ``clk`` register at the top is clocked at the slices' register arrival.
     - The top's clock tree (runs ``top-c1`` and ``top-c3``, record: top clock tree) and ``make flat-timing``, whose clock window holds every top ``clk`` register and every slice copy within 50 ps of the slices' mean register arrival at SS and FF. Since ``top-c3`` the register tree hangs on the spine beside the nearest column driver, so that both levels scale alike between corners; ``make LEVEL=rwe_top clock-corners`` reads the top's mean 12.5 ps after the slices' at SS and 6.5 ps before it at FF on placement parasitics (base), where the tree fed from the port read 11.7 ps before at SS and 46.2 ps before at FF.
   * - DR-12
     - The chain count follows the flop count, so the final revision's extra flops add a scan pin pair to every slice.
     - medium
     - The chain count of each level is set from the final flop count with 10% margin and is the same in both revisions.
     - ``flow/check.tcl`` at each level: every flop without an asynchronous reset is a scan flop, the scan ports match the package's chain counts, and the flops fit the chains at 400 with 10% to spare. Both revisions read the same package, so their chain counts and scan pins are equal. The top's first placement needed 12 chains instead of 10 (record: top placement).
   * - DR-13
     - After an odd number of accesses, an APB reset alone clears the request toggle; the core sees the change before the synchronized reset and runs the held access.
     - high
     - The APB reset never touches the request toggle, the held request or the acknowledge synchronizer; only the core reset clears them.
     - Bench case ``apb_reset``: APB resets after odd and even access counts in mid-traffic; ``CMD_COUNT`` and the reference counts are compared with the model.
   * - DR-14
     - An access cut off by an APB reset may already be running in the core, while the plan says it never runs.
     - high
     - Specified: an access that reached the crossing runs exactly once; its response is dropped when the master withdraws the access during the reset, and given when the master holds the access phase through it (DR-29). ``CMD_COUNT`` tells software whether a command ran.
     - Bench case ``apb_reset``: an insert cut after its access phase began runs once, one cut in its setup phase never runs.
   * - DR-15
     - The egress output budget of 0.570 ns seems to leave no room for the clock insertion delay of both levels.
     - medium
     - None needed in the budget: port delays count from the mean clock arrival at the port registers, so the chip's tree must present ``clk`` to the pipes aligned with that arrival. The insertion delay is stated in the integration notes and limited by a target.
     - Sign-off port budgets at both levels; the insertion-delay target script after clock-tree synthesis.
   * - DR-16
     - The slice's IR run feeds its M6 straps along their whole length, and the top's run ends at those pins, so drop along the straps counts in neither share.
     - medium
     - The slice's M6 feed points, where the top's M7 straps cross, are part of its frozen interface; the slice's IR sources are those points only, and the top connects at every one.
     - The slice's IR run with those sources (``signoff/rwe_slice.sources.toml``, written by ``make LEVEL=rwe_slice feed-points``): run ``slice-r1`` reads 1.49% against the slice's 1%, which is open. The top's grid check at each feed point is not run yet.
   * - DR-17
     - The flow was thought to read the port budgets before the timer had updated, with a reference register 130 ps from the mean, which would have crowded the slice's south edge with hold buffers.
     - high
     - Every stage reads the constraints once, after its own propagated clocks and parasitics, prints the reference register, its arrival and the mean at each corner, and fails when they differ by more than 10 ps.
     - Stage logs of ``slice-r9`` (tree 355.1 ps against 355.1 ps, route 368.4 against 368.5 ps, ECO 337.4 against 337.4 ps at SS). The old order on ``slice-r7`` read 372.2 against 368.1 ps, and the hold buffers stayed at 1,224 (586 at the south edge) against 1,219 (582), so the 130 ps lay only in the views' mean, already read after an update (record: closure).
   * - DR-18
     - The final slice misses setup by 511 ps: 472 nets cross the east replica, 94 of them routed at over three times their half-perimeter, on the path from ``read_bank`` to ``pb_data``.
     - high
     - Each record word selects its own probe lane and registers its own compare flags (``u_words.g_word[w].u_word``), so only a 32-bit probe chain and one flag per word leave its channel. The word-3 capture registers are not fenced.
     - ``make crossings`` on ``slice-r10``: final 201 crossing nets, none over three times its half-perimeter, setup -34.4 ps before repair at global route, which meets the bar. The base revision does not: 338 crossings, 31 detoured, -197.9 ps (record: slice-r10).
   * - DR-19
     - No repair runs after detailed routing, so every slew, capacitance and clock-slew miss is left to sign-off.
     - high
     - The ECO stage is to be the path to the final database: extraction in a session of its own, clock driver upsizing, repair of slew, capacitance, setup and hold with the scan enable free, legalization, threshold swaps, and a route of only the touched nets around the kept wires. Threshold swaps between twin views, which change no wire, may follow.
     - Runs ``slice-e2`` to ``slice-e7`` and ``slice-s1`` (records: closure, slice-r10). The databases of ``slice-r10``'s ECO and swaps failed sign-off's routing and DRC checks, because extracting a block in the session that saves it rewrites its wires (record: slice-r11). The swap stage's databases of ``slice-s2``, extracted apart, passed routing, DRC and LVS at sign-off on both slices, and took the final slice's setup to +11.3 ps; both slices take them as final (record: slice-e9). The ECO's detailed route, with the memory nets, the touched nets and, in ``slice-e10``, the nets beside the changed cells routed again, stopped in its third pass with DRT-1231 in each of four runs, and the one that ended (``slice-e9``) left 371 markers and read -103.6 ps (record: slice-e9). With every signal wire removed and the repaired block routed again from a new global route (``slice-e11``), the final slice routed with no marker and gained setup (-25.0 ps against -49.5 ps) and slew (436 violations against 560), but lost hold (-52.3 ps against -16.2 ps) on broadcast-clock leaves whose upsized, moved drivers were routed anew along the pair channels; the base slice's repaired placement did not route globally (total overflow 277 after 50 minutes) (record: slice-e11). The router's condition for DRT-1231 is read from its source, but the kept landing that broke it was not found. Open: no routed ECO result on the path, so hold, slew, capacitance and clock slew are not repaired after routing, and the top has not been run through it. Routing the touched nets globally around the kept wires and then every net in detail on its guide, with upsized clock drivers held in place (``slice-e12``), routed with no marker and 373 slew and capacitance violations, but read -115.3 ps of setup through the repair's new hold buffers at the broadcast inputs, which the repair had sized on placement estimates, and -29.0 ps of hold (record: slice-e12).
   * - DR-20
     - Clock slew at the clock pins misses at both levels (70.9 ps base slice, 280 ps final slice, 111.4 ps base top, against 60 ps at TT).
     - high
     - Clock drivers whose routed net gives a slow edge are upsized in the ECO stage on extracted parasitics.
     - Run ``slice-e3`` (base slice); in ``slice-e9`` the stage upsized 16 clock drivers of the final slice, but its routed result is not on the path (record: slice-e9). A trial that split each clock net across a memory with a buffer for each far side (``slice-c11``) raised the tree's balance goal by 33 ps and read -559.7 ps on the base slice's global route, against -197.9 ps, and was not taken (record: slice-c11). Holding the tree's leaf clusters to 20 um in diameter, with the capture registers kept in their channels, took the base slice's global-route estimate to -106.5 ps and -9.4 ps before repair, against -197.9 ps and -115.0 ps, and is in the flow; the routed result is not made yet (record: slice-c12). Trees built for the routed wire, clock routing first and no clock net across a replica are open.
   * - DR-21
     - The top's egress inputs miss hold at FF while their setup slack at SS is 45 to 70 ps.
     - high
     - Open: the balance of the top's taps against the slice tree across corners.
     - Open. On the slices of ``slice-r12`` and the RTL of commit ``b534e00`` the final top's sign-off reads -39.2 ps at FF at ``eg3_req_valid`` into ``u_slice3`` (108 endpoints), with the balance chain setting the slices' registers about 50 ps after the top's; the base top's reads -29.6 ps at FF, worst on slice outputs into the top's gather registers, with egress ``req_valid`` inputs among the 272 endpoints (record: top-r12).
   * - DR-22
     - Broadcast data into the slices misses setup at the top (-85 ps base, -157 ps final), launched behind the east stage's clock gate and captured on the slice's late branch.
     - high
     - Open: capture registers on an early branch and a launch stage clocked at the reference.
     - Open in flat timing. On the slices of ``slice-r12`` and the RTL of commit ``b534e00`` the threshold swaps on the routed databases took the final top's sign-off setup from -51.8 ps to passing and the base top's to -15.4 ps (egress ``req_valid``, no broadcast path among the misses); flat timing still reads -86.4 ps (final, egress ``req_fields`` into the slices' request registers) and -60.5 ps (base, ``bc_east_data[307]`` into ``u_slice3``'s capture register) (record: top-r12).
   * - DR-23
     - The slice reads 1.49% of IR drop against its 1%, at the reference memory, and the base top's rise from 0.40% to 1.89% is unexplained.
     - high
     - The two small memories get M5 straps every 1.35 um of their own; the feed points stay at the top's M7 crossings.
     - Sign-off IR of ``slice-r9`` (record: closure). VSS at the reference memory had 11 M5-M6 cuts against 22 on VDD, since its grid's straps stopped at the memory's edge; they are now carried across the keep-out to the next M6 strap, for 22 on each net (record: slice-r10). Sign-off of the final slice of ``slice-r11`` read 0.89% (VDD) and 0.81% (VSS), within the 1% (record: slice-r11). The routed base top on those slices reads 1.89% (VDD) and 1.83% (VSS), as ``top-r7`` did, and both worst points lie inside slice copies, whose 64.71 mW each sign-off counts (517.7 of the block's 522.6 mW); what raised the top from 0.40% is not shown (record: top-r9).
   * - DR-24
     - The scan outputs' multicycles in ``func`` have no proof, and nothing ties the proven slice netlist to the view that the top's proof reads.
     - medium
     - With ``scan_en`` low and high, each scan output equals the last flop of its chain, at both levels, so the multicycle relaxes only the path that shift mode times. Each passing slice proof records its netlist's digest, and the top's proofs check the slice views against it.
     - ``make scan-outputs`` and ``make slice-views`` at both levels and revisions, each also run on a faulty copy. The pairing compares ports, loads and input capacitances, not timing arcs.
   * - DR-25
     - An APB reset that asserts a few tens of picoseconds before the setup edge of an access reaches ``request_toggle``, ``request_shadow`` and the enable latch of the request gate through ``transfer`` and ``launch``, each on its own path. When they split, the core runs a request that software never issued, or none, and ``outstanding`` stays high, so every later access but a ``STATUS`` write waits until a core reset. The assertion of the core reset reached ``respond`` and the request gate in the same way through the acknowledge synchronizers, and the held-request gate of the core through its request synchronizer.
     - high
     - Apart from the second stages of synchronizers, no register samples the assertion of a reset that does not clear it. The access logic reads the APB reset through ``apb_sync_rst_n``, which asserts at the next ``pclk`` edge and releases with ``apb_rst_n`` or one edge apart from it (DR-28), and the core reset through ``core_up``. ``command_open``, which the APB reset clears, takes ``apb_sync_rst_n`` as well; ``waiting`` and the response registers take no reset (DR-29). The acknowledge synchronizers and the core's request synchronizer keep a first stage that the core reset clears at once, and their second stage has no reset. The toggle, its shadow and the synchronizers stay out of the APB reset, so DR-13 holds.
     - The argument, since a simulation without delays cannot show the race. ``launch``, ``respond`` and ``request_seen`` depend only on registers and on APB inputs timed to ``pclk``, so the toggle, the shadow and both gates sample one settled value at every edge. Only the second synchronizer stages sample a reset's assertion, and each has the rest of its clock period to settle before another register reads it. An access whose setup edge comes before ``apb_sync_rst_n`` falls is launched and run once, and one whose setup edge comes later is launched only from its access phase after the reset. The argument takes the APB inputs as timed to ``pclk``, as the constraints state; a master whose ``apb_psel`` falls asynchronously with ``presetn`` puts the reset's assertion on ``launch`` through that port, which no register of the slave can exclude. Through the opposite reset values of the two acknowledge chains, a core reset holds ``outstanding`` high until ``core_up`` has fallen and cleared the shadow. The bench cases ``apb_reset`` and ``core_reset`` pass in both revisions.
   * - DR-26
     - ``presetn`` falls just after the edge at which the slave registers ``apb_pready`` high. The response registers were cleared only at the next edge, so ``apb_pready`` was high there, 9.5 ns into the reset, and a master that still selected the slave completed the transfer during the reset.
     - medium
     - ``apb_pready`` and ``apb_pslverr`` are the response registers masked with ``apb_rst_n``, which asserts with ``presetn``. An asynchronous clear of the registers would have put the reset's assertion on ``transfer``, which reads the ready register, and so on ``launch`` (DR-25).
     - Bench case ``apb_reset_edge``.
   * - DR-27
     - A ``STATUS`` write was answered by the ``pclk`` side alone, qualified by ``core_up``, which falls two edges after ``rst_n``. It completed OKAY in the first cycles of a core reset, and after a core reset of 87 ps between two edges its clear was undone when ``core_up`` fell.
     - high
     - A ``STATUS`` write crosses to the core like every other access. The core fails it for a strobe other than 4'hF, and the flags are cleared when its acknowledge returns without error. A core reset clears the toggles and the first stages of the acknowledge synchronizers at once, so a write that waits at the reset fails and changes nothing, and no write is acknowledged after a reset until ``core_up`` has fallen and set ``core_reset``. A reset that falls after the acknowledge has reached the ``pclk`` side finds the write done and sets the flag again, as a later reset. A ``STATUS`` write now takes as many wait states as every other access.
     - Bench case ``core_reset_status``.
   * - DR-28
     - ``apb_sync_rst_n`` had a first stage on ``presetn`` of its own in the RTL, equal to the first stage of the APB reset synchronizer (asynchronous clear, constant 1), and synthesis merged the two. The merged stage fed both second stages, ``apb_rst_n`` and ``apb_sync_rst_n``, which can resolve a metastable first stage differently. Sign-off's crossings check failed on both routed tops of ``7dcda9c`` (``top-base-r10``, ``top-final-r10``): "stage 1 of 2 (u_reset.apb_meta) must feed one flip-flop of its own clock and nothing else, and feeds apb_rst_n, apb_sync_rst_n".
     - medium
     - The two APB synchronizers are written out in ``rwe_reset_ctrl``, each first stage marked to be kept, so each feeds only its own second stage. The two may release one ``pclk`` edge apart; either order only adds a wait state to the first access, since the port is masked while the response registers are held, and the access state launches an access from its access phase when it missed the setup edge.
     - Sign-off's crossings check on the top's netlist of this RTL (base, floorplan database) passed 6 of 6 items, where the routed tops of ``7dcda9c`` failed it. The bench passes in both revisions. On the routed final top of ``top-r11`` (sign-off ``top-final-r11``) the crossings check finds the structure right; the base top has not been laid out again with this RTL.
   * - DR-29
     - ``presetn`` low for 1 ps to about 9 ns between two ``pclk`` edges, and a ``CMD`` write whose setup edge is the next edge, held by the master through its access phase. The write was launched at its setup edge, where ``apb_sync_rst_n`` was still high; at the next edge ``apb_sync_rst_n`` cleared ``waiting``, and once the acknowledge was back the slave launched the same access again from its access phase. The write ran twice (``CMD_COUNT`` moved by 2) and completed after six wait states.
     - high
     - An access is launched at most once per APB transfer. The APB reset no longer clears ``waiting`` and the response registers: ``waiting`` is held, and then the response, while the master holds its access phase, and an access phase never launches while either is held; only a setup phase begins a new transfer. A master that goes on after the reset completes the access with its own response, and one that withdraws drops it. The next state of these registers takes only registers and APB inputs sampled at ``pclk`` edges, so DR-25 holds, and the port stays masked with ``apb_rst_n``.
     - Bench case ``apb_reset_edge``: ``CMD`` writes begun as 1 ps and 7.8 ns APB resets end, each checked for at most five wait states and for ``CMD_COUNT`` moving by one. Both failed before the change (six wait states, one run too many) and pass in both revisions after it, with three wait states.
   * - DR-30
     - An access x has reached the crossing and is in its access phase. ``presetn`` is low for 1 ps to a few ns between two ``pclk`` edges; the master drops x as it falls and begins y (a ``STAGE`` write, a read or a ``CMD`` write) as it rises. The core's answer to x arrived at y's setup edge and was taken into ``port_ready`` although the master had left x, so y's access phase held it, y was never launched, and y completed OKAY after one wait state with x's answer. The same happened when the master held x through a longer APB reset and x's answer arrived at y's setup edge.
     - high
     - A response is taken into ``port_ready`` and ``port_error`` only at an edge where the master holds the access phase that it answers, and dropped otherwise. The next transfer is then launched from its access phase once the slave is out of reset, run once, and answered with its own response. DR-25 holds, since the condition reads only APB inputs sampled at ``pclk`` edges, and the port stays masked with ``apb_rst_n``.
     - Bench case ``apb_reset_edge`` of the ECO (``K`` lines: the pulse in each cycle of x's access phase, y a ``STAGE8`` write read back, a ``STAGE9`` read or a ``CMD`` write checked with ``CMD_COUNT``; x held through one to four edges; ``rst_n`` falling 1.3 ns before y's setup edge, where y must give PSLVERR). On the RTL of commit ``b534e00`` the cases with x's answer at y's setup edge fail in both revisions; with the ECO every case passes, y taking at most five wait states.
   * - DR-31
     - A ``CMD`` write held by a master that ``presetn`` does not reset, through an APB reset of 20 to 60 ns, completes OKAY after the reset, but ``command_open`` was cleared while ``apb_sync_rst_n`` was low and set only at the core's answer, which came during the reset. A later core reset then left ``abandoned`` clear (``STATUS`` read 0x102 where 0x3d2 is due), while the same sequence with an APB reset that no edge saw read 0x3d2, so the outcome rested on the reset's length.
     - medium
     - The command opens when the answer to its ``CMD`` write is taken into the access phase that the master holds; the APB reset does not close it while the master holds that access phase with the write's OKAY response, which completes once ``apb_pready`` is no longer masked. A ``CMD`` write that the master withdraws opens none, and a ``STATUS`` read closes the command only when its answer is taken into its own access phase.
     - Bench case ``apb_reset_edge`` of the ECO (``H`` lines: writes held through 20, 40 and 60 ns of APB reset and through unseen pulses, then a core reset, and withdrawn writes). The long cases fail on the RTL of commit ``b534e00`` in both revisions and pass with the ECO.
