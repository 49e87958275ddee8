"""Checks of the reference model against hand-worked cases and against itself."""

import math
import random
import unittest

import tpe_model as model


def random_stripe(seed):
    generator = random.Random(seed)
    stripe = model.new_stripe()
    for frame in stripe:
        for line in frame:
            for index in range(model.LINE_BYTES):
                line[index] = generator.randrange(256)
    return stripe


def random_weights(seed):
    generator = random.Random(seed)
    weights = model.new_weights()
    for channel in weights:
        for frame in channel:
            for line in frame:
                for colour in line:
                    for index in range(model.TOKEN_PIXELS):
                        colour[index] = generator.randrange(-128, 128)
    return weights


class Rounding(unittest.TestCase):

    def test_half_even(self):
        cases = [(5, 1, 2), (7, 1, 4), (-5, 1, -2), (-7, 1, -4), (6, 2, 2), (10, 2, 2),
                 (-6, 2, -2), (-10, 2, -2), (11, 2, 3), (-11, 2, -3), (9, 2, 2),
                 (-9, 2, -2), (123, 0, 123), (-1, 31, 0), (1 << 30, 31, 0),
                 (3 << 30, 31, 2), (-(1 << 30), 31, 0), (-(3 << 30), 31, -2)]
        for value, shift, expected in cases:
            self.assertEqual(model.rhe(value, shift), expected, (value, shift))

    def test_matches_exact_fraction(self):
        generator = random.Random(3)
        for _ in range(5000):
            shift = generator.randrange(1, 32)
            value = generator.randrange(-(1 << 40), 1 << 40)
            exact = value / (1 << shift)
            floor = math.floor(exact)
            fraction = exact - floor
            if fraction > 0.5 or (fraction == 0.5 and floor % 2):
                floor += 1
            self.assertEqual(model.rhe(value, shift), floor)

    def test_saturation(self):
        self.assertEqual(model.sat16(40000), 32767)
        self.assertEqual(model.sat16(-40000), -32768)
        self.assertEqual(model.sat8(128), 127)
        self.assertEqual(model.sat8(-129), -128)
        self.assertEqual(model.sat8(-128), -128)


class Table(unittest.TestCase):

    def test_nearest(self):
        for t in range(64, 256):
            exact = 2 ** 18 / math.sqrt(t)
            self.assertLess(abs(model.RSQRT[t] - exact), 0.5, t)

    def test_known_entries(self):
        self.assertEqual(model.RSQRT[64], 32768)
        self.assertEqual(model.RSQRT[128], 23170)
        self.assertEqual(model.RSQRT[255], 16416)
        self.assertEqual(model.RSQRT[256 - 1], 16416)


class Normalization(unittest.TestCase):

    def test_two_levels(self):
        # 64 channels at 1 and 128 at 0: D = 192 x 64 - 64^2 = 8192 = 2^13,
        # so j = 6, t = 128, R = 23170. For z = 1, c = 128 and
        # 128 x 23170 / 2^9 = 5792.5, a tie to 5792. For z = 0, c = -64 and
        # u = -2896.25, so -2896.
        values = [1] * 64 + [0] * 128
        total, half, mantissa, factor = model.rsqrt_terms(64, 64, 0)
        self.assertEqual((total, half, mantissa, factor), (8192, 6, 128, 23170))
        gamma = [16384] * 192
        beta = [0] * 192
        events = model.Events()
        result = model.normalize(values, 0, gamma, beta, events)
        # 5792 x 16384 / 2^20 = 90.5, a tie to 90, and -2896 x 64 / 2^8 = -45.25
        self.assertEqual(result[0], 90)
        self.assertEqual(result[100], -45)
        self.assertEqual(events.norm_tie, 64)
        self.assertEqual(events.out_tie, 64)

    def test_zero_variance(self):
        values = [1234] * 192
        total, half, mantissa, factor = model.rsqrt_terms(192 * 1234, 192 * 1234 * 1234, 0)
        self.assertEqual((total, half, mantissa, factor), (1, 0, 64, 32768))
        gamma = [256] * 192
        beta = [384] * 96 + [-128] * 96
        result = model.normalize(values, 0, gamma, beta)
        # u = 0, so out = rhe(beta, 8): 1.5 gives 2 and -0.5 gives 0
        self.assertEqual(result[0], 2)
        self.assertEqual(result[191], 0)

    def test_largest_spread(self):
        values = [32767] + [-32768] * 191
        first, second = model.statistics(values)
        self.assertEqual(first, 32767 - 191 * 32768)
        events = model.Events()
        result = model.normalize(values, (1 << 32) - 1, [32767] * 192, [0] * 192, events)
        # The lone high channel is sqrt(191) sigma out and saturates. The others
        # sit at -1 / sqrt(191) sigma, so 127.99 x -0.0724 gives -9.
        self.assertEqual(result[0], 127)
        self.assertEqual(result[1], -9)

    def test_standardized_value(self):
        generator = random.Random(5)
        for _ in range(200):
            values = [generator.randrange(-3000, 3000) for _ in range(192)]
            first, second = model.statistics(values)
            total, half, mantissa, factor = model.rsqrt_terms(first, second, 0)
            mean = first / 192
            sigma = math.sqrt(sum((v - mean) ** 2 for v in values) / 192)
            for channel in range(0, 192, 37):
                centred = 192 * values[channel] - first
                unit = model.rhe(centred * factor, half + 3) / 4096
                self.assertAlmostEqual(unit, (values[channel] - mean) / sigma, delta=0.02)


