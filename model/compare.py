# --------------------------------------------------------------
# compare.py    Fixed-point model against the float reference
# --------------------------------------------------------------

import argparse

import numpy as np

from . import channel, reference, scenarios, solver
from .ofdm import hard_decision, pilot_mask
from .receiver import run

ONE_SOFT = 8192.0


def as_complex(pairs):
    return np.array([complex(re, im) for re, im in pairs]) / ONE_SOFT


def errors(x, ref, mask, qam16):
    return int(np.sum(hard_decision(x[mask], qam16) != ref[mask]))


def evaluate(seed, doppler, qam16, snr_db, symbols, noise):
    rng = np.random.default_rng(seed)
    carriers = scenarios.transmit(rng, symbols, qam16)
    received = scenarios.normal(rng, carriers, doppler, snr_db)
    eq, _ = run(scenarios.streams(received, symbols), 1 | (qam16 << 1), noise)
    sigma2 = max(noise, solver.NOISE_FLOOR) / 1024.0

    branches = [reference.FloatBranch() for _ in range(4)]
    rows = {name: [] for name in ("fix_x0", "fix_x1", "fix_x2", "flt_x0", "flt_x1", "flt_x2",
                                  "flt_one_tap", "gen_x0", "gen_x2", "gen_one_tap")}
    errs = {name: 0 for name in rows}
    count = 0
    for l in range(symbols):
        hs, es, ys = [], [], []
        for b, branch in enumerate(branches):
            y = received["y_float"][b][l]
            branch.update(y, l % 4, l)
            h, e = branch.band(l)
            hs.append(h)
            es.append(e)
            ys.append(y)
        rec = eq.trace[l]
        if not rec["warm"]:
            continue
        mask = ~pilot_mask(l % 4)
        count += int(mask.sum())
        x = carriers[l]
        f0, f1, f2 = reference.receive(hs, es, ys, sigma2, l % 4, qam16)
        h_true = [received["h_mid"][b][l] for b in range(4)]
        e_true = [1j * received["h_slope"][b][l] / (2 * np.pi) for b in range(4)]
        g0, _, g2 = reference.receive(h_true, e_true, ys, sigma2, l % 4, qam16)
        values = {"fix_x0": as_complex(rec["x0"]), "fix_x1": as_complex(rec["x1"]),
                  "fix_x2": as_complex(rec["x2"]), "flt_x0": f0, "flt_x1": f1, "flt_x2": f2,
                  "flt_one_tap": reference.one_tap(hs, ys, sigma2),
                  "gen_x0": g0, "gen_x2": g2, "gen_one_tap": reference.one_tap(h_true, ys, sigma2)}
        for name, value in values.items():
            rows[name].append(np.mean(np.abs(value[mask] - x[mask]) ** 2))
            errs[name] += errors(value, x, mask, qam16)
    evm = {name: 10 * np.log10(np.mean(v)) for name, v in rows.items()}
    return evm, errs, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--symbols", type=int, default=16)
    parser.add_argument("--noise", type=int, default=16)
    parser.add_argument("--fd-high", type=float, help="Doppler of the high setting in Hz")
    args = parser.parse_args()
    if args.fd_high is not None:
        channel.DOPPLER["high"] = dict(channel.DOPPLER["high"], fd_hz=args.fd_high)
    settings = [("low", False, 14.0), ("high", False, 14.0), ("low", True, 24.0),
                ("high", True, 24.0), ("low", True, 34.0), ("high", True, 34.0)]
    names = ("fix_x0", "fix_x1", "fix_x2", "flt_x0", "flt_x1", "flt_x2", "flt_one_tap",
             "gen_x0", "gen_x2", "gen_one_tap")
    print("high Doppler %.0f Hz, low %.0f Hz" % (channel.DOPPLER["high"]["fd_hz"],
                                              channel.DOPPLER["low"]["fd_hz"]))
    print("EVM in dB over the data carriers of the output symbols (symbol errors in brackets)")
    print("%-5s %-6s %5s %7s  " % ("Dop", "const", "SNR", "carriers")
          + " ".join("%13s" % n for n in names))
    for seed, (doppler, qam16, snr) in enumerate(settings, start=100):
        evm, errs, count = evaluate(seed, doppler, qam16, snr, args.symbols, args.noise)
        print("%-5s %-6s %5.0f %7d  " % (doppler, "16-QAM" if qam16 else "QPSK", snr, count)
              + " ".join("%7.1f (%4d)" % (evm[n], errs[n]) for n in names), flush=True)


if __name__ == "__main__":
    main()
