from dataclasses import dataclass, field as dataclass_field

LANES = 2

STATUS_NULL = 0x1
STATUS_OVERFLOW = 0x2
STATUS_ROUNDED = 0x4
STATUS_FORMAT_ERROR = 0x8

TYPE_SKIP = 0
TYPE_DECIMAL = 1
TYPE_TIMESTAMP = 2
TYPE_RESERVED = 3

ADDRESS_CONTROL = 0x000
ADDRESS_STATUS = 0x001
ADDRESS_CHARACTERS = 0x002
ADDRESS_VERSION = 0x003
ADDRESS_OVERFLOW_COUNT = 0x004
ADDRESS_FORMAT_ERROR_COUNT = 0x005
ADDRESS_DESCRIPTOR_BASE = 0x200
ADDRESS_MASK_BASE = 0x400
ADDRESS_END = 0x1000

CONTROL_ENABLE = 0x1
CONTROL_DISCARD = 0x2
STATUS_ENABLED = 0x1
STATUS_DISCARDING = 0x2
STATUS_IDLE = 0x4

CHARACTERS_RESET = 0x0000222C
VERSION_BASE = 0x00010000

MAXIMUM_FIELD_LENGTH = 40
COLUMNS = 256
WORD_MASK = 0xFFFFFFFF
VALUE_MASK = (1 << 128) - 1

DIGITS = b"0123456789"
SIGNS = b"+-"
POINT = ord(".")
SPACE = 0x20
DATE_SEPARATORS = b"-/:T"

CODE_SEPARATOR = 0
CODE_YEAR = 1
CODE_MONTH = 2
CODE_DAY = 3
CODE_HOUR = 4
CODE_MINUTE = 5
CODE_SECOND = 6
CODE_FRACTION = 7

PATTERN_CODES = {"Y": CODE_YEAR, "M": CODE_MONTH, "D": CODE_DAY, "h": CODE_HOUR,
                 "m": CODE_MINUTE, "s": CODE_SECOND, "f": CODE_FRACTION}


@dataclass(frozen=True)
class Slot:
    column: int
    value: int
    status: int


@dataclass
class Field:
    record: int
    column: int
    start: int
    data: bytes
    last: bool
    quote_open: bool


@dataclass
class Result:
    records: list
    registers: dict
    reads: list = dataclass_field(default_factory=list)
    fields: list = dataclass_field(default_factory=list)


# table encodings

def descriptor(column_type, precision=38, scale=0, token=b""):
    if len(token) > 6 or 0 in token:
        raise ValueError("null token is at most 6 nonzero bytes")
    value = (column_type & 0x3) | ((precision & 0x3F) << 2) | ((scale & 0x3F) << 8)
    for index, byte in enumerate(token):
        value |= byte << (16 + 8 * index)
    return value


def format_mask(pattern, maximum_length=None):
    """Mask from a pattern such as 'YYYY-MM-DD hh:mm:ss.ffffff'.

    Letters give field codes, every other character a separator position.
    The maximum length defaults to the pattern length.
    """
    if maximum_length is None:
        maximum_length = len(pattern)
    value = 0
    for position, character in enumerate(pattern):
        value |= PATTERN_CODES.get(character, CODE_SEPARATOR) << (3 * position)
    return value | ((maximum_length & 0x3F) << 120)


def descriptor_writes(column, value):
    low_address = ADDRESS_DESCRIPTOR_BASE + 2 * column
    return [(1, low_address, value & WORD_MASK), (1, low_address + 1, value >> 32)]


def mask_writes(column, value):
    base = ADDRESS_MASK_BASE + 4 * column
    return [(1, base + word, (value >> (32 * word)) & WORD_MASK) for word in range(4)]


# field rules

def split_record(record, data, delimiter, quote):
    """Fields of one record: column, start offset, bytes, quote state at the end."""
    fields = []
    start = 0
    in_quote = False
    column = 0
    for position, byte in enumerate(data):
        if byte == quote:
            in_quote = not in_quote
        elif byte == delimiter and not in_quote:
            fields.append(Field(record, min(column, COLUMNS), start, data[start:position], False, False))
            column += 1
            start = position + 1
    fields.append(Field(record, min(column, COLUMNS), start, data[start:], True, in_quote))
    return fields


def strip_quotes(data, quote):
    if len(data) >= 2 and data[0] == quote and data[-1] == quote:
        return data[1:-1]
    return data


def null_token(descriptor_value):
    token = bytearray()
    for index in range(6):
        byte = (descriptor_value >> (16 + 8 * index)) & 0xFF
        if byte == 0:
            break
        token.append(byte)
    return bytes(token)


