Springhare-RWE interface
========================

Springhare-RWE rewrites packet headers for eight egress pipes. A pipe sends a template ID, a block of adjacency fields and a packet length, and seven core cycles later it receives a 64-byte header built from the stored template with the fields spliced in. Software stores templates through an APB slave. Identical templates are stored once and counted, so an insert of a template that is already present returns the existing ID.

This document gives everything that is visible at the ports of ``rwe_top`` and of the hardened slice ``rwe_slice``. The reference model in ``model/`` follows it, and the testbench checks the RTL against that model.

Top-level ports
---------------

All egress and scan ports are timed against ``clk``, the APB ports against ``pclk``. The two clocks are asynchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1 and 0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid while ``apb_pready`` is high in a read
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - APB4 response
   * - ``eg<k>_req_valid``
     - in
     - 1
     - request from pipe k (k = 0 to 7)
   * - ``eg<k>_req_ready``
     - out
     - 1
     - request can be accepted
   * - ``eg<k>_req_tid``
     - in
     - 9
     - template ID
   * - ``eg<k>_req_fields``
     - in
     - 128
     - adjacency field bytes; field byte j is bits [8j+7:8j]
   * - ``eg<k>_req_len``
     - in
     - 16
     - packet length in bytes
   * - ``eg<k>_hdr_valid``
     - out
     - 1
     - header valid, one cycle per accepted request
   * - ``eg<k>_hdr_data``
     - out
     - 512
     - header; byte i is bits [8i+7:8i]
   * - ``eg<k>_hdr_len``
     - out
     - 7
     - header length in bytes, 0 to 64
   * - ``eg<k>_hdr_pkt_len``
     - out
     - 16
     - the request's packet length
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 172 each
     - scan chains; bits [20k+19:20k] belong to slice k, bits [171:160] to the top

Egress pipe
-----------

A request is accepted at a rising edge of ``clk`` where ``eg<k>_req_valid`` and ``eg<k>_req_ready`` are both high. If it is accepted in cycle n, ``eg<k>_hdr_valid`` is high in cycle n+7 with its header, and in no other cycle. There is no backpressure on the header, and pipes never affect each other. ``eg<k>_hdr_data``, ``eg<k>_hdr_len`` and ``eg<k>_hdr_pkt_len`` hold the last header's values while ``eg<k>_hdr_valid`` is low. Their values before the first header after power-up are undefined.

``eg<k>_req_ready`` is high in every cycle except these:

* from at most 3 cycles after ``rst_n`` falls until at most 8 cycles after it rises,
* in exactly one cycle for every port operation on slice k's template replica: a template write (one for every new template, on all eight slices at once), a confirming read during an insert into shard k, and a template probe of slice k.

No other event removes a request slot. With no port operation, every pipe therefore sustains one request per cycle, and each port operation costs its pipe exactly one cycle.

Header construction
-------------------

The header for a request with template ID t, field bytes F[0..15] and packet length L is built from the 64-byte record R that slice k's replica holds for t. Record bytes 0 to 59 are header bytes, and bytes 60 to 63 are the descriptor D, with byte 60 in D[7:0].

.. list-table:: Descriptor
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - [5:0]
     - ``hlen``
     - header length of the template, 0 to 60
   * - [11:6]
     - ``off0``
     - splice offset 0, in template bytes
   * - [16:12]
     - ``len0``
     - segment 0 length, field bytes 0 to len0-1
   * - [22:17]
     - ``off1``
     - splice offset 1, in template bytes
   * - [27:23]
     - ``len1``
     - segment 1 length, field bytes len0 to len0+len1-1
   * - [31:28]
     - ``ipv4``
     - outer IPv4 position code; 0 means none, code c places the outer IPv4 header at template byte 2c

The engine is built with two splice points. A build with one splice point (``SPLICE_POINTS`` = 1) treats descriptor bits [27:17] as reserved, and a descriptor with any of them set is invalid.

A descriptor is valid when all of these hold:

* hlen <= 60,
* off0 <= off1 <= hlen,
* len0 + len1 <= 16,
* hlen + len0 + len1 <= 64,
* if ipv4 = c is nonzero: 2c + 20 <= hlen, and neither off0 nor off1 lies in 2c+1 to 2c+19.

