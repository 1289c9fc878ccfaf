# --------------------------------------------------------------
# ofdm.py    Carrier plan, pilots, PRBS and constellations
# --------------------------------------------------------------

import numpy as np

FFT_SIZE = 1024
GUARD = 256
CARRIERS = 853
GRID_POINTS = 285
CENTRE = 426
SYMBOL_CYCLES = 14868
CLOCK_HZ = 118.0e6
SYMBOL_SECONDS = SYMBOL_CYCLES / CLOCK_HZ
SAMPLE_HZ = (FFT_SIZE + GUARD) / SYMBOL_SECONDS

ONE_IN = 512
PILOT_LEVEL = 4.0 / 3.0


def prbs_bits(count=CARRIERS):
    """Pilot reference sequence w_k, generator x^11 + x^2 + 1.

    The register holds the next eleven outputs, bit 10 first. Each carrier
    takes w = reg[10] and shifts reg left with reg[10] ^ reg[8] entering at
    bit 0, so w[k + 11] = w[k] ^ w[k + 2]. Starting from all ones this gives
    w_0..w_15 = 1111 1111 1110 0000.
    """
    reg = 0x7FF
    bits = np.zeros(count, dtype=np.int64)
    for k in range(count):
        bit = (reg >> 10) & 1
        bits[k] = bit
        new = bit ^ ((reg >> 8) & 1)
        reg = ((reg << 1) & 0x7FF) | new
    return bits


PRBS = prbs_bits()


def pilot_mask(l4):
    k = np.arange(CARRIERS)
    return (k % 12) == 3 * (l4 % 4)


def pilot_values():
    """Pilot value per carrier, +4/3 for w = 0 and -4/3 for w = 1."""
    return PILOT_LEVEL * (1 - 2 * PRBS).astype(float)


def grid_phase(m):
    return m % 4


# ----------------------------------------------------------------
# Constellations
# ----------------------------------------------------------------

QPSK_LEVELS = np.array([-1.0, 1.0]) / np.sqrt(2.0)
QAM16_LEVELS = np.array([-3.0, -1.0, 1.0, 3.0]) / np.sqrt(10.0)


def levels(qam16):
    return QAM16_LEVELS if qam16 else QPSK_LEVELS


def random_data(rng, count, qam16):
    lv = levels(qam16)
    re = lv[rng.integers(0, len(lv), count)]
    im = lv[rng.integers(0, len(lv), count)]
    return re + 1j * im


def symbol_carriers(rng, l, qam16):
    """Transmitted carriers of symbol l: data, with scattered pilots inserted."""
    x = random_data(rng, CARRIERS, qam16)
    mask = pilot_mask(l % 4)
    x[mask] = pilot_values()[mask]
    return x


def hard_decision(x, qam16):
    lv = levels(qam16)
    def nearest(v):
        return lv[np.argmin(np.abs(v[:, None] - lv[None, :]), axis=1)]
    return nearest(x.real) + 1j * nearest(x.imag)