def convert_decimal(data, descriptor_value, quote):
    """Value and status of a decimal field that is at most 40 bytes and closed."""
    data = strip_quotes(data, quote)
    if data == null_token(descriptor_value):
        return 0, STATUS_NULL

    precision = min((descriptor_value >> 2) & 0x3F, 38)
    scale = min((descriptor_value >> 8) & 0x3F, 38)

    begin = 0
    end = len(data)
    while begin < end and data[begin] == SPACE:
        begin += 1
    while end > begin and data[end - 1] == SPACE:
        end -= 1
    body = data[begin:end]

    negative = False
    if body and body[0] in SIGNS and body[0] != quote:
        negative = body[0] == ord("-")
        body = body[1:]
    integer_digits = bytearray()
    fraction_digits = bytearray()
    seen_point = False
    for byte in body:
        if byte == quote:
            return 0, STATUS_FORMAT_ERROR
        if byte in DIGITS:
            (fraction_digits if seen_point else integer_digits).append(byte)
        elif byte == POINT and not seen_point:
            seen_point = True
        else:
            return 0, STATUS_FORMAT_ERROR
    if not integer_digits and not fraction_digits:
        return 0, STATUS_FORMAT_ERROR

    kept = bytes(integer_digits) + bytes(fraction_digits[:scale]).ljust(scale, b"0")
    dropped = bytes(fraction_digits[scale:])
    coefficient = int(kept) if kept else 0
    if dropped and dropped[0] >= ord("5"):
        coefficient += 1
    status = 0
    if dropped.strip(b"0"):
        status |= STATUS_ROUNDED
    if coefficient >= 10 ** precision:
        return 0, status | STATUS_OVERFLOW
    value = -coefficient if negative else coefficient
    return value & VALUE_MASK, status


def days_from_civil(year, month, day):
    year -= month <= 2
    era = (year if year >= 0 else year - 399) // 400
    year_of_era = year - era * 400
    day_of_year = (153 * (month + (-3 if month > 2 else 9)) + 2) // 5 + day - 1
    day_of_era = year_of_era * 365 + year_of_era // 4 - year_of_era // 100 + day_of_year
    return era * 146097 + day_of_era - 719468


def days_in_month(year, month):
    if month == 2:
        leap = (year % 4 == 0 and year % 100 != 0) or year % 400 == 0
        return 29 if leap else 28
    return 30 if month in (4, 6, 9, 11) else 31


def mask_codes(mask_value):
    maximum_length = min((mask_value >> 120) & 0x3F, MAXIMUM_FIELD_LENGTH)
    codes = [(mask_value >> (3 * position)) & 0x7 for position in range(maximum_length)]
    return codes, maximum_length


def mask_is_valid(codes):
    counts = [codes.count(code) for code in range(8)]
    if not (counts[CODE_YEAR] and counts[CODE_MONTH] and counts[CODE_DAY]):
        return False
    if counts[CODE_YEAR] > 4:
        return False
    return all(counts[code] <= 2 for code in range(CODE_MONTH, CODE_SECOND + 1))


def parse_timestamp(data, descriptor_value, mask_value, quote):
    """Value and status of a timestamp field that is at most 40 bytes and closed."""
    data = strip_quotes(data, quote)
    if data == null_token(descriptor_value):
        return 0, STATUS_NULL

    codes, maximum_length = mask_codes(mask_value)
    if not mask_is_valid(codes):
        return 0, STATUS_FORMAT_ERROR
    required = 1 + max(position for position, code in enumerate(codes)
                       if CODE_YEAR <= code <= CODE_SECOND)
    length = len(data)
    if not required <= length <= maximum_length:
        return 0, STATUS_FORMAT_ERROR

    values = [0] * 8
    fraction_index = 0
    microseconds = 0
    status = 0
    for position in range(length):
        byte = data[position]
        code = codes[position]
        if code == CODE_SEPARATOR:
            if byte == quote or not (byte in DATE_SEPARATORS or byte == SPACE or byte == POINT):
                return 0, STATUS_FORMAT_ERROR
            continue
        if byte == quote or byte not in DIGITS:
            return 0, STATUS_FORMAT_ERROR
        digit = byte - ord("0")
        if code == CODE_FRACTION:
            if fraction_index < 6:
                microseconds += digit * 10 ** (5 - fraction_index)
            elif digit:
                status |= STATUS_ROUNDED
            fraction_index += 1
        else:
            values[code] = values[code] * 10 + digit

    year = values[CODE_YEAR]
    month = values[CODE_MONTH]
    day = values[CODE_DAY]
    if not (1 <= year <= 9999 and 1 <= month <= 12):
        return 0, STATUS_FORMAT_ERROR
    if not 1 <= day <= days_in_month(year, month):
        return 0, STATUS_FORMAT_ERROR
    if values[CODE_HOUR] > 23 or values[CODE_MINUTE] > 59 or values[CODE_SECOND] > 59:
        return 0, STATUS_FORMAT_ERROR

    seconds = (days_from_civil(year, month, day) * 86400 + values[CODE_HOUR] * 3600
               + values[CODE_MINUTE] * 60 + values[CODE_SECOND])
    return (seconds * 1000000 + microseconds) & VALUE_MASK, status