With a valid descriptor the header is, in order: template bytes 0 to off0-1, field bytes 0 to len0-1, template bytes off0 to off1-1, field bytes len0 to len0+len1-1, template bytes off1 to hlen-1. ``eg<k>_hdr_len`` is hlen + len0 + len1, and every header byte at and beyond it is zero, whatever the record holds there. With an invalid descriptor the header is all zero with length 0. ``eg<k>_hdr_pkt_len`` is L in both cases.

The final revision also fills the outer IPv4 header for a valid descriptor with ipv4 = c nonzero. With p = 2c, the base length B is template bytes p+2 and p+3 and the stored checksum H is bytes p+10 and p+11, both big-endian. Then:

* total length T = (B + L) mod 65536,
* checksum H' = ~(~H + ~B + T), where + is 16-bit ones' complement addition with the carry folded back twice, as in the reference model,
* the fill position q is p plus the length of every segment whose offset is at most p,
* header bytes q+2 and q+3 carry T, and bytes q+10 and q+11 carry H', big-endian.

The base revision ignores the ipv4 code apart from the validity rules, which both revisions apply alike.

APB registers
-------------

Every access waits (``apb_pready`` low) while it is carried to the core domain and back. At the rated clocks an access has three wait states. The first access after an APB reset, and an access whose setup edge comes within 4 ``pclk`` cycles after ``rst_n`` rises, can have up to five, and an access that a core reset meets while it waits up to six. These figures hold when each reset synchronizer takes the release at the first ``pclk`` edge after the reset rises; one that resolves it an edge late moves the first figure to six and the window to 5 ``pclk`` cycles. An access whose setup edge is the first ``pclk`` edge after an APB reset that no ``pclk`` edge saw low, with no access in flight at that reset, has three. A byte address outside the table completes with ``apb_pslverr`` and read data 0. ``apb_pready``, and ``apb_pslverr`` with it, stays high for the ``pclk`` cycle after the edge at which an access completes, while the master is idle or in its next setup phase, where APB does not sample it.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000 to 0x03C
     - ``STAGE0`` to ``STAGE15``
     - read, write
     - staging record; word w holds record bytes 4w to 4w+3, byte 4w in bits [7:0]. Writes honour ``apb_pstrb``.
   * - 0x040
     - ``CMD``
     - read, write
     - command; a write starts it, a read returns all 32 bits of the last accepted command word (0 after a core reset)
   * - 0x044
     - ``STATUS``
     - read, write
     - command status and reset flags
   * - 0x048
     - ``RESULT``
     - read
     - template ID in [8:0] and reference count in [31:12] of the last command that has ended
   * - 0x04C
     - ``PROBE_DATA``
     - read
     - word returned by the last probe
   * - 0x050
     - ``CMD_COUNT``
     - read
     - commands accepted by the core since the last core reset, modulo 2^32

.. list-table:: CMD fields
   :header-rows: 1

   * - Bits
     - Name
     - Used by
   * - [3:0]
     - ``op``
     - all: 1 insert, 2 release, 3 probe template, 4 probe bucket, 5 probe reference
   * - [12:4]
     - ``tid``
     - release, probe template, probe reference
   * - [15:13]
     - ``slice``
     - probes: the slice that answers
   * - [19:16]
     - ``word``
     - probe template: record word 0 to 15
   * - [26:20]
     - ``bucket``
     - probe bucket
   * - [27]
     - ``way``
     - probe bucket

.. list-table:: STATUS fields
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - [0]
     - ``busy``
     - a command is running
   * - [1]
     - ``ready``
     - every slice has finished its initialisation after the last core reset
   * - [7:4]
     - ``code``
     - outcome of the last command that has ended (table below); reads 13 while ``abandoned`` is set
   * - [8]
     - ``core_reset``
     - a core reset has occurred; set by every core reset, cleared by writing 1 to this bit
   * - [9]
     - ``abandoned``
     - a core reset came while a command was open; cleared with ``core_reset``

Bits [31:10] and [3:2] read as 0. A write to ``STATUS`` with bit 8 set clears bits 8 and 9 at the ``pclk`` edge at which its ``apb_pready`` rises, and every other bit of the write is ignored.

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - RESULT
   * - 0
     - idle, no command since the last core reset
     - 0
   * - 1
     - inserted, new template
     - ID, count 1
   * - 2
     - inserted, duplicate of a stored template
     - ID, new count
   * - 3
     - released, still referenced
     - ID, new count
   * - 4
     - released and freed
     - ID, 0
   * - 5
     - probed
     - 0
   * - 8
     - bad descriptor
     - 0
   * - 9
     - bucket full
     - 0
   * - 10
     - shard full
     - 0
   * - 11
     - reference count full
     - ID, count 1048575
   * - 12
     - release of a free ID
     - ID, 0
   * - 13
     - abandoned by a core reset
     - the last command's, 0 if none since the last core reset
   * - 14
     - slice fault
     - 0

