#!/usr/bin/env python3
import cmath
import math
import os
import random
import sys
import unittest

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bwe_model as bwe

# reference twiddles straight from the definition, not from the model
EXACT_TWIDDLES = {
    m: (round(16384 * math.cos(2 * math.pi * m / 16)), round(16384 * math.sin(2 * math.pi * m / 16)))
    for m in range(16)
}
TWIDDLE_ERROR = max(
    max(abs(EXACT_TWIDDLES[m][0] - 16384 * math.cos(2 * math.pi * m / 16)),
        abs(EXACT_TWIDDLES[m][1] - 16384 * math.sin(2 * math.pi * m / 16)))
    for m in (0, 1, 2, 3, 4, 6, 9)
)

W = cmath.exp(2j * math.pi / 16)


def clip(value):
    return max(-32768.0, min(32767.0, value))


def float_idft16(points, gain):
    return [
        (2 ** gain) / 16 * sum(complex(*points[n]) * W ** (n * k) for n in range(16))
        for k in range(16)
    ]


def float_expand(grid, gain):
    weights = [[0j] * 16 for _ in range(16)]
    for row in range(16):
        for column in range(16):
            value = complex(*grid[row][column])
            if value == 0:
                continue
            for element_row in range(16):
                for element_column in range(16):
                    weights[element_row][element_column] += (
                        value * W ** (row * element_row + column * element_column) * (2 ** gain) / 256)
    return weights


# error bounds, per real or imaginary part

def twiddle_stage_error(largest_input):
    return 0.5 + 2 * 4 * largest_input * TWIDDLE_ERROR / 65536


def engine_bound(largest_input, gain):
    return (2 ** gain) * twiddle_stage_error(largest_input) + 0.5


def expand_bound(largest_grid, largest_row_output, gain):
    row_error = engine_bound(largest_grid, 0)
    return (2 ** gain) * (math.sqrt(2) * row_error + twiddle_stage_error(largest_row_output)) + 0.5


def largest_part(points):
    return max(max(abs(real), abs(imag)) for real, imag in points)


def random_beams(rng, count, low=-256, high=255):
    return [(rng.randrange(256), rng.randint(low, high), rng.randint(low, high)) for _ in range(count)]