def signed_value(value):
    return value - (1 << 128) if value >> 127 else value


# block

class Block:
    """Register state and the cast rules of one galeforce_pce."""

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.descriptors = {}
        self.masks = {}
        self.descriptor_staging = 0
        self.mask_staging = [0, 0, 0]
        self.core_reset()

    def core_reset(self):
        # macros and staging registers keep their contents
        self.control = 0
        self.characters = CHARACTERS_RESET
        self.overflow_count = 0
        self.format_error_count = 0
        self.types = [TYPE_SKIP] * COLUMNS
        self.discarding = False
        self.record_count = 0
        self.open_record = bytearray()

    @property
    def delimiter(self):
        return self.characters & 0xFF

    @property
    def quote(self):
        return (self.characters >> 8) & 0xFF

    def status_word(self):
        value = STATUS_IDLE
        if self.control & CONTROL_ENABLE:
            value |= STATUS_ENABLED
        if self.discarding:
            value |= STATUS_DISCARDING
        return value

    def write(self, address, data):
        address &= 0xFFF
        data &= WORD_MASK
        if address == ADDRESS_CONTROL:
            rising = data & CONTROL_ENABLE and not self.control & CONTROL_ENABLE
            self.control = data & (CONTROL_ENABLE | CONTROL_DISCARD)
            if rising and data & CONTROL_DISCARD:
                self.discarding = True
        elif address == ADDRESS_CHARACTERS:
            self.characters = data & 0xFFFF
        elif address == ADDRESS_OVERFLOW_COUNT:
            self.overflow_count = 0
        elif address == ADDRESS_FORMAT_ERROR_COUNT:
            self.format_error_count = 0
        elif ADDRESS_DESCRIPTOR_BASE <= address < ADDRESS_MASK_BASE:
            column = (address - ADDRESS_DESCRIPTOR_BASE) >> 1
            if address & 1:
                value = (data << 32) | self.descriptor_staging
                self.descriptors[column] = value
                self.types[column] = value & 0x3
            else:
                self.descriptor_staging = data
        elif ADDRESS_MASK_BASE <= address < 0x800:
            column = (address - ADDRESS_MASK_BASE) >> 2
            word = address & 3
            if word == 3:
                staged = self.mask_staging
                self.masks[column] = staged[0] | (staged[1] << 32) | (staged[2] << 64) | (data << 96)
            else:
                self.mask_staging[word] = data

    def read(self, address):
        """Register word, or None where the macro was never written."""
        address &= 0xFFF
        if address == ADDRESS_CONTROL:
            return self.control
        if address == ADDRESS_STATUS:
            return self.status_word()
        if address == ADDRESS_CHARACTERS:
            return self.characters
        if address == ADDRESS_VERSION:
            return VERSION_BASE | self.lanes
        if address == ADDRESS_OVERFLOW_COUNT:
            return self.overflow_count
        if address == ADDRESS_FORMAT_ERROR_COUNT:
            return self.format_error_count
        if ADDRESS_DESCRIPTOR_BASE <= address < ADDRESS_MASK_BASE:
            column = (address - ADDRESS_DESCRIPTOR_BASE) >> 1
            if column not in self.descriptors:
                return None
            return (self.descriptors[column] >> (32 * (address & 1))) & WORD_MASK
        if ADDRESS_MASK_BASE <= address < 0x800:
            column = (address - ADDRESS_MASK_BASE) >> 2
            if column not in self.masks:
                return None
            return (self.masks[column] >> (32 * (address & 3))) & WORD_MASK
        return 0

    def registers(self):
        return {"CONTROL": self.control, "STATUS": self.status_word(),
                "CHARACTERS": self.characters, "VERSION": VERSION_BASE | self.lanes,
                "OVERFLOW_COUNT": self.overflow_count,
                "FORMAT_ERROR_COUNT": self.format_error_count}

    def count_overflow(self):
        self.overflow_count = min(self.overflow_count + 1, WORD_MASK)

    def count_format_error(self):
        self.format_error_count = min(self.format_error_count + 1, WORD_MASK)

    def slot(self, item):
        """Slot of one field, or None for a skip column or a column beyond 255."""
        if item.column >= COLUMNS:
            self.count_format_error()
            return None
        column_type = self.types[item.column]
        if column_type not in (TYPE_DECIMAL, TYPE_TIMESTAMP):
            return None
        if len(item.data) > MAXIMUM_FIELD_LENGTH or item.quote_open:
            value, status = 0, STATUS_FORMAT_ERROR
        elif column_type == TYPE_DECIMAL:
            value, status = convert_decimal(item.data, self.descriptors.get(item.column, 0), self.quote)
        else:
            value, status = parse_timestamp(item.data, self.descriptors.get(item.column, 0),
                                            self.masks.get(item.column, 0), self.quote)
        if status & STATUS_OVERFLOW:
            self.count_overflow()
        if status & STATUS_FORMAT_ERROR:
            self.count_format_error()
        return Slot(item.column, value, status)

    def end_record(self, cut):
        """Slots and fields of the open record, whose last field is unfinished if ENABLE = 0 cut it."""
        record_fields = split_record(self.record_count, bytes(self.open_record), self.delimiter, self.quote)
        if cut:
            record_fields[-1].quote_open = True
        slots = [self.slot(item) for item in record_fields]
        self.record_count += 1
        self.open_record = bytearray()
        return [slot for slot in slots if slot is not None], record_fields

    def traffic(self, beats):
        """Slot lists of the records that end in a list of (bytes, last) beats.

        A record that the list leaves open stays open, as ENABLE = 0 leaves it,
        and the next call continues it. A discard that starts in an open record
        ends that record at its tlast beat.
        """
        if not self.control & CONTROL_ENABLE:
            raise ValueError("traffic while ENABLE is 0 is never accepted")
        records = []
        fields = []
        for data, last in beats:
            if not 1 <= len(data) <= 32:
                raise ValueError("a beat holds 1 to 32 bytes")
            if not last and len(data) != 32:
                raise ValueError("only a tlast beat may be partial")
            if self.discarding:
                if last:
                    self.discarding = False
                    if self.open_record:
                        record_slots, record_fields = self.end_record(True)
                        records.append(record_slots)
                        fields.append(record_fields)
                continue
            self.open_record += data
            if last:
                record_slots, record_fields = self.end_record(False)
                records.append(record_slots)
                fields.append(record_fields)
        return records, fields


