Springhare-RWE implementation plan
==================================

Springhare-RWE is the encapsulation-template rewrite engine of a router ASIC, built in ASAP7 at 1.0 GHz. The chip carries two engines, one per packet-processing core. Each engine serves eight 800G egress pipes. A pipe sends a 9-bit template ID, a 16-byte adjacency field block and a packet length, and receives a 64-byte header seven core cycles later. Templates are stored once, however many adjacencies use them, and software manages them through an APB slave.

The engine is built as eight hardened rewrite slices ``rwe_slice`` (instances ``u_slice0`` to ``u_slice7``) and a shared top ``rwe_top``. Slice k serves pipe k, holds a full replica of the 512 templates, and owns shard k of the content-hash table (template IDs 64k to 64k+63). The top holds the APB slave and its clock crossing, the staging buffer, the CRC-32 content hash, the command sequencer and the broadcast and gather buses. What is visible at the ports is specified in the interface document (Springhare-RWE interface). This document describes how the engine is built.

Two revisions come from one source tree. The base revision is signed off first. The final revision adds outer IPv4 total-length and checksum fill in the slice, with the same ports, outlines and pin positions. The revision is chosen by compiling ``rtl/common/rwe_variant_base.sv`` or ``rtl/common/rwe_variant_final.sv``, which define the same package with a different ``IPV4_FILL`` flag.

Rewrite slice
-------------

Egress pipeline
~~~~~~~~~~~~~~~

The egress path is a fixed seven-stage pipeline. A request accepted in cycle n gives ``eg_hdr_valid`` in cycle n+7.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Registered at its end
   * - n
     - request at the outer-edge pins
     - request registers at the outer edge
   * - n+1
     - address to the four SRAMs of bank ``tid[8]``, chip enable on that bank only
     - SRAM read, fields and length
   * - n+2
     - SRAM data through the 2:1 bank mux, record bytes 60 to 63 zeroed in the egress copy
     - template, descriptor, fields, packet length
   * - n+3
     - descriptor checks, decode to per-byte selects, fields aligned to each offset; final revision: length and checksum
     - selects, replicated by byte group
   * - n+4
     - splice stage 0
     - header
   * - n+5
     - splice stage 1
     - header
   * - n+6
     - final revision: IPv4 fill; base revision: no logic
     - output registers, which drive the header pins

Each splice stage is a direct per-byte select among a few sources: the byte in place, the byte shifted by the segment length, the aligned field byte and zero. A logarithmic shifter would need about three times the horizontal tracks of the direct selects and does not fit the strip with a third of M6 reserved. The decode stage repeats the insert-time descriptor checks through the same module that the top uses (``rwe_descriptor_check``), so a record that no insert checked gives a zero header of length 0.

Every pipeline register group is clock-gated by the valid bit of its stage, so the header outputs hold while no header is valid and unknown SRAM data never enters the pipeline.

Replica and request slot
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Contents
   * - replica
     - ``fakeram_256x128``
     - 8
     - bank b (SRAMs 4b to 4b+3) holds templates 256b to 256b+255; SRAM 4b+w holds record bytes 16w to 16w+15
   * - buckets
     - ``fakeram7_128x64``
     - 1
     - 128 buckets of two 32-bit ways
   * - references
     - ``fakeram7_64x28``
     - 1
     - per local ID: 20-bit count, bucket and way, or the free-list link

The replica's single SRAM port is shared by egress reads and port operations (template write, confirming read, template probe). A port operation that reaches the slice's broadcast registers in cycle b clears the ready register at the end of b. No request is accepted in b+1, so the SRAM port is free for the operation in b+2. Each port operation therefore costs exactly one request slot, and with no operation the pipe sustains one request per cycle.

Hash shard
~~~~~~~~~~

