# --------------------------------------------------------------
# branch.py    Bit-exact eq_branch partition arithmetic
# --------------------------------------------------------------

import numpy as np

from .fixed import cmul, cmulc, cneg, cnorm, crnd, csat, field, rnd, sat
from .ofdm import CARRIERS, GRID_POINTS, PRBS

PAD = 2
GRID = np.arange(GRID_POINTS) * 3
GRID_SIGN = np.where(PRBS[GRID] == 1, -1, 1)
CARRIER = np.arange(CARRIERS)
LOWER = CARRIER // 3
OFFSET = CARRIER - 3 * LOWER
UPPER = LOWER + 1
AGE_MAX = 7


class PhaseAges:
    """Symbol periods since each phase was updated, held at AGE_MAX from
    AGE_MAX on. Each admitted symbol adds its step from the one before:
    the 8-bit difference of their period counts, which step by at most
    eight (receiver.admit). The ages are those of the last update."""

    def __init__(self):
        self.age = [0] * 4
        self.prev = 0

    def step(self, period):
        return min((period - self.prev) & 0xFF, AGE_MAX)

    def gap(self, p, period):
        return min(self.age[p] + self.step(period), AGE_MAX)

    def update(self, p, period):
        step = self.step(period)
        self.age = [0 if q == p else min(a + step, AGE_MAX) for q, a in enumerate(self.age)]
        self.prev = period & 0xFF


def padded(values):
    out = np.zeros(CARRIERS + 2 * PAD, dtype=np.int64)
    out[PAD:PAD + CARRIERS] = values
    return out


def at(pair, shift):
    """Carrier k + shift of a padded pair, for k = 0..852."""
    return (pair[0][PAD + shift:PAD + shift + CARRIERS],
            pair[1][PAD + shift:PAD + shift + CARRIERS])


def pack_gram(fields):
    """112-bit gram word from the seven 16-bit fields, most significant first."""
    word = 0
    for value in fields:
        word = (word << 16) | field(value, 16)
    return word