class Arithmetic(unittest.TestCase):

    def test_twiddle_constants(self):
        used = sorted({n1 * k2 for n1 in range(4) for k2 in range(4)})
        self.assertEqual(used, [0, 1, 2, 3, 4, 6, 9])
        self.assertEqual(sorted(bwe.TWIDDLES), used)
        for m in used:
            self.assertEqual(bwe.TWIDDLES[m], EXACT_TWIDDLES[m], f"T({m})")

    def test_dequantize(self):
        cases = [
            (0, 0, 0), (1, 0, 1), (-1, 0, -1), (255, 0, 255), (-256, 0, -256),
            (128, 7, 16384), (255, 7, 32640), (-256, 7, -32768), (255, 8, 32767),
            (-256, 8, -32768), (1, 15, 32767), (-1, 15, -32768), (-256, 15, -32768),
            (3, 13, 24576), (4, 13, 32767), (-4, 13, -32768), (-5, 13, -32768),
        ]
        for mantissa, exponent, value in cases:
            self.assertEqual(bwe.dequantize(mantissa, exponent), value, (mantissa, exponent))

    def test_output_rounding(self):
        self.assertEqual(bwe.scale_output(1, 0), 0)
        self.assertEqual(bwe.scale_output(2, 0), 1)
        self.assertEqual(bwe.scale_output(-2, 0), 0)
        self.assertEqual(bwe.scale_output(-3, 0), -1)
        self.assertEqual(bwe.scale_output(6, 0), 2)
        self.assertEqual(bwe.scale_output(131068, 0), 32767)
        self.assertEqual(bwe.scale_output(131072, 0), 32767)
        self.assertEqual(bwe.scale_output(-131072, 0), -32768)
        self.assertEqual(bwe.scale_output(1000, 7), 32000)
        self.assertEqual(bwe.scale_output(1025, 7), 32767)
        self.assertEqual(bwe.scale_output(-1024, 7), -32768)
        self.assertEqual(bwe.scale_output(-1025, 7), -32768)
        self.assertEqual(bwe.scale_output(3, 1), 2)

    def test_twiddle_rounding(self):
        self.assertEqual(bwe.twiddle((16384, 0), 1), (3784, 1568))
        self.assertEqual(bwe.twiddle((-16384, 0), 1), (-3784, -1567))
        self.assertEqual(bwe.twiddle((2, 0), 0), (1, 0))
        self.assertEqual(bwe.twiddle((-2, 0), 0), (0, 0))
        self.assertEqual(bwe.twiddle((0, 4), 4), (-1, 0))

    def test_idft16_impulse_by_hand(self):
        # x[1] = 16384: Z[1][k2] = T(k2) / 4 rounded half up, then one more rounding
        points = [(0, 0)] * 16
        points[1] = (16384, 0)
        expected = [
            (1024, 0), (946, 392), (724, 724), (392, 946),
            (0, 1024), (-392, 946), (-724, 724), (-946, 392),
            (-1024, 0), (-946, -392), (-724, -724), (-392, -946),
            (0, -1024), (392, -946), (724, -724), (946, -392),
        ]
        self.assertEqual(bwe.idft16(points), expected)

    def test_index_zero_exact(self):
        weights = bwe.expand([(0x00, 128, 0)], 7, 0)
        for row in weights:
            for point in row:
                self.assertEqual(point, (64, 0))
        for line in bwe.weight_lines(weights):
            self.assertEqual(line, 0x00000040_00000040_00000040_00000040)

    def test_index_one_by_hand(self):
        # row 0 gives 1024 W^k, the column pass divides by 16 with a second rounding
        weights = bwe.expand([(0x01, 128, 0)], 7, 0)
        expected = [(64, 0), (59, 25), (45, 45), (25, 59), (0, 64), (-24, 59), (-45, 45), (-59, 25)]
        for element_row in range(16):
            self.assertEqual(weights[element_row][:8], expected)
        weights = bwe.expand([(0x10, 128, 0)], 7, 0)
        for element_column in range(16):
            self.assertEqual([weights[m][element_column] for m in range(8)], expected)

    def test_impulse_at_every_index(self):
        value = (bwe.dequantize(128, 7), bwe.dequantize(-77, 7))
        for index in range(256):
            row, column = index >> 4, index & 15
            weights = bwe.expand([(index, 128, -77)], 7, 0)
            rows = bwe.row_pass(bwe.scatter([(index, 128, -77)], 7))
            bound = expand_bound(largest_part([value]), largest_part([p for r in rows for p in r]), 0)
            for element_row in range(16):
                for element_column in range(16):
                    exact = complex(*value) * W ** (row * element_row + column * element_column) / 256
                    real, imag = weights[element_row][element_column]
                    self.assertLessEqual(abs(real - exact.real), bound, (index, element_row, element_column))
                    self.assertLessEqual(abs(imag - exact.imag), bound, (index, element_row, element_column))
                    self.assertLessEqual(abs(real - exact.real), 1.0, (index, element_row, element_column))
                    self.assertLessEqual(abs(imag - exact.imag), 1.0, (index, element_row, element_column))

    def test_idft16_against_float(self):
        rng = random.Random(11)
        for trial in range(400):
            gain = trial % 8
            points = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(16)]
            if trial % 4 == 0:
                points = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(16)]
            result = bwe.idft16(points, gain)
            bound = engine_bound(largest_part(points), gain)
            for got, exact in zip(result, float_idft16(points, gain)):
                self.assertLessEqual(abs(got[0] - clip(exact.real)), bound, (trial, points))
                self.assertLessEqual(abs(got[1] - clip(exact.imag)), bound, (trial, points))

    def test_expand_against_float(self):
        rng = random.Random(12)
        for trial in range(160):
            gain = trial % 8
            exponent = rng.randint(0, 6)
            beams = random_beams(rng, rng.randint(1, 32))
            grid = bwe.scatter(beams, exponent)
            rows = bwe.row_pass(grid)
            weights = bwe.column_pass(rows, gain)
            largest_grid = largest_part([p for r in grid for p in r])
            largest_row = largest_part([p for r in rows for p in r])
            # no row output reaches the rails, so the float reference is linear up to the output clip
            self.assertLess(largest_row, 32767)
            bound = expand_bound(largest_grid, largest_row, gain)
            exact = float_expand(grid, gain)
            for element_row in range(16):
                for element_column in range(16):
                    got = weights[element_row][element_column]
                    want = exact[element_row][element_column]
                    self.assertLessEqual(abs(got[0] - clip(want.real)), bound, (trial, element_row, element_column))
                    self.assertLessEqual(abs(got[1] - clip(want.imag)), bound, (trial, element_row, element_column))

    def test_full_scale_saturation(self):
        # rows 0 and 1 filled, so all 32 beams add in phase at element (0, 0)
        beams = [(index, 255, -256) for index in range(32)]
        self.assertEqual(bwe.scatter(beams, 8)[1][15], (32767, -32768))

        weights = bwe.expand(beams, 8, 7)
        for element_row in range(16):
            for element_column in range(1, 16):
                self.assertEqual(weights[element_row][element_column], (0, 0))

        # column 0 is 8 v (1 + W^m) with v close to 32767.5 (1 - j), so the rails follow its quadrant
        top = 32767
        bottom = -32768
        expected = (
            [(top, bottom)] * 4 + [(top, 0)] + [(top, top)] * 3
            + [(0, 0)] + [(bottom, bottom)] * 3 + [(0, bottom)] + [(top, bottom)] * 3
        )
        self.assertEqual([weights[element_row][0] for element_row in range(16)], expected)

        plain = bwe.expand(beams, 8, 0)
        self.assertEqual(plain[0][0], (4096, -4096))
        for row in plain:
            for real, imag in row:
                self.assertLess(abs(real), 32767)
                self.assertLess(abs(imag), 32767)

    def test_full_scale_widths(self):
        # the width checks inside the model raise on overflow
        rng = random.Random(13)
        for trial in range(200):
            points = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(16)]
            bwe.idft16(points, 7)
        for k in range(16):
            points = []
            for n in range(16):
                phase = W ** (-n * k) * 32768 * math.sqrt(2)
                points.append((int(clip(round(phase.real))), int(clip(round(phase.imag)))))
            result = bwe.idft16(points, 0)
            self.assertIn(32767, result[k])
        with self.assertRaises(OverflowError):
            bwe.check_width(1 << 18, 19, "test")
        bwe.check_width(-(1 << 18), 19, "test")

    def test_weight_line_map(self):
        weights = [[(row * 16 + column, -(row * 16 + column) - 1) for column in range(16)] for row in range(16)]
        lines = bwe.weight_lines(weights)
        self.assertEqual(len(lines), 64)
        for column in range(16):
            for k2 in range(4):
                address = bwe.line_address(5, column, k2)
                self.assertEqual(address, 0x140 | (column << 2) | k2)
                points = bwe.line_points(lines[address & 63])
                for lane in range(4):
                    self.assertEqual(points[lane], weights[k2 + 4 * lane][column])
        self.assertEqual(lines[1] & 0xFFFFFFFF, 0xFFEF_0010)
        self.assertEqual((lines[1] >> 96) & 0xFFFF, 13 * 16)


