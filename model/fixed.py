# --------------------------------------------------------------
# fixed.py    Integer rounding, saturation and complex arithmetic
# --------------------------------------------------------------

import numpy as np


def rnd(value, shift):
    """Round half up by an arithmetic right shift (shift >= 1)."""
    if isinstance(value, (int, np.integer)):
        return (int(value) + (1 << (shift - 1))) >> shift
    value = np.asarray(value, dtype=np.int64)
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(value, (int, np.integer)):
        return min(max(int(value), low), high)
    return np.clip(np.asarray(value, dtype=np.int64), low, high)


def is_sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return (value < low) | (value > high)


# ----------------------------------------------------------------
# Complex integers as (re, im) pairs
# ----------------------------------------------------------------

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmulc(a, b):
    """conj(a) * b"""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def cadd(*terms):
    return (sum(t[0] for t in terms), sum(t[1] for t in terms))


def cneg(a):
    return (-a[0], -a[1])


def cnorm(a):
    return a[0] * a[0] + a[1] * a[1]


def crnd(a, shift):
    return (rnd(a[0], shift), rnd(a[1], shift))


def csat(a, width):
    return (sat(a[0], width), sat(a[1], width))


# ----------------------------------------------------------------
# Hex words
# ----------------------------------------------------------------

def field(value, width):
    return int(value) & ((1 << width) - 1)


def signed(value, width):
    value = int(value) & ((1 << width) - 1)
    return value - (1 << width) if value >> (width - 1) else value


def hexline(value, digits):
    return format(int(value) & ((1 << (4 * digits)) - 1), "0%dx" % digits)
