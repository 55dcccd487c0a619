from dataclasses import dataclass, field

ID_VALUE = 0x4257_4501

REG_ID = 0x00
REG_GAIN = 0x01
REG_SLOT_ENABLE = 0x02
REG_IDS_ACCEPTED = 0x03
REG_IDS_WRITTEN = 0x04
REG_ERRORS = 0x05
REG_STATUS = 0x06

TYPE_BEAM_ID = 1
TYPE_WRITE = 2
TYPE_READ = 3

MAX_BEAMS = 32
ERROR_LIMIT = 255

# twiddle T(m) = cos + j sin of 2 pi m / 16, each part round(16384 * value)
TWIDDLES = {
    0: (16384, 0),
    1: (15137, 6270),
    2: (11585, 11585),
    3: (6270, 15137),
    4: (0, 16384),
    6: (-11585, 11585),
    9: (-15137, -6270),
}

STAGE_BITS = 19
TWIDDLE_OUT_BITS = 17


# arithmetic helpers

def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def check_width(value, bits, stage):
    limit = 1 << (bits - 1)
    if not -limit <= value < limit:
        raise OverflowError(f"{stage} value {value} does not fit {bits} bits signed")


def dequantize(mantissa, exponent):
    return sat16(mantissa * (1 << exponent))


def rotate(point, turns):
    real, imag = point
    turns %= 4
    if turns == 0:
        return (real, imag)
    if turns == 1:
        return (-imag, real)
    if turns == 2:
        return (-real, -imag)
    return (imag, -real)


def twiddle(point, exponent):
    real, imag = point
    twiddle_real, twiddle_imag = TWIDDLES[exponent]
    product_real = real * twiddle_real - imag * twiddle_imag
    product_imag = real * twiddle_imag + imag * twiddle_real
    return ((product_real + (1 << 15)) >> 16, (product_imag + (1 << 15)) >> 16)


def scale_output(value, gain):
    return sat16((value * (1 << gain) + 2) >> 2)


# 16-point inverse dft, n = n1 + 4 n2, k = k2 + 4 k1

def idft16(points, gain=0):
    if len(points) != 16:
        raise ValueError("idft16 takes 16 points")

    stage1 = [[None] * 4 for _ in range(4)]
    for n1 in range(4):
        for k2 in range(4):
            real = 0
            imag = 0
            for n2 in range(4):
                part_real, part_imag = rotate(points[n1 + 4 * n2], n2 * k2)
                real += part_real
                imag += part_imag
            check_width(real, STAGE_BITS, "first stage")
            check_width(imag, STAGE_BITS, "first stage")
            stage1[n1][k2] = (real, imag)

    twiddled = [[None] * 4 for _ in range(4)]
    for n1 in range(4):
        for k2 in range(4):
            real, imag = twiddle(stage1[n1][k2], n1 * k2)
            check_width(real, TWIDDLE_OUT_BITS, "twiddle")
            check_width(imag, TWIDDLE_OUT_BITS, "twiddle")
            twiddled[n1][k2] = (real, imag)

    result = [None] * 16
    for k2 in range(4):
        for k1 in range(4):
            real = 0
            imag = 0
            for n1 in range(4):
                part_real, part_imag = rotate(twiddled[n1][k2], n1 * k1)
                real += part_real
                imag += part_imag
            check_width(real, STAGE_BITS, "second stage")
            check_width(imag, STAGE_BITS, "second stage")
            result[k2 + 4 * k1] = (scale_output(real, gain), scale_output(imag, gain))
    return result


# grid and engines

def scatter(beams, exponent):
    grid = [[(0, 0)] * 16 for _ in range(16)]
    for index, mantissa_i, mantissa_q in beams:
        row = (index >> 4) & 15
        column = index & 15
        grid[row][column] = (dequantize(mantissa_i, exponent), dequantize(mantissa_q, exponent))
    return grid


def row_pass(grid):
    return [idft16(grid[row], 0) for row in range(16)]


def column_pass(rows, gain):
    weights = [[None] * 16 for _ in range(16)]
    for column in range(16):
        result = idft16([rows[row][column] for row in range(16)], gain)
        for element_row in range(16):
            weights[element_row][column] = result[element_row]
    return weights


def expand(beams, exponent, gain):
    return column_pass(row_pass(scatter(beams, exponent)), gain)


# weight lines

def pack_point(point):
    real, imag = point
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def unpack_point(word):
    return (signed(word, 16), signed(word >> 16, 16))


def line_address(slot, column, k2):
    return (slot << 6) | (column << 2) | k2


def weight_lines(weights):
    lines = []
    for column in range(16):
        for k2 in range(4):
            line = 0
            for lane in range(4):
                line |= pack_point(weights[k2 + 4 * lane][column]) << (32 * lane)
            lines.append(line)
    return lines


def line_points(line):
    return [unpack_point(line >> (32 * lane)) for lane in range(4)]


# packet encoding

def beam_field(index, mantissa_i, mantissa_q):
    return (index & 0xFF) | ((mantissa_i & 0x1FF) << 8) | ((mantissa_q & 0x1FF) << 17)


def decode_beam(field_bits):
    return (field_bits & 0xFF, signed(field_bits >> 8, 9), signed(field_bits >> 17, 9))


