import math


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap16(value):
    return wrap(value, 16)


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def saturate_unsigned(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def round_half_up(value):
    return math.floor(value + 0.5)


# Reciprocals R[c] = round(2^16 / c), c = 1 .. 32; R[0] is unused
RECIPROCAL = [0] + [round_half_up(65536 / count) for count in range(1, 33)]