class Streams(unittest.TestCase):

    def test_pixel_round_trip(self):
        stripe = random_stripe(1)
        words = model.pixel_words(stripe)
        self.assertEqual(len(words), 1344)
        self.assertEqual(sum(word[1] for word in words), 32)
        self.assertEqual([index for index, word in enumerate(words) if word[2]], [0])
        self.assertEqual(model.stripe_from_words([word[0] for word in words]), stripe)

    def test_byte_order(self):
        stripe = model.new_stripe()
        stripe[0][0][0] = 0x11
        stripe[0][0][15] = 0xFF
        stripe[1][15][671] = 0x22
        words = model.pixel_words(stripe)
        self.assertEqual(words[0][0], 0x11 | (0xFF << 120))
        self.assertEqual(words[1343][0], 0x22 << 120)

    def test_parameter_layout(self):
        for ncol in range(3, 7):
            weights = random_weights(2)
            positional = [[generator_value(token, channel) for channel in range(192)]
                          for token in range(14)]
            words = model.param_words(weights, positional, ncol, unused=lambda value: 0x7777)
            passes = model.passes(ncol)
            width = model.pass_words(ncol)
            self.assertEqual(len(words), passes * (width + 96 * ncol))
            self.assertEqual(sum(word[2] for word in words), passes)
            for pass_index in range(passes):
                start = pass_index * (width + 96 * ncol)
                for word in range(width):
                    data, kind, last = words[start + word]
                    self.assertEqual((kind, last), (model.POSITIONAL, 0))
                    for lane in range(8):
                        value = 8 * word + lane
                        field = model.signed(data >> (16 * lane), 16)
                        if value >= 14 * ncol:
                            self.assertEqual(field, 0)
                            continue
                        token, column = divmod(value, ncol)
                        channel = ncol * pass_index + column
                        expected = positional[token][channel] if channel < 192 else 0x7777
                        self.assertEqual(field, expected)
                first_weight = words[start + width]
                channel = ncol * pass_index
                self.assertEqual(first_weight[0], model.lanes(weights[channel][0][0][0], 8))
                last_weight = words[start + width + 96 * ncol - 1]
                self.assertEqual(last_weight[1:], (model.WEIGHT, 1))
                if ncol * pass_index + ncol - 1 >= 192:
                    self.assertEqual(last_weight[0], 0)

    def test_norm_words(self):
        gamma = list(range(192))
        beta = [-value for value in range(192)]
        words = model.norm_words(gamma, beta)
        self.assertEqual(len(words), 48)
        self.assertEqual(words[47][2], 1)
        self.assertEqual(sum(word[2] for word in words), 1)
        self.assertEqual(model.signed(words[1][0] >> 16, 16), 9)
        self.assertEqual(model.signed(words[25][0] >> 32, 16), -10)

    def test_token_words(self):
        outputs = [[(token + channel) % 256 - 128 for channel in range(192)] for token in range(14)]
        words = model.token_words(outputs)
        self.assertEqual(len(words), 336)
        self.assertEqual([index for index, word in enumerate(words) if word[1]],
                         [24 * token + 23 for token in range(14)])
        self.assertEqual(words[0][0] & 0xFF, 0x80)


def generator_value(token, channel):
    return ((token * 7919 + channel * 104729) % 65536) - 32768


class Accumulator(unittest.TestCase):

    def test_gather_is_channel_pick(self):
        stripe = random_stripe(4)
        banks = model.load_banks(stripe)
        for frame, line, colour, token in [(0, 0, 0, 0), (1, 15, 2, 13), (0, 7, 1, 6)]:
            vector = model.gather(banks, frame, line, colour, token)
            expected = [model.pixel_value(stripe, frame, line, 16 * token + index, colour) - 128
                        for index in range(16)]
            self.assertEqual(vector, expected)

    def test_bank_map_has_no_conflict(self):
        stripe = random_stripe(6)
        banks = model.load_banks(stripe)
        for bank in banks:
            self.assertTrue(all(word is not None for word in bank[:224]))
            self.assertTrue(all(word is None for word in bank[224:]))

    def test_numpy_matches_loops(self):
        if model.numpy is None:
            self.skipTest("numpy is not installed")
        stripe = random_stripe(7)
        weights = random_weights(8)
        self.assertEqual(model.accumulate(stripe, weights, True),
                         model.accumulate(stripe, weights, False))

    def test_array_order_matches_formula(self):
        stripe = random_stripe(9)
        weights = random_weights(10)
        # Only two channels carry weights, so the loop over the array stays short.
        for channel in range(192):
            if channel not in (0, 191):
                for frame in weights[channel]:
                    for line in frame:
                        for colour in line:
                            colour[:] = [0] * 16
        direct = model.accumulate(stripe, weights)
        through_array = model.accumulate_passes(stripe, weights, 6)
        self.assertEqual(direct, through_array)

    def test_largest_sum_fits(self):
        stripe = model.new_stripe()
        weights = model.new_weights()
        for channel in weights:
            for frame in channel:
                for line in frame:
                    for colour in line:
                        colour[:] = [-128] * 16
        acc = model.accumulate(stripe, weights)
        self.assertEqual(acc[0][0], 1536 * 128 * 128)
        self.assertLess(acc[0][0], 1 << 31)


