import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import galeforce_model as model

QUOTE = ord('"')
FULL_STAMP = model.format_mask("YYYY-MM-DD hh:mm:ss.ffffff")
LONG_FRACTION = model.format_mask("YYYY-MM-DDThh:mm:ss.fffffffff")


def decimal(text, precision=38, scale=0, token=b""):
    return model.convert_decimal(text, model.descriptor(1, precision, scale, token), QUOTE)


def stamp(text, mask=FULL_STAMP, token=b""):
    return model.parse_timestamp(text, model.descriptor(2, token=token), mask, QUOTE)


def negative(magnitude):
    return (1 << 128) - magnitude


class DecimalTest(unittest.TestCase):

    def test_rounding_carry(self):
        self.assertEqual(decimal(b"9.95", 2, 1), (0, 0x6))
        self.assertEqual(decimal(b"9.95", 3, 1), (100, 0x4))

    def test_half_away_from_zero(self):
        self.assertEqual(decimal(b"-12.345", 10, 2), (negative(1235), 0x4))
        self.assertEqual(decimal(b"-12.344", 10, 2), (negative(1234), 0x4))
        self.assertEqual(decimal(b"+.5"), (1, 0x4))
        self.assertEqual(decimal(b"-0.4"), (0, 0x4))

    def test_scale_beyond_digits(self):
        self.assertEqual(decimal(b"1.5", 10, 4), (15000, 0))
        self.assertEqual(decimal(b"12.", 10, 4), (120000, 0))

    def test_signs_points_spaces(self):
        self.assertEqual(decimal(b"-0"), (0, 0))
        self.assertEqual(decimal(b"-"), (0, 0x8))
        self.assertEqual(decimal(b"."), (0, 0x8))
        self.assertEqual(decimal(b"  12  "), (12, 0))
        self.assertEqual(decimal(b"1 2"), (0, 0x8))
        self.assertEqual(decimal(b"1.2.3"), (0, 0x8))
        self.assertEqual(decimal(b"--1"), (0, 0x8))

    def test_quotes(self):
        self.assertEqual(decimal(b'"12"'), (12, 0))
        self.assertEqual(decimal(b'" 7 "'), (7, 0))
        self.assertEqual(decimal(b'"1""2"'), (0, 0x8))
        self.assertEqual(decimal(b' "12"'), (0, 0x8))

    def test_null_tokens(self):
        self.assertEqual(decimal(b""), (0, 0x1))
        self.assertEqual(decimal(b"", token=b"NULL"), (0, 0x8))
        self.assertEqual(decimal(b"NULL", token=b"NULL"), (0, 0x1))
        self.assertEqual(decimal(b'"NULL"', token=b"NULL"), (0, 0x1))
        self.assertEqual(decimal(b"NULL ", token=b"NULL"), (0, 0x8))
        self.assertEqual(decimal(b"\\N", token=b"\\N"), (0, 0x1))

    def test_precision_limits(self):
        nines = b"9" * 38
        self.assertEqual(decimal(nines), (10 ** 38 - 1, 0))
        self.assertEqual(decimal(nines + b".5"), (0, 0x6))
        self.assertEqual(decimal(b"0", 0), (0, 0))
        self.assertEqual(decimal(b"1", 0), (0, 0x2))
        self.assertEqual(decimal(b"0.1", 63, 63), (10 ** 37, 0))
        self.assertEqual(decimal(b"1", 63, 63), (0, 0x2))


class TimestampTest(unittest.TestCase):

    def test_epoch_and_limits(self):
        self.assertEqual(stamp(b"1970-01-01 00:00:00"), (0, 0))
        self.assertEqual(stamp(b"1970-01-02 00:00:01.5"), (86401500000, 0))
        self.assertEqual(stamp(b"0001-01-01 00:00:00"), (negative(62135596800000000), 0))
        self.assertEqual(stamp(b"9999-12-31 23:59:59.999999"), (253402300799999999, 0))
        self.assertEqual(stamp(b"0000-01-01 00:00:00"), (0, 0x8))

    def test_leap_days(self):
        self.assertEqual(stamp(b"2000-02-29 00:00:00"), (951782400000000, 0))
        self.assertEqual(stamp(b"2024-02-29 00:00:00"), (1709164800000000, 0))
        self.assertEqual(stamp(b"1900-02-29 00:00:00"), (0, 0x8))
        self.assertEqual(stamp(b"2023-02-29 00:00:00"), (0, 0x8))

    def test_fraction_digits(self):
        self.assertEqual(stamp(b"1970-01-01T00:00:00.1234567", LONG_FRACTION), (123456, 0x4))
        self.assertEqual(stamp(b"1970-01-01T00:00:00.1234560", LONG_FRACTION), (123456, 0))
        self.assertEqual(stamp(b"1970-01-01 00:00:00.1234567"), (0, 0x8))

    def test_separators_and_ranges(self):
        self.assertEqual(stamp(b"1970/01/01T00:00:00"), (0, 0))
        self.assertEqual(stamp(b"1970-01-01 24:00:00"), (0, 0x8))
        self.assertEqual(stamp(b"1970-01-01 00:00"), (0, 0x8))
        self.assertEqual(stamp(b"NULL", token=b"NULL"), (0, 0x1))


