"""Bit-exact reference model of the tubelet embedding engine, with its streams."""

import math

try:
    import numpy
except ImportError:
    numpy = None

FRAMES = 2
LINES = 16
PIXELS = 224
COLOURS = 3
LINE_BYTES = PIXELS * COLOURS
LINE_WORDS = LINE_BYTES // 16
STRIPE_WORDS = FRAMES * LINES * LINE_WORDS
TOKENS = 14
TOKEN_PIXELS = 16
CHANNELS = 192
TILES = FRAMES * LINES * COLOURS
TOKEN_WORDS = CHANNELS // 8
NORM_WORDS = 48

WEIGHT = 0
POSITIONAL = 1
NORM = 2

DEFAULT_NCOL = 4


def passes(ncol=DEFAULT_NCOL):
    return -(-CHANNELS // ncol)


def pass_words(ncol=DEFAULT_NCOL):
    return -(-(TOKENS * ncol) // 8)


def check_ncol(ncol):
    if not 3 <= ncol <= 6:
        raise ValueError("NCOL must be 3 to 6, got %d" % ncol)


# Rounding and saturation

def rhe(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def is_tie(value, shift):
    return shift > 0 and value - ((value >> shift) << shift) == 1 << (shift - 1)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def sat16(value):
    return saturate(value, 16)


def sat8(value):
    return saturate(value, 8)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Reciprocal square root table

def rsqrt_entry(t):
    # R is the integer nearest to 2^18 / sqrt(t). R - 1/2 <= 2^18 / sqrt(t)
    # is t (2R - 1)^2 <= 2^38, so 2R - 1 is the largest odd k with
    # t k^2 <= 2^38.
    odd = math.isqrt((1 << 38) // t)
    if odd % 2 == 0:
        odd -= 1
    return (odd + 1) // 2


RSQRT = [0] * 64 + [rsqrt_entry(t) for t in range(64, 256)]


# Stripe layout and gather

def new_stripe():
    return [[[0] * LINE_BYTES for _ in range(LINES)] for _ in range(FRAMES)]


def pixel_value(stripe, frame, line, pixel, colour):
    return stripe[frame][line][COLOURS * pixel + colour]


def stripe_word(stripe, index):
    frame, rest = divmod(index, LINES * LINE_WORDS)
    line, word = divmod(rest, LINE_WORDS)
    data = 0
    for byte in range(16):
        data |= stripe[frame][line][16 * word + byte] << (8 * byte)
    return data


def pixel_words(stripe):
    """Words of a stripe as (tdata, tlast, tuser)."""
    words = []
    for index in range(STRIPE_WORDS):
        word = index % LINE_WORDS
        words.append((stripe_word(stripe, index), int(word == LINE_WORDS - 1),
                      int(index == 0)))
    return words


def stripe_from_words(words):
    stripe = new_stripe()
    for index, data in enumerate(words):
        frame, rest = divmod(index, LINES * LINE_WORDS)
        line, word = divmod(rest, LINE_WORDS)
        for byte in range(16):
            stripe[frame][line][16 * word + byte] = (data >> (8 * byte)) & 0xFF
    return stripe


def load_banks(stripe):
    """Line bank contents after a stripe load, banks[3 f + m][address]."""
    banks = [[None] * 256 for _ in range(6)]
    for index in range(STRIPE_WORDS):
        frame, rest = divmod(index, LINES * LINE_WORDS)
        line, word = divmod(rest, LINE_WORDS)
        stripe_index = LINE_WORDS * line + word
        bank = 3 * frame + stripe_index % 3
        banks[bank][stripe_index // 3] = stripe_word(stripe, index)
    return banks


def gather(banks, frame, line, colour, token):
    """Activation vector of one tile cycle, read from the banks as the RTL does."""
    address = 14 * line + token
    span = 0
    for m in range(3):
        span |= banks[3 * frame + m][address] << (128 * m)
    vector = []
    for row in range(TOKEN_PIXELS):
        byte = (span >> (8 * (colour + 3 * row))) & 0xFF
        vector.append(signed(byte ^ 0x80, 8))
    return vector


def tile_index(frame, line, colour):
    return 48 * frame + 3 * line + colour


def tile_fields(tile):
    frame, rest = divmod(tile, 48)
    line, colour = divmod(rest, 3)
    return frame, line, colour


# Weights: weights[o][f][l][c][i], INT8

def new_weights():
    return [[[[[0] * TOKEN_PIXELS for _ in range(COLOURS)] for _ in range(LINES)]
             for _ in range(FRAMES)] for _ in range(CHANNELS)]


def weight_vector(weights, channel, frame, line, colour):
    if channel >= len(weights):
        return [0] * TOKEN_PIXELS
    return weights[channel][frame][line][colour]


# Embedding accumulator

def activation_matrix(stripe):
    """x - 128 for each token, ordered (f, l, c, i)."""
    rows = []
    for token in range(TOKENS):
        row = []
        for frame in range(FRAMES):
            for line in range(LINES):
                for colour in range(COLOURS):
                    for index in range(TOKEN_PIXELS):
                        pixel = TOKEN_PIXELS * token + index
                        row.append(pixel_value(stripe, frame, line, pixel, colour) - 128)
        rows.append(row)
    return rows


def weight_matrix(weights):
    rows = []
    for channel in range(len(weights)):
        row = []
        for frame in range(FRAMES):
            for line in range(LINES):
                for colour in range(COLOURS):
                    row.extend(weights[channel][frame][line][colour])
        rows.append(row)
    return rows


def accumulate(stripe, weights, use_numpy=True):
    """acc[p][o] = sum over f, l, c, i of w[o][f][l][c][i] (x - 128). Weights
    past channel 191, where given, are those of the zeroed columns."""
    activations = activation_matrix(stripe)
    matrix = weight_matrix(weights)
    if use_numpy and numpy is not None:
        result = numpy.array(activations, dtype=numpy.int64) @ \
            numpy.array(matrix, dtype=numpy.int64).T
        return [[int(value) for value in row] for row in result]
    return [[sum(a * w for a, w in zip(activations[token], matrix[channel]))
             for channel in range(len(matrix))] for token in range(TOKENS)]


def accumulate_passes(stripe, weights, ncol=DEFAULT_NCOL):
    """The same sums in the array's order: pass, tile, token, column, through the banks."""
    check_ncol(ncol)
    banks = load_banks(stripe)
    result = [[0] * CHANNELS for _ in range(TOKENS)]
    for pass_index in range(passes(ncol)):
        ring = [[0] * TOKENS for _ in range(ncol)]
        for tile in range(TILES):
            frame, line, colour = tile_fields(tile)
            for token in range(TOKENS):
                vector = gather(banks, frame, line, colour, token)
                for column in range(ncol):
                    channel = ncol * pass_index + column
                    column_sum = sum(a * w for a, w in zip(
                        vector, weight_vector(weights, channel, frame, line, colour)))
                    ring[column][token] = column_sum if tile == 0 else ring[column][token] + column_sum
        for column in range(ncol):
            channel = ncol * pass_index + column
            if channel < CHANNELS:
                for token in range(TOKENS):
                    result[token][channel] = ring[column][token]
    return result


def count_part_max(stripe, weights):
    """Number of four-row partial sums (rows 4g to 4g+3 of one tile cycle and
    channel) that equal +2^16, the one value past the 17-bit signed range:
    four products of -128 x -128."""
    count = 0
    for token in range(TOKENS):
        for frame in range(FRAMES):
            for line in range(LINES):
                for colour in range(COLOURS):
                    vector = [pixel_value(stripe, frame, line, TOKEN_PIXELS * token + index,
                                          colour) - 128 for index in range(TOKEN_PIXELS)]
                    if all(value != -128 for value in vector):
                        continue
                    for channel in range(CHANNELS):
                        weight = weights[channel][frame][line][colour]
                        for group in range(TOKEN_PIXELS // 4):
                            rows = range(4 * group, 4 * group + 4)
                            if sum(vector[r] * weight[r] for r in rows) == 1 << 16:
                                count += 1
    return count


# Drain, statistics and normalization

class Events:
    """Counts of the corner cases that a row reaches."""

    NAMES = ("drain_tie_even", "drain_tie_odd", "drain_sat_high", "drain_sat_low",
             "add_sat_high", "add_sat_low", "zero_d", "norm_tie", "out_tie",
             "out_sat_high", "out_sat_low", "t_64", "t_255", "j_zero", "part_max")

    def __init__(self):
        for name in self.NAMES:
            setattr(self, name, 0)

    def as_dict(self):
        return {name: getattr(self, name) for name in self.NAMES}


def drain(acc, shift, positional, events=None):
    """z[p][o] = sat16(sat16(rhe(acc, SHIFT)) + pos)."""
    result = []
    for token in range(TOKENS):
        row = []
        for channel in range(CHANNELS):
            value = acc[token][channel]
            rounded = rhe(value, shift)
            shifted = sat16(rounded)
            total = shifted + positional[token][channel]
            stored = sat16(total)
            if events is not None:
                if is_tie(value, shift):
                    if (value >> shift) & 1:
                        events.drain_tie_odd += 1
                    else:
                        events.drain_tie_even += 1
                events.drain_sat_high += rounded > 32767
                events.drain_sat_low += rounded < -32768
                events.add_sat_high += total > 32767
                events.add_sat_low += total < -32768
            row.append(stored)
        result.append(row)
    return result


def drain_clipped(value, shift, positional):
    """True when the drain's value differs from rhe(a, SHIFT) + pos."""
    rounded = rhe(value, shift)
    shifted = sat16(rounded)
    return shifted != rounded or sat16(shifted + positional) != shifted + positional


def drain_clips(acc, shift, positional, ncol=DEFAULT_NCOL):
    """(pass, token, channel) of every clipped value of a live column, in drain
    order. acc and positional may hold the zeroed columns past channel 191,
    which are written as zero and never count."""
    result = []
    for pass_index in range(passes(ncol)):
        for token in range(TOKENS):
            for column in range(ncol):
                channel = ncol * pass_index + column
                if channel >= CHANNELS:
                    continue
                if drain_clipped(acc[token][channel], shift, positional[token][channel]):
                    result.append((pass_index, token, channel))
    return result


def drain_sat_pass(acc, shift, positional, ncol=DEFAULT_NCOL):
    """First pass whose drain sets STATUS.DRAIN_SAT, or None."""
    clips = drain_clips(acc, shift, positional, ncol)
    return clips[0][0] if clips else None


def statistics(values):
    first = sum(values)
    second = sum(value * value for value in values)
    assert -(1 << 23) <= first < (1 << 23), "S1 does not fit 24 bits"
    assert 0 <= second < (1 << 38), "S2 does not fit 38 bits"
    return first, second


def rsqrt_terms(first, second, eps):
    """Returns (D, j, t, R) of one token."""
    total = CHANNELS * second - first * first + eps
    assert 0 <= total < (1 << 47), "D does not fit 47 bits"
    if total == 0:
        total = 1
    lead = total.bit_length() - 1
    half = lead // 2
    if 2 * half - 6 >= 0:
        mantissa = total >> (2 * half - 6)
    else:
        mantissa = total << (6 - 2 * half)
    assert 64 <= mantissa <= 255
    return total, half, mantissa, RSQRT[mantissa]


def normalize(values, eps, gamma, beta, events=None):
    """INT8 channels of one token from its 192 drained values."""
    first, second = statistics(values)
    total, half, mantissa, factor = rsqrt_terms(first, second, eps)
    if events is not None:
        events.zero_d += CHANNELS * second - first * first + eps == 0
        events.t_64 += mantissa == 64
        events.t_255 += mantissa == 255
        events.j_zero += half == 0
    result = []
    for channel in range(CHANNELS):
        centred = CHANNELS * values[channel] - first
        assert -(1 << 24) <= centred < (1 << 24), "c does not fit 25 bits"
        product = centred * factor
        unit = rhe(product, half + 3)
        assert -(1 << 16) <= unit < (1 << 16), "u does not fit 17 bits"
        scaled = unit * gamma[channel] + (beta[channel] << 12)
        rounded = rhe(scaled, 20)
        if events is not None:
            events.norm_tie += is_tie(product, half + 3)
            events.out_tie += is_tie(scaled, 20)
            events.out_sat_high += rounded > 127
            events.out_sat_low += rounded < -128
        result.append(sat8(rounded))
    return result


def compute_row(stripe, weights, positional, gamma, beta, shift, eps, events=None,
                use_numpy=True):
    """Output channels out[p][o] of one patch row."""
    assert 0 <= shift <= 31 and 0 <= eps < (1 << 32)
    acc = accumulate(stripe, weights, use_numpy)
    if events is not None:
        events.part_max += count_part_max(stripe, weights)
    drained = drain(acc, shift, positional, events)
    return [normalize(drained[token], eps, gamma, beta, events) for token in range(TOKENS)]


# Token stream

def token_words(outputs):
    """The row's token words as (tdata, tlast)."""
    words = []
    for token in range(TOKENS):
        for word in range(TOKEN_WORDS):
            data = 0
            for byte in range(8):
                data |= (outputs[token][8 * word + byte] & 0xFF) << (8 * byte)
            words.append((data, int(word == TOKEN_WORDS - 1)))
    return words


# Parameter stream

def lanes(values, bits=16):
    data = 0
    for lane, value in enumerate(values):
        data |= (value & ((1 << bits) - 1)) << (bits * lane)
    return data


def weight_word(weights, channel, frame, line, colour):
    return lanes(weight_vector(weights, channel, frame, line, colour), 8)


def positional_pass_words(positional, pass_index, ncol=DEFAULT_NCOL, unused=None):
    """W positional words of one pass. unused(v) gives the lane of a channel at
    192 or above, which the engine ignores."""
    words = []
    for word in range(pass_words(ncol)):
        values = []
        for lane in range(8):
            value = 8 * word + lane
            if value >= TOKENS * ncol:
                values.append(0)
                continue
            token, column = divmod(value, ncol)
            channel = ncol * pass_index + column
            if channel < CHANNELS:
                values.append(positional[token][channel])
            else:
                values.append(unused(value) if unused else 0)
        words.append(lanes(values))
    return words


def pass_stream(weights, positional, pass_index, ncol=DEFAULT_NCOL, unused=None):
    """Words of one pass as (tdata, tuser, tlast)."""
    words = [(data, POSITIONAL, 0)
             for data in positional_pass_words(positional, pass_index, ncol, unused)]
    for tile in range(TILES):
        frame, line, colour = tile_fields(tile)
        for column in range(ncol):
            channel = ncol * pass_index + column
            last = int(tile == TILES - 1 and column == ncol - 1)
            words.append((weight_word(weights, channel, frame, line, colour), WEIGHT, last))
    return words


def param_words(weights, positional, ncol=DEFAULT_NCOL, unused=None):
    """Parameter words of one patch row as (tdata, tuser, tlast)."""
    check_ncol(ncol)
    words = []
    for pass_index in range(passes(ncol)):
        words.extend(pass_stream(weights, positional, pass_index, ncol, unused))
    return words


def weight_stream(weights, ncol=DEFAULT_NCOL):
    """Weight words alone in stream order (pass, tile, column)."""
    words = []
    for pass_index in range(passes(ncol)):
        for tile in range(TILES):
            frame, line, colour = tile_fields(tile)
            for column in range(ncol):
                words.append(weight_word(weights, ncol * pass_index + column,
                                         frame, line, colour))
    return words


def norm_words(gamma, beta):
    """The 48 norm words as (tdata, tuser, tlast)."""
    words = []
    for index in range(NORM_WORDS):
        source = gamma if index < 24 else beta
        base = 8 * (index % 24)
        words.append((lanes(source[base:base + 8]), NORM, int(index == NORM_WORDS - 1)))
    return words
