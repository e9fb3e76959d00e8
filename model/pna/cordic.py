import math

import numpy as np

from .arith import round_half_up

Z_BITS = 20


def atan_table(iterations):
    """A[j] = round(atan(2^-j) * 2^20 / (2 pi))."""
    scale = (1 << Z_BITS) / (2 * math.pi)
    return [round_half_up(math.atan(2.0 ** -j) * scale) for j in range(iterations)]


def _wrap20(value):
    return ((value + (1 << 19)) & ((1 << 20) - 1)) - (1 << 19)


def cordic_phase(i, q, iterations=14):
    """Vectoring CORDIC phase of signed 16-bit I and Q, in units of 2 pi / 65,536.

    Takes scalars or arrays and returns signed 16-bit phases of the same shape.
    I and Q are sign-extended before the pre-rotation, so I = -32,768 negates
    without overflow.
    """
    scalar = np.isscalar(i)
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    table = atan_table(iterations)

    # Quadrant pre-rotation
    negative = i < 0
    x = _wrap20(np.where(negative, -i, i) << 2)
    y = _wrap20(np.where(negative, -q, q) << 2)
    z = np.where(negative, 0x80000, 0).astype(np.int64)

    # Iterations
    for j in range(iterations):
        up = y >= 0
        x_shifted = x >> j
        y_shifted = y >> j
        x_next = np.where(up, x + y_shifted, x - y_shifted)
        y_next = np.where(up, y - x_shifted, y + x_shifted)
        z = np.where(up, z + table[j], z - table[j]) & ((1 << Z_BITS) - 1)
        x = _wrap20(x_next)
        y = _wrap20(y_next)

    # Rounding to 16 bits
    phase = ((z + 8) >> 4) & 0xFFFF
    phase = np.where(phase >= 0x8000, phase - 0x10000, phase)
    if scalar:
        return int(phase)
    return phase
