"""Springhare-RWE reference model

Behaviour of the rewrite engine at its ports. The module-level functions
check descriptors, build headers for both revisions and hash templates. The
Engine class holds the APB registers, the eight shards and the eight template
replicas. Commands finish inside the CMD write, so STATUS never reads busy
and a STATUS read always closes an open command. STATUS.ready is set right
after a reset unless the engine is built with initialisation=True, in which
case it stays clear until initialised() marks the end of the slices' own
initialisation.

No port sequence makes a slice answer with a status that its operation
cannot return, so slice_fault() stands in for one. The shard then acts as
usual, and the command ends on its answer with code 14, RESULT 0 and no
further port operation.

Values the interface leaves open are tracked as unknown. read_mask() gives
the bits of the last register value that can be checked.
"""

import zlib
from collections import namedtuple

# Package constants (rwe_pkg)
SPLICE_POINTS = 2
COUNT_MAX = 0xFFFFF

RECORD_BYTES = 64
HEADER_BYTES = 60
FIELD_BYTES = 16
SHARDS = 8
IDS_PER_SHARD = 64
BUCKETS = 128
WAYS = 2
REVISIONS = ("base", "final")

# Register offsets
REG_STAGE = 0x000
REG_CMD = 0x040
REG_STATUS = 0x044
REG_RESULT = 0x048
REG_PROBE_DATA = 0x04C
REG_CMD_COUNT = 0x050

# Command operations
CMD_INSERT = 1
CMD_RELEASE = 2
CMD_PROBE_TEMPLATE = 3
CMD_PROBE_BUCKET = 4
CMD_PROBE_REFERENCE = 5

# Status codes
ST_IDLE = 0
ST_INSERTED_NEW = 1
ST_INSERTED_DUPLICATE = 2
ST_RELEASED = 3
ST_FREED = 4
ST_PROBED = 5
ST_BAD_DESCRIPTOR = 8
ST_BUCKET_FULL = 9
ST_SHARD_FULL = 10
ST_COUNT_FULL = 11
ST_FREE_ID = 12
ST_ABANDONED = 13
ST_SLICE_FAULT = 14

# STATUS bits
STATUS_BUSY = 1 << 0
STATUS_READY = 1 << 1
STATUS_CORE_RESET = 1 << 8
STATUS_ABANDONED = 1 << 9

Descriptor = namedtuple("Descriptor", "hlen off0 len0 off1 len1 ipv4")
Split = namedtuple("Split", "shard bucket_a bucket_b signature")


def decode(d):
    return Descriptor(
        hlen=d & 0x3F,
        off0=(d >> 6) & 0x3F,
        len0=(d >> 12) & 0x1F,
        off1=(d >> 17) & 0x3F,
        len1=(d >> 23) & 0x1F,
        ipv4=(d >> 28) & 0xF,
    )


def encode(hlen, off0=0, len0=0, off1=0, len1=0, ipv4=0):
    return (hlen & 0x3F) | (off0 & 0x3F) << 6 | (len0 & 0x1F) << 12 \
        | (off1 & 0x3F) << 17 | (len1 & 0x1F) << 23 | (ipv4 & 0xF) << 28


def descriptor_of(record):
    return int.from_bytes(bytes(record[HEADER_BYTES:RECORD_BYTES]), "little")


def descriptor_valid(d, splice_points=SPLICE_POINTS):
    f = decode(d)
    if f.hlen > HEADER_BYTES:
        return False

    # A single splice point reserves the second offset and length
    if splice_points < 2:
        if (d >> 17) & 0x7FF:
            return False
        if f.off0 > f.hlen:
            return False
    elif not f.off0 <= f.off1 <= f.hlen:
        return False
    if f.len0 + f.len1 > FIELD_BYTES:
        return False
    if f.hlen + f.len0 + f.len1 > RECORD_BYTES:
        return False

    if f.ipv4:
        start = 2 * f.ipv4
        if start + 20 > f.hlen:
            return False
        offsets = (f.off0, f.off1) if splice_points > 1 else (f.off0,)
        if any(start < offset < start + 20 for offset in offsets):
            return False
    return True


