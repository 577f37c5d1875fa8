#!/usr/bin/env python3
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from projector_model import *  # noqa: E402,F403


def beats_of(data, keep_last=None):
    count = max(1, -(-len(data) // WINDOW_BYTES))
    padded = data.ljust(count * WINDOW_BYTES, b"\x01")
    if keep_last is None:
        keep_last = (1 << (len(data) - WINDOW_BYTES * (count - 1))) - 1
    keeps = [0xFFFFFFFF] * (count - 1) + [keep_last]
    return [(padded[WINDOW_BYTES * i:WINDOW_BYTES * (i + 1)], keeps[i], i == count - 1, False) for i in range(count)]


def command(opcode, address=0, data=0):
    beat = bytearray(32)
    beat[0] = opcode
    beat[2:4] = address.to_bytes(2, "little")
    beat[8:16] = data.to_bytes(8, "little")
    return (bytes(beat), 0xFFFFFFFF, False, True)


def nested_projector():
    projector = Projector()
    table = projector.table
    table[0][hash0(0, 1)] = table_entry(0, 1, EXTRACT, 0)
    table[0][hash0(0, 2)] = table_entry(0, 2, DESCEND, 1)
    table[0][hash0(1, 1)] = table_entry(1, 1, EXTRACT, 1)
    table[1][hash1(1, 2)] = table_entry(1, 2, DESCEND, 2)
    table[1][hash1(2, 2)] = table_entry(2, 2, DESCEND, 3)
    table[1][hash1(3, 1)] = table_entry(3, 1, EXTRACT, 3, ZIGZAG)
    return projector


def parse(projector, data):
    return projector.parse(data.ljust(-(-len(data) // 32) * 32, b"\x01"), len(data), max(1, -(-len(data) // 32)))


# VARINTS
def check_varints():
    assert read_varint(b"\x96\x01", 0, 2, 10) == (150, 2)
    assert read_varint(b"\x05\x80\x00", 1, 3, 10) == (0, 2)
    assert read_varint(b"\xff" * 9 + b"\x01", 0, 10, 10) == (MASK64, 10)
    assert read_varint(b"\xff" * 9 + b"\x7f", 0, 10, 10) == (MASK64, 10)
    assert read_varint(b"\xff" * 10 + b"\x01", 0, 11, 10) is None
    assert read_varint(b"\x80\x80\x01", 0, 2, 10) is None
    assert decode_field(b"\x88\x80\x80\x80\x80\x00\x05", 0, 7) is None
    assert decode_field(b"\x4a\x80\x80\x80\x08", 0, 5) is None
    assert decode_field(b"\x4a\xff\xff\xff\x07", 0, 5).next == 5 + 0xFFFFFF
    assert decode_field(b"\x00\x01", 0, 2) is None
    assert decode_field(b"\x4b\x00", 0, 2) is None
    assert decode_field(b"\x2d\x78\x56\x34\x12", 0, 5) == Field(5, FIXED32, 1, 0x12345678, 5)


# ZIGZAG AND SIGN EXTENSION
def check_zigzag():
    assert zigzag(0) == 0
    assert zigzag(1) == MASK64
    assert zigzag(2) == 1
    assert zigzag(3) == MASK64 - 1
    assert zigzag(MASK64) == 0x8000000000000000
    assert zigzag(MASK64 - 1) == 0x7FFFFFFFFFFFFFFF
    assert sign32(0x80000000) == 0xFFFFFFFF80000000
    assert sign32(0x7FFFFFFF) == 0x7FFFFFFF
    field = Field(1, FIXED64, 1, 3, 9)
    assert decoded_value(field, ZIGZAG) == 3
    assert decoded_value(field, SIGN32) == 3


# HASHING
def check_hashing():
    assert hash0(0x5A, 0x1234567) == 0x5A
    assert hash1(0x5A, 0x1234567) == 0xCA
    assert hash0(0, 1) == 0x01
    assert hash1(0, 1) == 0x80
    assert hash0(0x0F, 0x1FFFFFFF) == 0xEF
    assert hash1(0x0F, 0x1FFFFFFF) == 0xF7
    projector = Projector()
    projector.table[1][hash1(7, 300)] = table_entry(7, 300, EXTRACT, 4)
    assert projector.lookup(7, 300) == (EXTRACT, 4, PLAIN)
    projector.table[0][hash0(7, 300)] = table_entry(7, 300, EXTRACT, 5)
    assert projector.lookup(7, 300) == (EXTRACT, 5, PLAIN)
    projector.table[0][hash0(7, 300)] = table_entry(6, 300, EXTRACT, 5)
    assert projector.lookup(7, 300) == (EXTRACT, 4, PLAIN)
    assert projector.lookup(7, 301) == (SKIP, 0, PLAIN)


# NESTING
def check_pops():
    projector = nested_projector()
    result = parse(projector, bytes.fromhex("1206 1204 1202 0807 0809"))
    assert result.values == {3: (7 >> 1) ^ MASK64, 0: 9}
    assert not result.malformed
    assert result.passes == [4]

    result = parse(projector, bytes.fromhex("0801 1206 1204 1202 0803"))
    assert result.values == {0: 1, 3: MASK64 - 1}
    assert not result.malformed

    result = parse(projector, bytes.fromhex("1204 0801 1a05 0000000000 0802"))
    assert result.values == {1: 2}
    assert result.malformed

    result = parse(projector, bytes.fromhex("1200 1202 1200 0805"))
    assert result.values == {0: 5}
    assert result.passes == [4]
    assert not result.malformed


# PASS RULE
def check_passes():
    projector = nested_projector()
    assert parse(projector, bytes.fromhex("0801" * 4)).passes == [1]
    assert parse(projector, bytes.fromhex("0801" * 5)).passes == [2]
    assert parse(projector, bytes.fromhex("0801" * 9)).passes == [3]
    assert parse(projector, b"\x4a\x3c" + bytes(60) + b"\x08\x01").passes == [1, 1]
    assert parse(projector, b"\x4a\x5a" + bytes(90)).passes == [1, 1, 1]
    assert parse(projector, b"\x4a\x1c" + bytes(28) + bytes.fromhex("1202 0805")).passes == [2, 1]
    assert parse(projector, bytes.fromhex("0801" * 3 + "1202 0805" + "0801")).passes == [2]
    assert parse(projector, bytes.fromhex("0801" * 4 + "1202 0805")).passes == [3]
    assert parse(projector, bytes.fromhex("0801 0880")).passes == [1]

    projector.record(beats_of(bytes.fromhex("0801" * 5)))
    projector.record(beats_of(bytes.fromhex("1206 1204 1202 0807")))
    assert projector.counters[PASSES] == 2 + 4
    assert projector.counters[WINDOWS] == 2
    assert projector.latency_bound == LATENCY_BASE + CLOSURE_STAGES + 3


# RECORD PACKING
def check_packing():
    projector = nested_projector()
    assert projector.record(beats_of(bytes.fromhex("0805"), 0b101)).malformed
    assert projector.record(beats_of(bytes.fromhex("0805"), 0)).malformed
    row = projector.record(beats_of(bytes.fromhex("0805"), 0b11))
    assert not row.malformed
    assert projector.counters[MALFORMED] == 2
    assert projector.counters[COMMITTED] == 3


# PREDICATES AND ROWS
def check_predicates():
    projector = nested_projector()
    projector.pred_control = 0b11
    projector.slot_control = [AT_LEAST | 1 << 2 | 0 << 4, NULL | 2 << 4] + [0] * 14
    projector.slot_constant[0] = MASK64
    assert projector.predicates_pass({0: 0})
    assert not projector.predicates_pass({0: MASK64 - 1})
    assert not projector.predicates_pass({0: 0, 2: 0})
    assert not projector.predicates_pass({})
    projector.slot_control[0] = AT_LEAST
    assert not projector.predicates_pass({0: 0})

    projector.column_enable = 0x45
    projector.route = 5 | 9 << 6
    row = projector.record(beats_of(bytes.fromhex("08ff01 1202 0805 08")))
    assert row.descriptor() == 0x2456281
    assert row.values[0] == 0xFF and row.values[1] == 0
    assert projector.counters[DISCARDED] == 0


# CONFIGURATION
def check_configuration():
    projector = Projector()
    rows = projector.configure([command(REG_WRITE, PRED_CONTROL, MASK64), command(REG_READ, PRED_CONTROL),
                                command(REG_WRITE, ID, 0), command(REG_READ, ID), command(7, ROUTE, 0x3F),
                                command(REG_WRITE, 0x0004, 1), command(REG_READ, 0x0004), command(REG_READ, ROUTE),
                                command(TABLE_WRITE, 0x0123, 0xABCD), command(TABLE_READ, 0x0123),
                                command(TABLE_READ, 0x0023)])
    assert [row.values[0] for row in rows] == [0xFFFF, 0x50524F4A00010004, 0, 0, 0xABCD, 0]
    assert rows[4].opcode == TABLE_READ and rows[4].address == 0x0123
    assert rows[0].descriptor() == 1 << 15 | PRED_CONTROL << 28 | REG_READ << 44


# BATCHES
def check_batches_rule():
    rows = [Row(mask=1) for _ in range(33)] + [Row(mask=3), Row(mask=3, malformed=True), Row(mask=3)]
    rows += [Row(response=True), Row(mask=3, destination=1)]
    packets = form_batches(rows)
    assert [len(packet) for packet in packets] == [32, 1, 2, 1, 1, 1]
    assert check_batches(packets, rows) == []
    assert check_batches([rows[:33]] + packets[2:], rows)
    assert check_batches([rows[33:36]] + packets[:2] + packets[4:], rows)
    assert check_batches(packets[:2] + [rows[33:35], rows[35:37]] + packets[5:], rows)
    assert check_batches(packets[1:] + packets[:1], rows)


CHECKS = [check_varints, check_zigzag, check_hashing, check_pops, check_passes, check_packing, check_predicates,
          check_configuration, check_batches_rule]


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
        except AssertionError as error:
            failed += 1
            frame = traceback.extract_tb(error.__traceback__)[-1]
            print(f"FAIL {check.__name__} line {frame.lineno}: {frame.line}")
    print("MODEL CHECK FAIL" if failed else "MODEL CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