def run(setup, beats, check=(), lanes=LANES):
    """Apply setup transfers, the beats and check transfers to a block just out of reset.

    setup and check are lists of (op, address, data) with op 1 write and op 2 read.
    For a read the data is ignored and the model's value is recorded in reads.
    """
    block = Block(lanes)
    reads = []

    def apply(operations, phase):
        for op, address, data in operations:
            if op == 1:
                block.write(address, data)
            elif op == 2:
                reads.append((phase, address, block.read(address)))
            else:
                raise ValueError("unknown transfer op %d" % op)

    apply(setup, "setup")
    records, fields = block.traffic(beats)
    if block.open_record:
        raise ValueError("stream ends inside a record")
    apply(check, "check")
    return Result(records, block.registers(), reads, fields)


# ideal grouping

def ideal_groups(fields, types, lanes=LANES, beat_bytes=32):
    """Groups formed when every field is already in the scheduler's ring.

    fields is a list of per-record Field lists as returned in Result.fields,
    with records starting on beat boundaries in the order given.
    """
    stream = []
    base_address = 0
    for record_fields in fields:
        for item in record_fields:
            kind = "beyond" if item.column >= COLUMNS else types[item.column]
            stream.append((base_address + item.start, len(item.data), kind, item.last))
        record_bytes = record_fields[-1].start + len(record_fields[-1].data)
        base_address += -(-max(record_bytes, 1) // beat_bytes) * beat_bytes

    groups = []
    index = 0
    while index < len(stream):
        group = []
        decimals = 0
        timestamps = 0
        record_ends = 0
        view = None
        while index < len(stream) and len(group) < 4:
            start, length, kind, last = stream[index]
            if last and record_ends:
                break
            if kind == TYPE_DECIMAL and decimals == lanes:
                break
            if kind == TYPE_TIMESTAMP and timestamps == 1:
                break
            needs_view = kind in (TYPE_DECIMAL, TYPE_TIMESTAMP) and length <= MAXIMUM_FIELD_LENGTH
            if needs_view:
                if view is None:
                    view = start - start % 16
                if start + length > view + 64:
                    break
            decimals += kind == TYPE_DECIMAL
            timestamps += kind == TYPE_TIMESTAMP
            record_ends += last
            group.append(stream[index])
            index += 1
        groups.append(group)
    return groups