class DrainSat(unittest.TestCase):

    def test_shift_above(self):
        # rhe = 32768 without a tie, and z = 32767 - 100 lies in range
        value = (32768 << 8) + 37
        self.assertEqual(model.rhe(value, 8), 32768)
        self.assertTrue(model.drain_clipped(value, 8, -100))
        self.assertFalse(model.drain_clipped((32767 << 8) + 37, 8, -100))

    def test_shift_below(self):
        value = -32769 * 32 + 3
        self.assertEqual(model.rhe(value, 5), -32769)
        self.assertTrue(model.drain_clipped(value, 5, 100))
        self.assertFalse(model.drain_clipped(-32768 * 32 + 3, 5, 100))

    def test_round_up_to_32768(self):
        # 32767.5 is a tie with an odd quotient, so it rounds up and clips
        self.assertEqual(model.rhe(65535, 1), 32768)
        self.assertTrue(model.drain_clipped(65535, 1, 0))
        self.assertTrue(model.drain_clipped(65535, 1, -1))
        self.assertTrue(model.drain_clipped((32767 << 8) + 128, 8, 0))
        self.assertFalse(model.drain_clipped(65533, 1, 0))
        self.assertFalse(model.drain_clipped(65534, 1, 0))
        self.assertFalse(model.drain_clipped((32767 << 8) + 127, 8, 0))

    def test_negative_tie_is_not_clipped(self):
        # floor(-65537 / 2) = -32769, but the tie goes to even -32768
        self.assertEqual(model.rhe(-65537, 1), -32768)
        self.assertFalse(model.drain_clipped(-65537, 1, 0))
        self.assertFalse(model.drain_clipped(-32769 * 16 + 9, 4, 0))
        self.assertFalse(model.drain_clipped(-65536 * 8 - 8, 4, 0))
        self.assertTrue(model.drain_clipped(-65538, 1, 0))
        self.assertTrue(model.drain_clipped(-65539, 1, 0))

    def test_positional_add(self):
        value = 20000 << 4
        self.assertTrue(model.drain_clipped(value, 4, 12768))
        self.assertFalse(model.drain_clipped(value, 4, 12767))
        self.assertTrue(model.drain_clipped(-value, 4, -12769))
        self.assertFalse(model.drain_clipped(-value, 4, -12768))
        self.assertFalse(model.drain_clipped(0, 31, 32767))
        self.assertFalse(model.drain_clipped(0, 31, -32768))

    def test_first_pass_of_a_row(self):
        acc = [[0] * 192 for _ in range(14)]
        positional = [[0] * 192 for _ in range(14)]
        self.assertIsNone(model.drain_sat_pass(acc, 3, positional))
        acc[7][83] = 65535
        acc[2][150] = -65537
        self.assertEqual(model.drain_clips(acc, 1, positional), [(20, 7, 83)])
        self.assertEqual(model.drain_sat_pass(acc, 1, positional), 20)
        positional[13][0] = -32768
        acc[13][0] = -2
        self.assertEqual(model.drain_sat_pass(acc, 1, positional), 0)

    def test_zeroed_columns(self):
        # At N = 5 pass 38 holds channels 190 and 191; 192 to 194 are written as zero
        acc = [[0] * 195 for _ in range(14)]
        positional = [[0] * 195 for _ in range(14)]
        for channel in (192, 193, 194):
            acc[0][channel] = 1 << 20
            acc[13][channel] = -(1 << 20)
            positional[5][channel] = 32767
            acc[5][channel] = 1000
        self.assertIsNone(model.drain_sat_pass(acc, 0, positional, 5))
        acc[4][191] = 1 << 20
        self.assertEqual(model.drain_clips(acc, 0, positional, 5), [(38, 4, 191)])

    def test_drain_writes_the_clipped_value(self):
        acc = [[0] * 192 for _ in range(14)]
        positional = [[0] * 192 for _ in range(14)]
        acc[0][0] = 65535
        positional[0][0] = -1
        acc[0][1] = -65537
        self.assertEqual(model.drain(acc, 1, positional)[0][:2], [32766, -32768])


if __name__ == "__main__":
    unittest.main()
