"""Springhare-RWE test-case generator

Drives the reference model through each test scenario and writes the case
files that the top-level testbench replays, one per case and revision, into
tests/cases/base and tests/cases/final. Every expected value comes from the
model and every seed is fixed, so a rerun gives the same files. Run it as
python3 model/gen_cases.py from any directory.

The clk cycle counts printed per case are estimates from nominal APB and
command times, not simulation results.
"""

import copy
import os
import random
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rwe_model as m  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")
PIPES = 8

# Nominal timing for the estimates
ACCESS_PCLK = 5
ACCESS_CLK = 6
COMMAND_CLK = 40
PORT_OP_CLK = 4
HEADER_LATENCY = 7

# Waits and limits
POWER_UP_WAIT = 0x180
INIT_WAIT = 0x180
COMMAND_WAIT = 0x80
POLL_LIMIT = 0x200
RESET_CYCLES = 0x20
APB_RESET_CYCLES = 0x4

# Response code of a timed access that an APB reset cuts before it completes
NOT_COMPLETED = 3

# Longest pclk period at which the access after a completed CMD write still meets the command
BACK_TO_BACK_PCLK_PS = 5000

FILE_LIMIT = 1 << 20
TOTAL_LIMIT = 6 << 20

BUSY = m.STATUS_BUSY
READY = m.STATUS_READY


# Command words
def cmd_insert():
    return m.CMD_INSERT


def cmd_release(tid):
    return m.CMD_RELEASE | tid << 4


def cmd_probe_template(tid, slice_index, word):
    return m.CMD_PROBE_TEMPLATE | tid << 4 | slice_index << 13 | word << 16


def cmd_probe_bucket(shard, bucket, way):
    return m.CMD_PROBE_BUCKET | shard << 13 | bucket << 20 | way << 27


def cmd_probe_reference(tid):
    return m.CMD_PROBE_REFERENCE | tid << 4


# Record construction
def make_record(body, descriptor):
    record = bytearray(m.RECORD_BYTES)
    record[:len(body)] = body
    record[m.HEADER_BYTES:] = descriptor.to_bytes(4, "little")
    return bytes(record)


