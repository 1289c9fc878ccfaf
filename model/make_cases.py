# --------------------------------------------------------------
# make_cases.py    Test vectors of vesoul_eq from the model
# --------------------------------------------------------------

import argparse
import os
import sys

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    __package__ = "model"

from . import scenarios, solver                                    # noqa: E402
from .fixed import field, hexline                                  # noqa: E402
from .ofdm import CARRIERS, SYMBOL_CYCLES                          # noqa: E402
from .receiver import Beat, run, stream_words                            # noqa: E402

QPSK = 1
QAM16 = 3
FLOOR = solver.NOISE_FLOOR
SKEW = (0, 5, 11, 16)
SKEW_SMALL = (0, 2, 1, 3)
ALIGNED = (0, 0, 0, 0)
BAD_SYMBOL = 8

# Backpressure: dm_ready is held low from 1,000 cycles after symbol 7's first
# beat until 2,000 cycles after symbol 9's. Symbol 7 stalls in pass C2 and
# keeps its buffer, symbol 8 holds the other, so symbol 9 finds none free.
READY_LOW_START = scenarios.START + 7 * SYMBOL_CYCLES + 1000
READY_LOW_END = scenarios.START + 9 * SYMBOL_CYCLES + 2000

# Configuration change: written during symbol 7, used from symbol 8 on
CHANGE_SYMBOL = 7
CHANGE_OFFSET = CARRIERS + 2000
CHANGE_CTRL = QAM16
CHANGE_NOISE = 1024


# ----------------------------------------------------------------
# Cases
# ----------------------------------------------------------------

def case_plain(qam16, doppler, snr_db, skew, seed, symbols=10):
    def build():
        rng = np.random.default_rng(seed)
        carriers = scenarios.transmit(rng, symbols, qam16)
        received = scenarios.normal(rng, carriers, doppler, snr_db)
        return {"streams": scenarios.streams(received, symbols, skew),
                "ctrl": QAM16 if qam16 else QPSK, "noise": FLOOR}
    return build


def case_three_row():
    rng = np.random.default_rng(31)
    symbols = 10
    carriers = scenarios.transmit(rng, symbols, True)
    setting = {"fd_hz": 320.0, "blade_hz": 21.0, "blade_depth": 0.15}
    received = scenarios.simulate(rng, carriers, setting, 32.0)
    return {"streams": scenarios.streams(received, symbols, SKEW_SMALL),
            "ctrl": QAM16, "noise": FLOOR, "check_far_term": True}


def case_stream(kind):
    def build():
        rng = np.random.default_rng({"short": 41, "symbol": 42, "late": 43}[kind])
        symbols = 10
        carriers = scenarios.transmit(rng, symbols, False)
        received = scenarios.normal(rng, carriers, "low", 20.0)
        options = {}
        skew = ALIGNED
        if kind == "short":
            options["short"] = (1, BAD_SYMBOL)
        elif kind == "symbol":
            # fft3 one cycle behind, so that its wrong number is judged after the opening cycle
            skew = (0, 0, 0, 1)
            options["symbol_offset"] = (3, BAD_SYMBOL)
        else:
            options["late"] = (2, BAD_SYMBOL, 17)
        return {"streams": scenarios.streams(received, symbols, skew, **options),
                "ctrl": QPSK, "noise": FLOOR}
    return build


# Three failed openings in two cycles. In symbol 2, fft0 and fft1 start
# new symbols BURST_BEAT beats in, with two different symbol numbers:
# symbol 2 ends short and the new symbol fails at its opening. One cycle
# later fft2 and fft3 do the same, and a third symbol fails at its
# opening. Each burst is BURST_LENGTH beats long, and symbol 3 comes on
# time. Three symbols are dropped.
BURST_SYMBOL = 2
BURST_BEAT = 100
BURST_LENGTH = 4


def burst(beats, slot, numbers, tag):
    return [Beat(slot + k, k == 0, numbers, beats[k].re, beats[k].im, tag)
            for k in range(BURST_LENGTH)]