def ones_add(*words):
    """Ones' complement sum of up to three 16-bit words, carry folded twice."""
    total = sum(words)
    total = (total & 0xFFFF) + (total >> 16)
    total = (total & 0xFFFF) + (total >> 16)
    return total


def ipv4_update(base_length, stored_checksum, pkt_len):
    """Return (total length, checksum) for the outer IPv4 header."""
    total = (base_length + pkt_len) & 0xFFFF
    checksum = ~ones_add(~stored_checksum & 0xFFFF, ~base_length & 0xFFFF, total) & 0xFFFF
    return total, checksum


def header(record, fields, pkt_len, revision, splice_points=SPLICE_POINTS):
    """Return the 64 header bytes and the header length for one request."""
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision!r}")
    record = bytes(record)
    fields = bytes(fields)
    if len(record) != RECORD_BYTES or len(fields) != FIELD_BYTES:
        raise ValueError("record must hold 64 bytes and fields 16")

    d = descriptor_of(record)
    if not descriptor_valid(d, splice_points):
        return bytes(RECORD_BYTES), 0
    f = decode(d)
    if splice_points < 2:
        # The second offset and length are reserved and read as zero
        f = f._replace(off1=f.hlen, len1=0)

    # Splice the two field segments into the template
    template = record[:f.hlen]
    segment0 = fields[:f.len0]
    segment1 = fields[f.len0:f.len0 + f.len1]
    out = bytearray(template[:f.off0] + segment0 + template[f.off0:f.off1]
                    + segment1 + template[f.off1:])
    hlen = len(out)

    # Fill the outer IPv4 header
    if revision == "final" and f.ipv4:
        start = 2 * f.ipv4
        base_length = int.from_bytes(template[start + 2:start + 4], "big")
        stored = int.from_bytes(template[start + 10:start + 12], "big")
        total, checksum = ipv4_update(base_length, stored, pkt_len & 0xFFFF)
        fill = start
        if f.off0 <= start:
            fill += f.len0
        if f.off1 <= start:
            fill += f.len1
        out[fill + 2:fill + 4] = total.to_bytes(2, "big")
        out[fill + 10:fill + 12] = checksum.to_bytes(2, "big")

    return bytes(out) + bytes(RECORD_BYTES - hlen), hlen


def mask_record(record):
    record = bytearray(record)
    hlen = decode(descriptor_of(record)).hlen
    for index in range(min(hlen, HEADER_BYTES), HEADER_BYTES):
        record[index] = 0
    return bytes(record)


def crc(record):
    return zlib.crc32(bytes(record)) & 0xFFFFFFFF


def split(value):
    return Split(
        shard=value & 0x7,
        bucket_a=(value >> 3) & 0x7F,
        bucket_b=(value >> 10) & 0x7F,
        signature=(value >> 10) & 0x3FFFFF,
    )


def result_word(tid, count):
    return (tid & 0x1FF) | (count & COUNT_MAX) << 12


class ReplicaConflict(RuntimeError):
    """A template write would change a record that queued traffic expects."""


class Shard:
    def __init__(self):
        self.ways = [[None] * WAYS for _ in range(BUCKETS)]
        self.count = [0] * IDS_PER_SHARD
        self.place = [None] * IDS_PER_SHARD
        # Head of the free list is the last element
        self.free = list(range(IDS_PER_SHARD - 1, -1, -1))

    def valid_ways(self, bucket):
        return sum(entry is not None for entry in self.ways[bucket])


