#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from projector_model import *  # noqa: E402,F403

ALL_ONES = MASK64
KEEP_ALL = 0xFFFFFFFF
ROW = 0b01
END_OF_LIST = 0b10
RESET_POINT = 0b11
SYNC_POINT = 0b00
DESCEND_TAGS = 8

# STIMULUS FLAGS
FLAG_LAST = 1 << 0
FLAG_USER = 1 << 1
FLAG_RESET = 1 << 2
FLAG_TIMED = 1 << 3
FLAG_STALL = 1 << 5
FLAG_SYNC = 1 << 6
FLAG_END = 1 << 7

# ROW HEADER MARKS
TIMED_ROW = 1 << 61
BATCH_END = 1 << 60
BATCH_FULL = 1 << 59


# RECORD ENCODING
def varint(value, size=None):
    out = bytearray()
    while True:
        byte = value & 0x7F
        value >>= 7
        if value or (size and len(out) + 1 < size):
            out.append(byte | 0x80)
        else:
            out.append(byte)
            return bytes(out)


def tag(number, wire, size=None):
    return varint(number << 3 | wire, size)


def varint_field(number, value, size=None):
    return tag(number, VARINT) + varint(value, size)


def fixed64_field(number, value):
    return tag(number, FIXED64) + (value & MASK64).to_bytes(8, "little")


def fixed32_field(number, value):
    return tag(number, FIXED32) + (value & 0xFFFFFFFF).to_bytes(4, "little")


def bytes_field(number, payload, length_size=None):
    return tag(number, LENGTH) + varint(len(payload), length_size) + payload


def zigzag_encode(value):
    return (value << 1 ^ value >> 63) & MASK64


def route(destination, source):
    return destination | source << 6


# CONFIGURATION COMMANDS
def command(opcode, address=0, data=0):
    beat = bytearray(32)
    beat[0] = opcode
    beat[2:4] = address.to_bytes(2, "little")
    beat[8:16] = (data & MASK64).to_bytes(8, "little")
    return bytes(beat)


def reg_write(address, data):
    return command(REG_WRITE, address, data)


def reg_read(address):
    return command(REG_READ, address)


def slot_setup(slot, operation, column, constant, signed=False):
    control = operation | signed << 2 | column << 4
    return [reg_write(SLOT_CONTROL + slot, control), reg_write(SLOT_CONSTANT + slot, constant)]


def counter_reads():
    return [reg_read(address) for address in COUNTERS]


class Table:
    def __init__(self):
        self.places = {}             # (way, index) -> (state, number, entry)
        self.keys = {}               # (state, number) -> (way, index)

    def put(self, way, item):
        index = hash0(*item[:2]) if way == 0 else hash1(*item[:2])
        self.places[way, index] = item
        self.keys[item[:2]] = (way, index)
        return command(TABLE_WRITE, way << 8 | index, item[2])

    def place(self, state, number, action, target=0, decode=PLAIN, ways=(0, 1)):
        item = (state, number, table_entry(state, number, action, target, decode))
        commands = []
        way = ways[0]

        # Both places taken: the entry in the preferred way moves to its other place, as host software does.
        for _ in range(32):
            for candidate in (way, 1 - way):
                index = hash0(state, number) if candidate == 0 else hash1(state, number)
                if (candidate, index) not in self.places:
                    return commands + [self.put(candidate, item)]
            index = hash0(state, number) if way == 0 else hash1(state, number)
            moved = self.places[way, index]
            commands.append(self.put(way, item))
            item = moved
            state, number = item[:2]
            way = 1 - way
        raise ValueError(f"no free place for state {state} field {number}")

    def replace(self, state, number, action, target=0, decode=PLAIN):
        way = self.keys[state, number][0]
        return [self.put(way, (state, number, table_entry(state, number, action, target, decode)))]

    def remove(self, state, number):
        way, index = self.keys.pop((state, number))
        del self.places[way, index]
        return [command(TABLE_WRITE, way << 8 | index, 0)]

    def read(self, state, number):
        way, index = self.keys[state, number]
        return command(TABLE_READ, way << 8 | index)