def checksum16(data):
    total = sum(int.from_bytes(data[i:i + 2], "big") for i in range(0, len(data), 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ipv4_header(rng):
    ip = bytearray(20)
    ip[0] = 0x45
    ip[1] = rng.choice((0x00, 0x10, 0xB8))
    ip[2:4] = rng.randrange(20, 1500).to_bytes(2, "big")
    ip[4:6] = rng.randbytes(2)
    ip[6] = rng.choice((0x00, 0x40))
    ip[8] = rng.randrange(1, 256)
    ip[9] = rng.choice((1, 6, 17, 47, 50))
    ip[12:20] = rng.randbytes(8)
    ip[10:12] = checksum16(ip).to_bytes(2, "big")
    return bytes(ip)


def template_record(rng, hlen=None, ipv4=False, fields=None):
    """Random record with a valid descriptor."""
    if hlen is None:
        hlen = rng.randrange(0, m.HEADER_BYTES + 1)
    code = 0
    if ipv4 and hlen >= 22:
        code = rng.randrange(1, min(15, (hlen - 20) // 2) + 1)

    room = min(m.FIELD_BYTES, m.RECORD_BYTES - hlen)
    total = rng.randrange(0, room + 1) if fields is None else min(fields, room)
    len0 = rng.randrange(0, total + 1)
    allowed = [offset for offset in range(hlen + 1)
               if not (code and 2 * code < offset < 2 * code + 20)]
    off0, off1 = sorted(rng.choice(allowed) for _ in range(2))

    body = bytearray(rng.randbytes(hlen))
    if code:
        body[2 * code:2 * code + 20] = ipv4_header(rng)
    record = make_record(body, m.encode(hlen, off0, len0, off1, total - len0, code))
    assert m.descriptor_valid(m.descriptor_of(record))
    return record


INVALID_RULES = ("hlen", "order", "offset", "fields", "length", "ipv4_room", "ipv4_offset")


def invalid_record(rng, rule):
    """Record whose descriptor breaks exactly the named rule."""
    code = 0
    if rule == "hlen":
        hlen = rng.randrange(61, 64)
        off0 = off1 = 0
        len0, len1 = rng.randrange(0, 2), rng.randrange(0, 2)
    elif rule == "order":
        hlen = rng.randrange(2, 50)
        off1 = rng.randrange(0, hlen)
        off0 = rng.randrange(off1 + 1, hlen + 1)
        len0, len1 = 2, 3
    elif rule == "offset":
        hlen = rng.randrange(0, 48)
        off1 = rng.randrange(hlen + 1, 64)
        off0 = rng.choice((rng.randrange(0, hlen + 1), off1))
        len0, len1 = 4, 4
    elif rule == "fields":
        hlen = rng.randrange(0, 40)
        total = rng.randrange(17, min(62, 64 - hlen) + 1)
        len0 = rng.randrange(max(0, total - 31), min(31, total) + 1)
        len1 = total - len0
        off0 = off1 = hlen
    elif rule == "length":
        total = rng.randrange(5, 17)
        hlen = rng.randrange(65 - total, 61)
        len0 = rng.randrange(0, total + 1)
        len1 = total - len0
        off0, off1 = 0, hlen
    elif rule == "ipv4_room":
        code = rng.randrange(1, 16)
        hlen = rng.randrange(0, min(60, 2 * code + 19) + 1)
        off0 = off1 = min(hlen, 2 * code)
        len0, len1 = 1, 1
    else:
        code = rng.randrange(1, 16)
        hlen = rng.randrange(2 * code + 20, 61)
        inside = rng.randrange(2 * code + 1, 2 * code + 20)
        off0, off1 = (inside, hlen) if rng.random() < 0.5 else (0, inside)
        len0, len1 = 1, 2
    record = make_record(rng.randbytes(min(hlen, 60)), m.encode(hlen, off0, len0, off1, len1, code))
    assert not m.descriptor_valid(m.descriptor_of(record)), rule
    return record


def full_length_record(rng, hlen, len1):
    """Record whose header fills all 64 bytes, segment 1 taking len1 field bytes."""
    len0 = m.RECORD_BYTES - hlen - len1
    off0 = rng.randrange(0, hlen)
    off1 = rng.randrange(off0, hlen + 1)
    body = bytes(rng.randrange(1, 256) for _ in range(hlen))
    record = make_record(body, m.encode(hlen, off0, len0, off1, len1))
    assert m.descriptor_valid(m.descriptor_of(record))
    return record


def ipv4_fill_record(rng, position, stored, base):
    """Record whose outer IPv4 header is filled at header byte position, with H and B given."""
    code = min(position // 2, 15)
    start = 2 * code
    ahead = position - start
    hlen = rng.randrange(start + 20, min(m.HEADER_BYTES, m.RECORD_BYTES - ahead) + 1)

    # Both segments ahead of the outer header, or segment 0 ahead and segment 1 behind it
    if rng.random() < 0.5:
        len0 = rng.randrange(0, ahead + 1)
        len1 = ahead - len0
        off0, off1 = sorted(rng.randrange(0, start + 1) for _ in range(2))
    else:
        len0 = ahead
        len1 = rng.randrange(0, min(m.FIELD_BYTES - ahead, m.RECORD_BYTES - hlen - ahead) + 1)
        off0 = rng.randrange(0, start + 1)
        off1 = rng.randrange(start + 20, hlen + 1)

    body = bytearray(rng.randbytes(hlen))
    body[start:start + 20] = ipv4_header(rng)
    body[start + 2:start + 4] = base.to_bytes(2, "big")
    body[start + 10:start + 12] = stored.to_bytes(2, "big")
    record = make_record(body, m.encode(hlen, off0, len0, off1, len1, code))
    assert m.descriptor_valid(m.descriptor_of(record))
    return record


def force_crc(record, position, target):
    """Change record bytes position to position+3 so that its CRC-32 becomes target."""
    data = bytearray(record)
    base = zlib.crc32(data)

    # Collect the effect of every bit flip
    pivots = {}
    for bit in range(32):
        probe = bytearray(data)
        probe[position + bit // 8] ^= 1 << (bit % 8)
        column = zlib.crc32(probe) ^ base
        combination = 1 << bit
        while column:
            top = column.bit_length() - 1
            if top not in pivots:
                pivots[top] = (column, combination)
                break
            column ^= pivots[top][0]
            combination ^= pivots[top][1]

    # Solve for the flips that reach the target
    need = base ^ target
    flips = 0
    while need:
        column, combination = pivots[need.bit_length() - 1]
        need ^= column
        flips ^= combination
    for bit in range(32):
        if flips >> bit & 1:
            data[position + bit // 8] ^= 1 << (bit % 8)
    assert zlib.crc32(data) == target
    return bytes(data)


def crc_target(rng, shard, bucket_a=None, bucket_b=None, avoid=()):
    while True:
        a = rng.randrange(m.BUCKETS) if bucket_a is None else bucket_a
        b = rng.randrange(m.BUCKETS) if bucket_b is None else bucket_b
        if a in avoid or b in avoid:
            continue
        signature = rng.randrange(1 << 15) << 7 | b
        return shard | a << 3 | signature << 10


def crafted_record(rng, target, hlen=8, descriptor=None):
    """Record of hlen bytes whose masked form has the CRC target."""
    if descriptor is None:
        descriptor = m.encode(hlen, off0=hlen // 2, len0=2, off1=hlen, len1=2)
    record = make_record(rng.randbytes(hlen), descriptor)
    return force_crc(record, 0, target)


def record_for_shard(rng, shard, **options):
    while True:
        record = template_record(rng, **options)
        if m.split(m.crc(m.mask_record(record))).shard == shard:
            return record


class Case:
    """One scenario, written for both revisions."""

    def __init__(self, name, seed, pclk_ps=10000, pclk_by_revision=None):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = m.Engine(initialisation=True)
        self.pclk_ps = {revision: pclk_ps for revision in m.REVISIONS}
        self.pclk_ps.update(pclk_by_revision or {})
        self.access_clk = ACCESS_PCLK * max(self.pclk_ps.values()) / 1000 + ACCESS_CLK
        self.lines = {revision: [] for revision in m.REVISIONS}
        self.clock = 8 * max(self.pclk_ps.values()) / 1000
        self.pipe_done = [0.0] * PIPES
        self.duty_pct = [100] * PIPES
        self.repeating = [False] * PIPES
        self.repeat_queue = [0] * PIPES
        self.queued = [0] * PIPES
        self.slowest_duty = [100] * PIPES
        self.accesses_apb = 0
        self.accesses_core = 0
        self.window_start = {}
        self.other_outcome = None

        for revision in m.REVISIONS:
            self.lines[revision].append(
                "# Generated by model/gen_cases.py from the reference model. Do not edit.")
            self.lines[revision].append(
                f"# Run with +case={revision}/{name} +pclk_ps={self.pclk_ps[revision]}")

    def plusargs(self, revision):
        return f"+case={revision}/{self.name} +pclk_ps={self.pclk_ps[revision]}"

    # Output
    def emit(self, text):
        for revision in m.REVISIONS:
            self.lines[revision].append(text)

    def comment(self, text):
        self.emit(f"# {text}")

    def _count(self, accesses=1):
        if self.accesses_apb is not None:
            self.accesses_apb += accesses
        if self.accesses_core is not None:
            self.accesses_core += accesses
        self.clock += accesses * self.access_clk

    def _uncounted(self, reads):
        self.accesses_apb = None
        self.accesses_core = None
        self.clock += reads * self.access_clk

    # APB accesses
    def write(self, addr, data, strb=0xF, busy=False, expect=None):
        err = self.engine.apb_write(addr, data, strb, busy)
        if expect is not None and err != expect:
            raise AssertionError(f"{self.name}: write {addr:03x} gives err {err}, expected {expect}")
        self.emit(f"W {addr:03x} {data:08x} {strb:x} {err}")
        self._count()
        if self.other_outcome is not None:
            if self.other_outcome.apb_write(addr, data, strb, busy) != err:
                raise AssertionError(f"{self.name}: write {addr:03x} depends on the timed access's outcome")
            self._settle()
        return err

    def _settle(self):
        # Drop the other outcome once every register reads the same in both
        def state(engine):
            return (engine.status(), bytes(engine.staging), tuple(engine.staging_known), engine.cmd,
                    engine.cmd_count, engine.result, engine.probe_data, engine.open)
        if state(self.other_outcome) == state(self.engine):
            self.other_outcome = None

    def _check_settled(self, addr):
        if self.other_outcome is not None:
            raise AssertionError(f"{self.name}: access to {addr:03x} while the timed access's outcomes differ")

    def read(self, addr, mask=0xFFFFFFFF):
        self._check_settled(addr)
        data, err = self.engine.apb_read(addr)
        mask &= self.engine.read_mask()
        self.emit(f"R {addr:03x} {data:08x} {mask:08x} {err}")
        self._count()
        return data

    def poll(self, addr, mask, value, reads=None):
        """Poll a register. reads is the number of reads when it is known."""
        self._check_settled(addr)
        data, err = self.engine.apb_read(addr)
        if err or data & mask != value:
            raise AssertionError(f"{self.name}: poll of {addr:03x} can never succeed")
        self.emit(f"P {addr:03x} {mask:08x} {value:08x} {POLL_LIMIT:x}")
        if reads is None:
            self._uncounted(1 + int(self.command_clk // self.access_clk))
        else:
            self._count(reads)

    def poll_ready(self):
        self.engine.initialised()
        self.poll(m.REG_STATUS, READY, READY, reads=1)

    def pad_accesses(self, counter, odd):
        count = getattr(self, counter)
        if count is None:
            raise AssertionError(f"{self.name}: access count unknown before a reset")
        if count % 2 != int(odd):
            self.read(m.REG_CMD_COUNT)
        return getattr(self, counter)

    # Commands
    command_clk = COMMAND_CLK

    def command(self, word, wait=None, check=True, expect=None):
        """Run a command and poll it to completion. Returns the status code."""
        before = sum(self.engine.port_ops)
        if self.write(m.REG_CMD, word) != 0:
            raise AssertionError(f"{self.name}: command {word:08x} refused")
        self.command_clk = COMMAND_CLK + PORT_OP_CLK * (sum(self.engine.port_ops) - before)
        if wait is not None:
            self.wait(wait)
            self.poll(m.REG_STATUS, BUSY, 0, reads=1)
        else:
            self.poll(m.REG_STATUS, BUSY, 0)
        code = self.engine.code
        if expect is not None and code != expect:
            raise AssertionError(f"{self.name}: command {word:08x} ends with code {code}, expected {expect}")
        if check:
            self.read(m.REG_STATUS)
            self.read(m.REG_RESULT)
        return code

    def stage(self, record):
        """Write the staging words whose defined bytes differ from the record."""
        hlen = min(m.decode(m.descriptor_of(record)).hlen, m.HEADER_BYTES)
        needed = [index < hlen or index >= m.HEADER_BYTES for index in range(m.RECORD_BYTES)]
        for word in range(16):
            span = range(4 * word, 4 * word + 4)
            if any(needed[index] and (not self.engine.staging_known[index]
                                      or self.engine.staging[index] != record[index])
                   for index in span):
                self.write(4 * word, int.from_bytes(record[4 * word:4 * word + 4], "little"))

    def insert(self, record, expect=None, wait=None, check=True):
        self.stage(record)
        plan = self.engine.plan_insert(record)
        self.command(cmd_insert(), wait=wait, check=check, expect=expect)
        return plan

    def release(self, tid, expect=None, wait=None):
        return self.command(cmd_release(tid), wait=wait, expect=expect)

    def probe_template(self, tid, slice_index, word, wait=None):
        self.command(cmd_probe_template(tid, slice_index, word), wait=wait, expect=m.ST_PROBED)
        return self.read(m.REG_PROBE_DATA)

    def probe_bucket(self, shard, bucket, way, wait=None):
        self.command(cmd_probe_bucket(shard, bucket, way), wait=wait, expect=m.ST_PROBED)
        return self.read(m.REG_PROBE_DATA)

    def probe_reference(self, tid, wait=None):
        self.command(cmd_probe_reference(tid), wait=wait, expect=m.ST_PROBED)
        return self.read(m.REG_PROBE_DATA)

    # Egress
    def egress(self, pipe, tid, pkt_len=None, fields=None, unknown=False):
        rng = self.rng
        if pkt_len is None:
            pkt_len = rng.randrange(1 << 16)
        if fields is None:
            fields = rng.randbytes(m.FIELD_BYTES)
        field_hex = f"{int.from_bytes(fields, 'little'):032x}"

        for revision in m.REVISIONS:
            expected = None if unknown else self.engine.egress(pipe, tid, fields, pkt_len, revision)
            if expected is None:
                tail = "ff " + "0" * 128
            else:
                data, hlen = expected
                tail = f"{hlen:02x} {int.from_bytes(data, 'little'):0128x}"
            self.lines[revision].append(f"E {pipe:x} {tid:03x} {pkt_len:04x} {field_hex} {tail}")

        if not unknown and self.engine.known(tid):
            self.engine.locked.add(tid)
        self.queued[pipe] += 1
        if self.repeating[pipe]:
            self.repeat_queue[pipe] += 1
        else:
            start = max(self.pipe_done[pipe], self.clock)
            self.pipe_done[pipe] = start + 100 / self.duty_pct[pipe]

    def duty(self, pipe, pct):
        self.emit(f"G {pipe:x} {pct}")
        self.duty_pct[pipe] = pct
        self.slowest_duty[pipe] = min(self.slowest_duty[pipe], pct)

    def repeat(self, pipe, on):
        self.emit(f"Q {pipe:x} {int(on)}")
        if on and not self.repeating[pipe]:
            self.repeat_queue[pipe] = 0
        if not on and self.repeating[pipe]:
            start = max(self.pipe_done[pipe], self.clock)
            self.pipe_done[pipe] = start + self.repeat_queue[pipe] * 100 / self.duty_pct[pipe]
        self.repeating[pipe] = on

    def drain(self):
        if any(self.repeating):
            raise AssertionError(f"{self.name}: drain with repeat mode on")
        # Allow for the whole queue at the lowest duty, whatever the APB timing
        worst = max(queued * 100 / duty for queued, duty in zip(self.queued, self.slowest_duty))
        limit = int(2 * worst) + 2000
        self.emit(f"D {limit:x}")
        self.clock = max(self.clock, max(self.pipe_done)) + HEADER_LATENCY + 3
        self.engine.locked.clear()
        self.queued = [0] * PIPES
        self.slowest_duty = list(self.duty_pct)

    # Timing and resets
    def wait(self, cycles):
        self.emit(f"I {cycles:x}")
        self.clock += cycles

    def core_reset(self, cycles=RESET_CYCLES):
        self.emit(f"C {cycles:x}")
        self.engine.core_reset()
        self.clock += cycles
        self.accesses_core = 0

    def apb_reset(self, cycles=APB_RESET_CYCLES):
        self.emit(f"A {cycles:x}")
        self.engine.apb_reset()
        self.clock += cycles * max(self.pclk_ps.values()) / 1000
        self.accesses_apb = 0

    def write_cut_by_apb_reset(self, k, n, addr, data, strb=0xF):
        self.emit(f"X {k:x} {n:x} {addr:03x} {data:08x} {strb:x}")
        self.engine.apb_reset((addr, data, strb) if k >= 1 else None)
        self.clock += (k + n + 2) * max(self.pclk_ps.values()) / 1000
        self.accesses_apb = 0
        if k >= 1 and self.accesses_core is not None:
            self.accesses_core += 1

    def write_cut_by_core_reset(self, k, n, addr, data, strb=0xF):
        self.emit(f"Y {k:x} {n:x} {addr:03x} {data:08x} {strb:x}")
        self.engine.core_reset(waiting=(addr, data, strb))
        self.clock += self.access_clk + n
        self.accesses_core = 0
        if self.accesses_apb is not None:
            self.accesses_apb += 1

    # Accesses met by a reset at a set time
    def timed_access(self, reset, anchor, offset_ps, length_ps, addr, data=None, strb=0xF):
        """Access met by an APB or core reset of length_ps that falls offset_ps after the access's setup
        edge, or after the edge that registers its apb_pready high (anchor "ready"). data None makes it
        a read. Returns the expected response code."""
        self._check_settled(addr)
        write = data is not None
        fields = (addr, data, strb) if write else None
        period = max(self.pclk_ps.values())

        if reset == "apb":
            # An access that reached the crossing still runs once, and its response is dropped
            launched = anchor == "ready" or offset_ps > 0
            if launched and not write:
                self.engine.apb_read(addr)
            self.engine.apb_reset(fields if launched else None)
            err = NOT_COMPLETED
            self.accesses_apb = 0
            if launched and self.accesses_core is not None:
                self.accesses_core += 1
        elif anchor == "setup" and offset_ps + length_ps < 0:
            # A reset that is over before the setup edge leaves two outcomes: the access fails and
            # changes nothing, or it takes effect. The engine follows the first, other_outcome the second.
            if addr == m.REG_CMD:
                raise AssertionError(f"{self.name}: a CMD write cannot have two outcomes here")
            self.engine.core_reset()
            self.other_outcome = copy.deepcopy(self.engine)
            if write:
                self.other_outcome.apb_write(*fields)
            else:
                self.other_outcome.apb_read(addr)
            err = 2
            self.accesses_core = 0
            if self.accesses_apb is not None:
                self.accesses_apb += 1
        else:
            low_at_setup = anchor == "setup" and offset_ps < 0 and offset_ps + length_ps > period
            waiting = anchor == "ready" or 0 < offset_ps < period
            if not (low_at_setup or waiting):
                raise AssertionError(f"{self.name}: no stated outcome for a core reset at {offset_ps} ps")
            self.engine.core_reset(waiting=fields if waiting else None)
            err = 1
            self.accesses_core = 0
            if self.accesses_apb is not None:
                self.accesses_apb += 1

        access = f"W {addr:03x} {data:08x} {strb:x}" if write else f"R {addr:03x} {0:08x} {0:08x}"
        self.emit(f"T {reset} {anchor} {offset_ps} {length_ps} {access} {err}")
        self.clock += self.access_clk + (length_ps + 3 * period) / 1000
        return err

    def access_after_apb_pulse(self, offset_ps, length_ps, addr, data=None, strb=0xF, max_wait=5):
        """Access whose setup edge is the first pclk edge after an APB reset that falls offset_ps after a
        pclk edge and lasts length_ps, so that no edge sees it. The master begins the access as presetn
        rises and holds it until apb_pready. data None makes it a read. Returns the expected response code."""
        self._check_settled(addr)
        period = min(self.pclk_ps.values())
        if not (0.15 * period < offset_ps and offset_ps + length_ps < 0.95 * period):
            raise AssertionError(f"{self.name}: APB reset pulse not between two pclk edges")
        self.engine.apb_reset()
        self.accesses_apb = 0
        if data is None:
            data, err = self.engine.apb_read(addr)
            access = f"R {addr:03x} {data:08x} 0"
        else:
            err = self.engine.apb_write(addr, data, strb)
            access = f"W {addr:03x} {data:08x} {strb:x}"
        self.emit(f"B {offset_ps} {length_ps} {access} {err} {max_wait}")
        self._count()
        return err

    def outcome_read(self, addr, mask=0xFFFFFFFF):
        """Read whose value follows the outcome of the last timed access."""
        if self.other_outcome is None:
            raise AssertionError(f"{self.name}: read of {addr:03x} with no two-outcome access before it")
        okay, okay_err = self.other_outcome.apb_read(addr)
        mask &= self.other_outcome.read_mask()
        error, error_err = self.engine.apb_read(addr)
        mask &= self.engine.read_mask()
        if okay_err or error_err:
            raise AssertionError(f"{self.name}: outcome read of {addr:03x} fails")
        self.emit(f"V {addr:03x} {okay:08x} {error:08x} {mask:08x}")
        self._count()
        self._settle()
        return okay, error

    # Slice answer faults
    def force_answer(self, slice_index, status):
        self.emit(f"S {slice_index:x} {status:x}")
        self.engine.slice_fault()

    def release_answer(self, slice_index):
        if self.engine.fault_pending:
            raise AssertionError(f"{self.name}: no command reached slice {slice_index} while it was forced")
        self.emit(f"U {slice_index:x}")

    # Measurement windows
    def window_open(self, name):
        self.emit(f"M 1 {name}")
        self.window_start[name] = list(self.engine.port_ops)

    def window_close(self, name):
        counts = [now - then for now, then in zip(self.engine.port_ops, self.window_start.pop(name))]
        self.emit(f"M 0 {name} " + " ".join(f"{count:x}" for count in counts))
        return counts

    def finish(self):
        if any(self.repeating) or self.engine.locked:
            raise AssertionError(f"{self.name}: traffic left queued at the end")
        self.emit("F")


# Shared steps
def power_up(case, clear=True):
    """Wait for initialisation and check the power-up flags."""
    case.comment("power-up")
    case.wait(POWER_UP_WAIT)
    case.poll_ready()
    case.read(m.REG_STATUS)
    if clear:
        case.write(m.REG_STATUS, m.STATUS_CORE_RESET)
        case.read(m.REG_STATUS)


def fill_staging(case, record):
    for word in range(16):
        case.write(4 * word, int.from_bytes(record[4 * word:4 * word + 4], "little"))


def start_traffic(case, ids, per_pipe, duty=None):
    for pipe in range(PIPES):
        case.duty(pipe, 100 if duty is None else duty[pipe])
        case.repeat(pipe, True)
        for _ in range(per_pipe):
            case.egress(pipe, case.rng.choice(ids))


def stop_traffic(case):
    for pipe in range(PIPES):
        case.repeat(pipe, False)
    case.drain()


def new_record(case, make):
    """Call make until it gives a record that inserts as a new template."""
    while True:
        record = make()
        plan = case.engine.plan_insert(record)
        if plan["code"] == m.ST_INSERTED_NEW and plan["tid"] not in case.engine.locked:
            return record


# Cases
def case_workload():
    case = Case("workload", seed=0x101)
    rng = case.rng
    engine = case.engine
    power_up(case)

    case.comment("store 24 templates")
    stored = {}
    lengths = [0, 8, 14, 18, 22, 26, 30, 34, 38, 42, 46, 50, 54, 58, 60]
    for index in range(24):
        record = new_record(case, lambda: template_record(
            rng, rng.choice(lengths), ipv4=index % 3 == 0))
        plan = case.insert(record, expect=m.ST_INSERTED_NEW)
        stored[plan["tid"]] = record

    case.comment("all pipes in repeat mode")
    ids = sorted(stored)
    start_traffic(case, ids, per_pipe=32)

    case.comment("header rate with no command")
    case.window_open("rate")
    case.wait(300)
    case.window_close("rate")

    case.comment("inserts and probes under traffic")
    case.window_open("mixed")
    for tid in rng.sample(ids, 3):
        case.insert(stored[tid], expect=m.ST_INSERTED_DUPLICATE)
    for _ in range(4):
        case.insert(new_record(case, lambda: template_record(rng, ipv4=True)),
                    expect=m.ST_INSERTED_NEW)

    # Same CRC as a stored template, so its confirming read misses
    target = m.crc(m.mask_record(stored[ids[0]]))
    twin = crafted_record(rng, target, descriptor=m.encode(8, off0=4, len0=2, off1=8, len1=2))
    case.insert(twin, expect=m.ST_INSERTED_NEW)

    case.probe_template(ids[2], 2, 5)
    case.probe_template(ids[7], 6, 15)

    case.comment("one candidate bucket, where the second template with its CRC costs one confirming read")
    empty = [index for index in range(m.BUCKETS) if engine.shards[5].valid_ways(index) == 0]
    bucket = rng.choice(empty)
    target = crc_target(rng, 5, bucket, bucket)
    single = crafted_record(rng, target, descriptor=m.encode(8, off0=2, len0=3, off1=6, len1=1))
    case.insert(single, expect=m.ST_INSERTED_NEW)
    twin = crafted_record(rng, target, descriptor=m.encode(8, off0=2, len0=3, off1=6, len1=1))
    assert case.insert(twin, expect=m.ST_INSERTED_NEW)["reads"] == 1

    case.comment("a new template in every shard and a template probe of every slice")
    for shard in range(8):
        case.insert(new_record(case, lambda: record_for_shard(rng, shard)), expect=m.ST_INSERTED_NEW)
    for slice_index in range(8):
        case.probe_template(rng.choice(ids), slice_index, rng.randrange(16))
    case.window_close("mixed")

    stop_traffic(case)
    case.read(m.REG_CMD_COUNT)
    case.finish()
    return case


def case_inserts():
    case = Case("inserts", seed=0x202, pclk_ps=2500)
    rng = case.rng
    engine = case.engine
    power_up(case)
    fill_staging(case, make_record(b"", m.encode(0)))

    short = m.encode(4, off0=0, len0=4, off1=4, len1=4)
    reserved = {5, 6, 20, 21, 30, 40, 41}
    used = set()

    def fresh(shard, a=None, b=None):
        while True:
            target = crc_target(rng, shard, a, b, avoid=reserved if a is None else ())
            if target not in used:
                used.add(target)
                return crafted_record(rng, target, hlen=4, descriptor=short)

    case.comment("four templates over buckets 5 and 6 of shard 0, then bucket full")
    for _ in range(4):
        case.insert(fresh(0, 5, 6), expect=m.ST_INSERTED_NEW)
    case.insert(fresh(0, 5, 6), expect=m.ST_BUCKET_FULL)

    case.comment("five templates with one CRC: confirming reads that miss")
    target = crc_target(rng, 0, 20, 21)
    twins = [crafted_record(rng, target) for _ in range(5)]
    twin_ids = [case.insert(record, expect=m.ST_INSERTED_NEW)["tid"] for record in twins[:4]]
    case.insert(twins[4], expect=m.ST_BUCKET_FULL)
    case.insert(twins[3], expect=m.ST_INSERTED_DUPLICATE)
    case.insert(twins[0], expect=m.ST_INSERTED_DUPLICATE)

    case.comment("single candidate bucket 30")
    target = crc_target(rng, 0, 30, 30)
    singles = [crafted_record(rng, target, hlen=12) for _ in range(3)]
    case.insert(singles[0], expect=m.ST_INSERTED_NEW)
    case.insert(singles[1], expect=m.ST_INSERTED_NEW)
    case.insert(singles[2], expect=m.ST_BUCKET_FULL)

    case.comment("tie goes to bucket A, then the first free way")
    first = case.insert(fresh(0, 40, 41), expect=m.ST_INSERTED_NEW)
    case.insert(fresh(0, 41, 40), expect=m.ST_INSERTED_NEW)
    case.insert(fresh(0, 40, 41), expect=m.ST_INSERTED_NEW)
    case.release(first["tid"], expect=m.ST_FREED)
    case.insert(fresh(0, 40, 41), expect=m.ST_INSERTED_NEW)
    for bucket in (40, 41):
        for way in range(2):
            case.probe_bucket(0, bucket, way)

    case.comment("four templates with one CRC in shards 1 to 7, then a hit in each way")
    for shard in range(1, 8):
        a, b = rng.sample([bucket for bucket in range(m.BUCKETS) if bucket not in reserved], 2)
        target = crc_target(rng, shard, a, b)
        family = [crafted_record(rng, target, hlen=6) for _ in range(4)]
        for record in family:
            case.insert(record, expect=m.ST_INSERTED_NEW)
        for index in (1, 3, 0, 2):
            case.insert(family[index], expect=m.ST_INSERTED_DUPLICATE)

    case.comment("fill shards 0 and 5, about 48 templates in the others")
    quota = {shard: 48 for shard in range(8)}
    quota[0] = len(engine.shards[0].free)
    quota[5] = len(engine.shards[5].free)
    plan = [shard for shard, number in quota.items() for _ in range(number)]
    rng.shuffle(plan)
    stored = []
    for index, shard in enumerate(plan):
        if index % 16 == 15:
            # Longer template now and then
            record = new_record(case, lambda: record_for_shard(rng, shard, ipv4=True))
        else:
            record = new_record(case, lambda: fresh(shard))
        result = case.insert(record, expect=m.ST_INSERTED_NEW)
        stored.append((result["tid"], record))
    total = sum(64 - len(shard.free) for shard in engine.shards)
    case.comment(f"{total} templates stored")

    case.comment("shard full comes before bucket full")
    case.insert(fresh(0), expect=m.ST_SHARD_FULL)
    case.insert(fresh(0, 5, 6), expect=m.ST_SHARD_FULL)
    case.insert(fresh(5), expect=m.ST_SHARD_FULL)

    case.comment("duplicates raise the count")
    repeated = rng.sample(stored, 12)
    for number, (tid, record) in enumerate(repeated):
        for _ in range(1 + number % 3):
            case.insert(record, expect=m.ST_INSERTED_DUPLICATE)

    case.comment("release down to free, then a free ID")
    tid = repeated[2][0]
    while engine.reference(tid) > 1:
        case.release(tid, expect=m.ST_RELEASED)
    case.release(tid, expect=m.ST_FREED)
    case.release(tid, expect=m.ST_FREE_ID)
    case.release(7 * 64 + 63, expect=m.ST_FREE_ID)
    case.probe_reference(tid)

    case.comment("freed IDs are reused last in, first out")
    singles_1 = [tid for tid, _ in stored if tid // 64 == 1 and engine.reference(tid) == 1]
    for tid in singles_1[3:5]:
        case.release(tid, expect=m.ST_FREED)
        case.probe_reference(tid)
    for _ in range(3):
        case.insert(new_record(case, lambda: fresh(1)), expect=m.ST_INSERTED_NEW)

    case.comment("a full shard takes a freed ID")
    singles_5 = [tid for tid, _ in stored if tid // 64 == 5 and engine.reference(tid) == 1]
    case.release(singles_5[7], expect=m.ST_FREED)
    case.insert(new_record(case, lambda: fresh(5)), expect=m.ST_INSERTED_NEW)
    case.insert(fresh(5), expect=m.ST_SHARD_FULL)

    case.comment("a freed way is taken again in bucket B")
    case.release(twin_ids[1], expect=m.ST_FREED)
    case.insert(twins[4], expect=m.ST_INSERTED_NEW)

    case.comment("bad descriptors, two of every rule")
    for rule in INVALID_RULES:
        for _ in range(2):
            case.insert(invalid_record(rng, rule), expect=m.ST_BAD_DESCRIPTOR)

    case.comment("bucket probes")
    for bucket in (5, 6, 20, 21, 30):
        for way in range(2):
            case.probe_bucket(0, bucket, way)
    for _ in range(40):
        case.probe_bucket(rng.randrange(8), rng.randrange(m.BUCKETS), rng.randrange(2))

    case.comment("reference probes of shard 1 and the free end of shard 7")
    for tid in list(range(64, 128)) + list(range(7 * 64 + 44, 8 * 64)):
        case.probe_reference(tid)
    for tid in rng.sample(range(512), 16):
        case.probe_reference(tid)

    case.comment("every shard filled, then shard full in each")
    for shard in range(8):
        while engine.shards[shard].free:
            case.insert(new_record(case, lambda: fresh(shard)), expect=m.ST_INSERTED_NEW)
        case.insert(fresh(shard), expect=m.ST_SHARD_FULL)

    case.comment("template probes")
    for tid, _ in rng.sample(stored, 4):
        for word in (0, 15):
            case.probe_template(tid, rng.randrange(8), word)

    case.read(m.REG_CMD_COUNT)
    case.finish()
    return case


def case_random():
    case = Case("random", seed=0x303, pclk_ps=2500)
    rng = case.rng
    engine = case.engine
    power_up(case)
    fill_staging(case, template_record(rng, 60))
    live = []
    freed = []

    def run_commands(number):
        for _ in range(number):
            choice = rng.random()
            if choice < 0.45 or not live:
                record = new_record(case, lambda: template_record(rng, ipv4=rng.random() < 0.6))
                tid = case.insert(record, expect=m.ST_INSERTED_NEW)["tid"]
                live.append(tid)
                if tid in freed:
                    freed.remove(tid)
            elif choice < 0.7:
                case.insert(invalid_record(rng, rng.choice(INVALID_RULES)), expect=m.ST_BAD_DESCRIPTOR)
            elif choice < 0.8:
                tid = rng.choice(live)
                case.insert(engine.replicas[0][tid], expect=m.ST_INSERTED_DUPLICATE)
            elif choice < 0.9:
                case.probe_template(rng.choice(live), rng.randrange(8), rng.randrange(16))
            else:
                tid = rng.choice(live)
                while engine.reference(tid) > 1:
                    case.release(tid, expect=m.ST_RELEASED)
                case.release(tid, expect=m.ST_FREED)
                live.remove(tid)
                freed.append(tid)

    for round_index in range(3):
        case.comment(f"round {round_index}: commands")
        run_commands(18)

        case.comment(f"round {round_index}: traffic at random duty with commands alongside")
        for pipe in range(PIPES):
            case.duty(pipe, rng.choice((10, 20, 35, 50, 65, 80, 100)))
        unknown = [tid for tid in range(512) if not engine.known(tid)]
        for pipe in range(PIPES):
            for _ in range(60):
                draw = rng.random()
                if draw < 0.15 and freed:
                    case.egress(pipe, rng.choice(freed))
                elif draw < 0.3:
                    case.egress(pipe, rng.choice(unknown))
                else:
                    case.egress(pipe, rng.choice(live))
        run_commands(8)
        for pipe in range(PIPES):
            case.duty(pipe, rng.choice((15, 50, 100)))
        case.drain()

    case.comment("headers of exactly 64 bytes, with and without the second segment")
    requests = []
    for hlen, len1 in ((48, 0), (52, 0), (56, 0), (60, 0), (60, 4), (50, 7)):
        record = new_record(case, lambda: full_length_record(rng, hlen, len1))
        tid = case.insert(record, expect=m.ST_INSERTED_NEW)["tid"]
        requests += [(tid, rng.randrange(1 << 16)) for _ in range(8)]

    # H = 0xFFFF and B = 0 with L = 2^b, and H = 0 and B = 0xFFFF with L = 2^b + 1, make ~H + L
    # equal 2^b without and with a carry. L = 0 then fills zero bytes, or T = 0xFFFF and H' = 0.
    case.comment("outer IPv4 filled at every position, the checksum sum at zero and at each single bit")
    for position in range(2, 45):
        stored, base, offset = (0xFFFF, 0x0000, 0) if position % 2 == 0 else (0x0000, 0xFFFF, 1)
        record = new_record(case, lambda: ipv4_fill_record(rng, position, stored, base))
        tid = case.insert(record, expect=m.ST_INSERTED_NEW)["tid"]
        requests += [(tid, 0)] * PIPES + [(tid, (1 << bit) + offset) for bit in range(16)]

    for pipe in range(PIPES):
        case.duty(pipe, 100)
    for index, (tid, pkt_len) in enumerate(requests):
        case.egress(index % PIPES, tid, pkt_len=pkt_len)
    case.drain()

    case.read(m.REG_CMD_COUNT)
    case.finish()
    return case


def case_core_reset():
    case = Case("core_reset", seed=0x404)
    rng = case.rng
    power_up(case, clear=False)

    # Keep the templates short to limit staging writes
    records = [record_for_shard(rng, shard, hlen=rng.randrange(22, 30), ipv4=shard % 2 == 0)
               for shard in range(8)]
    records += [record_for_shard(rng, 0, hlen=6), record_for_shard(rng, 3, hlen=26, ipv4=True)]
    expected_ids = [64 * shard for shard in range(8)] + [1, 193]

    def store_all(label):
        case.comment(label)
        for record, tid in zip(records, expected_ids):
            plan = case.insert(record, expect=m.ST_INSERTED_NEW, wait=COMMAND_WAIT)
            assert plan["tid"] == tid

    def recover():
        case.write(m.REG_CMD, cmd_insert(), expect=1)
        case.wait(INIT_WAIT)
        case.poll_ready()
        for addr in (m.REG_STATUS, m.REG_CMD, m.REG_RESULT, m.REG_PROBE_DATA, m.REG_CMD_COUNT,
                     m.REG_STAGE, m.REG_STAGE + 60):
            case.read(addr)
        case.write(m.REG_STATUS, m.STATUS_CORE_RESET)
        case.read(m.REG_STATUS)
        store_all("IDs restart at 64s and the records are written again unchanged")

    store_all("store ten templates")
    case.comment("all pipes in repeat mode")
    start_traffic(case, expected_ids, per_pipe=6, duty=[100, 100, 80, 60, 100, 50, 100, 30])

    count = case.pad_accesses("accesses_apb", odd=True)
    case.comment(f"core reset after {count} APB accesses")
    case.core_reset()
    recover()

    count = case.pad_accesses("accesses_apb", odd=False)
    case.comment(f"core reset after {count} APB accesses")
    case.core_reset()
    recover()

    case.comment("core reset while a duplicate insert is open")
    case.stage(records[4])
    case.write(m.REG_CMD, cmd_insert(), expect=0)
    case.core_reset()
    recover()

    case.comment("staging write cut by a core reset")
    case.write_cut_by_core_reset(2, RESET_CYCLES, m.REG_STAGE, rng.getrandbits(32))
    recover()

    case.comment("insert cut by a core reset")
    case.stage(new_record(case, lambda: record_for_shard(rng, 2)))
    case.write_cut_by_core_reset(2, RESET_CYCLES, m.REG_CMD, cmd_insert())
    recover()

    stop_traffic(case)
    case.read(m.REG_CMD_COUNT)
    case.finish()
    return case


def case_apb_reset():
    case = Case("apb_reset", seed=0x505)
    rng = case.rng
    engine = case.engine
    power_up(case, clear=False)

    case.comment("store eight templates")
    records = [record_for_shard(rng, shard, ipv4=True) for shard in range(8)]
    ids = [case.insert(record, expect=m.ST_INSERTED_NEW, wait=COMMAND_WAIT)["tid"] for record in records]
    case.comment("all pipes in repeat mode")
    start_traffic(case, ids, per_pipe=6)

    count = case.pad_accesses("accesses_core", odd=True)
    case.comment(f"APB reset after {count} accesses, core_reset flag set")
    case.apb_reset()
    for addr in (m.REG_STATUS, m.REG_STAGE + 60, m.REG_CMD_COUNT):
        case.read(addr)
    case.write(m.REG_STATUS, m.STATUS_CORE_RESET)
    case.read(m.REG_STATUS)

    count = case.pad_accesses("accesses_core", odd=False)
    case.comment(f"APB reset after {count} accesses, flags clear")
    case.apb_reset()
    for addr in (m.REG_STATUS, m.REG_CMD_COUNT, m.REG_CMD):
        case.read(addr)

    case.comment("duplicate insert launched before an APB reset runs once")
    case.stage(records[3])
    case.write_cut_by_apb_reset(1, APB_RESET_CYCLES, m.REG_CMD, cmd_insert())
    case.poll(m.REG_STATUS, BUSY, 0)
    for addr in (m.REG_STATUS, m.REG_RESULT, m.REG_CMD_COUNT):
        case.read(addr)
    case.probe_reference(ids[3])

    case.comment("new insert launched before an APB reset runs once")
    record = new_record(case, lambda: record_for_shard(rng, 6, ipv4=True))
    case.stage(record)
    case.write_cut_by_apb_reset(3, APB_RESET_CYCLES, m.REG_CMD, cmd_insert())
    case.poll(m.REG_STATUS, BUSY, 0)
    for addr in (m.REG_STATUS, m.REG_RESULT, m.REG_CMD_COUNT):
        case.read(addr)
    case.probe_reference(engine.result & 0x1FF)

    case.comment("insert cut in its setup phase never runs")
    record = new_record(case, lambda: record_for_shard(rng, 1))
    case.stage(record)
    case.write_cut_by_apb_reset(0, APB_RESET_CYCLES, m.REG_CMD, cmd_insert())
    for addr in (m.REG_CMD_COUNT, m.REG_STATUS, m.REG_RESULT, m.REG_CMD):
        case.read(addr)
    case.command(cmd_insert(), expect=m.ST_INSERTED_NEW)

    case.comment("staging writes cut by an APB reset")
    case.write_cut_by_apb_reset(1, APB_RESET_CYCLES, m.REG_STAGE + 56, rng.getrandbits(32))
    case.read(m.REG_STAGE + 56)
    case.write_cut_by_apb_reset(0, APB_RESET_CYCLES, m.REG_STAGE + 60, rng.getrandbits(32))
    case.read(m.REG_STAGE + 60)

    case.comment("APB reset with a command open")
    case.write(m.REG_CMD, cmd_probe_bucket(3, 17, 1), expect=0)
    case.apb_reset()
    case.poll(m.REG_STATUS, BUSY, 0)
    case.read(m.REG_STATUS)
    case.read(m.REG_PROBE_DATA)

    stop_traffic(case)
    case.read(m.REG_CMD_COUNT)
    case.finish()
    return case


def case_apb_reset_edge():
    case = Case("apb_reset_edge", seed=0x909)
    period = case.pclk_ps["base"]
    power_up(case)

    case.comment("CMD_COUNT read cut by an APB reset 5 ns after its access edge")
    case.timed_access("apb", "setup", period + 5000, 4 * period, m.REG_CMD_COUNT)
    case.read(m.REG_CMD_COUNT)
    case.read(m.REG_STATUS)

    # The slave has registered apb_pready high for the next edge when presetn falls
    case.comment("CMD_COUNT read cut by an APB reset 0.5 ns after the edge that registers its answer")
    case.timed_access("apb", "ready", 500, 4 * period, m.REG_CMD_COUNT)
    case.read(m.REG_CMD_COUNT)
    case.read(m.REG_STATUS)

    # No pclk edge sees these resets low, and the slave registers each at the write's setup edge
    for offset_ps, length_ps in ((2000, 1), (1600, 7800)):
        case.comment(f"CMD write begun as a {length_ps} ps APB reset ends, between two pclk edges")
        case.read(m.REG_CMD_COUNT)
        case.access_after_apb_pulse(offset_ps, length_ps, m.REG_CMD, cmd_probe_reference(case.rng.randrange(512)))
        case.poll(m.REG_STATUS, BUSY, 0)
        case.read(m.REG_CMD_COUNT)
        case.read(m.REG_STATUS)

    case.comment("a command after the APB resets")
    case.probe_bucket(0, 0, 0)
    case.read(m.REG_CMD_COUNT)
    case.finish()
    return case


def case_core_reset_status():
    case = Case("core_reset_status", seed=0xA0A)
    rng = case.rng
    period = case.pclk_ps["base"]
    power_up(case)

    def recover():
        case.poll_ready()
        case.read(m.REG_STATUS)
        case.write(m.REG_STATUS, m.STATUS_CORE_RESET, expect=0)
        case.read(m.REG_STATUS)

    case.comment("STATUS write whose setup edge comes 5 ns into a 60 ns core reset")
    case.timed_access("core", "setup", -5000, 60000, m.REG_STATUS, m.STATUS_CORE_RESET)
    recover()

    case.comment("STATUS write met by a 60 ns core reset 0.3 ns before its access edge")
    case.timed_access("core", "setup", period - 300, 60000, m.REG_STATUS, m.STATUS_CORE_RESET)
    recover()

    # Either the write fails and the flag stays set, or it clears the flag for good
    case.comment("STATUS write whose setup edge comes 3.2 ns after an 87 ps core reset")
    case.timed_access("core", "setup", -3287, 87, m.REG_STATUS, m.STATUS_CORE_RESET)
    case.outcome_read(m.REG_STATUS, mask=~READY & 0xFFFFFFFF)
    case.write(m.REG_STATUS, m.STATUS_CORE_RESET, expect=0)
    case.poll_ready()
    case.read(m.REG_STATUS)

    case.comment("other accesses whose setup edge comes 5 ns into a 60 ns core reset")
    word = rng.getrandbits(32)
    case.write(m.REG_STAGE + 8, word, expect=0)
    case.timed_access("core", "setup", -5000, 60000, m.REG_STATUS)
    case.timed_access("core", "setup", -5000, 60000, m.REG_STAGE + 8, word ^ 0xFFFFFFFF)
    case.timed_access("core", "setup", -5000, 60000, m.REG_CMD, cmd_probe_bucket(0, 0, 0))
    case.timed_access("core", "setup", -5000, 60000, m.REG_CMD_COUNT)
    case.timed_access("core", "setup", -5000, 60000, 0x054)
    recover()
    case.read(m.REG_STAGE + 8)
    case.read(m.REG_CMD_COUNT)
    case.finish()
    return case


def start_command(case, word, cut):
    """Write CMD so that the next access can meet the command while it runs."""
    if cut:
        case.write_cut_by_apb_reset(1, 1, m.REG_CMD, word)
    else:
        case.write(m.REG_CMD, word, expect=0)


def staging_case(name, pclk_ps):
    case = Case(name, seed=0x606, pclk_ps=pclk_ps)
    rng = case.rng
    engine = case.engine

    # At a pclk of 10 ns the access after a completed CMD write reaches the core only once the
    # longest insert has ended. Cutting the CMD write by an APB reset after it has reached the
    # crossing lets the next access go as soon as the core has taken the command.
    cut = pclk_ps > BACK_TO_BACK_PCLK_PS
    power_up(case, clear=False)

    case.comment("STATUS strobes and writable bits")
    case.write(m.REG_STATUS, m.STATUS_CORE_RESET, strb=0x3, expect=1)
    case.write(m.REG_STATUS, m.STATUS_CORE_RESET, strb=0xE, expect=1)
    case.read(m.REG_STATUS)
    case.write(m.REG_STATUS, 0xFFFFFCFF, expect=0)
    case.read(m.REG_STATUS)
    case.write(m.REG_STATUS, m.STATUS_CORE_RESET, expect=0)
    case.read(m.REG_STATUS)

    case.comment("staging record written and read back")
    first = template_record(rng, 60, ipv4=True)
    fill_staging(case, first)
    for word in range(16):
        case.read(4 * word)

    case.comment("byte strobes")
    for strb in (0x1, 0x2, 0x4, 0x8, 0x3, 0xC, 0x5, 0xA, 0x6, 0x9, 0xE, 0x7, 0x0, 0xF):
        case.write(0x00C, rng.getrandbits(32), strb, expect=0)
        case.read(0x00C)

    case.comment("alternate byte strobes on every word")
    for word in range(16):
        for strb in (0x5, 0xA):
            case.write(4 * word, rng.getrandbits(32), strb, expect=0)
            case.read(4 * word)

    case.comment("address bits 1 and 0 are ignored")
    case.write(0x00E, rng.getrandbits(32), expect=0)
    case.read(0x00D)
    case.read(0x047)

    case.comment("unmapped addresses")
    for addr in (0x054, 0x058, 0x07C, 0x080, 0x100, 0x400, 0x800, 0xFFC):
        case.read(addr)
    for addr in (0x054, 0x060, 0x200, 0xFFC):
        case.write(addr, rng.getrandbits(32), expect=1)

    case.comment("read-only registers")
    for addr in (m.REG_RESULT, m.REG_PROBE_DATA, m.REG_CMD_COUNT):
        case.write(addr, 0xFFFFFFFF, expect=1)
        case.read(addr)

    case.comment("CMD strobes and unknown op codes")
    for strb in (0x0, 0x1, 0x7, 0xE):
        case.write(m.REG_CMD, cmd_probe_bucket(0, 0, 0), strb, expect=1)
    for op in (0x0, 0x6, 0x7, 0x8, 0xF):
        case.write(m.REG_CMD, op | 0x123 << 4, expect=1)
    case.read(m.REG_CMD)
    case.read(m.REG_CMD_COUNT)

    case.comment("store the staged record and three templates with one CRC")
    case.insert(first, expect=m.ST_INSERTED_NEW)
    target = crc_target(rng, 4, 70, 71)
    descriptor = m.encode(24, off0=8, len0=4, off1=24, len1=4)
    twins = [crafted_record(rng, target, hlen=24, descriptor=descriptor) for _ in range(5)]
    for record in twins[:3]:
        case.insert(record, expect=m.ST_INSERTED_NEW)

    case.comment("staging write during an insert with three confirming reads")
    case.stage(twins[3])
    start_command(case, cmd_insert(), cut)
    case.write(m.REG_STAGE + 16, rng.getrandbits(32), busy=True, expect=1)
    case.poll(m.REG_STATUS, BUSY, 0)
    case.read(m.REG_STATUS)
    case.read(m.REG_RESULT)
    tid = engine.result & 0x1FF

    case.comment("stored template against the staging record")
    for word in range(16):
        case.probe_template(tid, word % 8, word)
    for word in range(16):
        case.read(4 * word)

    case.comment("CMD while an insert with four confirming reads runs")
    case.stage(twins[4])
    start_command(case, cmd_insert(), cut)
    case.write(m.REG_CMD, cmd_probe_bucket(4, 70, 0), busy=True, expect=1)
    case.poll(m.REG_STATUS, BUSY, 0)
    for addr in (m.REG_STATUS, m.REG_RESULT, m.REG_CMD, m.REG_CMD_COUNT):
        case.read(addr)
    for bucket in (70, 71):
        for way in range(2):
            case.probe_bucket(4, bucket, way)

    # A slow pclk can bring the STATUS read after the end of initialisation, so its ready bit
    # is left unchecked there. The refusal itself still shows that ready was clear, because the
    # poll before it found the core out of reset with no command open.
    case.comment("CMD refused once the core is out of reset but still initialising")
    case.core_reset()
    case.poll(m.REG_STATUS, READY | m.STATUS_CORE_RESET, m.STATUS_CORE_RESET)
    case.write(m.REG_CMD, cmd_probe_bucket(4, 70, 0), expect=1)
    case.read(m.REG_CMD_COUNT)
    case.read(m.REG_STATUS, mask=~READY if cut else 0xFFFFFFFF)
    case.wait(INIT_WAIT)
    case.poll_ready()
    case.probe_bucket(4, 70, 0)
    case.read(m.REG_CMD_COUNT)

    case.finish()
    return case


def case_staging():
    return staging_case("staging", pclk_ps=10000)


def case_staging_fast():
    return staging_case("staging_fast", pclk_ps=2500)


def case_collide():
    case = Case("collide", seed=0x707, pclk_by_revision={"base": 9930, "final": 10070})
    rng = case.rng
    power_up(case)

    case.comment("stable templates outside shard 2")
    stable = [new_record(case, lambda: record_for_shard(rng, shard, ipv4=True))
              for shard in (0, 1, 3, 4, 5, 6, 7)]
    stable_ids = [case.insert(record, expect=m.ST_INSERTED_NEW)["tid"] for record in stable]

    case.comment("ID 128 freed, its replica keeps the record")
    first = new_record(case, lambda: record_for_shard(rng, 2, ipv4=True))
    target = case.insert(first, expect=m.ST_INSERTED_NEW)["tid"]
    case.release(target, expect=m.ST_FREED)
    for pipe in range(PIPES):
        case.duty(pipe, 100)
        for _ in range(12):
            case.egress(pipe, target)
    case.drain()

    case.comment("ID 128 given to a new template")
    second = new_record(case, lambda: record_for_shard(rng, 2, ipv4=True))
    assert case.insert(second, expect=m.ST_INSERTED_NEW)["tid"] == target
    for pipe in range(PIPES):
        for _ in range(12):
            case.egress(pipe, target)
    case.drain()

    case.comment("requests to ID 128 while it is written twice, checked for length and padding only")
    for pipe in range(PIPES):
        case.repeat(pipe, True)
        for _ in range(4):
            if pipe < 4:
                case.egress(pipe, target, unknown=True)
            else:
                case.egress(pipe, rng.choice(stable_ids))
    for _ in range(2):
        case.release(target, expect=m.ST_FREED)
        record = new_record(case, lambda: record_for_shard(rng, 2, ipv4=True))
        assert case.insert(record, expect=m.ST_INSERTED_NEW)["tid"] == target
    stop_traffic(case)

    case.comment("ID 128 after the writes")
    for pipe in range(PIPES):
        for _ in range(12):
            case.egress(pipe, target)
    case.drain()

    case.comment("back-to-back commands under traffic")
    start_traffic(case, stable_ids, per_pipe=4)
    case.stage(stable[2])
    for word in (cmd_insert(), cmd_release(stable_ids[2]), cmd_probe_reference(stable_ids[2]),
                 cmd_probe_template(target, 3, 15), cmd_probe_bucket(2, 9, 0), cmd_insert(),
                 cmd_insert(), cmd_release(target)):
        case.command(word, check=False)
    for addr in (m.REG_STATUS, m.REG_RESULT, m.REG_PROBE_DATA, m.REG_CMD, m.REG_CMD_COUNT):
        case.read(addr)
    case.probe_reference(stable_ids[2])
    stop_traffic(case)
    case.finish()
    return case


def case_fault():
    case = Case("fault", seed=0x808)
    rng = case.rng
    engine = case.engine
    power_up(case)

    case.comment("store a template in every shard")
    records = [new_record(case, lambda: record_for_shard(rng, shard, ipv4=True)) for shard in range(8)]
    ids = [case.insert(record, expect=m.ST_INSERTED_NEW)["tid"] for record in records]

    case.comment("fill shard 6")
    while engine.shards[6].free:
        case.insert(new_record(case, lambda: record_for_shard(rng, 6, hlen=4)), expect=m.ST_INSERTED_NEW)

    # Keep traffic off the ID that shard 6 gives again below
    case.comment("all pipes in repeat mode")
    start_traffic(case, ids[:6] + ids[7:], per_pipe=4)

    case.comment("release of a free ID in shard 3 answered with the unused status 7")
    free = engine.free_ids(3)[5]
    case.force_answer(3, 7)
    case.release(free, expect=m.ST_SLICE_FAULT)
    case.release_answer(3)

    case.comment("the same release answered normally")
    case.release(free, expect=m.ST_FREE_ID)
    case.probe_reference(free)

    case.comment("insert into the full shard 6 answered with status 2, done, which only a write returns")
    extra = record_for_shard(rng, 6, hlen=4)
    case.stage(extra)
    assert engine.plan_insert(extra)["code"] == m.ST_SHARD_FULL
    case.force_answer(6, 2)
    case.command(cmd_insert(), expect=m.ST_SLICE_FAULT)
    case.release_answer(6)

    case.comment("the same insert answered normally, then stored once an ID is freed")
    case.command(cmd_insert(), expect=m.ST_SHARD_FULL)
    case.release(ids[6], expect=m.ST_FREED)
    tid = case.insert(extra, expect=m.ST_INSERTED_NEW)["tid"]
    assert tid == ids[6]

    case.comment("commands on both slices after the faults")
    case.insert(records[3], expect=m.ST_INSERTED_DUPLICATE)
    case.release(ids[3], expect=m.ST_RELEASED)
    case.probe_reference(ids[3])
    case.probe_reference(tid)
    case.probe_template(tid, 6, 15)
    case.probe_template(ids[3], 3, 0)
    stop_traffic(case)

    case.comment("headers of the new template in shard 6")
    for pipe in range(PIPES):
        for _ in range(4):
            case.egress(pipe, tid)
    case.drain()

    case.read(m.REG_CMD_COUNT)
    case.finish()
    return case


CASES = [case_workload, case_inserts, case_random, case_core_reset, case_apb_reset,
         case_staging, case_staging_fast, case_collide, case_fault, case_apb_reset_edge,
         case_core_reset_status]


def main():
    total_bytes = 0
    plusargs = []
    for build in CASES:
        label = build.__name__.removeprefix("case_")
        print(f"generating {label}", flush=True)
        case = build()
        sizes = []
        for revision in m.REVISIONS:
            folder = os.path.join(CASE_DIR, revision)
            os.makedirs(folder, exist_ok=True)
            text = "\n".join(case.lines[revision]) + "\n"
            with open(os.path.join(folder, f"{case.name}.vec"), "w") as handle:
                handle.write(text)
            size = len(text.encode())
            if size > FILE_LIMIT:
                raise SystemExit(f"{revision}/{case.name}.vec is {size} bytes, over the 1 MB limit")
            sizes.append(size)
            total_bytes += size
            plusargs.append(case.plusargs(revision))
        print(f"  {case.name}: {len(case.lines['base'])} lines, about {int(case.clock)} clk cycles, "
              f"{sizes[0]} and {sizes[1]} bytes (base, final)", flush=True)

    if total_bytes > TOTAL_LIMIT:
        raise SystemExit(f"case files total {total_bytes} bytes, over the 6 MB limit")
    print(f"wrote {len(plusargs)} case files, {total_bytes} bytes in all")
    print("plusargs: [" + ", ".join(f'"{args}"' for args in plusargs) + "]")


if __name__ == "__main__":
    main()