An access completes with ``apb_pslverr`` and changes nothing in these cases:

* the address is not in the register table, or the access writes ``RESULT``, ``PROBE_DATA`` or ``CMD_COUNT``,
* a write to ``CMD`` or ``STATUS`` has a strobe other than 4'hF,
* a write to ``CMD`` has an op outside 1 to 5,
* a write to ``CMD`` while ``busy`` is set or ``ready`` is clear (the busy error),
* a write to ``STAGE0`` to ``STAGE15`` while ``busy`` is set.

Accesses also fail during a core reset, as described under Resets.

A ``CMD`` write that completes without error has been accepted by the core, so a ``STATUS`` read after it shows ``busy`` or the command's outcome. A command keeps ``busy`` set for at most 47 core cycles, whatever the egress traffic. The longest is an insert whose three confirming reads all miss and which then writes the new template.

A command is open from its accepted write until a ``STATUS`` read returns ``busy`` clear or an APB reset comes. A ``CMD`` write that the master withdraws at an APB reset opens no command. One that the master holds through an APB reset opens its command as it completes OKAY after the reset, however long the reset lasts.

Operations
----------

Templates are held in eight shards. Shard s lives in slice s and owns the 64 IDs 64s to 64s+63. Each template has one shard and two candidate buckets, chosen by the CRC-32 (IEEE 802.3, as computed by ``zlib.crc32``) of its masked record:

* shard = crc[2:0], bucket A = crc[9:3], bucket B = crc[16:10], signature = crc[31:10].

A bucket holds two ways. A way holds a valid bit, the local ID (the ID less 64s) and the signature. When bucket B equals bucket A, the template has a single candidate bucket.

Insert (op 1) takes the record in ``STAGE0`` to ``STAGE15``:

1. If the descriptor is invalid, the command ends with code 8.
2. The record is masked: header bytes from hlen to 59 become zero. The descriptor bytes stay. The masked record is the one that is hashed, compared and stored. The staging registers keep what software wrote.
3. The valid ways of the candidate buckets are taken in the order A way 0, A way 1, B way 0, B way 1. Each whose signature matches is confirmed by reading the stored record of its ID from slice s's replica and comparing all 64 bytes. The first confirmed way is a hit, and no later way is read. Every confirming read costs slice s one request slot.
4. On a hit, a count of 1048575 ends the command with code 11. Otherwise the count is incremented and the command ends with code 2.
5. On a miss, a shard with no free ID ends the command with code 10. Otherwise, if every candidate bucket has both ways valid, the command ends with code 9. Otherwise the template takes the candidate bucket with fewer valid ways (bucket A on a tie) and its first free way. The ID at the head of the shard's free list is taken, given a count of 1, and the masked record is written to all eight replicas, which costs every slice one request slot. The command ends with code 1.

Release (op 2) of ID t decrements its count. A count that is already 0 ends the command with code 12 and changes nothing. A count that reaches 0 clears the template's way and pushes t onto the head of its shard's free list (code 4). Otherwise the command ends with code 3. The replicas keep the released record until the ID is given to another template.

The free list of each shard holds its IDs in ascending order after a core reset and works last in, first out, so the first insert into shard s after a core reset receives ID 64s.

Probe template (op 3) returns record word ``word``, in the byte order of ``STAGE0`` to ``STAGE15``, of ID ``tid`` from the replica of slice ``slice`` in ``PROBE_DATA``, and costs that slice one request slot. Probe bucket (op 4) returns way ``way`` of bucket ``bucket`` of shard ``slice``: valid in bit 0, local ID in [6:1], signature in [28:7]. Probe reference (op 5) returns the reference entry of ``tid`` in its shard (``slice`` is not used): count in [19:0], bucket in [26:20], way in bit 27. A free entry has count 0, the next free local ID in [25:20] and bit 27 clear, with bit 26 set and [25:20] zero at the end of the list. An empty way reads as zero in all 32 bits. Bits of ``PROBE_DATA`` outside these fields read as 0. Probes end with code 5. Bucket and reference probes cost no request slot.