class RecordTest(unittest.TestCase):

    def test_quoted_delimiters(self):
        fields = model.split_record(0, b'"Acme, Inc",12.50', ord(","), QUOTE)
        self.assertEqual([item.data for item in fields], [b'"Acme, Inc"', b"12.50"])

    def test_open_quote_at_end(self):
        fields = model.split_record(0, b'5,"abc', ord(","), QUOTE)
        self.assertEqual([item.quote_open for item in fields], [False, True])

    def test_wide_record(self):
        setup = model.descriptor_writes(0, model.descriptor(1)) + [(1, model.ADDRESS_CONTROL, 1)]
        text = b",".join(b"1" for _ in range(300))
        beats = [(text[offset:offset + 32], offset + 32 >= len(text)) for offset in range(0, len(text), 32)]
        result = model.run(setup, beats)
        self.assertEqual(result.records, [[model.Slot(0, 1, 0)]])
        self.assertEqual(result.registers["FORMAT_ERROR_COUNT"], 44)

    def test_discard_after_cut(self):
        tail = [(b"21,22,23,24,25,26,27,28,29,20,2,", False), (b"31,32", True), (b"41,42,43", True), (b"51,52", True)]
        later = [[model.Slot(0, 41, 0), model.Slot(1, 42, 0), model.Slot(2, 43, 0)],
                 [model.Slot(0, 51, 0), model.Slot(1, 52, 0)]]
        front = [model.Slot(column, 11 + column, 0) for column in range(6)]
        cuts = [(b"11,12,13,14,15,16,00000000001999", front + [model.Slot(6, 0, 0x8)]),
                (b"11,12,13,14,15,16,17,18,19,2000,",
                 front + [model.Slot(6, 17, 0), model.Slot(7, 18, 0), model.Slot(8, 19, 0), model.Slot(9, 2000, 0),
                          model.Slot(10, 0, 0x8)]),
                (b'11,12,13,14,15,16,"1999,2999,399', front + [model.Slot(6, 0, 0x8)])]
        for first, cut_slots in cuts:
            block = model.Block()
            for column in range(16):
                for _, address, data in model.descriptor_writes(column, model.descriptor(1)):
                    block.write(address, data)
            block.write(model.ADDRESS_CONTROL, 1)
            self.assertEqual(block.traffic([(first, False)]), ([], []))
            block.write(model.ADDRESS_CONTROL, 0)
            block.write(model.ADDRESS_CONTROL, 3)
            self.assertEqual(block.read(model.ADDRESS_STATUS), 0x7)
            records, fields = block.traffic(tail)
            self.assertEqual(records, [cut_slots] + later)
            self.assertEqual([item.column for item in fields[1]], [0, 1, 2])
            self.assertEqual(block.read(model.ADDRESS_FORMAT_ERROR_COUNT), 1)
            self.assertEqual(block.read(model.ADDRESS_STATUS), 0x5)

        # cut at a record end: the discard drops the next record whole
        block = model.Block()
        block.write(0x200, model.descriptor(1))
        block.write(0x201, 0)
        block.write(model.ADDRESS_CONTROL, 1)
        self.assertEqual(block.traffic([(b"11,12,13", True)])[0], [[model.Slot(0, 11, 0)]])
        block.write(model.ADDRESS_CONTROL, 0)
        block.write(model.ADDRESS_CONTROL, 3)
        records, _ = block.traffic(tail)
        self.assertEqual(records, [[model.Slot(0, 41, 0)], [model.Slot(0, 51, 0)]])
        self.assertEqual(block.read(model.ADDRESS_FORMAT_ERROR_COUNT), 0)


class RegisterTest(unittest.TestCase):

    def test_staging_and_counters(self):
        block = model.Block()
        block.write(0x204, 0x11111101)
        block.write(0x205, 0x22222222)
        block.write(0x204, 0x33333301)
        self.assertEqual(block.read(0x204), 0x11111101)
        block.write(0x205, 0x44444444)
        self.assertEqual(block.read(0x204), 0x33333301)
        self.assertEqual(block.read(0x205), 0x44444444)
        self.assertEqual(block.read(model.ADDRESS_VERSION), 0x00010002)
        self.assertEqual(block.read(0x1FF), 0)
        block.format_error_count = 5
        block.write(model.ADDRESS_FORMAT_ERROR_COUNT, 0x1234)
        self.assertEqual(block.read(model.ADDRESS_FORMAT_ERROR_COUNT), 0)


if __name__ == "__main__":
    unittest.main()