def case_burst():
    rng = np.random.default_rng(44)
    symbols = 4
    carriers = scenarios.transmit(rng, symbols, False)
    received = scenarios.normal(rng, carriers, "low", 20.0)
    streams = scenarios.streams(received, symbols, ALIGNED)
    base = scenarios.START + BURST_SYMBOL * SYMBOL_CYCLES
    out = []
    for b, beats in enumerate(streams):
        # fft0 and fft1 break in at BURST_BEAT, fft2 and fft3 a cycle later
        cut = base + BURST_BEAT + b // 2
        number = (BURST_SYMBOL + 1 + b) % 4
        kept = [beat for beat in beats if beat.tag != BURST_SYMBOL or beat.slot < cut]
        bad = [beat for beat in beats if beat.tag == BURST_SYMBOL]
        index = next(i for i, beat in enumerate(kept) if beat.slot >= cut)
        kept[index:index] = burst(bad, cut, number, symbols + b // 2)
        out.append(kept)
    return {"streams": out, "ctrl": QPSK, "noise": FLOOR}


def case_rank1():
    # The notch parameters come from a search for a computed pivot below the
    # floor: symbol 8 clamps carrier 426 (pivot 14 before the clamp).
    rng = np.random.default_rng(91)
    symbols = 10
    carriers = scenarios.transmit(rng, symbols, False)
    ramp = 225.6 * np.exp(0.7532j)
    drift = 57.48 * np.exp(-0.0321j)
    received = scenarios.proportional_notch(carriers, ramp, drift, at_symbol=8)
    return {"streams": scenarios.streams(received, symbols, ALIGNED),
            "ctrl": QPSK, "noise": FLOOR}


def case_saturation():
    # Rank-one channel at 1,500 Hz: l1 saturates on two carriers
    rng = np.random.default_rng(82)
    symbols = 10
    carriers = scenarios.transmit(rng, symbols, False)
    received = scenarios.rank_one(rng, carriers, 1500.0)
    return {"streams": scenarios.streams(received, symbols, ALIGNED),
            "ctrl": QPSK, "noise": FLOOR}


def case_dead():
    rng = np.random.default_rng(51)
    symbols = 10
    carriers = scenarios.transmit(rng, symbols, False)
    received = scenarios.dead_branches(rng, carriers, "high", 25.0)
    return {"streams": scenarios.streams(received, symbols, SKEW_SMALL),
            "ctrl": QPSK, "noise": FLOOR}


def case_zero():
    symbols = 10
    received = scenarios.all_zero(symbols)
    return {"streams": scenarios.streams(received, symbols, SKEW_SMALL),
            "ctrl": QPSK, "noise": FLOOR}


def case_workload():
    rng = np.random.default_rng(61)
    symbols = 12
    carriers = scenarios.transmit(rng, symbols, True)
    received = scenarios.normal(rng, carriers, "high", 28.0)
    return {"streams": scenarios.streams(received, symbols, SKEW_SMALL),
            "ctrl": QAM16, "noise": FLOOR}


def case_backpressure():
    rng = np.random.default_rng(71)
    symbols = 11
    carriers = scenarios.transmit(rng, symbols, False)
    received = scenarios.normal(rng, carriers, "low", 20.0)
    ready = [(READY_LOW_START, 1, 1), (READY_LOW_END - READY_LOW_START, 1, 0)]
    return {"streams": scenarios.streams(received, symbols, ALIGNED),
            "ctrl": QPSK, "noise": FLOOR, "no_buffer": {9}, "ready": ready}


def case_config_change():
    rng = np.random.default_rng(81)
    symbols = 10
    carriers = scenarios.transmit(rng, symbols, False)
    received = scenarios.normal(rng, carriers, "high", 25.0)
    return {"streams": scenarios.streams(received, symbols, SKEW_SMALL),
            "ctrl": QPSK, "noise": FLOOR,
            "config_change": (CHANGE_SYMBOL, CHANGE_CTRL, CHANGE_NOISE),
            "change": [CHANGE_SYMBOL, CHANGE_OFFSET, CHANGE_CTRL, CHANGE_NOISE]}


def case_weak():
    # Every branch 28 dB down: the combining denominators sit just above
    # NOISE, so the divides run at the smallest reciprocal exponents.
    rng = np.random.default_rng(57)
    symbols = 9
    carriers = scenarios.transmit(rng, symbols, False)
    received = scenarios.simulate(rng, carriers, "low", 30.0, scale=[1 / 24] * 4)
    return {"streams": scenarios.streams(received, symbols, SKEW_SMALL),
            "ctrl": QPSK, "noise": FLOOR}


CASES = {
    "qpsk_low":      case_plain(False, "low", 20.0, SKEW_SMALL, 11),
    "qpsk_high":     case_plain(False, "high", 20.0, SKEW, 12),
    "qam16_low":     case_plain(True, "low", 28.0, SKEW_SMALL, 13),
    "qam16_high":    case_plain(True, "high", 28.0, SKEW, 14),
    "three_row":     case_three_row,
    "stream_short":  case_stream("short"),
    "stream_symbol": case_stream("symbol"),
    "stream_late":   case_stream("late"),
    "stream_burst":  case_burst,
    "extreme_rank1": case_rank1,
    "extreme_sat":   case_saturation,
    "extreme_dead":  case_dead,
    "extreme_zero":  case_zero,
    "extreme_weak":  case_weak,
    "workload":      case_workload,
    "backpressure":  case_backpressure,
    "config_change": case_config_change,
}


# ----------------------------------------------------------------
# Files
# ----------------------------------------------------------------

def banner(name, what):
    return "// %s of case %s, generated by model/make_cases.py" % (what, name)


def write(path, header, lines):
    with open(path, "w") as out:
        out.write(header + "\n")
        for line in lines:
            out.write(line + "\n")


def expect_word(beat):
    return ((beat["symbol"] & 3) << 43) | (beat["last"] << 42) | (beat["carrier"] << 32) \
        | (field(beat["i"], 12) << 20) | (field(beat["q"], 12) << 8) | beat["rel"]


def differing_beats(first, second):
    return sum(1 for a, b in zip(first, second) if expect_word(a) != expect_word(b))


def write_case(folder, name, spec, eq, header):
    for b, beats in enumerate(spec["streams"]):
        write(os.path.join(folder, "fft%d.hex" % b), header(name, "Stream fft%d" % b),
              [hexline(w, 12) for w in stream_words(beats)])
    write(os.path.join(folder, "expect.hex"), header(name, "Expected output"),
          [hexline(expect_word(beat), 12) for beat in eq.beats])
    params = [len(s) for s in spec["streams"]] + [
        len(eq.beats), spec["ctrl"], spec["noise"], eq.drops, eq.symbols, SYMBOL_CYCLES,
        eq.status_word()]
    write(os.path.join(folder, "params.hex"), header(name, "Parameters"),
          [hexline(v, 8) for v in params])
    if "ready" in spec:
        write(os.path.join(folder, "ready.hex"), header(name, "dm_ready pattern"),
              [hexline((length << 16) | (p << 8) | h, 12) for length, p, h in spec["ready"]])


def make(name, out_root, dump_root):
    spec = CASES[name]()
    folder = os.path.join(out_root, name)
    os.makedirs(folder, exist_ok=True)
    dump = os.path.join(dump_root, name) if dump_root else None
    eq, opened = run(spec["streams"], spec["ctrl"], spec["noise"],
                     no_buffer=spec.get("no_buffer", ()),
                     config_change=spec.get("config_change"), dump=dump)

    write_case(folder, name, spec, eq, banner)
    if "change" in spec:
        write(os.path.join(folder, "change.hex"), banner(name, "Configuration change"),
              [hexline(v, 8) for v in spec["change"]])

    summary = {"name": name, "symbols": max(len({b.tag for b in s}) for s in spec["streams"]),
               "admitted": sum(1 for s in opened if s.failed is None),
               "fates": [(s.tag, s.period, s.failed) for s in opened],
               "output_symbols": [r["tag"] for r in eq.trace if r["warm"]],
               "beats": len(eq.beats), "drops": eq.drops, "status": eq.status_word(),
               "clamped": sum(r["fact"]["clamped"] for r in eq.trace),
               "saturated": sum(r["fact"]["saturated"] for r in eq.trace)}

    if spec.get("check_far_term"):
        def cut(equalizer):
            for br in equalizer.branches:
                br.drop_far_term = True
        mutant, _ = run(spec["streams"], spec["ctrl"], spec["noise"], hook=cut)
        summary["far_term_beats"] = differing_beats(eq.beats, mutant.beats)
        assert summary["far_term_beats"] > 0
    if "config_change" in spec:
        plain, _ = run(spec["streams"], spec["ctrl"], spec["noise"])
        summary["change_beats"] = differing_beats(eq.beats, plain.beats)
    return summary


def main():
    parser = argparse.ArgumentParser(description="Write the vesoul_eq test cases.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--dump", default="build/model",
                        help="folder for the debug dumps, empty for none")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.cases:
        s = make(name, args.out, args.dump)
        extra = ""
        if "far_term_beats" in s:
            extra += " far_term_beats=%d" % s["far_term_beats"]
        if "change_beats" in s:
            extra += " change_beats=%d" % s["change_beats"]
        dropped = [t for t, _, f in s["fates"] if f is not None]
        print("%-14s symbols=%2d admitted=%2d dropped=%s output=%s beats=%d drops=%d "
              "status=%x clamped=%d saturated=%d%s" % (
                  name, s["symbols"], s["admitted"], dropped, s["output_symbols"], s["beats"],
                  s["drops"], s["status"], s["clamped"], s["saturated"], extra), flush=True)


if __name__ == "__main__":
    main()
