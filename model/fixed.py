# Fixed-point helpers
import math

import numpy as np


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def sgn3(value):
    if isinstance(value, np.ndarray):
        return np.sign(value).astype(np.int64)
    return (value > 0) - (value < 0)


def round_nearest(value):
    return int(math.floor(value + 0.5))


def twiddles(points, scale, inverse=False):
    # Return W^m = exp(-j 2 pi m / points), or its conjugate, as integer parts
    sign = 1.0 if inverse else -1.0
    real = [round_nearest(scale * math.cos(2 * math.pi * m / points)) for m in range(points)]
    imag = [round_nearest(sign * scale * math.sin(2 * math.pi * m / points)) for m in range(points)]
    return np.array(real, dtype=np.int64), np.array(imag, dtype=np.int64)


def fits(values, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return bool(np.all(values >= low) and np.all(values <= high))


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value