The top takes the outcome of an insert, of the template write that follows a new template and of a release from the gather status (``gt_status``) of the slices that answer. A working slice returns only the statuses below:

.. list-table:: Expected gather statuses
   :header-rows: 1

   * - Operation
     - Answered by
     - Expected ``gt_status``
   * - insert
     - slice s, the template's shard
     - 0 hit, 1 new, 3 bucket full, 4 shard full, 5 count full
   * - template write, after status 1
     - all eight slices
     - 2 done
   * - release of ID t
     - the slice that owns t (t[8:6])
     - 2 done, 6 free ID

Any other status ends the command with code 14 and RESULT 0, for example status 2 answering an insert, 0 answering a release, or 7 answering any of them. No legal sequence of APB and egress activity produces code 14, so it always points to a fault in a slice or in the path that carries its answer to the top. An insert or release answered with a wrong status ends in the cycle that a final status would end it, and issues no template write. If any slice answers the template write with a status other than 2, the command still waits for the answers of all eight slices and then ends with code 14 in place of code 1. The top undoes nothing that the slice has done, so the template table keeps the slice's change (after an insert that the slice took as new, the ID stays taken although its record was never written to the replicas). Probes are answered through ``pb_data`` and carry no status, so they never end with code 14.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - egress request to an ID while that ID is written
     - the write takes the cycle in which ``eg<k>_req_ready`` is low; requests accepted before it return the old record and requests accepted after it the new one
   * - egress request to an ID that is free, or was never inserted since power-up
     - returns whatever the replica holds, after the descriptor checks: a zero header of length 0 for an invalid descriptor
   * - staging write while a command runs
     - PSLVERR, the staging record is unchanged
   * - ``CMD`` write while a command runs or a slice initialises
     - PSLVERR, nothing changes and ``CMD_COUNT`` does not move
   * - port operations of one command
     - carried out one after another, each costing one request slot on its slice
   * - requests on different pipes
     - independent; the order between pipes is free

Resets
------

Both resets must be asserted together at power-up, with both clocks running, for at least four ``pclk`` cycles. Either reset may later be asserted alone, for any length of time. Whenever both are asserted together, ``STATUS.core_reset`` ends up set and ``STATUS.abandoned`` clear, so software finds ``core_reset`` set after power-up.

A core reset (``rst_n`` low) resets the core domain and the eight slices:

* the hash table is cleared and every count is 0; the replicas keep their contents, and the staging record keeps its contents,
* a request accepted in the 10 cycles before ``rst_n`` falls, or while the pipe is still open after it, may or may not give its header, and every header that it gives is correct; ``eg<k>_hdr_valid`` is low from at most 10 cycles after ``rst_n`` falls until the first header of a request accepted after the reset,
* ``eg<k>_req_ready`` rises again within 8 cycles after ``rst_n`` rises: at the fourth ``clk`` edge after it when the core's reset synchronizer takes the release at the first edge after it, and at the fifth when it takes it an edge late,
* every access during the reset completes with PSLVERR and is never run. An access that is waiting when the reset arrives completes with PSLVERR too, unless the core has answered it (next item). The only lasting effect that such a failed access can have had is a ``STAGE`` write, whose bytes then hold either value (every other register is cleared by the reset),
* an access whose ``apb_pready`` is already high when ``rst_n`` falls completes as answered, and counts as made before the reset. So does an access whose ``apb_pready`` rises at the first ``pclk`` edge after ``rst_n`` falls, because the core had answered it before the reset. After such a ``STATUS`` write, ``core_reset`` reads set again, as after any later reset,
* an access whose setup edge comes within 3 ``pclk`` cycles after ``rst_n`` rises, or within 4 when the ``pclk`` synchronizer of the core reset takes the release an edge late, may also complete with PSLVERR and change nothing,
* ``STATUS.core_reset`` is set, and ``STATUS.abandoned`` too if a command was open,
* after the reset the slices initialise, and ``STATUS.ready`` is set at most 135 core cycles after ``rst_n`` rises. Until then ``CMD`` writes fail, while egress requests are served,
* ``CMD_COUNT``, ``CMD``, ``RESULT``, ``PROBE_DATA`` and the status code return to 0.

An APB reset (``presetn`` low) resets only the APB slave. The staging record, like every register but the two flags, lives in the core domain and keeps its contents:

* the core, the template table and the egress pipes keep running, and ``STATUS.core_reset`` and ``STATUS.abandoned`` keep their values,
* an access reaches the crossing at the end of its setup phase (the first ``pclk`` edge at which ``apb_psel`` is high, once no earlier access is outstanding and the slave is out of reset), and at most once in its transfer. One that had reached it is still run exactly once by the core, and one that had not is never run. The slave registers the reset at the first ``pclk`` edge after ``presetn`` falls, so an access whose setup edge is that edge still reaches the crossing, also when ``presetn`` rises again before that edge,
* an access that had reached the crossing keeps its place while the master holds its access phase (``apb_psel`` and ``apb_penable`` high) through the reset: it completes with its own response once ``apb_pready`` is no longer masked, at the third ``pclk`` edge after ``presetn`` rises at the earliest. An access that the master withdraws during the reset (``apb_psel`` or ``apb_penable`` low at a ``pclk`` edge) has its response dropped, also when the answer arrives at the setup edge of the master's next transfer, which is then launched and answered on its own. An access phase that had not reached the crossing is launched once the slave is out of reset, as the first access after the reset,
* a ``STATUS`` write cut by an APB reset after its setup edge may or may not have cleared the flags,
* the first access after the reset waits until any such access has finished in the core; software reads ``CMD_COUNT`` to learn whether a ``CMD`` write ran.

No port accepts a transfer while the logic behind it is in reset: ``apb_pready`` is low during an APB reset, an APB access that the core has not answered fails during a core reset, and the egress pipes close within 3 cycles after ``rst_n`` falls.

Slice ports
-----------

Each slice is a hardened block with the ports below. The top ties ``cfg_shard_id`` to the slice's index and connects pipe k's egress ports straight to slice k. The ``eg_`` ports behave exactly as the top's ``eg<k>_`` ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top
   * - ``cfg_shard_id``
     - in
     - 3
     - shard and slice index
   * - ``eg_req_valid``, ``eg_req_ready``, ``eg_req_tid``, ``eg_req_fields``, ``eg_req_len``
     - in, out, in, in, in
     - 1, 1, 9, 128, 16
     - egress request
   * - ``eg_hdr_valid``, ``eg_hdr_data``, ``eg_hdr_len``, ``eg_hdr_pkt_len``
     - out
     - 1, 512, 7, 16
     - egress header
   * - ``bc_valid``
     - in
     - 1
     - broadcast operation valid, one cycle
   * - ``bc_op``
     - in
     - 3
     - 0 insert, 1 write, 2 release, 3 probe template, 4 probe bucket, 5 probe reference
   * - ``bc_shard``
     - in
     - 3
     - the shard or slice that acts (not used by write)
   * - ``bc_bucket``
     - in
     - 14
     - insert: bucket A in [6:0], bucket B in [13:7]; probe bucket: bucket in [6:0], way in [7]; probe template: word in [3:0]
   * - ``bc_sig``
     - in
     - 22
     - insert: signature
   * - ``bc_tid``
     - in
     - 9
     - write, release, probes: template ID
   * - ``bc_data``
     - in
     - 512
     - insert, write: masked record
   * - ``gt_valid``
     - out
     - 1
     - result valid, one cycle
   * - ``gt_status``
     - out
     - 3
     - 0 hit, 1 new, 2 done, 3 bucket full, 4 shard full, 5 count full, 6 free ID
   * - ``gt_tid``
     - out
     - 9
     - template ID of the result
   * - ``gt_count``
     - out
     - 20
     - reference count after the operation
   * - ``gt_init_done``
     - out
     - 1
     - initialisation after reset has finished
   * - ``pb_valid``, ``pb_data``
     - out
     - 1, 32
     - probe result
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 20, 20
     - scan

The top sends one operation at a time and waits for its answers. Insert and release are answered by the slice whose ``cfg_shard_id`` equals ``bc_shard`` with one ``gt_valid`` pulse. A write is answered by every slice with ``gt_valid`` and status 2. Probes are answered by slice ``bc_shard`` with one ``pb_valid`` pulse. ``gt_status``, ``gt_tid``, ``gt_count`` and ``pb_data`` hold their values between pulses. An operation that reaches the slice's broadcast registers in cycle b and needs the replica takes ``eg_req_ready`` low in cycle b+1, and uses the replica in cycle b+2. A confirming read is started by the shard itself and takes its slot in the same way.
