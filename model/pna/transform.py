import math

from .arith import round_half_up, saturate, saturate_unsigned, unsigned, wrap16

POINTS = 1024
BINS = 512
STAGES = 10
POINT_BITS = 27


def twiddle_table():
    """Quarter-wave table, word m = {s(m), c(m)} for m = 0 .. 255."""
    words = []
    for m in range(256):
        angle = 2 * math.pi * m / POINTS
        c = round_half_up(32767 * math.cos(angle))
        s = round_half_up(32767 * math.sin(angle))
        words.append((unsigned(s, 16) << 16) | unsigned(c, 16))
    return words


def twiddle(table, k):
    """Returns (c, s) of W = c - j s for twiddle index k = 0 .. 511."""
    word = table[k & 255]
    c = wrap16(word)
    s = wrap16(word >> 16)
    if k < 256:
        return c, s
    return -s, c


def bit_reverse(value, bits=10):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def bank_of(position):
    return bin(position).count("1") & 1


class WorkingSet:
    """The two FFT banks; point i is in bank XOR(i[9:0]) at address i[8:0]."""

    def __init__(self):
        self.banks = [[(0, 0)] * BINS for _ in range(2)]

    def read(self, position):
        return self.banks[bank_of(position)][position & (BINS - 1)]

    def write(self, position, value):
        limit = 1 << (POINT_BITS - 1)
        assert -limit <= value[0] < limit and -limit <= value[1] < limit, value
        self.banks[bank_of(position)][position & (BINS - 1)] = value

    def points(self):
        return [self.read(position) for position in range(POINTS)]


def load(record_a, record_b):
    """Loads the record words bit-reversed; A is the real part, B the imaginary part."""
    working = WorkingSet()
    for word in range(BINS):
        even = bit_reverse(2 * word)
        odd = bit_reverse(2 * word + 1)
        assert even & (BINS - 1) == odd & (BINS - 1) and bank_of(even) != bank_of(odd)
        working.write(even, (wrap16(record_a[word]), wrap16(record_b[word])))
        working.write(odd, (wrap16(record_a[word] >> 16), wrap16(record_b[word] >> 16)))
    return working


def butterfly(u, x, c, s):
    t_re = (x[0] * c + x[1] * s + (1 << 14)) >> 15
    t_im = (x[1] * c - x[0] * s + (1 << 14)) >> 15
    return (u[0] + t_re, u[1] + t_im), (u[0] - t_re, u[1] - t_im)


def transform(working, table):
    """Ten radix-2 DIT stages in place; afterwards X[k] is at position k."""
    for stage in range(STAGES):
        span = 1 << stage
        for i in range(POINTS):
            if i & span:
                continue
            c, s = twiddle(table, (i % span) << (STAGES - 1 - stage))
            upper, lower = butterfly(working.read(i), working.read(i + span), c, s)
            working.write(i, upper)
            working.write(i + span, lower)
    return working


def fft(record_a, record_b, table):
    """Spectrum X[0 .. 1023] of one record as (re, im) pairs."""
    return transform(load(record_a, record_b), table).points()


def round18(value, shift):
    bias = (1 << (shift - 1)) if shift > 0 else 0
    return saturate((value + bias) >> shift, 18)


def split(spectrum, shift):
    """Per-bin contributions (cross_re, cross_im, auto_a, auto_b) of one record."""
    contributions = []
    for k in range(BINS):
        x = spectrum[k]
        mirror = spectrum[(POINTS - k) % POINTS]
        ar = round18(x[0] + mirror[0], shift)
        ai = round18(x[1] - mirror[1], shift)
        br = round18(x[1] + mirror[1], shift)
        bi = round18(mirror[0] - x[0], shift)
        cross_re = (ar * br + ai * bi) >> 6
        cross_im = (ai * br - ar * bi) >> 6
        auto_a = (ar * ar + ai * ai) >> 6
        auto_b = (br * br + bi * bi) >> 6
        contributions.append((cross_re, cross_im, auto_a, auto_b))
    return contributions


def split_saturations(spectrum, shift):
    """Number of split values that saturate in the 18-bit rounding."""
    total = 0
    for k in range(BINS):
        x = spectrum[k]
        mirror = spectrum[(POINTS - k) % POINTS]
        for value in (x[0] + mirror[0], x[1] - mirror[1], x[1] + mirror[1], mirror[0] - x[0]):
            bias = (1 << (shift - 1)) if shift > 0 else 0
            rounded = (value + bias) >> shift
            total += rounded != saturate(rounded, 18)
    return total


def empty_spectra():
    return [(0, 0, 0, 0)] * BINS


def accumulate(spectra, contributions):
    """Adds one record; cross fields saturate signed, auto fields unsigned."""
    result = []
    for old, new in zip(spectra, contributions):
        result.append((saturate(old[0] + new[0], 32),
                       saturate(old[1] + new[1], 32),
                       saturate_unsigned(old[2] + new[2], 32),
                       saturate_unsigned(old[3] + new[3], 32)))
    return result


def apply_gain_signed(value, gain):
    return saturate((value * gain + (1 << 13)) >> 14, 32)


def apply_gain_unsigned(value, gain):
    return saturate_unsigned((value * gain + (1 << 13)) >> 14, 32)


def bin_words(fields):
    """The two 64-bit words of a bin, {cross_im, cross_re} then {auto_b, auto_a}."""
    cross_re, cross_im, auto_a, auto_b = fields
    return [(unsigned(cross_im, 32) << 32) | unsigned(cross_re, 32),
            (unsigned(auto_b, 32) << 32) | unsigned(auto_a, 32)]


def readout(spectra, gains):
    """The 1,024 readout beats of the accumulated spectra, with gain."""
    beats = []
    for fields, gain in zip(spectra, gains):
        gain &= 0xFFFF
        cross_re, cross_im, auto_a, auto_b = fields
        beats.extend(bin_words((apply_gain_signed(cross_re, gain),
                                apply_gain_signed(cross_im, gain),
                                apply_gain_unsigned(auto_a, gain),
                                apply_gain_unsigned(auto_b, gain))))
    return beats
