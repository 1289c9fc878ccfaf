# --------------------------------------------------------------
# noise_floor.py    Scan of the NOISE floor on extreme channels
# --------------------------------------------------------------

import argparse

import numpy as np

from . import scenarios, solver
from .fixed import rnd
from .ofdm import CARRIERS
from .receiver import run

SYMBOLS = 10


def scan(received, noise_values, qam16=False):
    rows = []
    for noise in noise_values:
        # Lower the register floor for the scan, so that values below it reach the solver
        saved = solver.NOISE_FLOOR
        solver.NOISE_FLOOR = 1
        eq, _ = run(scenarios.streams(received, SYMBOLS), 1 | (qam16 << 1), noise)
        solver.NOISE_FLOOR = saved

        stats = {"l1": 0, "l2": 0, "dmin": 1 << 20, "diffmin": 1 << 20, "clamped": 0,
                 "saturated": 0}
        for rec in eq.trace:
            if not rec["warm"]:
                continue
            f = rec["fact"]
            stats["dmin"] = min(stats["dmin"], min(f["d"]))
            stats["diffmin"] = min(stats["diffmin"], f["diff_min"])
            stats["l1"] = max(stats["l1"], max(max(abs(a), abs(b)) for a, b in f["l1"]))
            stats["l2"] = max(stats["l2"], max(max(abs(a), abs(b)) for a, b in f["l2"]))
            stats["clamped"] += f["clamped"]
            stats["saturated"] += f["saturated"]
        rows.append((noise, stats))
    return rows


def rank_one_blocks(rng, noise, calls=100, focus=False):
    """Two-carrier Gram blocks of exactly proportional branch columns,
    packed three carriers apart so that the pivot recursion sees them one at
    a time. Returns the lowest pivot before the clamp, the clamp count and
    the largest |l1| over all blocks."""
    worst = None
    clamped = 0
    l1_max = 0
    blocks = CARRIERS // 3
    for _ in range(calls):
        a0 = np.full(CARRIERS, noise, dtype=np.int64)
        a1 = (np.zeros(CARRIERS, dtype=np.int64), np.zeros(CARRIERS, dtype=np.int64))
        zero = (np.zeros(CARRIERS, dtype=np.int64), np.zeros(CARRIERS, dtype=np.int64))
        # branch values up to 11,000 (G0 stays below 32,767 without saturation)
        if focus:
            # carrier k-1 near the noise term, carrier k up to 16 times stronger
            centre = 5 + 0.5 * np.log2(noise)
            scale = 2.0 ** rng.uniform(centre - 1.5, centre + 1.5, (blocks, 4))
        else:
            scale = 2.0 ** rng.uniform(3, np.log2(11000.0), (blocks, 4))
        p = scale * np.exp(2j * np.pi * rng.uniform(0, 1, (blocks, 4)))
        top = 11000.0 / np.abs(p).max(axis=1)
        low = 2 if focus else -4
        ratio = np.minimum(2.0 ** rng.uniform(low, 4, blocks), top)
        alpha = ratio * np.exp(2j * np.pi * rng.uniform(0, 1, blocks))
        q = alpha[:, None] * p
        p = np.round(p.real) + 1j * np.round(p.imag)
        q = np.round(q.real) + 1j * np.round(q.imag)
        for j in range(blocks):
            k = 3 * j
            for b in range(4):
                pr, pi = int(p[j, b].real), int(p[j, b].imag)
                qr, qi = int(q[j, b].real), int(q[j, b].imag)
                a0[k] += rnd(pr * pr + pi * pi, 12)
                a0[k + 1] += rnd(qr * qr + qi * qi, 12)
                a1[0][k + 1] += rnd(qr * pr + qi * pi, 12)
                a1[1][k + 1] += rnd(qr * pi - qi * pr, 12)
        fact = solver.factor({"a0": a0, "a1": a1, "a2": zero, "zt": zero}, noise)
        clamped += fact["clamped"]
        worst = fact["diff_min"] if worst is None else min(worst, fact["diff_min"])
        l1_max = max(l1_max, max(max(abs(x), abs(y)) for x, y in fact["l1"]))
    return worst, clamped, l1_max, calls * blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, nargs="*", default=[4])
    parser.add_argument("--fd", type=float, nargs="*", default=[320.0])
    parser.add_argument("--noise", type=int, nargs="*",
                        default=[1, 2, 4, 8, 16, 32, 64, 128, 256])
    parser.add_argument("--cases", nargs="*", default=["rank1", "dead", "zero"])
    parser.add_argument("--blocks", action="store_true")
    parser.add_argument("--focus", action="store_true")
    args = parser.parse_args()
    if args.blocks:
        rng = np.random.default_rng(args.seeds[0])
        print("%6s %8s %8s %8s %8s" % ("noise", "blocks", "diffmin", "clamped", "l1max"))
        for noise in args.noise:
            worst, clamped, l1_max, count = rank_one_blocks(rng, noise, focus=args.focus)
            print("%6d %8d %8d %8d %8d" % (noise, count, worst, clamped, l1_max), flush=True)
        return
    print("%-6s %5s %6s %6s %8s %8s %8s %8s %6s %6s" % (
        "case", "seed", "fd", "noise", "diffmin", "dmin", "clamped", "satur", "l1max", "l2max"))
    for seed in args.seeds:
        for fd in args.fd:
            rng = np.random.default_rng(seed)
            carriers = scenarios.transmit(rng, SYMBOLS, False)
            cases = {}
            if "rank1" in args.cases:
                cases["rank1"] = scenarios.rank_one(rng, carriers, fd)
            if "dead" in args.cases:
                cases["dead"] = scenarios.dead_branches(rng, carriers, "high", 30.0)
            if "zero" in args.cases:
                cases["zero"] = scenarios.all_zero(SYMBOLS)
            for name, received in cases.items():
                for noise, s in scan(received, args.noise):
                    print("%-6s %5d %6.0f %6d %8d %8d %8d %8d %6d %6d" % (
                        name, seed, fd, noise, s["diffmin"], s["dmin"], s["clamped"],
                        s["saturated"], s["l1"], s["l2"]), flush=True)


if __name__ == "__main__":
    main()
