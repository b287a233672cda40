"""Reference model self-test

Hand-worked checks of the Springhare-RWE reference model. Run it with
python3 model/test_model.py. The option --broken swaps off0 and off1 in the
descriptor decoder so that you can see the checks fail, and that run must end
in FAIL with a non-zero exit status.
"""

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rwe_model as m  # noqa: E402

FIELDS = bytes(range(0xC0, 0xD0))
failures = []


def check(label, got, expected):
    if got != expected:
        failures.append(label)
        print(f"  mismatch in {label}: got {got!r}, expected {expected!r}")


def record_with(template, descriptor):
    record = bytearray(64)
    record[:len(template)] = template
    record[60:64] = descriptor.to_bytes(4, "little")
    return bytes(record)


def padded(data):
    return bytes(data) + bytes(64 - len(data))


def full_checksum(header20):
    """Internet checksum over a 20-byte IPv4 header with its checksum field zero."""
    words = [int.from_bytes(header20[i:i + 2], "big") for i in range(0, 20, 2)]
    words[5] = 0
    total = sum(words)
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def test_crc():
    check("CRC-32 check value", m.crc(b"123456789"), 0xCBF43926)
    parts = m.split(0xCBF43926)
    check("shard", parts.shard, 0x6)
    check("bucket A", parts.bucket_a, 0x24)
    check("bucket B", parts.bucket_b, 0x0E)
    check("signature", parts.signature, 0x32FD0E)


def test_splice():
    # Empty template with three field bytes
    record = record_with(b"", m.encode(0, off0=0, len0=3, off1=0, len1=0))
    check("hlen 0", m.header(record, FIELDS, 0, "base"), (padded(b"\xc0\xc1\xc2"), 3))

    # Empty template and no fields
    record = record_with(b"", m.encode(0))
    check("empty header", m.header(record, FIELDS, 0, "base"), (bytes(64), 0))

    # Both offsets equal to hlen
    record = record_with(b"\x10\x11\x12\x13", m.encode(4, off0=4, len0=1, off1=4, len1=2))
    check("offsets at hlen", m.header(record, FIELDS, 0, "base"),
          (padded(b"\x10\x11\x12\x13\xc0\xc1\xc2"), 7))

    # Sixteen field bytes in two segments
    template = bytes(range(0xA0, 0xA8))
    record = record_with(template, m.encode(8, off0=2, len0=10, off1=5, len1=6))
    expected = (b"\xa0\xa1" + bytes(range(0xC0, 0xCA)) + b"\xa2\xa3\xa4"
                + bytes(range(0xCA, 0xD0)) + b"\xa5\xa6\xa7")
    check("16 field bytes", m.header(record, FIELDS, 0, "base"), (padded(expected), 24))

    # Sixty template bytes and four field bytes
    template = bytes(range(60))
    record = record_with(template, m.encode(60, off0=0, len0=3, off1=60, len1=1))
    expected = b"\xc0\xc1\xc2" + template + b"\xc3"
    check("60-byte template", m.header(record, FIELDS, 0, "base"), (expected, 64))

    # Ignore record bytes beyond hlen
    template = b"\x01\x02\x03\x04\x05\x06" + b"\xee" * 54
    record = record_with(template, m.encode(6, off0=6, len0=2, off1=6, len1=0))
    check("bytes beyond hlen", m.header(record, FIELDS, 0, "final"),
          (padded(b"\x01\x02\x03\x04\x05\x06\xc0\xc1"), 8))
    check("mask", m.mask_record(record)[:60], b"\x01\x02\x03\x04\x05\x06" + bytes(54))
    check("mask keeps descriptor", m.mask_record(record)[60:], record[60:])

    # Zero header for an invalid descriptor
    record = record_with(bytes(range(60)), m.encode(8, off0=5, len0=2, off1=4, len1=2))
    check("invalid descriptor", m.header(record, FIELDS, 0x40, "final"), (bytes(64), 0))


