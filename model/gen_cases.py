#!/usr/bin/env python3
"""Write the testbench vectors of galeforce_pce into tests/cases/NAME/.

Run from anywhere as ``python3 model/gen_cases.py``. Every case is built
from fixed seeds, so the files only change when this script or the model
changes, and they are committed with both. ``--check`` reads the committed
files back, runs the model on them and fails where any file differs from
what the model gives, without writing anything.

Each case folder holds four $readmemh files, one value per line, most
significant digit first, each ending with a terminator line:

setup.hex, 12 hex digits a line
    [47:44] op, [43:32] word address, [31:0] data. Op 1 writes the data,
    op 2 reads and expects the data, op F ends the file. The bench runs it
    on the register port before any traffic. Its last transfer writes
    CONTROL with ENABLE set.

beats.hex, 66 hex digits a line
    [262] tlast, [261:256] byte count (1 to 32), [255:0] data with byte 0
    at [7:0]. Bytes beyond the count are zero. A count of 0 ends the file.

slots.hex, 44 hex digits a line
    [175:172] kind, [171:140] record number from 0, [139:132] column,
    [131:128] status, [127:0] value. Kind 1 is a slot, kind 2 ends a record
    (a record without slots has only this line), kind F ends the file.
    Slots are in field order.

check.hex, same format as setup.hex
    Run after every expected record has left (counter and table read-back).
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import galeforce_model as model
from galeforce_model import (ADDRESS_CHARACTERS, ADDRESS_CONTROL, ADDRESS_FORMAT_ERROR_COUNT,
                             ADDRESS_OVERFLOW_COUNT, ADDRESS_STATUS, ADDRESS_VERSION,
                             STATUS_FORMAT_ERROR, STATUS_NULL, STATUS_OVERFLOW, STATUS_ROUNDED,
                             TYPE_DECIMAL, TYPE_RESERVED, TYPE_SKIP, TYPE_TIMESTAMP,
                             descriptor, descriptor_writes, format_mask, mask_writes)

CASES_FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

WRITE = 1
READ = 2
END = 0xF
BEAT_BYTES = 32

FULL_STAMP = "YYYY-MM-DD hh:mm:ss.ffffff"


class Case:

    def __init__(self, name):
        self.name = name
        self.setup = []
        self.records = []
        self.check = []
        self.expected = {}

    def write(self, address, data):
        self.setup.append((WRITE, address, data))

    def read(self, address):
        self.setup.append((READ, address, None))

    def column(self, column, value):
        self.setup.extend(descriptor_writes(column, value))

    def mask(self, column, value):
        self.setup.extend(mask_writes(column, value))

    def enable(self):
        self.write(ADDRESS_CONTROL, model.CONTROL_ENABLE)

    def add_record(self, text):
        data = text.encode("latin-1") if isinstance(text, str) else bytes(text)
        if not data:
            raise ValueError("a record holds at least one byte")
        self.records.append(data)
        return len(self.records) - 1

    def beats(self):
        stream = []
        for data in self.records:
            for offset in range(0, len(data), BEAT_BYTES):
                stream.append((data[offset:offset + BEAT_BYTES], offset + BEAT_BYTES >= len(data)))
        return stream

    def check_counters(self):
        self.check.append((READ, ADDRESS_OVERFLOW_COUNT, None))
        self.check.append((READ, ADDRESS_FORMAT_ERROR_COUNT, None))

    def check_tables(self, descriptor_columns, mask_columns=()):
        for column in descriptor_columns:
            self.check.append((READ, model.ADDRESS_DESCRIPTOR_BASE + 2 * column, None))
            self.check.append((READ, model.ADDRESS_DESCRIPTOR_BASE + 2 * column + 1, None))
        for column in mask_columns:
            for word in range(4):
                self.check.append((READ, model.ADDRESS_MASK_BASE + 4 * column + word, None))


# text of fields

def decimal_text(rng, integer_digits, fraction_digits, negative=False, point=True):
    text = "".join(rng.choice("0123456789") for _ in range(integer_digits))
    if point and fraction_digits:
        text += "." + "".join(rng.choice("0123456789") for _ in range(fraction_digits))
    if negative:
        text = "-" + text
    return text


def stamp_text(rng, fraction_digits, first_year=1900, last_year=2100):
    year = rng.randint(first_year, last_year)
    month = rng.randint(1, 12)
    day = rng.randint(1, model.days_in_month(year, month))
    text = "%04d-%02d-%02d %02d:%02d:%02d" % (year, month, day, rng.randint(0, 23),
                                              rng.randint(0, 59), rng.randint(0, 59))
    if fraction_digits:
        text += "." + "".join(rng.choice("0123456789") for _ in range(fraction_digits))
    return text


def pad_record(texts, decimal_positions, record_bytes, rng):
    """Spread spaces over the decimal fields so the record fills record_bytes."""
    spare = record_bytes - (sum(len(text) for text in texts) + len(texts) - 1)
    if spare < 0:
        return None
    texts = list(texts)
    order = list(decimal_positions)
    rng.shuffle(order)
    while spare:
        progress = False
        for position in order:
            if not spare:
                break
            room = model.MAXIMUM_FIELD_LENGTH - len(texts[position])
            if room <= 0:
                continue
            amount = min(room, spare, rng.randint(1, 6))
            if rng.random() < 0.5:
                texts[position] = texts[position] + " " * amount
            else:
                texts[position] = " " * amount + texts[position]
            spare -= amount
            progress = True
        if not progress:
            return None
    return texts


# sustained runs

def mixed_population(rng, types, record_bytes):
    """Field texts of one 16-byte-average record with the given column types."""
    while True:
        texts = []
        for column_type in types:
            if column_type == TYPE_TIMESTAMP:
                texts.append(stamp_text(rng, rng.choice((0, 3, 6, 6))))
            else:
                texts.append(decimal_text(rng, rng.randint(1, 6), rng.randint(0, 4), rng.random() < 0.3))
        decimals = [index for index, column_type in enumerate(types) if column_type == TYPE_DECIMAL]
        padded = pad_record(texts, decimals, record_bytes, rng)
        if padded is not None:
            return padded


def load_sustained_columns(case, types, rng):
    for column, column_type in enumerate(types):
        if column_type == TYPE_DECIMAL:
            case.column(column, descriptor(TYPE_DECIMAL, rng.choice((12, 18, 38)), rng.randint(0, 4),
                                           rng.choice((b"", b"NULL"))))
        else:
            case.column(column, descriptor(TYPE_TIMESTAMP, 0, 0, b"\\N"))
            case.mask(column, format_mask(FULL_STAMP))


def sustained_case(name, seed, records, clustered):
    rng = random.Random(seed)
    case = Case(name)
    interleaved = [TYPE_DECIMAL, TYPE_DECIMAL, TYPE_TIMESTAMP] * 4
    types = sorted(interleaved, key=lambda column_type: column_type == TYPE_TIMESTAMP) if clustered else interleaved
    load_sustained_columns(case, types, rng)
    case.enable()
    for _ in range(records):
        case.add_record(",".join(mixed_population(rng, types, 6 * BEAT_BYTES)))
    case.check_counters()
    case.check_tables([0, 2], [types.index(TYPE_TIMESTAMP)])
    case.types = types
    return case


def catchup_case(seed, records):
    rng = random.Random(seed)
    case = Case("catchup")
    for column in range(16):
        case.column(column, descriptor(TYPE_DECIMAL, 12, 2))
    for column in range(16, 24):
        case.column(column, descriptor(TYPE_DECIMAL, 38, 6))
    case.enable()
    for _ in range(records):
        texts = []
        for _ in range(16):
            texts.append(decimal_text(rng, rng.randint(1, 3), rng.randint(0, 2), rng.random() < 0.3).rjust(7))
        for index in range(8):
            width = 32 if index == 7 else 31
            body = decimal_text(rng, rng.randint(10, 20), rng.randint(0, 9), rng.random() < 0.3)
            texts.append(body.ljust(width))
        case.add_record(",".join(texts))
    case.check_counters()
    case.check_tables([0, 16, 23])
    return case


# random traffic

RANDOM_TOKENS = [b"", b"NULL", b"\\N", b"NA", b"-", b"?"]
RANDOM_PATTERNS = [FULL_STAMP, "YYYY-MM-DD", "YYYY-MM-DDThh:mm:ss.fffffffff", "DD/MM/YYYY hh:mm",
                   "YYYYMMDDhhmmss", "YYYY-MM", "hh:mm:ss"]


def pattern_text(rng, pattern):
    year = rng.randint(1, 9999)
    month = rng.randint(1, 12)
    values = {"Y": year, "M": month, "D": rng.randint(1, model.days_in_month(year, month)),
              "h": rng.randint(0, 23), "m": rng.randint(0, 59), "s": rng.randint(0, 59)}
    text = ""
    for letter in dict.fromkeys(pattern):
        if letter in values:
            width = pattern.count(letter)
            values[letter] = "%0*d" % (width, values[letter] % 10 ** width)
    counters = {}
    for letter in pattern:
        if letter in values:
            index = counters.get(letter, 0)
            text += values[letter][index]
            counters[letter] = index + 1
        elif letter == "f":
            text += rng.choice("0123456789")
        else:
            text += letter
    if "f" in pattern and rng.random() < 0.4:
        text = text[:pattern.index("f") - 1 + rng.randint(0, pattern.count("f") + 1)]
    return text


def random_field(rng, column_type, token, pattern):
    choice = rng.random()
    if choice < 0.05:
        return ""
    if choice < 0.10:
        return token.decode("latin-1")
    if choice < 0.14:
        return "".join(rng.choice("0123456789.+- x") for _ in range(rng.randint(41, 45)))
    if choice < 0.20:
        return "".join(rng.choice("0123456789.+- :/Tx") for _ in range(rng.randint(0, 12)))
    if column_type == TYPE_TIMESTAMP:
        text = pattern_text(rng, pattern)
        if rng.random() < 0.15:
            position = rng.randrange(len(text))
            text = text[:position] + rng.choice("9x-") + text[position + 1:]
    else:
        text = decimal_text(rng, rng.randint(0, rng.choice((6, 12, 24))), rng.randint(0, 14), rng.random() < 0.4,
                            rng.random() < 0.8)
        if rng.random() < 0.15:
            text = " " * rng.randint(1, 3) + text + " " * rng.randint(0, 3)
    if rng.random() < 0.15:
        text = '"' + text + '"'
    elif rng.random() < 0.05:
        text = '"' + text[:3] + "," + text[3:] + '"'
    return text


def random_case(seed, beat_target):
    rng = random.Random(seed)
    case = Case("random")
    column_count = 32
    types = []
    for column in range(column_count):
        column_type = rng.choice((TYPE_SKIP, TYPE_DECIMAL, TYPE_DECIMAL, TYPE_DECIMAL,
                                  TYPE_TIMESTAMP, TYPE_TIMESTAMP, TYPE_RESERVED))
        token = rng.choice(RANDOM_TOKENS)
        pattern = rng.choice(RANDOM_PATTERNS)
        types.append((column_type, token, pattern))
        precision = rng.choice((rng.randint(0, 10), rng.randint(10, 38), 38))
        case.column(column, descriptor(column_type, precision, rng.randint(0, min(precision, 12)), token))
        if column_type == TYPE_TIMESTAMP:
            case.mask(column, format_mask(pattern, len(pattern) + rng.choice((0, 0, 2))))
    case.enable()

    beats = 0
    while beats < beat_target:
        fields = []
        for column in range(rng.randint(1, 24)):
            column_type, token, pattern = types[column] if column < column_count else (TYPE_SKIP, b"", "")
            fields.append(random_field(rng, column_type, token, pattern))
        text = ",".join(fields)
        if rng.random() < 0.04:
            text += ',"open' + "x" * rng.randint(0, 20)
        if not text:
            text = " "
        case.add_record(text)
        beats += -(-len(text) // BEAT_BYTES)

    # latency: a 40-byte field at bytes 24 to 63 whose delimiter opens the third beat, behind five,
    # 24 and four field ends in its first beat, which take two, six and one extract cycles
    case.add_record("1,22,333,4444,555555555,  1234567890123456789012345678901234.5  ,7")
    case.add_record("," * 24 + " " * 17 + "-2.718" + " " * 17 + ",7")
    case.add_record("1,22,333,44444444444444," + " " * 15 + "-1234.56789" + " " * 14 + ",7")
    case.check_counters()
    case.check_tables([0, 1, 2])
    return case


# directed statuses

STATUS_COLUMNS = {
    0: descriptor(TYPE_SKIP),
    1: descriptor(TYPE_RESERVED, 38, 2, b"NULL"),
    2: descriptor(TYPE_DECIMAL, 38, 0),
    3: descriptor(TYPE_DECIMAL, 2, 1, b"NULL"),
    4: descriptor(TYPE_DECIMAL, 3, 1, b"\\N"),
    5: descriptor(TYPE_DECIMAL, 1, 0),
    6: descriptor(TYPE_DECIMAL, 38, 38),
    7: descriptor(TYPE_DECIMAL, 10, 4, b"NULL"),
    8: descriptor(TYPE_DECIMAL, 0, 0),
    9: descriptor(TYPE_DECIMAL, 63, 63, b"NA"),
    10: descriptor(TYPE_TIMESTAMP),
    11: descriptor(TYPE_TIMESTAMP, token=b"NULL"),
    12: descriptor(TYPE_TIMESTAMP, token=b"\\N"),
    13: descriptor(TYPE_TIMESTAMP),
    14: descriptor(TYPE_TIMESTAMP),
    15: descriptor(TYPE_TIMESTAMP),
    16: descriptor(TYPE_TIMESTAMP),
    17: descriptor(TYPE_TIMESTAMP),
}
STATUS_MASKS = {
    10: format_mask(FULL_STAMP),
    11: format_mask("YYYY-MM-DDThh:mm:ss.fffffffff"),
    12: format_mask("YYYY-MM-DD"),
    13: format_mask("YYYY-MM"),
    14: format_mask("DD/MM/YYYY hh:mm"),
    15: format_mask("YYYYMMDDhhmmss"),
    16: format_mask("YYYYY-MM-DD"),
    17: format_mask(FULL_STAMP + " " * 14, 40),
}
SKIPPED_HIGH_COLUMNS = (20, 21)

FORMAT_ERROR = (0, STATUS_FORMAT_ERROR)
NULL = (0, STATUS_NULL)
OVERFLOW = (0, STATUS_OVERFLOW)
OVERFLOW_ROUNDED = (0, STATUS_OVERFLOW | STATUS_ROUNDED)


def ok(value, status=0):
    return (value & model.VALUE_MASK, status)


def seconds(year, month, day, hour=0, minute=0, second=0):
    return (model.days_from_civil(year, month, day) * 86400 + hour * 3600 + minute * 60 + second) * 1000000


STATUS_FIELDS = [
    (2, "  1234567890123456789012345678901234.5  ", ok(1234567890123456789012345678901235, STATUS_ROUNDED)),
    (2, "  1234567890123456789012345678901234.5   ", FORMAT_ERROR),
    (2, '"' + "9" * 38 + '"', ok(10 ** 38 - 1)),
    (2, '" ' + "9" * 38 + '"', FORMAT_ERROR),
    (2, "1" * 38, ok(int("1" * 38))),
    (2, "-" + "9" * 38, ok(-(10 ** 38 - 1))),
    (2, "1" + "0" * 38, OVERFLOW),
    (2, "0" * 38 + "12", ok(12)),
    (5, "9", ok(9)),
    (5, "10", OVERFLOW),
    (5, "9.5", OVERFLOW_ROUNDED),
    (5, "-9.4", ok(-9, STATUS_ROUNDED)),
    (5, "0", ok(0)),
    (6, "0.5", ok(5 * 10 ** 37)),
    (6, "1", OVERFLOW),
    (6, "." + "9" * 38 + "5", OVERFLOW_ROUNDED),
    (6, "." + "9" * 38 + "4", ok(10 ** 38 - 1, STATUS_ROUNDED)),
    (6, "-." + "0" * 37 + "1", ok(-1)),
    (7, "1.5", ok(15000)),
    (7, "12", ok(120000)),
    (7, "1.23456", ok(12346, STATUS_ROUNDED)),
    (7, "123456.7", ok(1234567000)),
    (7, "1234567.0", OVERFLOW),
    (7, "NULL", NULL),
    (3, "9.95", OVERFLOW_ROUNDED),
    (3, "9.94", ok(99, STATUS_ROUNDED)),
    (3, "NULL", NULL),
    (3, "", FORMAT_ERROR),
    (3, "null", FORMAT_ERROR),
    (3, '"NULL"', NULL),
    (3, "NULL ", FORMAT_ERROR),
    (4, "9.95", ok(100, STATUS_ROUNDED)),
    (4, "\\N", NULL),
    (4, '"\\N"', NULL),
    (8, "0", ok(0)),
    (8, "0.4", ok(0, STATUS_ROUNDED)),
    (8, "1", OVERFLOW),
    (8, "-0.5", OVERFLOW_ROUNDED),
    (9, "NA", NULL),
    (9, "0.1", ok(10 ** 37)),
    (9, "1", OVERFLOW),
    (9, "." + "1" * 38 + "6", ok(int("1" * 37 + "2"), STATUS_ROUNDED)),
    (2, "-", FORMAT_ERROR),
    (2, "+", FORMAT_ERROR),
    (2, ".", FORMAT_ERROR),
    (2, "-0", ok(0)),
    (2, "+.5", ok(1, STATUS_ROUNDED)),
    (2, "-.5", ok(-1, STATUS_ROUNDED)),
    (2, "5.", ok(5)),
    (2, "+0.0", ok(0)),
    (2, " 12 ", ok(12)),
    (2, '" 12 "', ok(12)),
    (2, ' "12"', FORMAT_ERROR),
    (2, '"1""2"', FORMAT_ERROR),
    (2, "1 2", FORMAT_ERROR),
    (2, "1..2", FORMAT_ERROR),
    (2, "1.2.3", FORMAT_ERROR),
    (2, "++1", FORMAT_ERROR),
    (2, "1-", FORMAT_ERROR),
    (2, "0x10", FORMAT_ERROR),
    (2, "1e5", FORMAT_ERROR),
    (2, '""', NULL),
    (2, "", NULL),
    (2, "   ", FORMAT_ERROR),
    (2, '"1,5"', FORMAT_ERROR),
    (10, "0001-01-01 00:00:00", ok(seconds(1, 1, 1))),
    (10, "9999-12-31 23:59:59.999999", ok(seconds(9999, 12, 31, 23, 59, 59) + 999999)),
    (10, "0000-01-01 00:00:00", FORMAT_ERROR),
    (10, "1900-02-29 00:00:00", FORMAT_ERROR),
    (10, "2000-02-29 12:00:00", ok(seconds(2000, 2, 29, 12))),
    (10, "2024-02-29 23:59:59.5", ok(seconds(2024, 2, 29, 23, 59, 59) + 500000)),
    (10, "2023-02-29 00:00:00", FORMAT_ERROR),
    (10, "2024-02-30 00:00:00", FORMAT_ERROR),
    (10, "2024-13-01 00:00:00", FORMAT_ERROR),
    (10, "2024-00-10 00:00:00", FORMAT_ERROR),
    (10, "2024-01-00 00:00:00", FORMAT_ERROR),
    (10, "2024-01-01 24:00:00", FORMAT_ERROR),
    (10, "2024-01-01 23:60:00", FORMAT_ERROR),
    (10, "2024-01-01 23:59:60", FORMAT_ERROR),
    (10, "2024-01-01 00:00:00.123456", ok(seconds(2024, 1, 1) + 123456)),
    (10, "2024-01-01 00:00:00.1234567", FORMAT_ERROR),
    (10, "2024-01-01 00:00:00.", ok(seconds(2024, 1, 1))),
    (10, "2024-01-01 00:00", FORMAT_ERROR),
    (10, "2024/01/01T00:00:00", ok(seconds(2024, 1, 1))),
    (10, "2024-01-01x00:00:00", FORMAT_ERROR),
    (10, "", NULL),
    (10, '"2024-02-29 00:00:00"', ok(seconds(2024, 2, 29))),
    (10, "2024-1-01 00:00:00", FORMAT_ERROR),
    (10, "1969-12-31 23:59:59.999999", ok(-1)),
    (11, "1970-01-01T00:00:00.1234567", ok(123456, STATUS_ROUNDED)),
    (11, "1970-01-01T00:00:00.1234560", ok(123456)),
    (11, "1970-01-01T00:00:00.123456789", ok(123456, STATUS_ROUNDED)),
    (11, "1970-01-01T00:00:00.000000100", ok(0, STATUS_ROUNDED)),
    (11, "NULL", NULL),
    (11, "", FORMAT_ERROR),
    (12, "2024-02-29", ok(seconds(2024, 2, 29))),
    (12, "\\N", NULL),
    (12, "1900-02-29", FORMAT_ERROR),
    (12, "2000-02-29", ok(seconds(2000, 2, 29))),
    (13, "2024-02", FORMAT_ERROR),
    (13, "2024-02-29", FORMAT_ERROR),
    (14, "29/02/2024 13:45", ok(seconds(2024, 2, 29, 13, 45))),
    (14, "29-02-2024 13:45", ok(seconds(2024, 2, 29, 13, 45))),
    (14, "31/04/2024 00:00", FORMAT_ERROR),
    (15, "20240229134501", ok(seconds(2024, 2, 29, 13, 45, 1))),
    (16, "02024-02-29", FORMAT_ERROR),
    (17, "2024-02-29 13:45:01.000001  ", ok(seconds(2024, 2, 29, 13, 45, 1) + 1)),
    (17, "2024-02-29 13:45:01.000001" + " " * 14, ok(seconds(2024, 2, 29, 13, 45, 1) + 1)),
    (17, "2024-02-29 13:45:01" + " " * 21, FORMAT_ERROR),
    (17, "2024-02-29 13:45:01.000001" + " " * 15, FORMAT_ERROR),
]


# late positions, quoted fields and fraction ranks
LATE_COLUMNS = {
    26: (descriptor(TYPE_TIMESTAMP, token=b"NULL"), format_mask(" " * 14 + FULL_STAMP)),
    27: (descriptor(TYPE_TIMESTAMP, token=b"\\N"), format_mask(" " * 12 + FULL_STAMP + "ff")),
    28: (descriptor(TYPE_TIMESTAMP, token=b"N/A"), format_mask("YYYY-MM-DD hh:mm:ss" + " " * 8 + "f" * 13)),
    29: (descriptor(TYPE_TIMESTAMP, token=b"-1-"), format_mask("YYYY-MM-DD hh:mmss" + "hmsf" * 5 + "YY", 16)),
    30: (descriptor(TYPE_TIMESTAMP), format_mask("YYYY-MM-DD hh:mm" + " " * 22 + "ss")),
    31: (descriptor(TYPE_TIMESTAMP, token=b"NULL"), format_mask("MM-DD hh:mm:ss.ffffff" + " " * 15 + "YYYY")),
    32: (descriptor(TYPE_TIMESTAMP), format_mask("DD" + " " * 10 + "MM" + "f" * 22 + "YYYY", 63)),
    33: (descriptor(TYPE_TIMESTAMP), format_mask("hhmmss YYYY-MM-DD")),
    34: (descriptor(TYPE_TIMESTAMP), format_mask("YYYY-MM-DD" + " " * 9 + "hhmm:ss")),
}
BULK_COLUMNS = range(40, 104)
BULK_RECORDS = 12
BULK_TOKENS = [b"", b"NULL", b"\\N", b"N/A", b"nil", b"-0-", b"#1", b"n.a."]
STAMP_SEPARATORS = "-/:T ."


def late_stamp(year, month, day, hour, minute, second, fraction=""):
    return "%04d-%02d-%02d %02d:%02d:%02d.%s" % (year, month, day, hour, minute, second, fraction)


LATE_FIELDS = [
    (26, " " * 14 + late_stamp(2024, 2, 29, 13, 45, 1, "987654"),
     ok(seconds(2024, 2, 29, 13, 45, 1) + 987654)),
    (26, "-/:T ." * 2 + "  " + late_stamp(1999, 12, 31, 23, 59, 58, "012345"),
     ok(seconds(1999, 12, 31, 23, 59, 58) + 12345)),
    (26, " " * 14 + "2024-02-29 13:45:01", ok(seconds(2024, 2, 29, 13, 45, 1))),
    (26, " " * 13 + "2024-02-29 13:45:01", FORMAT_ERROR),
    (26, "NULL", NULL),
    (26, '"NULL"', NULL),
    (26, '"NULl"', FORMAT_ERROR),
    (26, '"NUL"', FORMAT_ERROR),
    (26, '"NULL "', FORMAT_ERROR),
    (27, '"' + " " * 12 + late_stamp(8765, 4, 30, 19, 28, 37, "456789") + '"',
     ok(seconds(8765, 4, 30, 19, 28, 37) + 456789)),
    (27, '"' + " " * 12 + late_stamp(1234, 5, 6, 7, 8, 9, "123456") + '"',
     ok(seconds(1234, 5, 6, 7, 8, 9) + 123456)),
    (27, " " * 12 + late_stamp(4321, 10, 17, 20, 31, 42, "56789012"),
     ok(seconds(4321, 10, 17, 20, 31, 42) + 567890, STATUS_ROUNDED)),
    (27, " " * 12 + late_stamp(4321, 10, 17, 20, 31, 42, "56789000"),
     ok(seconds(4321, 10, 17, 20, 31, 42) + 567890)),
    (27, '"\\N"', NULL),
    (28, "2024-02-29 13:45:01" + " " * 8 + "123456789", ok(seconds(2024, 2, 29, 13, 45, 1) + 123456, STATUS_ROUNDED)),
    (28, "2024-02-29 13:45:01" + " " * 8 + "9876540000001", ok(seconds(2024, 2, 29, 13, 45, 1) + 987654, STATUS_ROUNDED)),
    (28, "2024-02-29 13:45:01" + " " * 8 + "4567890000000", ok(seconds(2024, 2, 29, 13, 45, 1) + 456789)),
    (28, "2024-02-29 13:45:01" + " " * 8 + "0000004", ok(seconds(2024, 2, 29, 13, 45, 1), STATUS_ROUNDED)),
    (28, "2024-02-29 13:45:01" + " " * 8 + "00000005", ok(seconds(2024, 2, 29, 13, 45, 1), STATUS_ROUNDED)),
    (28, "2024-02-29 13:45:01" + " " * 8 + "000000006", ok(seconds(2024, 2, 29, 13, 45, 1), STATUS_ROUNDED)),
    (28, "2024-02-29 13:45:01" + " " * 8 + "7", ok(seconds(2024, 2, 29, 13, 45, 1) + 700000)),
    (28, "2024-02-29 13:45:01" + " " * 8, ok(seconds(2024, 2, 29, 13, 45, 1))),
    (28, '"N/A"', NULL),
    (28, "N/A", NULL),
    (29, "2024-02-29 13:45", ok(seconds(2024, 2, 29, 13, 45))),
    (29, "2024-02-29 13:4", FORMAT_ERROR),
    (29, "2024-02-29 13:4501", FORMAT_ERROR),
    (29, '"-1-"', NULL),
    (30, "2024-02-29 13:45" + " " * 22 + "17", ok(seconds(2024, 2, 29, 13, 45, 17))),
    (30, "2024-02-29 13:45" + " " * 22 + "59", ok(seconds(2024, 2, 29, 13, 45, 59))),
    (30, "2024-02-29 13:45" + " " * 22 + "60", FORMAT_ERROR),
    (30, "2024-02-29 13:45" + " " * 22 + "4", FORMAT_ERROR),
    (31, "02-29 13:45:01.654321" + " " * 15 + "2024", ok(seconds(2024, 2, 29, 13, 45, 1) + 654321)),
    (31, "12-31 23:59:59.000000" + " " * 15 + "9876", ok(seconds(9876, 12, 31, 23, 59, 59))),
    (31, "01-01 00:00:00.000000" + " " * 15 + "0000", FORMAT_ERROR),
    (31, '"NULL"', NULL),
    (32, "31" + " " * 10 + "12" + "1234567" + "0" * 15 + "5678", ok(seconds(5678, 12, 31) + 123456, STATUS_ROUNDED)),
    (32, "29" + " " * 10 + "02" + "0" * 22 + "2000", ok(seconds(2000, 2, 29))),
    (32, '"29' + " " * 10 + "02" + "0" * 22 + '2000"', FORMAT_ERROR),
    (33, "134517 2024-02-29", ok(seconds(2024, 2, 29, 13, 45, 17))),
    (33, "000059 1970-01-01", ok(59 * 1000000)),
    (33, "235905 2024-12-31", ok(seconds(2024, 12, 31, 23, 59, 5))),
    (33, '"000040 1970-01-01"', ok(40 * 1000000)),
    (34, "2024-02-29" + " " * 9 + "1345:17", ok(seconds(2024, 2, 29, 13, 45, 17))),
    (34, "2024-02-29" + " " * 9 + "0007:59", ok(seconds(2024, 2, 29, 0, 7, 59))),
    (34, "2024-02-29" + " " * 9 + "2359:00", ok(seconds(2024, 2, 29, 23, 59))),
    (34, '"2024-02-29' + " " * 9 + '2316:00"', ok(seconds(2024, 2, 29, 23, 16))),
]

SHIFTED_DECIMALS = [
    (6, " " * 26 + "0.5", ok(5 * 10 ** 37)),
    (6, "0" * 27 + ".25", ok(25 * 10 ** 36)),
    (6, " " * 20 + "1234567890123456789.", OVERFLOW),
    (9, " " * 30 + "-0.125", ok(-125 * 10 ** 35)),
    (9, "0" * 39 + "1", OVERFLOW),
]


def random_stamp_mask(rng):
    """Pattern and maximum length with the codes spread over all 40 positions."""
    length = rng.choice((40, 40, 38, rng.randint(8, 40), rng.randint(41, 63)))
    used = min(length, model.MAXIMUM_FIELD_LENGTH)
    counts = {"Y": rng.randint(1, 4), "M": rng.randint(1, 2), "D": rng.randint(1, 2), "h": rng.randint(0, 2),
              "m": rng.randint(0, 2), "s": rng.randint(0, 2), "f": rng.randint(0, 14)}
    if rng.random() < 0.05:
        counts[rng.choice("YMDhms")] += 3
    letters = "".join(letter * count for letter, count in counts.items())[:used]
    positions = sorted(rng.sample(range(used), len(letters)))
    order = list(letters)
    rng.shuffle(order)
    pattern = [rng.choice(STAMP_SEPARATORS) for _ in range(used)]
    for position, letter in zip(positions, order):
        pattern[position] = letter
    pattern += [rng.choice("YMDhmsf-") for _ in range(model.MAXIMUM_FIELD_LENGTH - used)]
    return "".join(pattern), length


def random_stamp_field(rng, token, pattern, length):
    """Field text for one mask, mostly valid, sometimes quoted, a null token or broken."""
    used = min(length, model.MAXIMUM_FIELD_LENGTH)
    choice = rng.random()
    if choice < 0.05:
        return token.decode("latin-1")
    if choice < 0.10:
        return '"' + token.decode("latin-1") + '"'

    widths = {letter: pattern[:used].count(letter) for letter in "YMDhms"}
    limits = {"Y": 9999, "M": 12, "D": 31, "h": 23, "m": 59, "s": 59}
    values = {}
    for letter in "YMDhms":
        width = widths[letter]
        if width > (4 if letter == "Y" else 2):
            values[letter] = rng.randrange(10 ** width)
            continue
        top = min(limits[letter], 10 ** width - 1)
        if letter == "D" and widths["Y"] <= 4 and widths["M"] <= 2:
            top = min(top, model.days_in_month(max(values["Y"], 1), max(values["M"], 1)))
        values[letter] = rng.randint(1 if letter in "YMD" else 0, top) if width else 0
    digits = {letter: list("%0*d" % (widths[letter], values[letter])) if widths[letter] else []
              for letter in "YMDhms"}

    required = 1 + max(position for position, letter in enumerate(pattern[:used]) if letter in "YMDhms")
    quoted = rng.random() < 0.5 and required <= min(used, model.MAXIMUM_FIELD_LENGTH - 2)
    room = min(used, model.MAXIMUM_FIELD_LENGTH - 2) if quoted else used
    size = room if rng.random() < 0.6 else rng.randint(required, room)
    text = ""
    for letter in pattern[:size]:
        if letter in digits:
            text += digits[letter].pop(0)
        elif letter == "f":
            text += rng.choice("0123456789")
        else:
            text += rng.choice(STAMP_SEPARATORS)
    if rng.random() < 0.08:
        position = rng.randrange(len(text))
        text = text[:position] + rng.choice("9x-") + text[position + 1:]
    return '"' + text + '"' if quoted else text


def statuses_case(seed):
    rng = random.Random(seed)
    bulk_rng = random.Random(seed + 1)
    bulk_masks = {}
    case = Case("statuses")
    for column in range(256):
        if column in STATUS_COLUMNS:
            case.column(column, STATUS_COLUMNS[column])
        elif column in SKIPPED_HIGH_COLUMNS:
            case.column(column, descriptor(TYPE_SKIP if column == 20 else TYPE_RESERVED, 5, 1))
        elif column in LATE_COLUMNS:
            case.column(column, LATE_COLUMNS[column][0])
            case.mask(column, LATE_COLUMNS[column][1])
        elif column in BULK_COLUMNS:
            token = bulk_rng.choice(BULK_TOKENS)
            pattern, length = random_stamp_mask(bulk_rng)
            bulk_masks[column] = (token, pattern, length)
            case.column(column, descriptor(TYPE_TIMESTAMP, token=token))
            case.mask(column, format_mask(pattern, length))
        else:
            case.column(column, descriptor(TYPE_DECIMAL, 38, 2))
    for column, value in STATUS_MASKS.items():
        case.mask(column, value)
    case.enable()

    def directed(entries):
        texts = [""] * (max(column for column, _, _ in entries) + 1)
        texts[0] = "id%d" % len(case.records)
        for column, text, _ in entries:
            texts[column] = text
        record = case.add_record(",".join(texts))
        case.expected[record] = {column: expected for column, _, expected in entries}

    # one record per field and a few packed records
    for column, text, expected in STATUS_FIELDS:
        directed([(column, text, expected)])
    fields = list(STATUS_FIELDS)
    rng.shuffle(fields)
    by_column = {}
    for entry in fields:
        by_column.setdefault(entry[0], []).append(entry)
    while any(by_column.values()):
        entries = [by_column[column].pop() for column in sorted(by_column) if by_column[column]]
        directed(entries)

    # record ends
    case.add_record("x")
    case.add_record(" ")
    case.add_record('a,"b,c"')
    case.add_record(",".join("7" for _ in range(21)))
    case.add_record(",".join("7" for _ in range(22)))
    case.add_record("1,2,3,")
    case.add_record("1,2,3,4,5,6,7,8,9,10,11,12,13,14,15,16,17,18,19,20,21,22,23,24,,")

    # open quote at tlast, then clean records
    record = case.add_record(',,7,"abc')
    case.expected[record] = {2: ok(7), 3: FORMAT_ERROR}
    case.add_record(',,1,"abc,def,' + "9" * 40 + ",ghi")
    case.add_record('x,"open')
    for value in range(3):
        record = case.add_record(",,%d,%d.5" % (value, value))
        case.expected[record] = {2: ok(value), 3: ok(value * 10 + 5)}

    # quoted field holding delimiters across a beat boundary
    record = case.add_record("x" * 26 + ',"Acme, Incorporated",12.50,7.25')
    case.expected[record] = {2: ok(13, STATUS_ROUNDED), 3: ok(73, STATUS_ROUNDED)}
    record = case.add_record("x" * 21 + ',"Acme, Incorporated",12.50,7.25')
    case.expected[record] = {2: ok(13, STATUS_ROUNDED), 3: ok(73, STATUS_ROUNDED)}
    record = case.add_record("x" * 28 + ',"1,5",12.50,7.25')
    case.expected[record] = {1: None, 2: ok(13, STATUS_ROUNDED), 3: ok(73, STATUS_ROUNDED)}
    record = case.add_record("x" * 27 + ',y,"1,5",7.25')
    case.expected[record] = {2: FORMAT_ERROR, 3: ok(73, STATUS_ROUNDED)}

    # column beyond 255
    record = case.add_record(",".join(str(index % 10) for index in range(300)))
    case.expected[record] = {22: ok(200), 255: ok(500)}
    case.add_record(",,1,2,3,4")

    # timestamps at late positions
    for entry in LATE_FIELDS:
        directed([entry])
    by_column = {}
    for entry in LATE_FIELDS:
        by_column.setdefault(entry[0], []).append(entry)
    for _ in range(3):
        directed([rng.choice(entries) for _, entries in sorted(by_column.items())])

    # decimals whose units lie beyond byte 25
    for entry in SHIFTED_DECIMALS:
        directed([entry])

    # random masks over every position
    for _ in range(BULK_RECORDS):
        texts = ["id%d" % len(case.records)] + [""] * (BULK_COLUMNS[0] - 1)
        for column in BULK_COLUMNS:
            texts.append(random_stamp_field(bulk_rng, *bulk_masks[column]))
        case.add_record(",".join(texts))

    case.check_counters()
    case.check_tables([2, 6, 21, 40], [11, 17, 28, 103])
    return case


# short fields and one-beat records

def manyfields_case(seed):
    rng = random.Random(seed)
    case = Case("manyfields")
    for column in range(48):
        case.column(column, descriptor(TYPE_DECIMAL, 38, column % 3))
    case.enable()
    digits = [str(rng.randint(0, 9)) for _ in range(16)]
    for _ in range(8):
        rng.shuffle(digits)
        case.add_record(",".join(digits) + " ")
    for _ in range(4):
        texts = [str(rng.randint(0, 9)) for _ in range(48)]
        case.add_record(",".join(texts) + " ")
    for _ in range(64):
        case.add_record(decimal_text(rng, rng.randint(1, 20), rng.randint(0, 10), rng.random() < 0.3)
                        .rjust(rng.randint(1, 32)))
    case.check_counters()
    case.check_tables([0, 47])
    return case


# register port

def registers_case():
    case = Case("registers")
    case.read(ADDRESS_VERSION)
    case.read(ADDRESS_CONTROL)
    case.read(ADDRESS_STATUS)
    case.read(ADDRESS_CHARACTERS)
    case.read(ADDRESS_OVERFLOW_COUNT)
    case.read(ADDRESS_FORMAT_ERROR_COUNT)

    # read-only and unused addresses
    for address in (ADDRESS_VERSION, ADDRESS_STATUS, 0x006, 0x0FF, 0x1FF, 0x800, 0xABC, 0xFFF):
        case.write(address, 0xFFFFFFFF)
    for address in (ADDRESS_VERSION, ADDRESS_STATUS, 0x006, 0x0FF, 0x100, 0x1FF, 0x800, 0xABC, 0xFFF):
        case.read(address)

    case.write(ADDRESS_CHARACTERS, 0x0000273B)
    case.read(ADDRESS_CHARACTERS)

    # descriptors and masks with read-back
    columns = {
        0: descriptor(TYPE_DECIMAL, 10, 2, b"NULL"),
        1: descriptor(TYPE_DECIMAL, 4, 0),
        2: descriptor(TYPE_TIMESTAMP, 0, 0, b"\\N"),
        3: descriptor(TYPE_SKIP, 9, 9, b"abcdef"),
        4: descriptor(TYPE_RESERVED, 1, 1),
        5: descriptor(TYPE_DECIMAL, 38, 38, b"ZZZZZZ") | (3 << 14),
        255: descriptor(TYPE_DECIMAL, 18, 3),
    }
    for column, value in columns.items():
        case.column(column, value)
        case.read(model.ADDRESS_DESCRIPTOR_BASE + 2 * column)
        case.read(model.ADDRESS_DESCRIPTOR_BASE + 2 * column + 1)
    case.mask(2, format_mask(FULL_STAMP))
    case.mask(255, format_mask("YYYY-MM-DD") | (3 << 126))
    for column in (2, 255):
        for word in range(4):
            case.read(model.ADDRESS_MASK_BASE + 4 * column + word)

    # staging is invisible until the commit
    replacement = descriptor(TYPE_DECIMAL, 6, 1)
    case.write(model.ADDRESS_DESCRIPTOR_BASE + 2 * 1, replacement & 0xFFFFFFFF)
    case.read(model.ADDRESS_DESCRIPTOR_BASE + 2 * 1)
    case.read(model.ADDRESS_DESCRIPTOR_BASE + 2 * 1 + 1)
    case.write(model.ADDRESS_DESCRIPTOR_BASE + 2 * 1 + 1, replacement >> 32)
    case.read(model.ADDRESS_DESCRIPTOR_BASE + 2 * 1)
    new_mask = format_mask("YYYY-MM-DD hh:mm:ss")
    for word in range(3):
        case.write(model.ADDRESS_MASK_BASE + 4 * 2 + word, (new_mask >> (32 * word)) & 0xFFFFFFFF)
    case.read(model.ADDRESS_MASK_BASE + 4 * 2)
    case.write(model.ADDRESS_MASK_BASE + 4 * 2 + 3, new_mask >> 96)
    for word in range(4):
        case.read(model.ADDRESS_MASK_BASE + 4 * 2 + word)
    case.enable()

    # traffic with ';' and "'"
    records = [
        "12.5;7;2024-02-29 10:00:00;x;y;1",
        "'3;4';'7';'2024-02-29 10:00';'a;b';z;'1.5'",
        "1,5;12345;2024-02-30 00:00:00",
        "NULL;'';\\N",
        "\"7\";99999;2024-02-29",
        "-0.005;-9999;2000-02-29 23:59:59;;;-1.25",
        "'12.345;0.5;'",
        "1;2;3;4;5;6;7",
        "'open;1",
        "12.5",
    ]
    for text in records:
        case.add_record(text)
    case.add_record(";".join(["1"] * 256 + ["2", "3"]))

    # counters cleared by a write
    case.check_counters()
    case.check.append((WRITE, ADDRESS_OVERFLOW_COUNT, 0xFFFFFFFF))
    case.check.append((READ, ADDRESS_OVERFLOW_COUNT, None))
    case.check.append((READ, ADDRESS_FORMAT_ERROR_COUNT, None))
    case.check.append((WRITE, ADDRESS_FORMAT_ERROR_COUNT, 0))
    case.check_counters()
    for address in (ADDRESS_CONTROL, ADDRESS_STATUS, ADDRESS_CHARACTERS, ADDRESS_VERSION):
        case.check.append((READ, address, None))
    case.check_tables([0, 1, 5, 255], [2])
    return case


# reset traffic

def reset_case(seed, beat_target):
    rng = random.Random(seed)
    case = Case("reset")
    types = [TYPE_DECIMAL, TYPE_TIMESTAMP, TYPE_DECIMAL, TYPE_SKIP, TYPE_DECIMAL, TYPE_TIMESTAMP,
             TYPE_DECIMAL, TYPE_DECIMAL]
    for column, column_type in enumerate(types):
        case.column(column, descriptor(column_type, 12, column % 4, b"NULL"))
        if column_type == TYPE_TIMESTAMP:
            case.mask(column, format_mask(FULL_STAMP))
    case.enable()
    beats = 0
    while beats < beat_target:
        texts = []
        for column in range(rng.randint(4, 8)):
            if rng.random() < 0.06:
                texts.append(rng.choice(("NULL", "", "x1", "1" * 14, '"5.5"')))
            elif types[column] == TYPE_TIMESTAMP:
                texts.append(stamp_text(rng, rng.choice((0, 3, 6))))
            else:
                texts.append(decimal_text(rng, rng.randint(1, 9), rng.randint(0, 5), rng.random() < 0.3))
        text = ",".join(texts)
        case.add_record(text)
        beats += -(-len(text) // BEAT_BYTES)
    case.check_counters()
    case.check_tables([0, 1], [1])
    return case


# files

def setup_line(op, address, data):
    return "%01X%03X%08X" % (op, address, data)


def beat_line(data, last):
    return "%02X%064X" % ((int(last) << 6) | len(data), int.from_bytes(data, "little"))


def slot_line(kind, record, column, status, value):
    return "%01X%08X%02X%01X%032X" % (kind, record, column, status, value)


def filled(operations, reads, phase):
    values = iter(value for read_phase, _, value in reads if read_phase == phase)
    lines = []
    for op, address, data in operations:
        if op == READ:
            data = next(values)
            if data is None:
                raise ValueError("read of a table entry that was never written at 0x%03X" % address)
        lines.append(setup_line(op, address, data))
    return lines + [setup_line(END, 0, 0)]


def render(case):
    beats = case.beats()
    result = model.run(case.setup, beats, case.check)
    slot_lines = []
    for record, slots in enumerate(result.records):
        for slot in slots:
            slot_lines.append(slot_line(1, record, slot.column, slot.status, slot.value))
        slot_lines.append(slot_line(2, record, 0, 0, 0))
    slot_lines.append(slot_line(END, 0, 0, 0, 0))
    files = {
        "setup.hex": filled(case.setup, result.reads, "setup"),
        "beats.hex": [beat_line(data, last) for data, last in beats] + ["0" * 66],
        "slots.hex": slot_lines,
        "check.hex": filled(case.check, result.reads, "check"),
    }
    return files, result


# self-checks

def parse_operations(lines, width=12):
    operations = []
    for line in lines:
        if len(line) != width:
            raise ValueError("line of %d digits" % len(line))
        op = int(line[0], 16)
        if op == END:
            return operations
        operations.append((op, int(line[1:4], 16), int(line[4:], 16)))
    raise ValueError("no end line")


def parse_beats(lines):
    beats = []
    for line in lines:
        if len(line) != 66:
            raise ValueError("beat line of %d digits" % len(line))
        head = int(line[:2], 16)
        count = head & 0x3F
        if count == 0:
            return beats
        data = int(line[2:], 16).to_bytes(32, "little")
        if any(data[count:]):
            raise ValueError("nonzero byte beyond the count")
        beats.append((data[:count], bool(head & 0x40)))
    raise ValueError("no end line")


def verify_files(name, files):
    """Run the model on the files as the bench reads them and compare every line."""
    setup = parse_operations(files["setup.hex"])
    check = parse_operations(files["check.hex"])
    beats = parse_beats(files["beats.hex"])
    if setup[-1] != (WRITE, ADDRESS_CONTROL, model.CONTROL_ENABLE):
        raise AssertionError("%s: setup does not end by setting ENABLE" % name)
    result = model.run([(op, address, data) for op, address, data in setup], beats, check)
    expected_reads = [(phase, address, data) for phase, operations in (("setup", setup), ("check", check))
                      for op, address, data in operations if op == READ]
    for (phase, address, data), (_, _, value) in zip(expected_reads, result.reads):
        if data != value:
            raise AssertionError("%s: %s read of 0x%03X expects 0x%08X, model gives %s"
                                 % (name, phase, address, data, value))
    lines = []
    for record, slots in enumerate(result.records):
        lines += [slot_line(1, record, slot.column, slot.status, slot.value) for slot in slots]
        lines.append(slot_line(2, record, 0, 0, 0))
    lines.append(slot_line(END, 0, 0, 0, 0))
    if lines != files["slots.hex"]:
        first = next(index for index, pair in enumerate(zip(lines, files["slots.hex"]))
                     if pair[0] != pair[1]) if len(lines) == len(files["slots.hex"]) else None
        raise AssertionError("%s: slots.hex differs from the model (line %s)" % (name, first))
    return result


def statuses_seen(result):
    return {slot.status for slots in result.records for slot in slots}


def record_shape(fields, types):
    """Bytes, decimal and timestamp fields of each record."""
    shapes = []
    for record_fields in fields:
        length = record_fields[-1].start + len(record_fields[-1].data)
        decimals = sum(types[item.column] == TYPE_DECIMAL for item in record_fields)
        timestamps = sum(types[item.column] == TYPE_TIMESTAMP for item in record_fields)
        shapes.append((length, len(record_fields), decimals, timestamps))
    return shapes


def stamp_digit_gaps(result, columns):
    """Digit positions and values that no accepted timestamp of the columns holds, plain and quoted."""
    seen = set()
    for fields, slots in zip(result.fields, result.records):
        statuses = {slot.column: slot.status for slot in slots}
        for item in fields:
            if item.column not in columns or statuses.get(item.column) not in (0, STATUS_ROUNDED):
                continue
            content = model.strip_quotes(item.data, ord('"'))
            quoted = len(content) != len(item.data)
            for position, byte in enumerate(content):
                if chr(byte).isdigit():
                    seen.add((quoted, position, byte - ord("0")))
    return [(quoted, position, digit) for quoted in (False, True)
            for position in range(model.MAXIMUM_FIELD_LENGTH - 2 * quoted) for digit in range(10)
            if (quoted, position, digit) not in seen]


def case_checks(case, result):
    records = result.records
    beats = case.beats()
    name = case.name
    errors = []

    def require(condition, text):
        if not condition:
            errors.append("%s: %s" % (name, text))

    require(all(last for _, last in beats[-1:]), "stream does not end with tlast")
    if name in ("workload", "clustered"):
        types = case.types + [TYPE_SKIP] * (256 - len(case.types))
        for length, count, decimals, timestamps in record_shape(result.fields, types):
            require(length % BEAT_BYTES == 0, "record of %d bytes is not whole beats" % length)
            require(length >= 16 * count, "fields under 16 bytes on average")
            require(decimals * BEAT_BYTES <= model.LANES * length, "more than LANES decimals per 32 bytes")
            require(timestamps * BEAT_BYTES <= length, "more than one timestamp per 32 bytes")
        groups = len(model.ideal_groups(result.fields, types))
        if name == "workload":
            require(len(beats) >= 2600, "%d beats" % len(beats))
            require(groups <= len(beats), "needs %d groups for %d beats" % (groups, len(beats)))
        else:
            require(len(beats) >= 1500, "%d beats" % len(beats))
            require(groups > len(beats), "clustered order needs only %d groups" % groups)
        require(statuses_seen(result) <= {0, STATUS_ROUNDED, STATUS_NULL}, "error statuses in a sustained run")
    if name == "catchup":
        types = [TYPE_DECIMAL] * 24 + [TYPE_SKIP] * 232
        require(len(beats) >= 2600, "%d beats" % len(beats))
        require(all(len(data) == 12 * BEAT_BYTES for data in case.records), "records not 12 beats")
        require(all(len(fields) == 24 and all(len(item.data) in (7, 31, 32) for item in fields)
                    for fields in result.fields), "field sizes")
        groups = len(model.ideal_groups(result.fields, types))
        require(groups == len(beats), "needs %d groups for %d beats" % (groups, len(beats)))
    if name == "random":
        seen = statuses_seen(result)
        for status in (0, STATUS_NULL, STATUS_ROUNDED, STATUS_OVERFLOW, STATUS_OVERFLOW | STATUS_ROUNDED,
                       STATUS_FORMAT_ERROR):
            require(status in seen, "status %d never produced" % status)
        require(any(len(data) < BEAT_BYTES and last for data, last in beats), "no partial tlast beat")
        require(any(item.quote_open for fields in result.fields for item in fields), "no open quote")
        require(any(item.start // BEAT_BYTES != (item.start + len(item.data) - 1) // BEAT_BYTES
                    for fields in result.fields for item in fields if item.data), "no field crosses a beat")
        require(700 <= len(beats) <= 900, "%d beats" % len(beats))
    if name == "statuses":
        for record, expected in case.expected.items():
            slots = {slot.column: (slot.value, slot.status) for slot in records[record]}
            for column, value in expected.items():
                require(slots.get(column) == value, "record %d column %d gives %s, expected %s"
                        % (record, column, slots.get(column), value))
        require(any(not slots for slots in records), "no record without slots")
        gaps = stamp_digit_gaps(result, BULK_COLUMNS)
        require(not gaps, "no accepted timestamp digit (quoted, position, value) for %s" % gaps[:8])
    if name == "reset":
        require(550 <= len(beats) <= 650, "%d beats" % len(beats))
        require(all(4 <= len(fields) <= 8 for fields in result.fields), "record of other than 4 to 8 fields")
    if name == "registers":
        require(len(statuses_seen(result) & {STATUS_OVERFLOW, STATUS_FORMAT_ERROR}) == 2,
                "counters not driven")
    return errors


def build_cases():
    return [
        sustained_case("workload", 101, 440, clustered=False),
        sustained_case("clustered", 102, 260, clustered=True),
        catchup_case(103, 220),
        random_case(104, 800),
        statuses_case(105),
        manyfields_case(106),
        registers_case(),
        reset_case(108, 600),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare the committed files with the model")
    parser.add_argument("--output", default=CASES_FOLDER, help="folder of the case folders")
    arguments = parser.parse_args()

    errors = []
    for case in build_cases():
        files, result = render(case)
        folder = os.path.join(arguments.output, case.name)
        if arguments.check:
            on_disk = {}
            for file_name in files:
                with open(os.path.join(folder, file_name)) as handle:
                    on_disk[file_name] = handle.read().split()
            if on_disk != files:
                errors.append("%s: committed files differ from the generator" % case.name)
            try:
                result = verify_files(case.name, on_disk)
            except (AssertionError, ValueError, StopIteration) as error:
                errors.append(str(error))
                continue
        else:
            os.makedirs(folder, exist_ok=True)
            for file_name, lines in files.items():
                with open(os.path.join(folder, file_name), "w") as handle:
                    handle.write("\n".join(lines) + "\n")
            verify_files(case.name, files)
        errors += case_checks(case, result)
        slots = [slot for record_slots in result.records for slot in record_slots]
        print("%-10s %5d beats %5d records %6d slots  overflow %4d  format error %4d"
              % (case.name, len(case.beats()), len(result.records), len(slots),
                 sum(bool(slot.status & STATUS_OVERFLOW) for slot in slots),
                 sum(bool(slot.status & STATUS_FORMAT_ERROR) for slot in slots)))
    for error in errors:
        print("error: " + error, file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