def beam_id_packet(slot, exponent, beams, count=None):
    if count is None:
        count = len(beams)
    words = [(TYPE_BEAM_ID << 60) | ((count & 0x3F) << 8) | ((exponent & 15) << 4) | (slot & 15)]
    for first in range(0, len(beams), 2):
        word = beam_field(*beams[first])
        if first + 1 < len(beams):
            word |= beam_field(*beams[first + 1]) << 32
        words.append(word)
    return words


def write_packet(address, data):
    return [(TYPE_WRITE << 60) | ((data & 0xFFFF_FFFF) << 16) | (address & 0xFF)]


def read_packet(address):
    return [(TYPE_READ << 60) | (address & 0xFF)]


def frame(words):
    return [(word, position == len(words) - 1) for position, word in enumerate(words)]


# parser events

@dataclass
class BeamId:
    slot: int
    exponent: int
    gain: int
    count: int
    beams: list
    short: bool
    lines: list = field(default_factory=list)


@dataclass
class RegisterWrite:
    address: int
    data: int


@dataclass
class RegisterRead:
    address: int
    value: int


@dataclass
class Discard:
    reason: str
    header: int


class Expander:
    # every beam id is finished at its fh_tlast, so IDS_WRITTEN and STATUS read
    # as they do once the pipeline has drained
    def __init__(self):
        self.gain = 0
        self.slot_enable = 0xFFFF
        self.ids_accepted = 0
        self.ids_written = 0
        self.count_errors = 0
        self.disabled_slots = 0
        self.short_packets = 0
        self.type_errors = 0
        self.last_slot = 0
        self.banks = [None] * 1024
        self.packet = None

    # registers

    def errors(self):
        return (self.count_errors
                | (self.disabled_slots << 8)
                | (self.short_packets << 16)
                | (self.type_errors << 24))

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_GAIN:
            return self.gain
        if address == REG_SLOT_ENABLE:
            return self.slot_enable
        if address == REG_IDS_ACCEPTED:
            return self.ids_accepted
        if address == REG_IDS_WRITTEN:
            return self.ids_written
        if address == REG_ERRORS:
            return self.errors()
        if address == REG_STATUS:
            return int(self.ids_accepted != self.ids_written) | (self.last_slot << 4)
        return 0

    def write_register(self, address, data):
        if address == REG_GAIN:
            self.gain = data & 7
        elif address == REG_SLOT_ENABLE:
            self.slot_enable = data & 0xFFFF

    # packets

    def feed(self, data, last):
        events = []
        if self.packet is None:
            self.start_packet(data, events)
        elif self.packet["kind"] == "beam":
            self.take_beams(data)
        if last:
            self.end_packet(events)
        return events

    def run(self, beats):
        events = []
        for data, last in beats:
            events.extend(self.feed(data, last))
        return events

    def start_packet(self, header, events):
        packet_type = (header >> 60) & 15
        self.packet = {"kind": "skip"}

        if packet_type == TYPE_BEAM_ID:
            slot = header & 15
            count = (header >> 8) & 0x3F
            discard = False
            # a bad count wins over a disabled slot
            if count > MAX_BEAMS:
                self.count_errors = min(self.count_errors + 1, ERROR_LIMIT)
                events.append(Discard("count", header))
                discard = True
            elif not (self.slot_enable >> slot) & 1:
                self.disabled_slots = min(self.disabled_slots + 1, ERROR_LIMIT)
                events.append(Discard("disabled", header))
                discard = True
            if not discard:
                self.packet = {
                    "kind": "beam",
                    "slot": slot,
                    "exponent": (header >> 4) & 15,
                    "gain": self.gain,
                    "count": count,
                    "beams": [],
                }
        elif packet_type == TYPE_WRITE:
            address = header & 0xFF
            data = (header >> 16) & 0xFFFF_FFFF
            self.write_register(address, data)
            events.append(RegisterWrite(address, data))
        elif packet_type == TYPE_READ:
            address = header & 0xFF
            events.append(RegisterRead(address, self.read_register(address)))
        else:
            self.type_errors = min(self.type_errors + 1, ERROR_LIMIT)
            events.append(Discard("type", header))

    def take_beams(self, data):
        beams = self.packet["beams"]
        for shift in (0, 32):
            if len(beams) < self.packet["count"]:
                beams.append(decode_beam(data >> shift))

    def end_packet(self, events):
        packet = self.packet
        self.packet = None
        if packet["kind"] != "beam":
            return

        short = len(packet["beams"]) < packet["count"]
        if short:
            self.short_packets = min(self.short_packets + 1, ERROR_LIMIT)
        self.ids_accepted = (self.ids_accepted + 1) & 0xFFFF_FFFF

        weights = expand(packet["beams"], packet["exponent"], packet["gain"])
        lines = weight_lines(weights)
        for offset, line in enumerate(lines):
            self.banks[(packet["slot"] << 6) + offset] = line
        self.ids_written = (self.ids_written + 1) & 0xFFFF_FFFF
        self.last_slot = packet["slot"]

        events.append(BeamId(packet["slot"], packet["exponent"], packet["gain"],
                             packet["count"], packet["beams"], short, lines))
