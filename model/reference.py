# --------------------------------------------------------------
# reference.py    Floating-point reference of the same receiver
# --------------------------------------------------------------

import numpy as np

from .branch import PhaseAges
from .ofdm import CARRIERS, GRID_POINTS, hard_decision, pilot_mask, pilot_values

GRID = np.arange(GRID_POINTS) * 3
CARRIER = np.arange(CARRIERS)
LOWER = CARRIER // 3
OFFSET = CARRIER - 3 * LOWER
KAPPA = 1.0 / 8.0


class FloatBranch:
    """Channel and slope tracking of one branch, without quantization."""

    def __init__(self):
        self.chan = np.zeros(GRID_POINTS, dtype=complex)
        self.slope = np.zeros(GRID_POINTS, dtype=complex)
        self.chan_valid = [False] * 4
        self.slope_valid = [False] * 4
        self.ages = PhaseAges()

    def update(self, y, l4, period):
        p = l4 & 3
        m = np.arange(p, GRID_POINTS, 4)
        pilot = y[GRID[m]] / pilot_values()[GRID[m]]
        gap_ok = self.chan_valid[p] and self.ages.gap(p, period) == 4
        self.slope[m] = (pilot - self.chan[m]) / 4.0 if gap_ok else 0.0
        self.slope_valid[p] = gap_ok
        self.chan[m] = pilot
        self.chan_valid[p] = True
        self.ages.update(p, period)

    def band(self, period):
        hg = np.zeros(GRID_POINTS + 1, dtype=complex)
        sg = np.zeros(GRID_POINTS + 1, dtype=complex)
        for q in range(4):
            if not self.chan_valid[q]:
                continue
            m = np.arange(q, GRID_POINTS, 4)
            age = self.ages.age[q]
            s = self.slope[m] if self.slope_valid[q] else 0.0
            sg[m] = s
            hg[m] = self.chan[m] + age * s
        h = ((3 - OFFSET) * hg[LOWER] + OFFSET * hg[LOWER + 1]) / 3.0
        b = ((3 - OFFSET) * sg[LOWER] + OFFSET * sg[LOWER + 1]) / 3.0 * KAPPA
        return h, 1j * b

    @property
    def warm(self):
        return all(self.slope_valid)


def band_matrix(h, e):
    """M with M[r, r] = H[r], M[c + 1, c] = E[c], M[c - 1, c] = -E[c].
    Rows -1 and 853 (guard carriers, received as zero) are kept as rows 0
    and 854 of the result."""
    n = CARRIERS
    m = np.zeros((n + 2, n), dtype=complex)
    c = np.arange(n)
    m[c + 1, c] = h
    m[c + 2, c] = e
    m[c, c] = -e
    return m


def shifted(v, shift):
    out = np.zeros_like(v)
    if shift > 0:
        out[:-shift] = v[shift:]
    elif shift < 0:
        out[-shift:] = v[:shift]
    else:
        out[:] = v
    return out


def combine(hs, es, ys, soft, sigma2, drop_far_term=False):
    """One cancellation pass: residuals per branch, three-row combining."""
    num = np.zeros(CARRIERS, dtype=complex)
    den = np.zeros(CARRIERS)
    for h, e, y in zip(hs, es, ys):
        s = soft
        far = shifted(e, -2) * shifted(s, -2)
        if drop_far_term:
            far = 0 * far
        e_prev = shifted(y, -1) - far - shifted(h, -1) * shifted(s, -1)
        e_here = y - shifted(e, -1) * shifted(s, -1) + shifted(e, 1) * shifted(s, 1)
        e_next = shifted(y, 1) - shifted(h, 1) * shifted(s, 1) + shifted(e, 2) * shifted(s, 2)
        num += np.conj(-e) * e_prev + np.conj(h) * e_here + np.conj(e) * e_next
        den += np.abs(h) ** 2 + 2 * np.abs(e) ** 2
    return num / (den + sigma2)


def receive(hs, es, ys, sigma2, l4, qam16):
    """x0 (banded linear solve), x1 and x2 (cancellation passes)."""
    a = sigma2 * np.eye(CARRIERS, dtype=complex)
    z = np.zeros(CARRIERS, dtype=complex)
    for h, e, y in zip(hs, es, ys):
        m = band_matrix(h, e)
        yy = np.concatenate([[0], y, [0]])
        a += m.conj().T @ m
        z += m.conj().T @ yy
    x0 = np.linalg.solve(a, z)
    mask = pilot_mask(l4)
    pilots = pilot_values()
    s0 = hard_decision(x0, qam16)
    s0[mask] = pilots[mask]
    x1 = combine(hs, es, ys, s0, sigma2)
    s1 = hard_decision(x1, qam16)
    s1[mask] = pilots[mask]
    x2 = combine(hs, es, ys, s1, sigma2)
    return x0, x1, x2


def one_tap(hs, ys, sigma2):
    """Maximum-ratio combining per carrier with no ICI term."""
    num = sum(np.conj(h) * y for h, y in zip(hs, ys))
    den = sum(np.abs(h) ** 2 for h in hs)
    return num / (den + sigma2)


def evm_db(x, ref, mask):
    err = np.abs(x[mask] - ref[mask]) ** 2
    return 10 * np.log10(np.mean(err) / np.mean(np.abs(ref[mask]) ** 2))