The shard runs one operation at a time for the sequencer. An insert reads both candidate buckets, compares the signatures of the valid ways, and confirms each match by reading the template from the local replica and comparing all 512 bits with the broadcast record. A hit increments the reference count. A miss takes the head of the free list and writes the reference entry and a way in the emptier candidate bucket. A release decrements the count and, at zero, clears the way and pushes the ID back. After every core reset the shard clears its 128 buckets and links its 64 IDs in about 128 cycles, then raises ``gt_init_done``. Bucket and reference accesses never touch the replica, so they cost no request slot.

Two candidate buckets are needed because a single bucket choice overflows at about a third of the table. The reference count is 20 bits wide, so one template can serve over a million adjacencies.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - APB slave and crossing, west end
     - APB4 registers in ``pclk``; each access crosses to ``clk`` as a toggle request with its address and data held, and returns as a toggle acknowledge with held read data, both through two-flop synchronizers
   * - staging, CRC-32 and sequencer, spine centre
     - 64-byte staging buffer, CRC-32 over eight cycles of eight bytes, the insert, release and probe state machine, status and result registers
   * - broadcast and gather, spine
     - registered at the centre and at two quarter points, so every slice receives an operation in the same cycle; results registered at the quarter point and the centre on the way back
   * - reset
     - synchronizers for ``rst_n`` into both domains and for ``presetn``, and a registered synchronous reset for each slice column
   * - egress feed-through
     - a buffer at each ``eg<k>_`` port and a straight wire to the slice pin, with no logic

The staging buffer is the top's only copy of the record until the write broadcast, so a staging write while a command runs fails and changes nothing.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.0 ns
     - slices, sequencer, broadcast and gather, staging, core side of the crossing
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - APB slave and the APB side of the crossing, at the west end
   * - scan shift
     - 10 ns on every clock
     - mode ``shift``

Each reset is synchronized into the domains that use it. The APB reset never touches the request toggle, its shadow, the held request or the acknowledge synchronizers, so it can never create a request edge for the core. The reverse case is safe by construction: a core reset clears the request toggle and the first stage of each toggle synchronizer at once, asynchronously in both domains, and the acknowledge toggle at the next ``clk`` edge, and keeps them cleared until the core is out of reset. While the core is in reset, the APB side completes every access with PSLVERR. Every access crosses to the core, a ``STATUS`` write included, and a ``STATUS`` write clears the flags only when the core's acknowledge returns without error. A core reset sets the sticky ``core_reset`` flag in the ``pclk`` domain, and ``abandoned`` too when a command was open.

Apart from synchronizer stages, a register may take the asynchronous assertion of a reset into its next state only if that reset clears it. The APB slave's access logic therefore reads each reset only through a register that changes at ``pclk`` edges: ``core_up``, two flops behind the core reset, and ``apb_sync_rst_n``, a second synchronizer on ``presetn`` with a first stage of its own, which asserts at the next ``pclk`` edge and releases at the edge where the APB reset releases, or one edge apart from it when a first stage resolves late. For the same reason the second stage of each toggle synchronizer has no reset, so the acknowledge and request compares change only at clock edges. ``apb_pready`` and ``apb_pslverr`` are masked with the APB reset itself, so they are low from the moment ``presetn`` falls. An access is launched at most once per APB transfer: the APB reset does not clear ``waiting`` or the response registers, which are held while the master holds its access phase, so a master that goes on with an access after a reset completes it with its own response and never runs it twice.

The slices take a synchronous reset from one top register per slice column, so every slice register can be a scan flop without an asynchronous reset.

Clock tree plan
~~~~~~~~~~~~~~~

The top builds a balanced ``clk`` tree from the west pin along the spine to one tap point for each slice column, which feeds both slices' ``clk`` pins. Every ``clk`` register at the top is clocked at the slices' register arrival (tap delay plus the slice's mean register arrival, which the slice's views record), so no path between two top registers carries the slice insertion as skew. In the flow, the slice pins are set aside while the tree builder clocks the top's registers, a repeated spine then drives one buffer for each column, and a delay chain, ahead of the register tree or of each column's driver, brings the two together. The chain sets the slices' registers about 50 ps after the top's on placement parasitics, because on routed wire the top's register tree reads later than the slice spine does (run records ``top-p10`` and ``top-r11``).