def test_descriptor():
    cases = [
        ("hlen 60", m.encode(60), True),
        ("hlen 61", m.encode(61), False),
        ("hlen 63", m.encode(63, off0=0, off1=0), False),
        ("off0 = off1", m.encode(10, off0=4, off1=4), True),
        ("off0 > off1", m.encode(10, off0=5, off1=4), False),
        ("off1 = hlen", m.encode(10, off0=0, off1=10), True),
        ("off1 = hlen + 1", m.encode(10, off0=0, off1=11), False),
        ("off0 > hlen", m.encode(10, off0=11, off1=11), False),
        ("16 field bytes", m.encode(40, len0=9, len1=7), True),
        ("17 field bytes", m.encode(40, len0=9, len1=8), False),
        ("len0 17", m.encode(20, len0=17), False),
        ("64 header bytes", m.encode(50, len0=14), True),
        ("65 header bytes", m.encode(50, len0=15), False),
        ("ipv4 2c + 20 = hlen", m.encode(34, off0=0, off1=34, ipv4=7), True),
        ("ipv4 2c + 20 = hlen + 1", m.encode(33, off0=0, off1=33, ipv4=7), False),
        ("ipv4 code 15", m.encode(50, off0=50, off1=50, ipv4=15), True),
        ("ipv4 code 15 short", m.encode(49, off0=49, off1=49, ipv4=15), False),
        ("offset at 2c", m.encode(40, off0=14, off1=40, ipv4=7), True),
        ("offset at 2c + 1", m.encode(40, off0=15, off1=40, ipv4=7), False),
        ("offset at 2c + 19", m.encode(40, off0=0, off1=33, ipv4=7), False),
        ("offset at 2c + 20", m.encode(40, off0=0, off1=34, ipv4=7), True),
        ("no ipv4 offset inside", m.encode(40, off0=15, off1=33, ipv4=0), True),
    ]
    for label, descriptor, expected in cases:
        check(label, m.descriptor_valid(descriptor), expected)

    # One splice point leaves segment 1 empty
    check("one splice point, len1 0", m.descriptor_valid(m.encode(10, len0=4), 1), True)
    check("one splice point, len1 1", m.descriptor_valid(m.encode(10, len1=1), 1), False)


# Example IPv4 header, total length 0x73, checksum 0xb861
IPV4 = bytes.fromhex("45000073 00004000 4011b861 c0a80001 c0a800c7")


def test_ipv4():
    check("example checksum", full_checksum(IPV4), 0xB861)

    # Ethernet and VLAN tag ahead of the IPv4 header at byte 14
    ethernet = bytes(range(0x20, 0x2C)) + b"\x08\x00"
    template = ethernet + IPV4
    descriptor = m.encode(34, off0=12, len0=4, off1=34, len1=2, ipv4=7)
    record = record_with(template, descriptor)

    # Length 0x100 gives 0x0173, checksum worked by hand as 0xb761
    data, hlen = m.header(record, FIELDS, 0x100, "final")
    check("ipv4 hlen", hlen, 40)
    check("ipv4 total length", data[20:22], b"\x01\x73")
    check("ipv4 checksum", data[28:30], b"\xb7\x61")
    check("ipv4 fill recomputed", full_checksum(data[18:38]), 0xB761)
    check("ipv4 other bytes", data[:20] + data[22:28] + data[30:40],
          (template[:12] + FIELDS[:4] + template[12:16] + template[18:24]
           + template[26:34] + FIELDS[4:6]))

    # Base revision leaves the template alone
    data, hlen = m.header(record, FIELDS, 0x100, "base")
    check("base keeps ipv4", data[18:38], IPV4)

    # Length wraps modulo 65536, checksum worked by hand as 0xb8c1
    data, _ = m.header(record, FIELDS, 0xFFA0, "final")
    check("ipv4 wrapped length", data[20:22], b"\x00\x13")
    check("ipv4 wrapped checksum", data[28:30], b"\xb8\xc1")

    # A segment at exactly 2c moves the fill
    descriptor = m.encode(34, off0=14, len0=2, off1=34, len1=0, ipv4=7)
    data, hlen = m.header(record_with(template, descriptor), FIELDS, 0x100, "final")
    check("fill after segment at 2c", data[18:20] + data[26:28], b"\x01\x73\xb7\x61")

    # Sums that fold to zero keep the 0xFFFF form, so the checksum is zero
    check("zero sum, no carry", m.ipv4_update(0x0000, 0xFFFF, 0x0000), (0x0000, 0x0000))
    check("zero sum, carry", m.ipv4_update(0xFFFF, 0x0000, 0x0000), (0xFFFF, 0x0000))

    # Sums of a single bit, reached with and without a carry out of B + L
    for bit in range(16):
        check(f"sum bit {bit}, no carry", m.ipv4_update(0x0000, 0xFFFF, 1 << bit),
              (1 << bit, ~(1 << bit) & 0xFFFF))
        check(f"sum bit {bit}, carry", m.ipv4_update(0xFFFF, 0x0000, (1 << bit) + 1)[1], ~(1 << bit) & 0xFFFF)

    # Compare the incremental update with a full recomputation
    rng = random.Random(11)
    mismatches = 0
    for _ in range(2000):
        ip = bytearray(rng.randbytes(20))
        ip[0] = 0x45
        ip[10:12] = full_checksum(ip).to_bytes(2, "big")
        length = rng.randrange(65536)
        template = rng.randbytes(2 * 5) + bytes(ip) + rng.randbytes(4)
        record = record_with(template, m.encode(34, off0=34, off1=34, ipv4=5))
        data, _ = m.header(record, FIELDS, length, "final")
        filled = data[10:30]
        expected = (int.from_bytes(ip[2:4], "big") + length) & 0xFFFF
        if filled[2:4] != expected.to_bytes(2, "big") \
                or int.from_bytes(filled[10:12], "big") != full_checksum(filled):
            mismatches += 1
    check("random ipv4 headers", mismatches, 0)