class Engine:
    def __init__(self, splice_points=SPLICE_POINTS, initialisation=False):
        self.splice_points = splice_points
        self.initialisation = initialisation
        self.replicas = [[None] * (SHARDS * IDS_PER_SHARD) for _ in range(SHARDS)]
        self.staging = bytearray(RECORD_BYTES)
        self.staging_known = [False] * RECORD_BYTES
        self.port_ops = [0] * SHARDS
        self.locked = set()
        self.flag_core_reset = True
        self.flag_abandoned = False
        self._clear_core()

    # Core domain state cleared by a core reset
    def _clear_core(self):
        self.shards = [Shard() for _ in range(SHARDS)]
        self.cmd = 0
        self.code = ST_IDLE
        self.result = 0
        self.probe_data = 0
        self.probe_mask = 0xFFFFFFFF
        self.cmd_count = 0
        self.open = False
        self.open_write = None
        self.fault_pending = False
        self.ready = not self.initialisation
        self.last_mask = 0xFFFFFFFF

    # Resets and initialisation
    def core_reset(self, waiting=None):
        """Core reset; waiting is (addr, data, strb) of a write that the reset met while it waited."""
        if waiting is not None:
            self._forget_waiting(*waiting)
        if self.open:
            self.flag_abandoned = True
            # The cut command may or may not have written its template
            if self.open_write is not None:
                self._forget_replicas(self.open_write)
        self.flag_core_reset = True
        self._clear_core()

    def _forget_waiting(self, addr, data, strb):
        # The core may have run the write before the reset reached it, so a staging
        # write leaves its lanes unknown; every other register is cleared by the reset
        addr &= 0xFFC
        if addr < REG_CMD:
            for lane in range(4):
                if strb >> lane & 1:
                    self.staging_known[addr + lane] = False

    def initialised(self):
        self.ready = True

    def slice_fault(self):
        """Make the next insert or release that reaches a shard see an illegal answer."""
        self.fault_pending = True

    def apb_reset(self, launched=None):
        """APB reset; launched is (addr, data, strb) of a write that had reached the crossing."""
        if launched is not None:
            self.apb_write(*launched)

        # Close the open command, since the launched write's answer is dropped
        self.open = False

    # Register writes
    def apb_write(self, addr, data, strb=0xF, busy=False):
        """Return PSLVERR of a write. busy marks a write that meets a running command."""
        addr &= 0xFFC
        data &= 0xFFFFFFFF

        if addr < REG_CMD:
            if busy:
                return 1
            for lane in range(4):
                if strb >> lane & 1:
                    self.staging[addr + lane] = data >> (8 * lane) & 0xFF
                    self.staging_known[addr + lane] = True
            return 0

        if addr == REG_CMD:
            op = data & 0xF
            if strb != 0xF or not CMD_INSERT <= op <= CMD_PROBE_REFERENCE:
                return 1
            if busy or not self.ready:
                return 1
            self.cmd = data
            self.cmd_count = (self.cmd_count + 1) & 0xFFFFFFFF
            self.open = True
            self.open_write = None
            self._execute(data)
            return 0

        if addr == REG_STATUS:
            if strb != 0xF:
                return 1
            if data & STATUS_CORE_RESET:
                self.flag_core_reset = False
                self.flag_abandoned = False
            return 0

        return 1

    # Register reads
    def status(self):
        code = ST_ABANDONED if self.flag_abandoned else self.code
        return (STATUS_READY if self.ready else 0) | code << 4 \
            | (STATUS_CORE_RESET if self.flag_core_reset else 0) \
            | (STATUS_ABANDONED if self.flag_abandoned else 0)

    def apb_read(self, addr):
        """Return (prdata, PSLVERR) of a read."""
        addr &= 0xFFC
        self.last_mask = 0xFFFFFFFF

        if addr < REG_CMD:
            word = int.from_bytes(self.staging[addr:addr + 4], "little")
            self.last_mask = 0
            for lane in range(4):
                if self.staging_known[addr + lane]:
                    self.last_mask |= 0xFF << (8 * lane)
            return word & self.last_mask, 0
        if addr == REG_CMD:
            return self.cmd, 0
        if addr == REG_STATUS:
            self.open = False
            return self.status(), 0
        if addr == REG_RESULT:
            return self.result, 0
        if addr == REG_PROBE_DATA:
            self.last_mask = self.probe_mask
            return self.probe_data & self.probe_mask, 0
        if addr == REG_CMD_COUNT:
            return self.cmd_count, 0
        return 0, 1

    def read_mask(self):
        """Bits of the value returned by the last apb_read that are defined."""
        return self.last_mask

    # Egress
    def egress(self, pipe, tid, fields, pkt_len, revision):
        """Return (header, hlen) from the pipe's replica, or None when the record is unknown."""
        record = self.replicas[pipe][tid & 0x1FF]
        if record is None:
            return None
        return header(record, fields, pkt_len, revision, self.splice_points)

    def known(self, tid):
        return self.replicas[0][tid] is not None

    # Replica access
    def _write_replicas(self, tid, record):
        if tid in self.locked and self.replicas[0][tid] != record:
            raise ReplicaConflict(f"template write to ID {tid:#x} with traffic queued")
        for replica in self.replicas:
            replica[tid] = record
        for index in range(SHARDS):
            self.port_ops[index] += 1

    def _forget_replicas(self, tid):
        if tid in self.locked:
            raise ReplicaConflict(f"record of ID {tid:#x} made uncertain with traffic queued")
        for replica in self.replicas:
            replica[tid] = None

    # Commands
    def _finish(self, code, result=0):
        self.code = code
        self.result = result

    def _take_fault(self):
        faulty = self.fault_pending
        self.fault_pending = False
        return faulty

    def _execute(self, word):
        op = word & 0xF
        tid = (word >> 4) & 0x1FF
        slice_index = (word >> 13) & 0x7
        if op == CMD_INSERT:
            self._insert()
        elif op == CMD_RELEASE:
            self._release(tid)
        elif op == CMD_PROBE_TEMPLATE:
            self._probe_template(tid, slice_index, (word >> 16) & 0xF)
        elif op == CMD_PROBE_BUCKET:
            self._probe_bucket(slice_index, (word >> 20) & 0x7F, (word >> 27) & 1)
        else:
            self._probe_reference(tid)

    def staged_record(self):
        d_known = all(self.staging_known[HEADER_BYTES:])
        if not d_known:
            raise ValueError("descriptor bytes of the staging record were never written")
        hlen = decode(descriptor_of(self.staging)).hlen
        if not all(self.staging_known[:min(hlen, HEADER_BYTES)]):
            raise ValueError("header bytes of the staging record were never written")
        return bytes(self.staging)

    def plan_insert(self, record):
        """Outcome of inserting record, without changing anything.

        Returns a dict with code, shard, tid, count, reads (confirming reads)
        and, for a new template, bucket and way.
        """
        plan = {"code": ST_BAD_DESCRIPTOR, "tid": None, "count": 0, "reads": 0, "shard": None}
        if not descriptor_valid(descriptor_of(record), self.splice_points):
            return plan

        masked = mask_record(record)
        parts = split(crc(masked))
        shard = self.shards[parts.shard]
        plan["shard"] = parts.shard
        plan["masked"] = masked
        buckets = [parts.bucket_a] if parts.bucket_a == parts.bucket_b \
            else [parts.bucket_a, parts.bucket_b]

        # Confirm signature matches in way order
        for bucket in buckets:
            for way in range(WAYS):
                entry = shard.ways[bucket][way]
                if entry is None or entry[1] != parts.signature:
                    continue
                plan["reads"] += 1
                tid = parts.shard * IDS_PER_SHARD + entry[0]
                if self.replicas[parts.shard][tid] == masked:
                    count = shard.count[entry[0]]
                    plan["tid"] = tid
                    if count == COUNT_MAX:
                        plan["code"] = ST_COUNT_FULL
                        plan["count"] = COUNT_MAX
                    else:
                        plan["code"] = ST_INSERTED_DUPLICATE
                        plan["count"] = count + 1
                    return plan

        # Place a new template
        if not shard.free:
            plan["code"] = ST_SHARD_FULL
            return plan
        filled = [shard.valid_ways(bucket) for bucket in buckets]
        if all(n == WAYS for n in filled):
            plan["code"] = ST_BUCKET_FULL
            return plan
        bucket = buckets[0] if len(buckets) == 1 or filled[0] <= filled[1] else buckets[1]
        way = shard.ways[bucket].index(None)
        plan.update(code=ST_INSERTED_NEW, tid=parts.shard * IDS_PER_SHARD + shard.free[-1],
                    count=1, bucket=bucket, way=way, signature=parts.signature)
        return plan

    def _insert(self):
        plan = self.plan_insert(self.staged_record())
        if plan["shard"] is not None:
            self.port_ops[plan["shard"]] += plan["reads"]
        code = plan["code"]
        tid = plan["tid"]
        faulty = plan["shard"] is not None and self._take_fault()

        # A faulty answer ends the command before the template write
        if code == ST_INSERTED_NEW:
            shard = self.shards[plan["shard"]]
            local = shard.free.pop()
            shard.count[local] = 1
            shard.place[local] = (plan["bucket"], plan["way"])
            shard.ways[plan["bucket"]][plan["way"]] = (local, plan["signature"])
            if not faulty:
                self._write_replicas(tid, plan["masked"])
                self.open_write = tid
        elif code == ST_INSERTED_DUPLICATE:
            self.shards[plan["shard"]].count[tid % IDS_PER_SHARD] += 1

        if faulty:
            self._finish(ST_SLICE_FAULT)
        elif tid is None:
            self._finish(code)
        else:
            self._finish(code, result_word(tid, plan["count"]))

    def _release(self, tid):
        code, count = self._release_shard(tid)
        if self._take_fault():
            self._finish(ST_SLICE_FAULT)
        else:
            self._finish(code, result_word(tid, count))

    def _release_shard(self, tid):
        shard = self.shards[tid // IDS_PER_SHARD]
        local = tid % IDS_PER_SHARD
        if shard.count[local] == 0:
            return ST_FREE_ID, 0

        shard.count[local] -= 1
        if shard.count[local]:
            return ST_RELEASED, shard.count[local]

        bucket, way = shard.place[local]
        shard.ways[bucket][way] = None
        shard.place[local] = None
        shard.free.append(local)
        return ST_FREED, 0

    def _probe_template(self, tid, slice_index, word):
        self.port_ops[slice_index] += 1
        record = self.replicas[slice_index][tid]
        if record is None:
            self.probe_data, self.probe_mask = 0, 0
        else:
            self.probe_data = int.from_bytes(record[4 * word:4 * word + 4], "little")
            self.probe_mask = 0xFFFFFFFF
        self._finish(ST_PROBED)

    def _probe_bucket(self, shard_index, bucket, way):
        # An empty way reads as zero, and bits outside the fields read as zero
        entry = self.shards[shard_index].ways[bucket][way]
        if entry is None:
            self.probe_data = 0
        else:
            self.probe_data = 1 | entry[0] << 1 | entry[1] << 7
        self.probe_mask = 0xFFFFFFFF
        self._finish(ST_PROBED)

    def _probe_reference(self, tid):
        shard = self.shards[tid // IDS_PER_SHARD]
        local = tid % IDS_PER_SHARD
        count = shard.count[local]
        if count:
            bucket, way = shard.place[local]
            self.probe_data = count | bucket << 20 | way << 27
        else:
            # The last free entry holds a next ID of zero
            position = shard.free.index(local)
            end = position == 0
            following = 0 if end else shard.free[position - 1]
            self.probe_data = following << 20 | int(end) << 26
        self.probe_mask = 0xFFFFFFFF
        self._finish(ST_PROBED)

    # Inspection
    def reference(self, tid):
        shard = self.shards[tid // IDS_PER_SHARD]
        return shard.count[tid % IDS_PER_SHARD]

    def free_ids(self, shard_index):
        """Free IDs of a shard, head first."""
        return [shard_index * IDS_PER_SHARD + local
                for local in reversed(self.shards[shard_index].free)]
