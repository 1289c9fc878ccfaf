# --------------------------------------------------------------
# solver.py    Bit-exact solver, mapper and output of vesoul_eq
# --------------------------------------------------------------

from .fixed import rnd, sat
from .ofdm import CARRIERS, PRBS, pilot_mask

NOISE_FLOOR = 16

QPSK_LEVEL = 5793
QAM16_INNER = 2591
QAM16_OUTER = 7772
QAM16_EDGE = 5181
PILOT_SOFT = 10923


def satu(value, width):
    return min(max(int(value), 0), (1 << width) - 1)


def sh(value, shift):
    return value << shift if shift >= 0 else value >> (-shift)


# ----------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------

SEED = [((1 << 24) + (129 + 2 * i)) // (2 * (129 + 2 * i)) for i in range(64)]


def recip(d):
    """(e, Y) with 1/d ~= Y / 2^(16 + e), for 1 <= d < 2^18."""
    d = int(d)
    assert 1 <= d < (1 << 18), d
    e = d.bit_length() - 1
    m = sh(d, 15 - e)
    y0 = SEED[(m >> 9) & 0x3F]
    t = m * y0
    f = ((1 << 31) - 1 - t) >> 9
    y = y0 + rnd(y0 * f, 22)
    return e, y


def pack_r(e, y):
    return ((e & 0x1F) << 11) | ((y >> 4) & 0x7FF)


def unpack_r(r):
    return (r >> 11) & 0x1F, 2048 + (r & 0x7FF)


# ----------------------------------------------------------------
# Pass S: sums, pivot recursion, forward substitution
# ----------------------------------------------------------------

def sum_s(grams, noise):
    a0 = sum(g["g0"] for g in grams) + noise
    a1 = (sum(g["g1"][0] for g in grams), sum(g["g1"][1] for g in grams))
    a2 = (sum(g["g2"][0] for g in grams), sum(g["g2"][1] for g in grams))
    zt = (sum(g["z"][0] for g in grams), sum(g["z"][1] for g in grams))
    return {"a0": a0, "a1": a1, "a2": a2, "zt": zt}


def factor(sums, noise):
    a0 = [int(v) for v in sums["a0"]]
    a1 = [(int(r), int(i)) for r, i in zip(*sums["a1"])]
    a2 = [(int(r), int(i)) for r, i in zip(*sums["a2"])]
    zt = [(int(r), int(i)) for r, i in zip(*sums["zt"])]

    exps = [0] * CARRIERS
    mants = [0] * CARRIERS
    l1 = [(0, 0)] * CARRIERS
    l2 = [(0, 0)] * CARRIERS
    d = [0] * CARRIERS
    w = [(0, 0)] * CARRIERS
    clamped = 0
    saturated = 0
    diff_min = None

    def hist(values, k, default):
        return values[k] if k >= 0 else default

    for k in range(CARRIERS):
        e1, y1 = hist(exps, k - 1, 0), hist(mants, k - 1, 0)
        e2, y2 = hist(exps, k - 2, 0), hist(mants, k - 2, 0)
        l1p = hist(l1, k - 1, (0, 0))
        ar, ai = a1[k]
        br, bi = a2[k]

        # u1 = A1 - A2 conj(l1[k-1])
        pr = br * l1p[0] + bi * l1p[1]
        pi = bi * l1p[0] - br * l1p[1]
        u1 = (sat(rnd((ar << 8) - pr, 8), 19), sat(rnd((ai << 8) - pi, 8), 19))

        # l1 and T1
        v_raw = (sh(u1[0], 11 - e1), sh(u1[1], 11 - e1))
        v = (sat(v_raw[0], 16), sat(v_raw[1], 16))
        l1_raw = (rnd(v[0] * y1, 19), rnd(v[1] * y1, 19))
        l1k = (sat(l1_raw[0], 12), sat(l1_raw[1], 12))
        p1 = satu(rnd(u1[0] * u1[0] + u1[1] * u1[1], e1 + 2), 16)
        t1 = rnd(p1 * y1, 14)

        # l2 and T2
        a_raw = (sh(br, 11 - e2), sh(bi, 11 - e2))
        a = (sat(a_raw[0], 16), sat(a_raw[1], 16))
        l2_raw = (rnd(a[0] * y2, 19), rnd(a[1] * y2, 19))
        l2k = (sat(l2_raw[0], 12), sat(l2_raw[1], 12))
        p2 = satu(rnd(br * br + bi * bi, e2 + 2), 16)
        t2 = rnd(p2 * y2, 14)

        if k >= 1 and (v != v_raw or l1k != l1_raw):
            saturated += 1
        if k >= 2 and (a != a_raw or l2k != l2_raw):
            saturated += 1

        # pivot with clamp
        diff = a0[k] - t2 - t1
        diff_min = diff if diff_min is None else min(diff_min, diff)
        if diff < noise:
            clamped += 1
            diff = noise
        d[k] = diff
        exps[k], mants[k] = recip(diff)
        l1[k] = l1k
        l2[k] = l2k

        # forward substitution
        w1 = hist(w, k - 1, (0, 0))
        w2 = hist(w, k - 2, (0, 0))
        fr = (zt[k][0] << 7) - (l2k[0] * w2[0] - l2k[1] * w2[1]) - (l1k[0] * w1[0] - l1k[1] * w1[1])
        fi = (zt[k][1] << 7) - (l2k[0] * w2[1] + l2k[1] * w2[0]) - (l1k[0] * w1[1] + l1k[1] * w1[0])
        w[k] = (sat(rnd(fr, 8), 16), sat(rnd(fi, 8), 16))

    r = [pack_r(e, y) for e, y in zip(exps, mants)]
    return {"d": d, "r": r, "l1": l1, "l2": l2, "w": w, "clamp": clamped > 0,
            "sat": saturated > 0, "clamped": clamped, "saturated": saturated,
            "diff_min": diff_min}


# ----------------------------------------------------------------
# Pass C1: back substitution
# ----------------------------------------------------------------

def back_substitute(fact):
    l1, l2, w, r = fact["l1"], fact["l2"], fact["w"], fact["r"]
    x0 = [(0, 0)] * (CARRIERS + 2)
    for k in range(CARRIERS - 1, -1, -1):
        e, yr = unpack_r(r[k])
        q = (sat(rnd(w[k][0] * yr << 8, e + 6), 18), sat(rnd(w[k][1] * yr << 8, e + 6), 18))
        c1 = l1[k + 1] if k + 1 < CARRIERS else (0, 0)
        c2 = l2[k + 2] if k + 2 < CARRIERS else (0, 0)
        x1p, x2p = x0[k + 1], x0[k + 2]
        # conj(l) * x
        t2r = c2[0] * x2p[0] + c2[1] * x2p[1]
        t2i = c2[0] * x2p[1] - c2[1] * x2p[0]
        t1r = c1[0] * x1p[0] + c1[1] * x1p[1]
        t1i = c1[0] * x1p[1] - c1[1] * x1p[0]
        x0[k] = (sat(rnd((q[0] << 8) - t2r - t1r, 8), 16), sat(rnd((q[1] << 8) - t2i - t1i, 8), 16))
    return x0[:CARRIERS]


# ----------------------------------------------------------------
# Mapper, combining divide, output
# ----------------------------------------------------------------

def map_component(c, qam16):
    if not qam16:
        return QPSK_LEVEL if c >= 0 else -QPSK_LEVEL
    if c >= QAM16_EDGE + 1:
        return QAM16_OUTER
    if c >= 0:
        return QAM16_INNER
    if c >= -QAM16_EDGE:
        return -QAM16_INNER
    return -QAM16_OUTER


def soft_symbols(x, l4, qam16):
    pilots = pilot_mask(l4)
    out = []
    for k, (re, im) in enumerate(x):
        if pilots[k]:
            out.append((-PILOT_SOFT if PRBS[k] else PILOT_SOFT, 0))
        else:
            out.append((map_component(re, qam16), map_component(im, qam16)))
    return out


def sum_c(grams, noise):
    nsum = (sum(g["num"][0] for g in grams), sum(g["num"][1] for g in grams))
    dc = sum(g["den"] for g in grams) + noise
    return {"nsum": nsum, "dc": dc}


def combine_divide(sums):
    x = []
    for k in range(CARRIERS):
        e, y = recip(int(sums["dc"][k]))
        x.append((sat(rnd(int(sums["nsum"][0][k]) * y, e + 3), 16),
                  sat(rnd(int(sums["nsum"][1][k]) * y, e + 3), 16)))
    return x


def distance(c, qam16):
    if not qam16:
        return abs(c)
    return min(abs(c), abs(abs(c) - QAM16_EDGE))


def output_beats(x2, dc, l4, qam16):
    beats = []
    for k, (re, im) in enumerate(x2):
        dist = min(distance(re, qam16), distance(im, qam16))
        rel = min((dist * int(dc[k])) >> 16, 255)
        beats.append({"symbol": l4 & 3, "last": int(k == CARRIERS - 1), "carrier": k,
                      "i": sat(rnd(re, 4), 12), "q": sat(rnd(im, 4), 12), "rel": rel})
    return beats