def record_in_shard(rng, shard, hlen=8):
    while True:
        record = record_with(rng.randbytes(hlen), m.encode(hlen, off0=hlen, off1=hlen))
        if m.crc(m.mask_record(record)) & 7 == shard:
            return record


def stage(engine, record):
    for word in range(16):
        engine.apb_write(4 * word, int.from_bytes(record[4 * word:4 * word + 4], "little"))


def command(engine, word):
    err = engine.apb_write(m.REG_CMD, word)
    status, _ = engine.apb_read(m.REG_STATUS)
    result, _ = engine.apb_read(m.REG_RESULT)
    return err, (status >> 4) & 0xF, result


def insert(engine, record):
    stage(engine, record)
    return command(engine, m.CMD_INSERT)


def new_engine():
    return m.Engine()


def test_free_list():
    rng = random.Random(5)
    engine = new_engine()
    records = [record_in_shard(rng, 0) for _ in range(6)]

    # First three IDs in ascending order
    for index in range(3):
        check(f"insert {index}", insert(engine, records[index]), (0, 1, index | 1 << 12))

    # Release IDs 1 then 2
    check("release 1", command(engine, m.CMD_RELEASE | 1 << 4), (0, 4, 1))
    check("release 2", command(engine, m.CMD_RELEASE | 2 << 4), (0, 4, 2))
    check("release free ID", command(engine, m.CMD_RELEASE | 2 << 4), (0, 12, 2))

    # Free entries point down the list
    command(engine, m.CMD_PROBE_REFERENCE | 2 << 4)
    check("free entry of 2", engine.apb_read(m.REG_PROBE_DATA)[0], 1 << 20)
    command(engine, m.CMD_PROBE_REFERENCE | 1 << 4)
    check("free entry of 1", engine.apb_read(m.REG_PROBE_DATA)[0], 3 << 20)
    command(engine, m.CMD_PROBE_REFERENCE | 63 << 4)
    check("end of list", engine.apb_read(m.REG_PROBE_DATA)[0], 1 << 26)
    check("end of list mask", engine.read_mask(), 0xFFFFFFFF)

    # Empty way, every bit defined
    command(engine, m.CMD_PROBE_BUCKET | 5 << 20 | 1 << 27)
    check("empty way", engine.apb_read(m.REG_PROBE_DATA), (0, 0))
    check("empty way mask", engine.read_mask(), 0xFFFFFFFF)

    # Last released is first reused
    check("reuse 2", insert(engine, records[3])[2], 2 | 1 << 12)
    check("reuse 1", insert(engine, records[4])[2], 1 | 1 << 12)
    check("next fresh ID", insert(engine, records[5])[2], 3 | 1 << 12)
    check("free IDs", engine.free_ids(0)[:2], [4, 5])


def test_saturation():
    rng = random.Random(9)
    engine = new_engine()
    record = record_in_shard(rng, 3)
    check("insert", insert(engine, record), (0, 1, 0xC0 | 1 << 12))
    check("duplicate", insert(engine, record), (0, 2, 0xC0 | 2 << 12))

    # Jump the count to one below the limit
    engine.shards[3].count[0] = m.COUNT_MAX - 1
    check("reach limit", command(engine, m.CMD_INSERT), (0, 2, 0xC0 | m.COUNT_MAX << 12))
    check("count full", command(engine, m.CMD_INSERT), (0, 11, 0xC0 | m.COUNT_MAX << 12))
    check("count held", engine.reference(0xC0), m.COUNT_MAX)
    check("release below limit", command(engine, m.CMD_RELEASE | 0xC0 << 4),
          (0, 3, 0xC0 | (m.COUNT_MAX - 1) << 12))