# CASE FILES
class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.model = Projector()
        self.lines = []
        self.rows = []
        self.segment = []
        self.records = 0
        self.pending_flags = 0
        self.marks = {}              # row line index -> header marks
        self.tags = {}               # (way, index) -> (state, number) of each descend tag
        self.tags_overflow = False

    def beat(self, data, keep, last, user, gap, timed=False):
        flags = last * FLAG_LAST | user * FLAG_USER | timed * FLAG_TIMED | self.pending_flags
        self.pending_flags = 0
        self.lines.append(f"{gap:04x}{flags:02x}00{keep:08x}{int.from_bytes(data, 'little'):064x}")

    def emit(self, beats, gaps, timed=False):
        for index, (beat, gap) in enumerate(zip(beats, gaps)):
            self.beat(*beat, gap, timed and index == len(beats) - 1)
        rows = self.model.packet(beats)
        self.rows += rows
        self.segment += rows

    def rows_since_reset(self):
        count = 0
        for row in reversed(self.rows):
            if not isinstance(row, Row) and row == RESET_POINT:
                break
            count += isinstance(row, Row)
        return count

    def record(self, data, gap=0, beat_gap=0, keeps=None, timed=False, after=b""):
        count = len(keeps) if keeps else max(1, -(-len(data) // WINDOW_BYTES))

        padded = (data + after)[:count * WINDOW_BYTES]
        padded += self.garbage(count * WINDOW_BYTES - len(padded))
        if keeps is None:
            keeps = [KEEP_ALL] * (count - 1) + [(1 << (len(data) - WINDOW_BYTES * (count - 1))) - 1]
        beats = [(padded[WINDOW_BYTES * i:WINDOW_BYTES * (i + 1)], keeps[i], i == count - 1, False)
                 for i in range(count)]
        gaps = [gap] + [beat_gap] * (count - 1)
        rows_before = len(self.rows)
        self.emit(beats, gaps, timed)
        result = self.model.last_result
        assert result.unspecified is None, f"{self.name} record {self.records}: {result.unspecified}"
        if timed:
            assert len(self.rows) == rows_before + 1, f"{self.name} record {self.records}: a timed record must commit"
            self.marks[rows_before] = TIMED_ROW
        self.records += 1
        return result

    def batch_end(self, mark=BATCH_END):
        # The last timed row closes its batch, by the timeout or as its 32nd row.
        self.marks[len(self.rows) - 1] |= mark

    def garbage(self, size):
        # Bytes past the record end are never zero and mostly carry a continuation bit, so a decoder
        # that reads them as present finds a longer varint or a different value.
        return bytes(self.random.choice((self.random.randrange(0x80, 0x100),) * 3 + (self.random.randrange(1, 0x80),))
                     for _ in range(size))

    def config(self, commands, gap=0, keep=KEEP_ALL):
        beats = [(beat, keep, i == len(commands) - 1, True) for i, beat in enumerate(commands)]
        self.emit(beats, [gap] * len(beats))
        for beat in commands:
            if beat[0] == TABLE_WRITE:
                self.follow_tags(beat[3] & 1, beat[2], int.from_bytes(beat[8:16], "little"))

    def follow_tags(self, way, index, entry):
        # The design copies descend entries into DESCEND_TAGS tags by bucket. Once a descend entry finds
        # no free tag, every length-delimited field costs a cycle until the next core reset, and the timed
        # workloads depend on that.
        descends = entry >> 63 and entry >> 24 & 3 == DESCEND
        if (way, index) in self.tags:
            if descends:
                self.tags[way, index] = (entry >> 55 & 0xFF, entry >> 26 & FIELD_MASK)
            else:
                del self.tags[way, index]
        elif descends and len(self.tags) < DESCEND_TAGS:
            self.tags[way, index] = (entry >> 55 & 0xFF, entry >> 26 & FIELD_MASK)
        elif descends:
            self.tags_overflow = True

    def reset(self, kind, stall=False, idle=False):
        self.close_segment()
        self.rows.append(RESET_POINT)
        self.pending_flags |= FLAG_RESET | stall * FLAG_STALL
        if kind == "core":
            self.model.core_reset()
            self.tags = {}
            self.tags_overflow = False
        elif not idle:
            # Only records in flight make the counters unknown.
            self.model.fabric_reset()

    def reset_delay(self, line, sixty_fourths):
        # The next reset falls this many 64ths of a core cycle after the edge that takes the line.
        assert 0 < sixty_fourths < 256 and self.lines[line][6:8] == "00"
        self.lines[line] = self.lines[line][:6] + f"{sixty_fourths:02x}" + self.lines[line][8:]

    def sync(self):
        # The bench holds the next beat until every row ahead of it has left and the output is idle.
        self.close_segment()
        self.rows.append(SYNC_POINT)
        self.pending_flags |= FLAG_SYNC

    def close_segment(self):
        faults = check_batches(form_batches(self.segment), self.segment)
        assert not faults, faults
        self.segment = []

    def row_line(self, index, row):
        if not isinstance(row, Row):
            words = [row << 62] + [0] * COLUMNS
        else:
            words = [ROW << 62 | self.marks.get(index, 0) | row.descriptor()] + row.values
        return "".join(f"{word:016x}" for word in reversed(words))

    def write(self, folder):
        self.close_segment()
        assert not self.pending_flags
        self.lines.append(f"0000{FLAG_END:02x}00" + "0" * 72)
        lines = [self.row_line(index, row) for index, row in enumerate(self.rows)]
        lines.append(f"{END_OF_LIST << 62:016x}".rjust(128, "0"))
        sizes = []
        for suffix, content in (("in", self.lines), ("rows", lines)):
            path = os.path.join(folder, f"{self.name}.{suffix}.hex")
            with open(path, "w") as handle:
                handle.write("\n".join(content) + "\n")
            sizes.append(os.path.getsize(path))
        data_rows = sum(1 for row in self.rows if isinstance(row, Row) and not row.response)
        responses = sum(1 for row in self.rows if isinstance(row, Row) and row.response)
        passes = self.model.counters[PASSES] if self.model.counters_known else None
        return [self.name, self.records, data_rows, responses, len(self.lines) - 1, sizes[0], sizes[1], passes]


# COMMON RECORDS
def four_field_record(rng):
    return (fixed64_field(1, rng.getrandbits(64))
            + varint_field(2, rng.randrange(1 << 42, 1 << 49))
            + varint_field(3, rng.randrange(1 << 42, 1 << 49))
            + varint_field(4, rng.randrange(1 << 35, 1 << 42)))


def filler_field(size):
    assert size >= 2
    return bytes_field(9, bytes(size - 2))


def sized_value(rng, size):
    if size == 1:
        return rng.randrange(128)
    if size == 10:
        return rng.randrange(1 << 63, 1 << 64)
    return rng.randrange(1 << 7 * (size - 1), 1 << 7 * size)


def any_width(rng):
    width = rng.randint(0, 64)
    return rng.randrange(1 << width - 1, 1 << width) if width else 0


def signed_any_width(rng):
    value = any_width(rng) >> 1
    return -value - 1 if rng.random() < 0.5 else value


# 1 SUSTAINED
def sustained():
    case = Case("sustained", 11)
    rng = case.random
    table = Table()
    commands = []
    for number, decode in ((1, PLAIN), (2, PLAIN), (3, ZIGZAG), (4, PLAIN)):
        commands += table.place(0, number, EXTRACT, number - 1, decode)
    commands += [reg_write(COLUMN_ENABLE, 0x0F), reg_write(ROUTE, route(5, 9))]
    commands += slot_setup(0, AT_LEAST, 1, 1 << 42) + [reg_write(PRED_CONTROL, 0x0001)]
    case.config(commands)
    for _ in range(3200):
        record = four_field_record(rng)
        assert len(record) == WINDOW_BYTES
        case.record(record)
    case.config(counter_reads())
    return case


# 2 CLUSTERED
def clustered():
    case = Case("clustered", 12)
    rng = case.random
    table = Table()
    commands = []
    for number in range(1, 7):
        commands += table.place(0, number, EXTRACT, number - 1)
    commands += table.place(0, 7, EXTRACT, 6)
    commands += [reg_write(COLUMN_ENABLE, 0x7F), reg_write(ROUTE, route(17, 2))]
    case.config(commands)

    def short_fields(count):
        return b"".join(varint_field(number, rng.randrange(128)) for number in range(1, count + 1))

    for index in range(480):
        kind = index % 4
        if kind == 0:
            record = four_field_record(rng)
        elif kind in (1, 3):
            # Short fields then one long string make 5 to 7 starts in window 0.
            count = rng.randint(4, 6)
            string_number = 7 if kind == 1 else 8
            head = short_fields(count)
            record = head + bytes_field(string_number, rng.randbytes(126 - len(head)))
            assert len(record) == 128
        else:
            record = bytes_field(8, rng.randbytes(62)) + short_fields(6) + bytes_field(7, rng.randbytes(18))
            assert len(record) == 96
        case.record(record)
    case.config(counter_reads())

    # Sparse columns, in three workloads of four 8-byte fields a record. Row r keeps column c in bank
    # (c + r) mod 8 and its descriptor in bank (7 + r) mod 8. Each workload is long enough for the
    # staging rows to fill before its measured middle half if the output falls behind.
    def sparse(choose):
        case.sync()
        for index in range(6400):
            columns = choose(index, case.rows_since_reset() % 8)
            fields = [varint_field(column + 1, rng.randrange(1 << 42, 1 << 49)) for column in sorted(columns)]
            fields += [varint_field(8, rng.randrange(1 << 42, 1 << 49))] * (4 - len(fields))
            record = b"".join(fields)
            assert len(record) == WINDOW_BYTES
            case.record(record)
        case.config(counter_reads())

    # Columns 0 to 2 in every row and 3 to 6 taking turns, so each of 3 to 6 sits in two banks.
    sparse(lambda index, row: [0, 1, 2, 3 + index % 4])

    # Columns 0 to 3 each in every eighth row, all in bank 0, and columns 4 to 6 filling the rest.
    def one_bank(index, row):
        column = -row % 8
        sparse_columns = [column] if column < 4 else []
        return sparse_columns + [4, 5, 6]

    sparse(one_bank)

    # Columns (b - r) mod 8 for b = 0 to 3, so banks 0 to 3 serve one read each for every row.
    sparse(lambda index, row: [column for column in ((bank - row) % 8 for bank in range(4)) if column < COLUMNS])

    # Bucket collisions. Fields 10 and 11 descend from state 0, one placed in each way, and each has a
    # skipped string field whose index in that way is the descend entry's bucket. Such a string costs no
    # cycle, because it matches no descend entry's state and field. One record in eight takes a descent,
    # half of them with a colliding string after the nested message.
    case.sync()
    inner_state = 0x3C
    commands = []
    for number, ways in ((10, (0, 1)), (11, (1, 0))):
        commands += table.place(0, number, DESCEND, inner_state, ways=ways)
    for number in range(1, 4):
        commands += table.place(inner_state, number, EXTRACT, number + 3)
    case.config(commands)

    hashes = (hash0, hash1)
    strings = {}
    for descend in (10, 11):
        way, index = table.keys[0, descend]
        string = next(number for number in range(12, 1 << 11)
                      if hashes[way](0, number) == index and (0, number) not in table.keys)
        assert hashes[way](0, string) == table.keys[0, descend][1] and (0, string) not in table.keys
        strings[descend] = string
    assert {table.keys[0, descend][0] for descend in strings} == {0, 1}

    def value_field(number):
        if rng.random() < 0.5:
            return fixed64_field(number, rng.getrandbits(64))
        return varint_field(number, rng.randrange(1 << 42, 1 << 49))

    def string_field(size):
        number = strings[rng.choice((10, 11))]
        return bytes_field(number, rng.randbytes(size - len(tag(number, LENGTH)) - 1))

    for index in range(6400):
        descend = rng.choice((10, 11))
        if index % 16 == 0:
            # Descent, then three values in the nested state
            inner = (varint_field(1, rng.randrange(1 << 42, 1 << 49)) + varint_field(2, rng.randrange(1 << 42, 1 << 49))
                     + varint_field(3, rng.randrange(1 << 21, 1 << 28)))
            fields = [fixed64_field(rng.randint(1, 4), rng.getrandbits(64)), bytes_field(descend, inner)]
            rng.shuffle(fields)
            passes = [2]
        elif index % 16 == 8:
            # Descent, then a colliding string in the replay pass
            inner = varint_field(rng.randint(1, 3), rng.randrange(1 << 42, 1 << 49))
            fields = [fixed64_field(rng.randint(1, 4), rng.getrandbits(64)), bytes_field(descend, inner)]
            rng.shuffle(fields)
            fields.append(string_field(WINDOW_BYTES - sum(len(field) for field in fields)))
            passes = [2]
        else:
            # Three values and a colliding string, in any lane order
            fields = [value_field(number) for number in rng.sample(range(1, 8), 3)]
            fields.append(string_field(WINDOW_BYTES - sum(len(field) for field in fields)))
            rng.shuffle(fields)
            passes = [1]
        record = b"".join(fields)
        assert len(record) == WINDOW_BYTES
        result = case.record(record)
        assert result.passes == passes and not result.malformed
    case.config(counter_reads())

    # Strings that share both buckets of a descend entry. Field 12 descends from state 0 and never appears.
    # Field 12 ^ 0x10001 differs from it by a value whose fold and fold1 are 0, so it reads the same index
    # in both ways, but it is not in the table and its string is skipped. Only a descent holds the stages
    # ahead, so each of these windows takes one cycle.
    case.sync()
    descend = 12
    string = descend ^ (1 | 1 << 16)
    assert fold0(string ^ descend) == 0 and fold1(string ^ descend) == 0
    case.config(table.place(0, descend, DESCEND, inner_state))
    way, index = table.keys[0, descend]
    assert (hash0(0, string), hash1(0, string)) == (hash0(0, descend), hash1(0, descend))
    assert hashes[way](0, string) == index and (0, string) not in table.keys
    assert case.tags[way, index] == (0, descend) and not case.tags_overflow

    # Columns 0 to 2 in every row, so that the output keeps up and only the input side is measured
    def bucket_record():
        fields = [varint_field(number, rng.randrange(1 << 42, 1 << 49)) for number in (1, 2, 3)]
        fields.append(bytes_field(string, rng.randbytes(WINDOW_BYTES // 4 - len(tag(string, LENGTH)) - 1)))
        rng.shuffle(fields)
        record = b"".join(fields)
        assert len(record) == WINDOW_BYTES
        return record

    for _ in range(3200):
        result = case.record(bucket_record())
        assert result.passes == [1] and not result.malformed
    case.config(counter_reads())

    # Six more descend entries make nine, one more than the tags hold. From here to the end of the case
    # every window whose last pass issues a length-delimited field is followed by an idle cycle, so this
    # workload must stay the last.
    case.sync()
    commands = []
    for number in range(20, 26):
        commands += table.place(0, number, DESCEND, inner_state)
    case.config(commands)
    assert case.tags_overflow
    for _ in range(3200):
        result = case.record(bucket_record())
        assert result.passes == [1] and not result.malformed
    case.config(counter_reads())
    return case


# 3 NESTED
LEVEL_STATES = (0, 0x93, 0x2E, 0xC5, 0x6A, 0xB1, 0x5C, 0xF7)   # every state bit both set and clear


def nested_table(table):
    level = LEVEL_STATES
    commands = []
    commands += table.place(0, 1, EXTRACT, 0)
    commands += table.place(0, 2, DESCEND, level[1])
    commands += table.place(0, 3, DESCEND, level[2])
    commands += table.place(0, 4, SKIP)
    commands += table.place(0, 5, EXTRACT, 5)
    commands += table.place(level[1], 1, EXTRACT, 1)
    commands += table.place(level[1], 2, DESCEND, level[2])
    commands += table.place(level[1], 6, EXTRACT, 6)
    commands += table.place(level[2], 1, EXTRACT, 2)
    commands += table.place(level[2], 2, DESCEND, level[3])
    commands += table.place(level[3], 1, EXTRACT, 3)
    commands += table.place(level[3], 2, DESCEND, level[4])
    commands += table.place(level[4], 1, EXTRACT, 4)
    return commands


def chain(depth, inner):
    message = inner
    for _ in range(depth):
        message = bytes_field(2, message)
    return message


def staggered_chain(depth, inner):
    message = inner
    for level in range(depth):
        message = bytes_field(2, message) + varint_field(1, level + 1)
    return message


def ladder(rng, depth):
    before = b"".join(varint_field(1, sized_value(rng, rng.randint(1, 3))) for _ in range(rng.randint(0, 6)))
    after = b"".join(varint_field(1, sized_value(rng, rng.randint(1, 3))) for _ in range(rng.choice((0, 0, 1, 2, 3))))
    if depth == 0:
        return before + after
    return before + bytes_field(2, ladder(rng, depth - 1)) + after


def nested():
    case = Case("nested", 13)
    rng = case.random
    table = Table()
    commands = nested_table(table)
    for level in range(4, 8):
        commands += table.place(LEVEL_STATES[level], 2, DESCEND, LEVEL_STATES[min(level + 1, 7)])
    for level in range(5, 8):
        commands += table.place(LEVEL_STATES[level], 1, EXTRACT, level % COLUMNS)
    case.config(commands + [reg_write(COLUMN_ENABLE, 0x7F), reg_write(ROUTE, route(33, 4))])

    def value():
        return rng.randrange(1 << 20)

    def pad_to(record, size):
        return record + filler_field(size - len(record))

    for repeat in range(6):
        gap = 0 if repeat % 2 == 0 else 3

        # descents at a window's first byte
        for depth in (1, 2, 3):
            record = chain(depth, varint_field(1, value())) + varint_field(1, value()) + fixed64_field(5, value())
            case.record(record, gap)
        for depth in (1, 2, 3):
            first = filler_field(32)
            inner = varint_field(1, value()) + filler_field(20)
            case.record(first + chain(depth, inner) + varint_field(1, value()), gap)

        # levels ending on one byte, mid-record and at the end
        for depth in (2, 3, 4):
            inner = varint_field(1, value())
            for _ in range(depth - 1):
                inner = varint_field(1, value()) + bytes_field(2, inner)
            case.record(bytes_field(2, inner) + varint_field(1, value()) + fixed64_field(5, value()), gap)
            case.record(varint_field(1, value()) + bytes_field(2, inner), gap)
            case.record(filler_field(40) + varint_field(1, value()) + bytes_field(2, inner), gap)

        # replay starting in the next window
        case.record(filler_field(30) + bytes_field(2, varint_field(1, value()) + bytes_field(6, rng.randbytes(5))), gap)
        case.record(filler_field(31) + bytes_field(2, varint_field(1, value())) + varint_field(1, value()), gap)
        case.record(filler_field(29) + bytes_field(2, chain(1, varint_field(1, value()))), gap)

        # empty nested messages
        case.record(bytes_field(2, b"") + varint_field(1, value()), gap)
        case.record(varint_field(1, value()) + bytes_field(2, b""), gap)
        case.record(varint_field(1, value()) + chain(2, b""), gap)
        case.record(chain(3, b"") + varint_field(1, value()) + bytes_field(2, chain(1, b"")), gap)

        # descending lane after others, and in an extra pass
        case.record(varint_field(1, value()) + fixed64_field(5, value()) + bytes_field(2, varint_field(1, value()))
                    + varint_field(1, value()), gap)
        fields = b"".join(varint_field(4, rng.randrange(128)) for _ in range(4))
        case.record(fields + bytes_field(2, varint_field(1, value())) + varint_field(1, value()), gap)
        fields = b"".join(varint_field(1, rng.randrange(128)) for _ in range(6))
        case.record(fields + bytes_field(3, varint_field(1, value()) + bytes_field(2, varint_field(1, value()))), gap)

        # nested message across windows, descend entry on a varint
        inner = bytes_field(6, rng.randbytes(50)) + varint_field(1, value())
        case.record(bytes_field(2, inner) + varint_field(1, value()), gap)
        case.record(varint_field(2, value()) + varint_field(1, value()), gap)
        case.record(pad_to(chain(4, varint_field(1, value())), 64) + chain(2, varint_field(1, value())), gap)

    # descending lane 0 to 3 with the nested message's first byte late in the window or in the next one
    for first in list(range(16, 32)) + [32, 33, 38]:
        for lane in range(LANES):
            start = first - 2 - 2 * lane
            fields = b"".join(varint_field(1, rng.randrange(1, 128)) for _ in range(lane))
            inner = ladder(rng, rng.randint(0, 3))
            after = rng.choice((b"", varint_field(1, value())))
            case.record(filler_field(WINDOW_BYTES + start) + fields + bytes_field(2, inner) + after, rng.choice((0, 0, 3)))

    # a one-field message entered from every lane, ending the record and every level around it
    for depth in range(4):
        for lane in range(LANES):
            fields = b"".join(varint_field(1, rng.randrange(1, 128)) for _ in range(lane))
            case.record(chain(depth, fields + bytes_field(2, varint_field(1, value()))), rng.choice((0, 0, 3)))

    # several fields on every level down to sixteen levels
    for index in range(160):
        case.record(ladder(rng, index % 16 + 1), rng.choice((0, 0, 3)))

    # a field of an illegal wire type at every lane, from every start of a pass and every first byte of a nested
    # message, on a field number that extracts, so that a start taken as decoded would show its column
    for first in range(WINDOW_BYTES):
        for lane in range(LANES):
            if first + 2 * lane >= WINDOW_BYTES:
                continue
            broken = tag(5, rng.choice((3, 4, 6, 7))) + rng.randbytes(4)
            fields = b"".join(varint_field(1, rng.randrange(128)) for _ in range(lane))
            result = case.record(filler_field(WINDOW_BYTES + first) + fields + broken)
            assert result.malformed and 5 not in result.values
            if first < 2:
                continue
            broken = tag(6, rng.choice((3, 4, 6, 7))) + rng.randbytes(4)
            result = case.record(filler_field(WINDOW_BYTES + first - 2) + bytes_field(2, fields + broken))
            assert result.malformed and 6 not in result.values

    # a descent from every lane of the last window whose last field runs past the record end, inside the nested
    # message or after it, so that only the record's position finds it malformed
    for lane in range(LANES):
        fields = b"".join(varint_field(1, rng.randrange(128)) for _ in range(lane))
        inner = varint_field(1, value())
        for inside in (True, False):
            overrun = tag(9, FIXED64) + rng.randbytes(rng.randrange(1, 8))
            if inside:
                record = fields + bytes_field(2, inner + overrun)
            else:
                record = fields + bytes_field(2, inner) + overrun
            assert len(record) <= WINDOW_BYTES
            result = case.record(record)
            assert result.malformed and 1 in result.values

    case.config(counter_reads())
    return case


# 4 COMMIT AND DISCARD
PREDICATE_FIELDS = {0: (1, VARINT, PLAIN), 1: (3, VARINT, ZIGZAG), 2: (2, FIXED64, PLAIN), 3: (4, FIXED32, SIGN32),
                    4: (5, VARINT, PLAIN), 5: (7, FIXED64, PLAIN), 6: (6, FIXED64, PLAIN)}


def predicate_record(values):
    record = b""
    for column, value in sorted(values.items()):
        number, wire, decode = PREDICATE_FIELDS[column]
        if wire == VARINT:
            record += varint_field(number, zigzag_encode(value) if decode == ZIGZAG else value & MASK64)
        elif wire == FIXED64:
            record += fixed64_field(number, value)
        else:
            record += fixed32_field(number, value)
    return record or varint_field(9, 0)


def commit_discard():
    case = Case("commit_discard", 14)
    rng = case.random
    table = Table()
    commands = []
    for column, (number, wire, decode) in PREDICATE_FIELDS.items():
        commands += table.place(0, number, EXTRACT, column, decode)
    commands += [reg_write(COLUMN_ENABLE, 0x44), reg_write(ROUTE, route(60, 61))]
    commands += slot_setup(0, EQUAL, 0, 1) + [reg_write(PRED_CONTROL, 0x0001)]
    case.config(commands)

    # alternating one-window records
    pattern = [index % 2 for index in range(160)] + [rng.randrange(2) for _ in range(40)]
    for keep in pattern:
        record = varint_field(1, keep) + fixed64_field(2, rng.getrandbits(64)) + fixed64_field(6, rng.getrandbits(64))
        case.record(record + filler_field(WINDOW_BYTES - len(record)))
    case.config(counter_reads())

    # every operation at its edges
    top = (1 << 63) - 1
    bottom = -(1 << 63)
    groups = [
        ([(EQUAL, False, 0, 0)], [{0: 0}, {0: 1}, {}, {0: ALL_ONES}, {0: 0, 2: 7}]),
        ([(EQUAL, True, 2, ALL_ONES)], [{2: ALL_ONES}, {2: top}, {2: -1}]),
        ([(AT_LEAST, False, 2, 1 << 63)], [{2: top}, {2: 1 << 63}, {2: ALL_ONES}, {2: 0}, {}]),
        ([(AT_LEAST, True, 2, -1)], [{2: -2}, {2: -1}, {2: 0}, {2: top}, {2: bottom}]),
        ([(AT_MOST, True, 1, 0)], [{1: bottom}, {1: -1}, {1: 0}, {1: 1}, {1: top}]),
        ([(AT_MOST, False, 4, 0)], [{4: 0}, {4: 1}, {4: ALL_ONES}]),
        ([(AT_LEAST, True, 3, -100), (AT_MOST, True, 3, 200)],
         [{3: -101}, {3: -100}, {3: 0}, {3: 200}, {3: 201}, {}, {3: -(1 << 31)}, {3: (1 << 31) - 1}]),
        ([(AT_LEAST, False, 5, 1 << 32), (AT_MOST, False, 5, 1 << 40)],
         [{5: (1 << 32) - 1}, {5: 1 << 32}, {5: 1 << 40}, {5: (1 << 40) + 1}, {5: ALL_ONES}]),
        ([(NULL, False, 6, 0)], [{}, {6: 0}, {0: 3}]),
        ([(NULL, False, 7, 0)], [{}, {0: 1, 6: 2}]),
        ([(EQUAL, False, 7, 0)], [{}, {0: 0}]),
        ([(EQUAL, False, 0, 9), (NULL, False, 6, 0)], [{0: 9}, {0: 9, 6: 1}, {0: 8}, {6: 1}]),
    ]
    for group, (slots, records) in enumerate(groups):
        commands = [reg_write(COLUMN_ENABLE, 0x7F)]
        enables = 0
        for slot, (operation, signed, column, constant) in enumerate(slots):
            position = (3 + 7 * group + 5 * slot) % SLOTS
            commands += slot_setup(position, operation, column, constant, signed)
            enables |= 1 << position
        commands += [reg_write(PRED_CONTROL, enables)]
        case.config(commands)
        for values in records:
            case.record(predicate_record(values))

    # repeated field keeps the last value
    case.config(slot_setup(0, EQUAL, 0, 0) + [reg_write(PRED_CONTROL, 0x0001)])
    case.record(varint_field(1, 5) + varint_field(1, 0))
    case.record(varint_field(1, 0) + varint_field(1, 5))

    # a slot left disabled, then all sixteen
    case.config(slot_setup(5, EQUAL, 0, 12345) + [reg_write(PRED_CONTROL, 0x0001)])
    case.record(varint_field(1, 0))
    commands = []
    for slot in range(SLOTS):
        commands += slot_setup(slot, AT_LEAST, 0, slot)
    case.config(commands + [reg_write(PRED_CONTROL, 0xFFFF)])
    for value in (15, 14, 0, 1000):
        case.record(varint_field(1, value))

    # null on a present column in every slot, the column disabled and its value from every lane
    for index in range(LANES * COLUMNS):
        slot = index % SLOTS
        column = index % COLUMNS
        lane = index // COLUMNS
        case.config([reg_write(COLUMN_ENABLE, 0x7F ^ 1 << column)] + slot_setup(slot, NULL, column, ALL_ONES)
                    + [reg_write(PRED_CONTROL, 1 << slot)])
        ahead = b"".join(varint_field(9, rng.randrange(128)) for _ in range(lane))
        for later in (b"", filler_field(40)):
            case.record(ahead + predicate_record({column: rng.getrandbits(32)}) + later)
            case.record(ahead + predicate_record({(column + 1) % COLUMNS: rng.getrandbits(32)}) + later)

    # malformed commits under a failing predicate
    case.record(varint_field(1, 0) + fixed64_field(2, 3) + tag(9, VARINT) + b"\x80\x80")
    case.config(counter_reads())

    # varints of every length and every decode in every lane, each followed by another field
    case.config([reg_write(PRED_CONTROL, 0)])
    for size in range(1, 11):
        for lane in range(LANES):
            fields = [varint_field(1, sized_value(rng, size)), varint_field(3, zigzag_encode(signed_any_width(rng))),
                      fixed32_field(4, rng.getrandbits(32)), fixed32_field(6, rng.getrandbits(32) | 1 << 31)]
            fields = fields[LANES - lane:] + fields[:LANES - lane]
            case.record(b"".join(fields) + varint_field(5, rng.randrange(1, 1 << 14)))

    # rows with values only every fourth or eighth row, so a batch's values share one bank
    case.config([reg_write(COLUMN_ENABLE, 0x7F)])
    for stride in (8, 4, 8):
        for index in range(64):
            full = {column: rng.getrandbits(32) for column in range(COLUMNS)}
            case.record(predicate_record(full if index % stride == 0 else {}))

    # headers of every size at the last offsets of a window, often ending the record
    def trailer():
        return rng.choice((b"", b"", varint_field(5, rng.randrange(1, 128)), fixed32_field(4, rng.getrandbits(32))))

    for offset in range(20, WINDOW_BYTES):
        for tag_size in range(1, 6):
            for size in range(1, 11):
                value = sized_value(rng, rng.randint(1, size))
                case.record(filler_field(offset) + tag(1, VARINT, tag_size) + varint(value, size) + trailer())
            for size in range(1, 6):
                payload = rng.randbytes(rng.randrange(8))
                case.record(filler_field(offset) + tag(1, LENGTH, tag_size) + varint(len(payload), size) + payload
                            + trailer())
    case.config(counter_reads())
    return case


# 5 CONFIGURATION
def configuration_resets(case):
    # The unit takes a command every second cycle behind the two-entry skid buffer, so the last two commands of an
    # eight-beat packet still wait when its last beat is taken. The first packet holds commands of opcode 0, and its
    # fabric reset falls in the second half of the cycle in which the seventh is taken. The others write constants
    # that no earlier write used, with the reset 20 64ths of a cycle (0.37 ns) after the last beat's edge and one and
    # two cycles later.
    rng = random.Random(22)
    used = set()
    for sixty_fourths, writes in ((52, False), (20, True), (84, True), (148, True)):
        commands = [command(0)] * 8
        if writes:
            constants = [rng.getrandbits(64) for _ in range(8)]
            assert not used & set(constants)
            used |= set(constants)
            commands = [reg_write(SLOT_CONSTANT + slot, constant) for slot, constant in enumerate(constants)]
        case.config(commands)
        case.reset_delay(len(case.lines) - 1, sixty_fourths)
        case.reset("fabric", idle=True)
        case.config([reg_read(SLOT_CONSTANT + slot) for slot in range(8)])
        case.sync()


def config_case():
    case = Case("config", 15)
    rng = case.random
    table = Table()

    def record(gap=0):
        values = [rng.getrandbits(64) for _ in range(3)]
        return case.record(fixed64_field(1, values[0]) + varint_field(2, values[1]) + fixed32_field(3, values[2]), gap)

    configuration_resets(case)

    # reads with no column enabled
    case.config([reg_read(ID), reg_read(COLUMN_ENABLE), reg_read(PRED_CONTROL), reg_read(ROUTE),
                 reg_read(LATENCY_MAX)] + counter_reads())

    # read-only, reserved and unmapped bits
    unmapped = [0x0004, 0x000F, 0x0030, 0x003F, 0x0046, 0x0100, 0x1010, 0x8000, 0xFFFF]
    written = [ID, PRED_CONTROL, COLUMN_ENABLE, ROUTE, SLOT_CONTROL + 3, SLOT_CONSTANT + 15, COMMITTED, LATENCY_MAX]
    commands = [reg_write(address, ALL_ONES) for address in written + unmapped]
    commands += [reg_read(address) for address in written + unmapped]
    case.config(commands, keep=0)

    # unknown opcodes change nothing
    commands = []
    for opcode in (0, 5, 6, 0x7F, 0x80, 0xFF):
        commands += [command(opcode, PRED_CONTROL, 0), command(opcode, 0x0101, ALL_ONES)]
    commands += [reg_read(PRED_CONTROL), command(TABLE_READ, 0x0101)]
    commands += [reg_write(PRED_CONTROL, 0), reg_write(SLOT_CONTROL + 3, 0), reg_write(SLOT_CONSTANT + 15, 0)]
    commands += [reg_read(PRED_CONTROL), reg_read(SLOT_CONTROL + 3)]
    case.config(commands, keep=0x0000FFFF)

    # table, two columns enabled
    commands = table.place(0, 1, EXTRACT, 0) + table.place(0, 2, EXTRACT, 1) + table.place(0, 3, EXTRACT, 2, SIGN32)
    commands += [reg_write(COLUMN_ENABLE, 0x05), reg_write(ROUTE, route(12, 34))]
    commands += [table.read(0, number) for number in (1, 2, 3)] + [command(TABLE_READ, 0x01FF)]
    case.config(commands)
    for _ in range(6):
        record()
        case.config([reg_read(COLUMN_ENABLE)])
        record()
        case.config([reg_read(COMMITTED), reg_read(ROUTE)])

    # remap between back-to-back records
    layouts = [
        (0x05, route(12, 34), [(1, 0), (2, 1), (3, 2)]),
        (0x30, route(40, 1), [(1, 4), (2, 5), (3, 2)]),
        (0x7F, route(40, 1), [(1, 6), (2, 5), (3, 4)]),
        (0x7F, route(3, 3), [(1, 6), (2, 5), (3, 4)]),
        (0x00, route(3, 3), [(1, 0), (2, 1), (3, 2)]),
        (0x03, route(63, 63), [(1, 1), (2, 0), (3, 7)]),
    ]
    for round_index in range(4):
        for enables, route_value, columns in layouts:
            commands = [reg_write(COLUMN_ENABLE, enables), reg_write(ROUTE, route_value)]
            for number, column in columns:
                commands += table.replace(0, number, EXTRACT, column, SIGN32 if number == 3 else PLAIN)
            if round_index == 1:
                commands += [reg_read(COLUMN_ENABLE), table.read(0, 1)]
            case.config(commands)
            for _ in range(rng.randint(8, 24)):
                record()

    # way 0 wins when both ways hit
    number = 20
    way1_index = hash1(0, number)
    way0_index = hash0(0, number)
    case.config([reg_write(COLUMN_ENABLE, 0x7F),
                 command(TABLE_WRITE, 1 << 8 | way1_index, table_entry(0, number, EXTRACT, 3))])
    case.record(varint_field(number, 77))
    case.config([command(TABLE_WRITE, way0_index, table_entry(0, number, EXTRACT, 4)),
                 command(TABLE_READ, way0_index), command(TABLE_READ, 1 << 8 | way1_index)])
    case.record(varint_field(number, 78))
    case.config([command(TABLE_WRITE, way0_index, table_entry(0, number, DESCEND, 1))])
    case.record(varint_field(number, 79))
    case.config([command(TABLE_WRITE, way0_index, 0), command(TABLE_WRITE, 1 << 8 | way1_index, 0)])
    case.record(varint_field(number, 80) + varint_field(1, 5))

    # many responses behind many rows
    for _ in range(40):
        record()
    case.config([reg_read(ID)] * 3 + [table.read(0, 2)] + counter_reads())
    return case


# 6 MALFORMED
def malformed():
    case = Case("malformed", 16)
    rng = case.random
    table = Table()
    commands = []
    # Spread state numbers apart, because small states and field numbers crowd the low hash indexes.
    for depth in range(17):
        state = 37 * depth & 0xFF
        commands += table.place(state, 2, DESCEND, 37 * (depth + 1) & 0xFF)
        commands += table.place(state, 1, EXTRACT, min(depth, 6))
    commands += table.place(0, 3, EXTRACT, 5)
    commands += table.place(0, 4, EXTRACT, 6)
    commands += [reg_write(COLUMN_ENABLE, 0x7F), reg_write(ROUTE, route(8, 16))]
    commands += slot_setup(0, EQUAL, 5, 4242) + [reg_write(PRED_CONTROL, 0x0001)]
    case.config(commands)

    def good():
        record = varint_field(3, 4242) + varint_field(1, rng.randrange(1 << 30))
        case.record(record + fixed64_field(4, rng.getrandbits(64)))

    def bad(record, **options):
        result = case.record(record, **options)
        assert result.malformed
        good()

    head = varint_field(1, 11) + varint_field(3, 7)

    # packing errors
    full = fixed64_field(4, 1) + varint_field(1, 2) + filler_field(WINDOW_BYTES - 11)
    bad(full + bytes_field(9, bytes(12)), keeps=[KEEP_ALL, 0x0000FF0F])
    bad(full + bytes_field(9, bytes(40)), keeps=[KEEP_ALL, 0xFFFF7FFF, 0x000003FF])
    bad(full + bytes_field(9, bytes(4)), keeps=[KEEP_ALL, 0x00000000])
    bad(bytes_field(9, bytes(20)), keeps=[0xFFFFFFFE])
    bad(bytes_field(9, bytes(40)), keeps=[0x7FFFFFFF, 0x000003FF])

    # varints
    bad(head + tag(9, VARINT) + b"\x80\x80")
    bad(head + b"\x88\x80")
    bad(head + tag(9, LENGTH) + b"\x85")
    bad(head + tag(9, VARINT) + b"\xff" * 10 + b"\x01" + varint_field(1, 3))
    bad(head + b"\x88\x80\x80\x80\x80\x00" + b"\x05")
    bad(head + tag(9, LENGTH) + b"\x81\x80\x80\x80\x80\x00" + b"\x00")

    # fields past the record end
    bad(head + tag(9, FIXED64) + bytes(5))
    bad(head + tag(9, FIXED32) + bytes(3))
    bad(head + bytes_field(9, bytes(30))[:-4])
    bad(head + filler_field(40) + tag(9, FIXED64) + bytes(7))

    # nesting
    bad(chain(17, varint_field(1, 5)))
    # 16 levels that each end on a byte of their own fill every group before the refused descent
    bad(staggered_chain(17, varint_field(1, 5)))
    bad(varint_field(1, 1) + chain(17, b"") + varint_field(3, 9))
    case.record(chain(16, varint_field(1, 5)) + varint_field(3, 4242))
    bad(bytes_field(2, varint_field(1, 9) + bytes_field(7, bytes(12))[:-6]) + bytes(6) + varint_field(1, 33))
    bad(bytes_field(2, varint_field(1, 9) + tag(2, LENGTH) + b"\x06" + varint_field(1, 6)) + varint_field(1, 44)
        + varint_field(3, 7) + varint_field(1, 45))

    # wire types, field zero, length limit
    for wire in (3, 4, 6, 7):
        bad(head + tag(9, wire) + bytes(9))
    bad(head + tag(0, VARINT) + b"\x01")
    bad(head + tag(0, LENGTH) + b"\x00")
    bad(head + tag(9, LENGTH) + varint(1 << 24))
    bad(head + tag(9, LENGTH) + varint((1 << 24) - 1))
    bad(head + bytes_field(1, bytes(3)) + tag(9, LENGTH) + varint(1 << 30))

    # malformed before any value
    bad(tag(9, 6))
    bad(b"\x80")

    # a tag, length or value cut at every byte of the last beat, within it or from the beat before
    def continued(count):
        return bytes(0x80 | rng.randrange(128) for _ in range(count))

    cut_fields = (continued,
                  lambda size: tag(1, LENGTH) + continued(size - 1),
                  lambda size: tag(1, VARINT) + continued(size - 1))
    count = 0
    for kept in range(1, WINDOW_BYTES + 1):
        for size in range(1, 11):
            for beats in (1, 2):
                end = WINDOW_BYTES * (beats - 1) + kept
                start = end - size
                if start < 0 or start == 1 or (beats == 2 and start >= WINDOW_BYTES):
                    continue
                for make in cut_fields:
                    if start >= 5:
                        head = varint_field(3, 4242) + filler_field(start - 3)
                    else:
                        head = filler_field(start) if start else b""
                    # The byte after the cut ends a varint, so a decoder that took it as present would decode the field.
                    result = case.record(head + make(size), after=bytes([rng.randrange(1, 0x80)]))
                    assert result.malformed
                    count += 1
                    if count % 4 == 0:
                        good()

    # whole values from the beat before that end at every byte of the last beat within the decoders' reach
    key = varint_field(3, 4242)
    crossing_fields = (lambda: fixed64_field(4, rng.getrandbits(64)),
                       lambda: varint_field(1, rng.getrandbits(63), size=10),
                       lambda: tag(1, VARINT, size=5) + varint(rng.getrandbits(63), 10))
    for kept in range(1, 15):
        for make in crossing_fields:
            field = make()
            start = WINDOW_BYTES + kept - len(field)
            if start >= WINDOW_BYTES or start < len(key) + 2:
                continue
            result = case.record(key + filler_field(start - len(key)) + field)
            assert not result.malformed

    case.config(counter_reads())
    return case


# 7 LATENCY
def latency():
    case = Case("latency", 17)
    rng = case.random
    table = Table()
    commands = []
    for number in range(1, 7):
        commands += table.place(0, number, EXTRACT, number - 1)
    for depth in range(4):
        commands += table.place(37 * depth, 7, DESCEND, 37 * (depth + 1))
        commands += table.place(37 * (depth + 1), 1, EXTRACT, 6)
    commands += [reg_write(COLUMN_ENABLE, 0x7F), reg_write(ROUTE, route(1, 2))]
    case.config(commands)
    idle = 40

    def group(make, count=12):
        for _ in range(count):
            record = make()
            assert len(record) <= WINDOW_BYTES
            case.record(record, idle)
        case.config([reg_read(LATENCY_MAX)], idle)

    group(lambda: four_field_record(rng))
    group(lambda: b"".join(varint_field(number, rng.randrange(1 << 28, 1 << 35)) for number in range(1, 5))
          + bytes_field(5, rng.randbytes(6)))
    group(lambda: varint_field(1, 1) + bytes_field(7, varint_field(1, rng.randrange(1 << 20)))
          + varint_field(2, rng.randrange(1 << 20)))
    group(lambda: bytes_field(7, bytes_field(7, bytes_field(7, varint_field(1, rng.randrange(1 << 20)))))
          + varint_field(3, 9))
    group(lambda: b"".join(varint_field(number % 6 + 1, rng.randrange(1 << 14)) for number in range(9)), 6)
    group(lambda: b"".join(varint_field(number, rng.randrange(128)) for number in range(1, 6))
          + bytes_field(7, varint_field(1, rng.randrange(1 << 14))), 6)
    group(lambda: four_field_record(rng), 4)

    # Batch timeout. A full batch of back-to-back records comes first, and the batches that time out
    # are measured against it. Each group starts on an idle output with every credit back. Idle
    # cycles of 48 put commits 57.6 ns apart, so the rows share a batch, and 70 put them 83.5 ns
    # apart, so each row closes its own batch.
    case.sync()
    for _ in range(BATCH_ROWS):
        case.record(four_field_record(rng), timed=True)
    case.batch_end(BATCH_FULL)
    for spacing, count in ((0, 1), (0, 2), (48, 3), (70, 2), (48, 2)):
        case.sync()
        for index in range(count):
            case.record(four_field_record(rng), 0 if index == 0 else spacing, timed=True)
            if index == count - 1 or spacing > 64:
                case.batch_end()
    case.config([reg_read(LATENCY_MAX)], 150)
    return case


# 8 RESETS
def record_resets(case, table):
    # Fabric resets that fall while a beat is offered with s_axis_tready high, 4 to 22 64ths of a core cycle (74 to
    # 404 ps) before the edge that takes it, so inside the decompressor's 470 ps view of s_axis_tready. The beat is
    # the last of a two-beat record, or the first of a three-beat record whose second beat would start a malformed
    # record if it were taken as a new one. The one-beat record after the reset must leave.
    commands = []
    for number in range(1, 5):
        commands += table.place(0, number, EXTRACT, number - 1)
    commands += [reg_write(COLUMN_ENABLE, 0x0F), reg_write(ROUTE, route(5, 9))]
    case.config(commands + [reg_read(COLUMN_ENABLE), reg_read(ROUTE), table.read(0, 1)])
    case.sync()
    for first_beat in (False, True):
        for before in (4, 10, 16, 22):
            string = bytes_field(20, b"\x07" * (60 if first_beat else 40))
            record = varint_field(1, 100 + before) + string + varint_field(2, 1000 + before)
            if first_beat:
                case.record(varint_field(1, before) + varint_field(2, 5))
                anchor = len(case.lines) - 1
                case.record(record)
                assert len(case.lines) - anchor == 4
            else:
                case.record(record)
                anchor = len(case.lines) - 2
                assert len(case.lines) - anchor == 2
            case.reset_delay(anchor, 64 - before)
            case.reset("fabric")
            case.record(varint_field(3, 300 + before) + varint_field(4, 400 + before))
            case.config([reg_read(COLUMN_ENABLE), reg_read(ROUTE)])
            case.sync()

    # A one-beat configuration packet behind a record whose windows of 16 fields take four passes each, so that the
    # record's last beat still waits at the head of the skid buffer, with the packet behind it, when the reset acts.
    # The record is dropped, and the packet's write must be carried out.
    case.record(b"".join(varint_field(9, value) for value in range(16 * 6)))
    case.config([reg_write(SLOT_CONSTANT + 8, 0x123456789ABCDEF0)])
    case.reset_delay(len(case.lines) - 1, 20)
    case.reset("fabric")
    case.config([reg_read(SLOT_CONSTANT + 8), reg_read(COLUMN_ENABLE), reg_read(ROUTE)])
    case.sync()

    commands = []
    for number in range(1, 5):
        commands += table.remove(0, number)
    return commands


def reset_case(kind):
    case = Case(f"reset_{kind}", 18 if kind == "core" else 19)
    rng = case.random
    table = Table()
    removals = record_resets(case, table) if kind == "fabric" else []
    setup = nested_table(table) + [reg_write(COLUMN_ENABLE, 0x3F), reg_write(ROUTE, route(21, 42))]

    def traffic(count):
        for _ in range(count):
            choice = rng.randrange(3)
            if choice == 0:
                record = four_field_record(rng)
            elif choice == 1:
                record = chain(2, varint_field(1, rng.randrange(1 << 30))) + filler_field(40) + varint_field(1, 3)
            else:
                inner = fixed64_field(5, 1) + varint_field(1, 2)
                record = varint_field(1, rng.randrange(1 << 30)) + bytes_field(2, inner)
            case.record(record, rng.choice((0, 0, 0, 2)))

    # Every register bit is set before the reset, so one that keeps its value shows in the reads after it.
    # Slots test for column 7, which is never present, so records still pass.
    case.config(removals + setup)
    commands = [reg_write(COLUMN_ENABLE, 0x7F), reg_write(ROUTE, 0xFFF), reg_write(PRED_CONTROL, ALL_ONES)]
    for slot in range(SLOTS):
        commands += slot_setup(slot, NULL, 7, ALL_ONES, signed=True)
    case.config(commands)
    traffic(60)
    case.reset(kind)
    case.record(varint_field(1, 321) + chain(1, varint_field(1, 654)))
    commands = [reg_read(address) for address in (ID, COLUMN_ENABLE, PRED_CONTROL, ROUTE)]
    commands += [reg_read(SLOT_CONTROL + slot) for slot in range(SLOTS)]
    commands += [reg_read(SLOT_CONSTANT + slot) for slot in range(SLOTS)]
    commands += [table.read(*key) for key in table.keys]
    if kind == "core":
        case.config(commands + counter_reads() + [reg_read(LATENCY_MAX)])
        case.config(setup)
    else:
        case.config(commands)
    traffic(40)
    if kind == "core":
        case.config(counter_reads())

        # Router stalled across a second core reset, for longer than the clear walk. The rows after
        # it wrap the staging rows twice, so a stale read pointer would send some of them again.
        case.sync()
        traffic(120)
        case.reset(kind, stall=True)
        case.record(varint_field(1, 987) + chain(1, varint_field(1, 123)))
        case.config(setup)
        traffic(300)
        case.config(counter_reads())
    return case


# 9 RANDOM
def descend_tag_walk(case, rng):
    table = Table()
    states = (0, 0x5A, 0xA3, 0xE6)
    schema = {}                  # (state, number) -> (action, target)

    def write(state, number, action, target):
        schema[state, number] = (action, target)
        if (state, number) in table.keys:
            return table.replace(state, number, action, target)
        return table.place(state, number, action, target)

    # Fields 3, 5 and 7 are also sent where they have no entry, so that a descend entry that was replaced or
    # deleted meets its old field as a skipped string.
    def message(state, depth, used):
        fields = []
        known = sorted(number for owner, number in schema if owner == state)
        descends = [number for number in known if schema[state, number][0] == DESCEND]
        for _ in range(rng.randint(1, 4 if depth < 2 else 2)):
            if descends and rng.random() < 0.5:
                number = rng.choice(descends)
            else:
                number = rng.choice(known + [3, 5, 7, 8, 9, 10, 11])
            action, target = schema.get((state, number), (SKIP, 0))
            if action == DESCEND:
                used.add((state, number))
                fields.append(bytes_field(number, message(target, depth + 1, used) if depth < 5 else b""))
            elif action == EXTRACT:
                fields.append(varint_field(number, rng.getrandbits(rng.choice((7, 30, 64)))))
            else:
                fields.append(bytes_field(number, rng.randbytes(rng.randrange(20))))
        return b"".join(fields)

    # At least 24 records back to back, and more until every descend entry in the table has been taken
    def check():
        descends = {key for key, (action, target) in schema.items() if action == DESCEND}
        assert set(case.tags.values()) == descends and not case.tags_overflow
        used = set()
        for count in range(200):
            result = case.record(message(0, 0, used))
            assert not result.malformed
            if count >= 23 and used >= descends:
                break
        assert used >= descends

    # Eight descend entries, every tag in use
    commands = [reg_write(COLUMN_ENABLE, 0x7F), reg_write(ROUTE, route(5, 50))]
    for origin, number, destination in ((0, 2, 1), (0, 3, 2), (1, 2, 2), (1, 5, 3), (2, 2, 3), (2, 7, 1), (3, 2, 1),
                                        (3, 4, 0)):
        commands += write(states[origin], number, DESCEND, states[destination])
    for position, state in enumerate(states):
        commands += write(state, 1, EXTRACT, position)
        commands += write(state, 6, EXTRACT, (position + 4) % COLUMNS)
    case.config(commands)
    check()

    # A descend entry turned into an extract entry frees its tag.
    case.config(write(states[1], 5, EXTRACT, 3))
    check()

    # Another state's descend entry in the same bucket takes over the tag.
    way, index = table.keys.pop((states[2], 7))
    del schema[states[2], 7]
    hashes = (hash0, hash1)
    number = next(number for number in range(12, 1 << 16) if hashes[way](states[3], number) == index)
    assert (states[3], number) not in table.keys
    schema[states[3], number] = (DESCEND, states[2])
    case.config([table.put(way, (states[3], number, table_entry(states[3], number, DESCEND, states[2])))])
    assert case.tags[way, index] == (states[3], number)
    check()

    # A deleted descend entry frees its tag, and two new ones fill all eight again.
    del schema[0, 3]
    case.config(table.remove(0, 3))
    check()
    case.config(write(0, 8, DESCEND, states[3]) + write(states[2], 9, DESCEND, 0))
    check()

    # Every entry deleted before the random table
    commands = []
    for state, number in list(table.keys):
        commands += table.remove(state, number)
    case.config(commands)
    assert not case.tags and not case.tags_overflow


def random_case():
    case = Case("random", 20)

    # The walk draws from a generator of its own, so that the random records after it do not depend on it.
    body_random = case.random
    case.random = random.Random(21)
    descend_tag_walk(case, case.random)
    case.random = body_random

    rng = case.random
    table = Table()
    states = 6
    schema = {}
    commands = []
    for state in range(states):
        numbers = set()
        while len(numbers) < rng.randint(5, 9):
            numbers.add(rng.choice((rng.randint(1, 15), rng.randint(16, 2047), rng.randint(1, FIELD_MASK))))
        for number in sorted(numbers):
            roll = rng.random()
            if roll < 0.4:
                entry = (DESCEND, rng.randint(1, states - 1), PLAIN)
            elif roll < 0.85:
                entry = (EXTRACT, rng.choice((0, 1, 2, 3, 4, 5, 6, 6, 7)), rng.choice((PLAIN, ZIGZAG, SIGN32, 3)))
            else:
                entry = (rng.choice((SKIP, 3)), rng.randrange(256), PLAIN)
            schema[state, number] = entry
            commands += table.place(state, number, *entry, ways=rng.choice(((0, 1), (1, 0))))
    commands += [reg_write(COLUMN_ENABLE, rng.randrange(1, 128)), reg_write(ROUTE, rng.randrange(4096))]
    case.config(commands)

    # More descend entries than tags, so the rest of the case runs with the overflow flag set
    assert case.tags_overflow

    def value(wire):
        roll = rng.random()
        if roll < 0.3:
            return rng.randrange(128)
        if roll < 0.4:
            return rng.choice((0, 1, 1 << 31, (1 << 32) - 1, 1 << 63, ALL_ONES))
        if roll < 0.6 and wire == VARINT:
            return zigzag_encode(signed_any_width(rng))
        return any_width(rng)

    def any_field(number, wire):
        if wire == VARINT:
            item = value(wire)
            roll = rng.random()
            if roll < 0.1:
                return tag(number, VARINT) + varint(item, 10)
            if roll < 0.15:
                return tag(number, VARINT) + bytes([0xFF] * 9 + [rng.randrange(2, 128)])
            return varint_field(number, item)
        if wire == FIXED64:
            return fixed64_field(number, value(wire))
        if wire == FIXED32:
            return fixed32_field(number, value(wire))
        return bytes_field(number, rng.randbytes(rng.choice((0, 1, 5, 20, 40, 90))))

    def message(state, depth):
        fields = []
        known = [number for (owner, number) in schema if owner == state]
        for _ in range(rng.randint(0 if depth else 1, 6 if depth < 3 else 3)):
            if fields and rng.random() < 0.1:
                fields.append(rng.choice(fields))
                continue
            if rng.random() < 0.7:
                number = rng.choice(known)
            else:
                number = rng.randint(1, 40)
                while (state, number) in schema:
                    number += 1
            action, target, decode = schema.get((state, number), (SKIP, 0, PLAIN))
            wire = rng.choice((VARINT, FIXED64, LENGTH, FIXED32))
            if action == DESCEND and depth < 8 and rng.random() < 0.85:
                fields.append(bytes_field(number, message(target, depth + 1)))
            elif action == DESCEND and wire == LENGTH:
                fields.append(bytes_field(number, b""))
            else:
                fields.append(any_field(number, wire))
        return b"".join(fields)

    def broken(record):
        kind = rng.randrange(6)
        unknown = 1000 + rng.randrange(100)
        while (0, unknown) in schema:
            unknown += 1
        if kind == 0:
            return record + tag(unknown, rng.choice((3, 4, 6, 7))) + rng.randbytes(4)
        if kind == 1:
            return record + tag(0, rng.choice((VARINT, LENGTH))) + b"\x01"
        if kind == 2:
            return record + tag(unknown, VARINT) + b"\x80" * rng.randint(1, 9)
        if kind == 3:
            return record + tag(unknown, LENGTH) + varint(rng.randrange(1 << 24, 1 << 28))
        if kind == 4:
            return record + tag(unknown, FIXED64) + rng.randbytes(rng.randint(0, 7))
        return record + tag(unknown, VARINT) + b"\xff" * 10 + b"\x01"

    def configure():
        commands = [reg_write(COLUMN_ENABLE, rng.randrange(128)), reg_write(ROUTE, rng.randrange(4096))]
        enables = 0
        for slot in rng.sample(range(SLOTS), rng.choice((0, 0, 1, 2))):
            operation = rng.choice((EQUAL, AT_LEAST, AT_MOST, NULL, NULL))
            constant = rng.choice((0, 1, 100, 1 << 31, 1 << 63, ALL_ONES, rng.getrandbits(64)))
            commands += slot_setup(slot, operation, rng.randrange(8), constant, rng.random() < 0.5)
            enables |= 1 << slot
        commands += [reg_write(PRED_CONTROL, enables)]
        if rng.random() < 0.5:
            commands += [reg_read(rng.choice((ID, COLUMN_ENABLE, ROUTE, PRED_CONTROL, COMMITTED)))]
        if rng.random() < 0.5:
            commands += [table.read(*rng.choice(list(schema)))]
        return commands

    configure_at = set(rng.sample(range(1, 400), 7))
    for index in range(400):
        if index in configure_at:
            case.config(configure(), rng.choice((0, 5)))
        record = message(0, 0)
        if rng.random() < 0.07:
            record = broken(record)
        gap = rng.choice((0,) * 6 + (1, 2, 3, 7, 20, 40))
        beat_gap = rng.choice((0,) * 8 + (1, 4))
        case.record(record, gap, beat_gap)
    case.config(counter_reads())
    return case


CASES = [sustained, clustered, nested, commit_discard, config_case, malformed, latency,
         lambda: reset_case("core"), lambda: reset_case("fabric"), random_case]


def main():
    parser = argparse.ArgumentParser()
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("--out", default=default)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    titles = ("case", "records", "rows", "resp", "beats", "in bytes", "rows bytes", "passes")
    print("{:16} {:>7} {:>5} {:>5} {:>6} {:>9} {:>10} {:>7}".format(*titles))
    for make in CASES:
        summary = make().write(arguments.out)
        print("{:16} {:7} {:5} {:5} {:6} {:9} {:10} {:>7}".format(*summary[:7], str(summary[7])))


if __name__ == "__main__":
    main()