def run_packets(expander, *packets):
    beats = []
    for words in packets:
        beats.extend(bwe.frame(words))
    return expander.run(beats)


def beam_ids(events):
    return [event for event in events if isinstance(event, bwe.BeamId)]


def reads(events):
    return [event.value for event in events if isinstance(event, bwe.RegisterRead)]


class Packets(unittest.TestCase):

    def test_beam_fields(self):
        word = bwe.beam_field(0xA5, -256, 255)
        self.assertEqual(word, 0xA5 | (0x100 << 8) | (0xFF << 17))
        self.assertEqual(bwe.decode_beam(word), (0xA5, -256, 255))
        self.assertEqual(bwe.decode_beam(word | 0xFC00_0000), (0xA5, -256, 255))
        header = bwe.beam_id_packet(9, 7, [], count=32)[0]
        self.assertEqual(header, 0x1000_0000_0000_2079)

    def test_register_map(self):
        expander = bwe.Expander()
        events = run_packets(expander, *[bwe.read_packet(address) for address in range(8)], bwe.read_packet(0xFF))
        self.assertEqual(reads(events), [0x4257_4501, 0, 0xFFFF, 0, 0, 0, 0, 0, 0])

        events = run_packets(
            expander,
            bwe.write_packet(bwe.REG_GAIN, 0xFFFF_FFFE),
            bwe.write_packet(bwe.REG_SLOT_ENABLE, 0x1234_5678),
            bwe.write_packet(bwe.REG_ID, 0),
            bwe.write_packet(bwe.REG_IDS_ACCEPTED, 7),
            bwe.write_packet(bwe.REG_ERRORS, 7),
            bwe.write_packet(0x40, 7),
            *[bwe.read_packet(address) for address in range(7)],
            bwe.read_packet(0x40),
        )
        self.assertEqual(reads(events), [0x4257_4501, 6, 0x5678, 0, 0, 0, 0, 0])

    def test_write_and_read_with_extra_beats(self):
        expander = bwe.Expander()
        events = expander.run(bwe.frame(bwe.write_packet(bwe.REG_GAIN, 3) + bwe.read_packet(bwe.REG_ID) * 3))
        events += expander.run(bwe.frame(bwe.read_packet(bwe.REG_GAIN) + bwe.write_packet(bwe.REG_GAIN, 5)))
        self.assertEqual(reads(events), [3])
        self.assertEqual(expander.gain, 3)
        self.assertEqual(expander.errors(), 0)

    def test_count_zero_clears_slot(self):
        expander = bwe.Expander()
        run_packets(expander, bwe.beam_id_packet(4, 7, [(0x00, 128, 0)]))
        self.assertEqual(expander.banks[4 << 6], 0x00000040_00000040_00000040_00000040)
        events = run_packets(expander, bwe.beam_id_packet(4, 3, []))
        self.assertEqual(len(beam_ids(events)), 1)
        self.assertEqual(beam_ids(events)[0].count, 0)
        self.assertFalse(beam_ids(events)[0].short)
        self.assertEqual(expander.banks[4 << 6:5 << 6], [0] * 64)
        self.assertEqual(expander.ids_accepted, 2)
        self.assertEqual(expander.errors(), 0)

    def test_count_32(self):
        rng = random.Random(21)
        beams = random_beams(rng, 32)
        expander = bwe.Expander()
        packet = bwe.beam_id_packet(2, 5, beams)
        self.assertEqual(len(packet), 17)
        events = run_packets(expander, packet)
        (beam_id,) = beam_ids(events)
        self.assertEqual(beam_id.beams, beams)
        self.assertEqual(beam_id.lines, bwe.weight_lines(bwe.expand(beams, 5, 0)))
        self.assertEqual(expander.errors(), 0)

    def test_count_33_discarded(self):
        rng = random.Random(22)
        beams = random_beams(rng, 33)
        expander = bwe.Expander()
        events = run_packets(expander, bwe.beam_id_packet(2, 5, beams), bwe.read_packet(bwe.REG_ERRORS),
                             bwe.read_packet(bwe.REG_IDS_ACCEPTED))
        self.assertEqual(beam_ids(events), [])
        self.assertEqual(reads(events), [1, 0])
        self.assertEqual(expander.banks, [None] * 1024)

        events = run_packets(expander, bwe.beam_id_packet(2, 5, [], count=63))
        self.assertEqual(beam_ids(events), [])
        self.assertEqual(expander.count_errors, 2)

    def test_early_tlast(self):
        rng = random.Random(23)
        beams = random_beams(rng, 5)
        expander = bwe.Expander()
        packet = bwe.beam_id_packet(6, 6, beams)[:2]
        events = run_packets(expander, packet, bwe.read_packet(bwe.REG_ERRORS), bwe.read_packet(bwe.REG_IDS_ACCEPTED))
        (beam_id,) = beam_ids(events)
        self.assertTrue(beam_id.short)
        self.assertEqual(beam_id.count, 5)
        self.assertEqual(beam_id.beams, beams[:2])
        self.assertEqual(beam_id.lines, bwe.weight_lines(bwe.expand(beams[:2], 6, 0)))
        self.assertEqual(reads(events), [1 << 16, 1])

        # header alone with a nonzero count gives zero weights
        events = run_packets(expander, bwe.beam_id_packet(6, 6, beams)[:1])
        self.assertEqual(beam_ids(events)[0].beams, [])
        self.assertEqual(expander.banks[6 << 6:7 << 6], [0] * 64)
        self.assertEqual(expander.short_packets, 2)

    def test_late_tlast(self):
        rng = random.Random(24)
        beams = random_beams(rng, 8)
        expander = bwe.Expander()
        packet = bwe.beam_id_packet(7, 6, beams, count=3)
        self.assertEqual(len(packet), 5)
        packet += bwe.write_packet(bwe.REG_GAIN, 7) + bwe.beam_id_packet(1, 1, [])
        events = run_packets(expander, packet)
        (beam_id,) = beam_ids(events)
        self.assertFalse(beam_id.short)
        self.assertEqual(beam_id.beams, beams[:3])
        self.assertEqual(beam_id.lines, bwe.weight_lines(bwe.expand(beams[:3], 6, 0)))
        self.assertEqual(expander.gain, 0)
        self.assertEqual(expander.errors(), 0)
        self.assertEqual(expander.ids_accepted, 1)

    def test_duplicate_index(self):
        expander = bwe.Expander()
        same_beat = [(0x37, 100, 0), (0x37, -50, 20)]
        events = run_packets(expander, bwe.beam_id_packet(8, 4, same_beat))
        self.assertEqual(beam_ids(events)[0].lines, bwe.weight_lines(bwe.expand([(0x37, -50, 20)], 4, 0)))
        self.assertEqual(bwe.scatter(same_beat, 4)[3][7], (-800, 320))

        across_beats = [(0x37, 100, 0), (0x12, 1, 1), (0x37, 7, -7)]
        events = run_packets(expander, bwe.beam_id_packet(8, 4, across_beats))
        self.assertEqual(beam_ids(events)[0].lines,
                         bwe.weight_lines(bwe.expand([(0x12, 1, 1), (0x37, 7, -7)], 4, 0)))

    def test_undefined_types(self):
        expander = bwe.Expander()
        junk = bwe.write_packet(bwe.REG_GAIN, 5) + bwe.read_packet(0) + bwe.beam_id_packet(0, 7, [(0, 128, 0)])
        packets = []
        for packet_type in [0] + list(range(4, 16)):
            packets.append([(packet_type << 60) | 0x0102] + junk)
        events = run_packets(expander, *packets, bwe.read_packet(bwe.REG_ERRORS))
        self.assertEqual(reads(events), [13 << 24])
        self.assertEqual(beam_ids(events), [])
        self.assertEqual(expander.gain, 0)
        self.assertEqual(expander.banks, [None] * 1024)
        self.assertEqual(sum(isinstance(event, bwe.Discard) for event in events), 13)

    def test_disabled_slot(self):
        expander = bwe.Expander()
        events = run_packets(
            expander,
            bwe.write_packet(bwe.REG_SLOT_ENABLE, 0xFFFF & ~(1 << 3)),
            bwe.beam_id_packet(3, 7, [(0, 128, 0)]),
            bwe.beam_id_packet(4, 7, [(0, 128, 0)]),
            bwe.read_packet(bwe.REG_ERRORS),
            bwe.read_packet(bwe.REG_IDS_ACCEPTED),
            bwe.read_packet(bwe.REG_STATUS),
        )
        self.assertEqual([event.slot for event in beam_ids(events)], [4])
        self.assertEqual(reads(events), [1 << 8, 1, 4 << 4])
        self.assertEqual(expander.banks[3 << 6:4 << 6], [None] * 64)

        # a bad count for a disabled slot counts as a count error only
        events = run_packets(expander, bwe.beam_id_packet(3, 7, [], count=40), bwe.read_packet(bwe.REG_ERRORS))
        self.assertEqual(reads(events), [(1 << 8) | 1])

    def test_gain_sampled_at_header(self):
        rng = random.Random(25)
        beams = random_beams(rng, 6)
        expander = bwe.Expander()
        events = run_packets(
            expander,
            bwe.beam_id_packet(0, 3, beams),
            bwe.write_packet(bwe.REG_GAIN, 5),
            bwe.beam_id_packet(1, 3, beams),
            bwe.write_packet(bwe.REG_GAIN, 2),
        )
        first, second = beam_ids(events)
        self.assertEqual((first.gain, second.gain), (0, 5))
        self.assertEqual(first.lines, bwe.weight_lines(bwe.expand(beams, 3, 0)))
        self.assertEqual(second.lines, bwe.weight_lines(bwe.expand(beams, 3, 5)))
        self.assertNotEqual(first.lines, second.lines)

        # a write split from its beam id by the beat boundary still lands first
        expander = bwe.Expander()
        beats = bwe.frame(bwe.beam_id_packet(0, 3, beams))
        self.assertEqual(beam_ids(expander.run(beats[:-1])), [])
        expander.write_register(bwe.REG_GAIN, 4)
        (late,) = beam_ids(expander.run(beats[-1:]))
        self.assertEqual(late.gain, 0)

    def test_counters(self):
        expander = bwe.Expander()
        run_packets(expander, *[[0xF << 60] for _ in range(300)])
        run_packets(expander, *[bwe.beam_id_packet(0, 0, [], count=33) for _ in range(256)])
        self.assertEqual(expander.errors(), 0xFF00_00FF)

        for slot in (3, 9, 12):
            run_packets(expander, bwe.beam_id_packet(slot, 0, []))
        events = run_packets(expander, bwe.read_packet(bwe.REG_IDS_ACCEPTED), bwe.read_packet(bwe.REG_IDS_WRITTEN),
                             bwe.read_packet(bwe.REG_STATUS))
        self.assertEqual(reads(events), [3, 3, 12 << 4])

        expander.ids_accepted = 0xFFFF_FFFF
        expander.ids_written = 0xFFFF_FFFF
        run_packets(expander, bwe.beam_id_packet(1, 0, []))
        self.assertEqual((expander.ids_accepted, expander.ids_written), (0, 0))

    def test_open_packet_not_finished(self):
        expander = bwe.Expander()
        events = expander.run([(bwe.beam_id_packet(0, 7, [(0, 128, 0)])[0], False)])
        self.assertEqual(events, [])
        self.assertEqual(expander.ids_accepted, 0)


if __name__ == "__main__":
    unittest.main()