def test_shard_full():
    rng = random.Random(21)
    engine = new_engine()
    for index in range(64):
        code = insert(engine, record_in_shard(rng, 6))[1]
        if code != 1:
            check(f"fill shard {index}", code, 1)
    check("shard full", insert(engine, record_in_shard(rng, 6))[1:], (10, 0))
    check("other shard", insert(engine, record_in_shard(rng, 2))[1:], (1, 0x80 | 1 << 12))


def test_slice_fault():
    rng = random.Random(14)
    engine = new_engine()
    record = record_in_shard(rng, 3)
    check("insert", insert(engine, record), (0, 1, 0xC0 | 1 << 12))

    # Release of a free ID, answered faultily, then again
    engine.slice_fault()
    check("faulty release of a free ID", command(engine, m.CMD_RELEASE | 0xC5 << 4), (0, 14, 0))
    check("release of a free ID", command(engine, m.CMD_RELEASE | 0xC5 << 4), (0, 12, 0xC5))

    # A bad descriptor reaches no shard, so the fault waits for the next insert
    engine.slice_fault()
    check("bad descriptor", insert(engine, record_with(b"", m.encode(61))), (0, 8, 0))
    check("faulty duplicate", insert(engine, record), (0, 14, 0))
    check("count raised by the shard", engine.reference(0xC0), 2)
    check("duplicate after a fault", insert(engine, record), (0, 2, 0xC0 | 3 << 12))

    # A faulty new insert takes its ID but writes no template
    engine.slice_fault()
    other = record_in_shard(rng, 3)
    check("faulty new insert", insert(engine, other), (0, 14, 0))
    check("ID taken", engine.reference(0xC1), 1)
    check("no template write", engine.replicas[5][0xC1], None)

    # A core reset clears a pending fault
    engine.slice_fault()
    engine.core_reset()
    check("fault cleared by reset", insert(engine, record), (0, 1, 0xC0 | 1 << 12))


def test_registers():
    engine = m.Engine(initialisation=True)
    check("power-up status", engine.apb_read(m.REG_STATUS), (m.STATUS_CORE_RESET, 0))
    check("command before ready", engine.apb_write(m.REG_CMD, m.CMD_PROBE_BUCKET), 1)
    engine.initialised()
    check("unmapped read", engine.apb_read(0x054), (0, 1))
    check("write RESULT", engine.apb_write(m.REG_RESULT, 1), 1)
    check("CMD strobe", engine.apb_write(m.REG_CMD, m.CMD_PROBE_BUCKET, 0x7), 1)
    check("op 0", engine.apb_write(m.REG_CMD, 0), 1)
    check("op 6", engine.apb_write(m.REG_CMD, 6), 1)
    check("busy", engine.apb_write(m.REG_CMD, m.CMD_PROBE_BUCKET, busy=True), 1)
    check("count unchanged", engine.apb_read(m.REG_CMD_COUNT)[0], 0)

    # Byte strobes on the staging record
    engine.apb_write(0x008, 0x11223344)
    engine.apb_write(0x00A, 0xAABBCCDD, 0x5)
    check("byte strobes", engine.apb_read(0x008)[0], 0x11BB33DD)

    # Abandoned command
    check("accepted", engine.apb_write(m.REG_CMD, m.CMD_PROBE_BUCKET), 0)
    engine.core_reset()
    engine.initialised()
    check("abandoned", engine.apb_read(m.REG_STATUS)[0], 0x3D2)
    check("CMD cleared", engine.apb_read(m.REG_CMD)[0], 0)
    check("STATUS strobe", engine.apb_write(m.REG_STATUS, 0x100, 0x3), 1)
    engine.apb_write(m.REG_STATUS, 0x100)
    check("flags cleared", engine.apb_read(m.REG_STATUS)[0], 0x002)
    check("staging kept", engine.apb_read(0x008)[0], 0x11BB33DD)


TESTS = [test_crc, test_splice, test_descriptor, test_ipv4, test_free_list,
         test_saturation, test_shard_full, test_slice_fault, test_registers]


original_decode = m.decode


# Swap off0 and off1 for the --broken run
def broken_decode(d):
    fields = original_decode(d)
    return fields._replace(off0=fields.off1, off1=fields.off0)


def main():
    if "--broken" in sys.argv[1:]:
        print("running against a decoder with off0 and off1 swapped")
        m.decode = broken_decode

    for test in TESTS:
        before = len(failures)
        try:
            test()
        except Exception:
            traceback.print_exc()
            failures.append(f"{test.__name__} raised")
        state = "ok" if len(failures) == before else "FAIL"
        print(f"{test.__name__}: {state}")

    if failures:
        print(f"FAIL: {len(failures)} check(s) failed")
        return 1
    print("PASS: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