In the slice, the tree builder clocks the registers and clock gates in SLVT buffers, and delay chains ahead of early branches and leaves bring every branch near one arrival. Each SRAM has its own clock buffer beside its pin, clocked 30 ps (SS) ahead of the registers, so that the SRAMs' input hold needs few buffers in the pin channels. Every register group with an enable sits behind an integrated clock gate whose test enable is ``scan_en``.

Port budgets count from the mean clock arrival at the port registers. The chip's clock tree must therefore present ``clk`` to the egress pipes aligned with the engine's register arrival, which the integration notes state.

Floorplan
---------

Slice
~~~~~

The slice is 197.1 um wide and 135.0 um high. Its width is set by the SRAM row and its height by the utilization target. The row runs along the inner edge. Each record word w has its two replica SRAMs (banks 0 and 1) placed back to back around a pin channel, the bank 0 SRAM mirrored so that both face the channel. The four pairs sit west to east in byte order, and the bucket and reference SRAMs form a ninth column at the east end with their pins facing an east channel. They sit at the top of that column, so the shard logic is placed below them, next to the inner-edge pins that it serves.

A pair channel carries the bank mux outputs (128 nets), the write data (128) and the address and enables of both SRAMs (2 x 10), so 276 nets cross its busiest section. At 80% of the M3 and M5 tracks, less the M5 supply straps, that takes 7.32 um. The pair pitch is rounded up to eight M5 strap pitches (43.2 um), so every channel has a strap pair down its middle, and the channel comes out at 7.6 um. The east channel carries the 201 nets of the two small SRAMs and is 5.4 um wide. Every SRAM has a 2 um placement keep-out.

Each channel also holds its word's share of the template probe and of the confirming compare (``u_words.g_word[w].u_word``, ``rwe_record_word``, in the loop of ``rwe_record_words``): the 4:1 select of the word's 32-bit lanes, ORed into a probe chain that runs west to east, and the word's eight 16-bit mismatch flags, reduced to one in the cycle after they load. The word's broadcast capture registers (``bc_data_q[128w]`` to ``[128w+127]``) feed both its write data and its compare. So only the 32 chain nets and one flag leave each channel, rather than the whole record to a 16-way select and 32 flags in the ninth column.

Utilization is standard-cell area, taps excluded, over the row area left beside the SRAMs and their keep-outs. The sign-off figure counts the SRAMs and taps over the whole core, so every figure says which reading it is. The first placement of the final revision held 5,129 um2 of standard cells, a quarter more than synthesis gave, mostly buffers on the splice fan-out. With 6% more for the clock tree and hold repair, 47% needs 11,568 um2 of rows. The SRAM band leaves 2,531 um2 of rows in its channels and below the small SRAMs, and the strip above the band takes the rest: 45.9 um at the slice width, rounded up to an even number of rows. The base revision has less logic in the same outline. The outline is drawn by ``flow/rwe_slice/floorplan.tcl`` from these numbers.

The egress pins are on the outer (north) edge on M5. Header byte i sits over its replica pair, field byte j over the middle of the header bytes that it can reach, and the request controls at the centre of the row. The broadcast data for word w enters the inner (south) edge at its pair channel, and the other inner pins sit at the small SRAMs, all on M3. Every pin reaches 0.45 um into the slice, and a band of that depth along each pin edge is kept free of the layers above and below the pins (M2 and M4 at the south edge, M4 and M6 at the north edge), so that the top can land a via on each pin.

A third of the M6 tracks is kept free for the traffic manager's packet buses: bands of 29 tracks every 5.4 um (84.4 tracks), centred on the slice's mid-height so that the mirrored lower row keeps them at the same place. Between two bands remain 55 tracks for a VDD/VSS strap pair and the slice's own wires. The slice routes M2 to M6, clocks from M4.