class Branch:
    def __init__(self):
        zero = np.zeros(GRID_POINTS, dtype=np.int64)
        self.chan = (zero.copy(), zero.copy())
        self.slope = (zero.copy(), zero.copy())
        self.chan_valid = [0] * 4
        self.slope_valid = [0] * 4
        self.ages = PhaseAges()
        self.band = None
        self.drop_far_term = False

    @property
    def stat_warm(self):
        return int(all(self.slope_valid))

    # ------------------------------------------------------------
    # Channel and slope update (br_chest)
    # ------------------------------------------------------------

    def update(self, y, l4, period):
        p = l4 & 3
        m = np.arange(p, GRID_POINTS, 4)
        g = GRID[m]
        sign = GRID_SIGN[m]
        pilot = (sign * sat(rnd(3 * y[0][g], 2), 12), sign * sat(rnd(3 * y[1][g], 2), 12))

        if not self.chan_valid[p]:
            new_slope = (np.zeros_like(m), np.zeros_like(m))
            self.slope_valid[p] = 0
        elif self.ages.gap(p, period) == 4:
            new_slope = (sat(pilot[0] - self.chan[0][m], 12), sat(pilot[1] - self.chan[1][m], 12))
            self.slope_valid[p] = 1
        else:
            new_slope = (np.zeros_like(m), np.zeros_like(m))
            self.slope_valid[p] = 0
        for part in range(2):
            self.chan[part][m] = pilot[part]
            self.slope[part][m] = new_slope[part]
        self.chan_valid[p] = 1
        self.ages.update(p, period)

    def grid_values(self, period):
        """Extrapolated channel Hg and slope Sg at every grid point."""
        hg = (np.zeros(GRID_POINTS + 1, dtype=np.int64), np.zeros(GRID_POINTS + 1, dtype=np.int64))
        sg = (np.zeros(GRID_POINTS + 1, dtype=np.int64), np.zeros(GRID_POINTS + 1, dtype=np.int64))
        for q in range(4):
            if not self.chan_valid[q]:
                continue
            m = np.arange(q, GRID_POINTS, 4)
            age = self.ages.age[q]
            for part in range(2):
                s = self.slope[part][m] if self.slope_valid[q] else np.zeros_like(m)
                sg[part][m] = s
                hg[part][m] = self.chan[part][m] + rnd(age * s, 2)
        return hg, sg

    # ------------------------------------------------------------
    # Interpolation and band (br_band)
    # ------------------------------------------------------------

    def make_band(self, y, period):
        hg, sg = self.grid_values(period)
        h16 = []
        b16 = []
        for part in range(2):
            h16.append(rnd(((3 - OFFSET) * hg[part][LOWER] + OFFSET * hg[part][UPPER]) * 2731, 11))
            b16.append(rnd(((3 - OFFSET) * sg[part][LOWER] + OFFSET * sg[part][UPPER]) * 2731, 16))
        self.band = {
            "h": (padded(h16[0]), padded(h16[1])),
            "e": (padded(-b16[1]), padded(b16[0])),
            "y": (padded(4 * y[0]), padded(4 * y[1])),
            "hg": hg,
            "sg": sg,
        }
        return self.band

    # ------------------------------------------------------------
    # Passes
    # ------------------------------------------------------------

    def pass_s(self, y, l4, period):
        """y: (re, im) int arrays of the received carriers (1.0 = 512)."""
        self.update(y, l4, period)
        self.make_band(y, period)
        return self.grams()

    def grams(self):
        h, e, yy = self.band["h"], self.band["e"], self.band["y"]
        h0, e0 = at(h, 0), at(e, 0)
        minus_e0 = cneg(e0)

        g0 = sat(rnd(cnorm(h0) + 2 * cnorm(e0), 12), 16)
        g1 = csat(crnd(_sum(cmulc(minus_e0, at(h, -1)), cmulc(h0, at(e, -1))), 12), 16)
        g2 = csat(crnd(cmulc(minus_e0, at(e, -2)), 12), 16)
        z = csat(crnd(_sum(cmulc(minus_e0, at(yy, -1)), cmulc(h0, at(yy, 0)),
                           cmulc(e0, at(yy, 1))), 12), 16)
        return {"g0": g0, "g1": g1, "g2": g2, "z": z}

    def pass_c(self, soft):
        """soft: (re, im) int arrays s[k] at 1.0 = 2^13, k = 0..852."""
        h, e, yy = self.band["h"], self.band["e"], self.band["y"]
        s = (padded(soft[0]), padded(soft[1]))
        h0, e0 = at(h, 0), at(e, 0)

        far = cmul(at(e, -2), at(s, -2))
        if self.drop_far_term:
            far = (0 * far[0], 0 * far[1])
        e_prev = _sub(_scale(at(yy, -1), 13), far, cmul(at(h, -1), at(s, -1)))
        e_here = _sum(_sub(_scale(at(yy, 0), 13), cmul(at(e, -1), at(s, -1))),
                      cmul(at(e, 1), at(s, 1)))
        e_next = _sum(_sub(_scale(at(yy, 1), 13), cmul(at(h, 1), at(s, 1))),
                      cmul(at(e, 2), at(s, 2)))
        e_prev = csat(crnd(e_prev, 13), 16)
        e_here = csat(crnd(e_here, 13), 16)
        e_next = csat(crnd(e_next, 13), 16)

        num = csat(crnd(_sum(cmulc(cneg(e0), e_prev), cmulc(h0, e_here),
                             cmulc(e0, e_next)), 12), 16)
        den = sat(rnd(cnorm(h0) + 2 * cnorm(e0), 12), 16)
        return {"num": num, "den": den}


def _sum(*terms):
    return (sum(t[0] for t in terms), sum(t[1] for t in terms))


def _sub(first, *terms):
    return (first[0] - sum(t[0] for t in terms), first[1] - sum(t[1] for t in terms))


def _scale(pair, shift):
    return (pair[0] << shift, pair[1] << shift)


def gram_words_s(beat):
    return [pack_gram([beat["g0"][k], beat["g1"][0][k], beat["g1"][1][k],
                       beat["g2"][0][k], beat["g2"][1][k], beat["z"][0][k], beat["z"][1][k]])
            for k in range(CARRIERS)]


def gram_words_c(beat):
    return [pack_gram([beat["den"][k], beat["num"][0][k], beat["num"][1][k], 0, 0, 0, 0])
            for k in range(CARRIERS)]