Top
~~~

The top is 826.956 um wide and 313.2 um high. The upper row holds slices 0 to 3 upright, with their egress pins on the north edge. The lower row holds slices 4 to 7 mirrored about the horizontal axis, with their egress pins on the south edge. Both rows face a centre spine with their broadcast, gather and probe pins.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - west strip
     - 21.6 um
     - APB slave and crossing, reset logic; APB, clock, reset and top scan pins on M4
   * - north and south strips
     - 5.4 um
     - port buffers of the egress pipes, about 700 a slice; egress pins on M5 directly outside each slice pin, slice scan pins on M7
   * - channels
     - 4.212 um
     - no cells; supply straps
   * - spine
     - 32.4 um
     - sequencer, CRC-32, staging, broadcast and gather registers
   * - east strip
     - 4.32 um
     - end of the rows

Slice origins sit on a 0.432 um grid, a whole number of sites and of M3 and M5 tracks, so the slice pins stay on the top's tracks. The channel between columns is what that grid leaves above a 4 um minimum. The spine carries the broadcast bus (512 data bits and 40 control bits), the gather and probe results and the sequencer. With about 1,000 horizontal wires at its busiest point on 60% of the M2, M4 and M6 tracks, it needs 30 um and is rounded to 32.4 um (120 rows).

The top routes M2 to M7 and crosses the slices on M7 only. It continues the slices' reserved M6 bands through the channels and strips, so the bands cross the whole block.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

Each level has M1 and M2 rails and M5 and M6 straps at 5.4 um pitch. The slice offers its supplies as M6 straps, which the top reaches from M7 straps (0.544 um wide, 11.184 um pitch). That pitch divides the column pitch of 201.312 um, so the M7 straps cross every slice at the same places. M8 and M9 carry the supplies across the block (1.6 um straps, 25 um pitch). The M6 straps sit between the reserved bands.

The slice is fed only where the top's M7 straps cross its M6 straps, at the same points in every column. These feed points are part of the slice's interface and are frozen with its outline. The slice's own IR run takes them as its sources (``signoff/rwe_slice.sources.toml``, written by ``make LEVEL=rwe_slice feed-points``), so the drop along the M6 straps between feed points counts in the slice's share.

The static IR-drop limit of 3% per rail is shared out as 1% inside the slice and 2% at the top. For IR analysis the bumps of each rail stand 50 um apart with 16 um pads, and each pad feeds the M9 straps that run under it. The SRAMs are taken at 3.0 mW for each 256x128 and 1.0 mW for each 128x64 and 64x28.

Scan
~~~~

Every flop without an asynchronous reset is a scan flop (SDFH). The flow swaps them in before placement and stitches the chains by location after it. Flops with an asynchronous set or reset stay out of the chains. They are both stages of each reset synchronizer, the first stage of each toggle synchronizer and of ``apb_sync_rst_n``, and the request toggle. The chain count of each level is set from its flop count at the chain limit of 400 with at least 10% to spare, and is the same in both revisions.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops
     - Chains
     - Longest chain
   * - slice, final revision
     - 5,035
     - 20
     - 252
   * - top
     - 3,769
     - 12
     - 315

Size
----

The plan estimates about 26,000 cells for each slice (28,000 in the final revision) and 12,000 at the top, 80 SRAMs in all. The parameter that moves size most is ``SPLICE_POINTS``, the splice points per header. The 4-byte descriptor holds at most two, since three would need 39 bits. With two, synthesis gives 24,600 cells for the base slice and 26,292 for the final one, and 10,649 for the top; with one, the slice has about 7,000 fewer. ``SPLICE_POINTS`` is therefore 2. Placement adds about 10,000 buffers to each slice and 20,000 to the top, most of them on the splice fan-out and at the egress ports.

Verification
------------

The reference model (``model/rwe_model.py``) implements the interface document at its ports and gives every expected value. ``model/gen_cases.py`` turns test scenarios into case files under ``tests/cases/``, one set for each revision, and the top-level testbench (``tb/rwe_top_tb.sv``) replays them with eight egress drivers and an APB master, checking every header and every APB response. The slice is tested where it stands in the top.

.. list-table::
   :header-rows: 1

   * - Case
     - Purpose
   * - ``workload``
     - sustained traffic on all pipes with inserts mixed in; prints the three figures and gives the activity for power
   * - ``inserts``
     - over 400 distinct templates, duplicates, releases, full and error cases
   * - ``random``
     - random descriptors and fields on all pipes, IDs never inserted
   * - ``core_reset``
     - core reset alone in mid-traffic, with an access in the first cycle after
   * - ``apb_reset``
     - APB reset alone in mid-traffic, with cut-off accesses that must run once or never
   * - ``staging``
     - staging writes during a command, probe read-back, register error cases, at the specified ``pclk`` of 10 ns
   * - ``staging_fast``
     - the same steps at a ``pclk`` of 2.5 ns, where the access after a completed ``CMD`` write still meets the command
   * - ``collide``
     - egress requests around a template write of the same ID
   * - ``apb_reset_edge``
     - APB resets that fall during a read, one of them 0.5 ns after the slave has registered its answer; no ``pclk`` edge of the reset may see ``apb_pready`` high
   * - ``core_reset_status``
     - ``STATUS`` writes met by core resets of 60 ns and 87 ps at set times, and the other kinds of access during a core reset

At a ``pclk`` of 10 ns the access that follows a completed ``CMD`` write reaches the core only after an insert with three confirming reads and a template write has ended, so that plain sequence cannot meet a running command. The ``staging`` case therefore cuts each such ``CMD`` write with a one-cycle APB reset once it has reached the crossing. The core still runs the command once, and the next access goes as soon as the core has taken it, early in the insert. The ``staging_fast`` case keeps the plain sequence at 2.5 ns, so both paths are checked.

The ``apb_reset_edge`` and ``core_reset_status`` cases place each reset at a set time against one access, measured from the access's setup edge or from the edge at which the slave registers ``apb_pready`` high. The master holds an access cut by an APB reset until ``presetn`` rises and then withdraws it, so that a response during the reset shows as a completed transfer. A ``STATUS`` write whose setup edge comes 3.2 ns after an 87 ps core reset may either fail and change nothing or clear ``core_reset`` for good, and the next ``STATUS`` read is checked against the outcome that the write reported.

The bench prints ``FIGURE header_rate_pct`` (accepted requests per cycle on every pipe in a window with requests held valid and no port operation, as a percentage), ``FIGURE latency_cycles`` (the largest accept-to-header distance) and ``FIGURE lost_cycles_per_op`` (for each pipe, egress cycles lost divided by port operations on its own replica, the largest over the pipes). A slice unit test in ``tests/shard/`` preloads a reference count near its limit and checks saturation, which no bench run could reach through the APB. No port sequence makes a slice answer with a status that its operation cannot return, so the ``fault`` case, which the sign-off bench does not list, runs in a test of its own in ``tests/fault/`` (``make fault-sim``): a module compiled only there forces one slice's ``gt_status`` on the case's ``S`` lines and releases it on its ``U`` lines, and a release and an insert so answered must end with code 14 (slice fault) and RESULT 0.

RTL freeze
----------

The RTL of both revisions is frozen at commit ``663ebe7``. The first full pass through clock trees, routing and sign-off (runs ``slice-r2`` and ``top-c1``) found timing, clock, slew, IR and routing failures that lie in the layout, and none that asks for an RTL change. From the freeze on, coverage runs in CI with the function checks, and any change under ``rtl/`` must name, in its commit message, the report line, review item or failing test that asks for it.

The per-word probe select and compare came after the freeze, for the final slice's nets across the east replica (``runs/route-repair.rst``). They change no port and no latency, and leave the logic after the bank mux as it was.
