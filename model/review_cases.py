# --------------------------------------------------------------
# review_cases.py    Directed cases for the design review fixes
# --------------------------------------------------------------

import argparse
import os
import sys

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    __package__ = "model"

from . import scenarios, solver                                    # noqa: E402
from .branch import PhaseAges                                     # noqa: E402
from .make_cases import write_case                                 # noqa: E402
from .ofdm import CARRIERS, SYMBOL_CYCLES                         # noqa: E402
from .receiver import Beat, admit, run                            # noqa: E402

QPSK = 1
QAM16 = 3
FLOOR = solver.NOISE_FLOOR
ALIGNED = (0, 0, 0, 0)
SKEW_SMALL = (0, 2, 1, 3)
SKEW_RELEASE = (0, 3, 10, 16)

# Window release: dm_ready falls 1,000 cycles after symbol 7's first beat
# and rises again RELEASE_DELAY cycles before the aimed release, which lies
# RELEASE_AIM cycles after symbol 9's first beat on fft0. The delay is the
# RTL's, not the model's: the rest of symbol 7's pass C2 runs at 5 cycles a
# carrier from the rise, so the release moves in steps of 5 cycles. With
# the streams 0, 3, 10 and 16 cycles apart, the firsts of fft0 and fft1
# find no buffer, and fft2's first opens a symbol in the released buffer
# that fails at the end of its window.
RELEASE_SYMBOL = 7
BLOCKED_SYMBOL = 9
BLOCKED_OPENINGS = 2
RELEASE_AIM = 7
RELEASE_DELAY = 4227
READY_LOW_START = scenarios.START + RELEASE_SYMBOL * SYMBOL_CYCLES + 1000
READY_HIGH_AGAIN = scenarios.START + BLOCKED_SYMBOL * SYMBOL_CYCLES + RELEASE_AIM - RELEASE_DELAY

# dm_ready limits. A stretch starts STRETCH_INTO_C2 cycles after the first
# output beat of its symbol, and a rate changes SEGMENT_AFTER_END cycles
# after the end of a pass C2, about halfway to the next one. The second
# stretch is STRETCH_OVER cycles longer than the longest that the schedule
# allows.
MIN_RATE = 6
STATED_STRETCH = 14000
STRETCH_INTO_C2 = 400
SEGMENT_AFTER_END = 4000
STRETCH_OVER = 100
READY_SYMBOLS = 18

# Stream outages. The period count advances for at most eight missed
# periods, so the first seven symbols after an outage are processed but
# not sent. In the wrap case a single symbol of phase 1 splits the outage
# so that each wait fits the stream format (21 bits). Phases 0, 2 and 3
# then return 260 periods after their last pilot, which an uncapped 8-bit
# count would take for a gap of four.
OUTAGE_SNR = 45.0
OUTAGE_KEPT = list(range(12)) + list(range(36, 48))
OUTAGE_SENT = list(range(7, 12)) + list(range(43, 48))
WRAP_KEPT = list(range(12)) + [141] + list(range(268, 280))
WRAP_SENT = list(range(7, 12)) + list(range(275, 280))

# Runs of drops. Lone firsts on fft0, LONE_SPACING cycles apart, each
# open a symbol that fails, from LONE_AFTER cycles after the first beat
# of the symbol before them. The kept symbols follow each other one a
# period, so the timer never counts a missed period and only the drops
# advance the period count. The count then stops eight ahead of the last
# admitted symbol: in the drop case symbol 265 carries 16, and in the
# phase case the phase 1 symbols of the rounds step by exactly 8. Phases
# 0, 2 and 3 there return 260 periods after their last pilot.
LONE_AFTER = 2000
LONE_SPACING = 3
LONE_TAG = 1000
DROP_RUN = 256
DROP_KEPT = list(range(9)) + list(range(265, 274))
DROP_SENT = [7, 8, 272, 273]
DROP_PERIODS = list(range(9)) + list(range(16, 25))
ROUNDS = 32
ROUND_DROPS = 7
ROUND_KEPT = [9 + 8 * r for r in range(ROUNDS)]
PHASE_KEPT = list(range(9)) + ROUND_KEPT + list(range(265, 276))
PHASE_SENT = [7, 8, 9, 272, 273, 274, 275]
PHASE_PERIODS = [tag & 0xFF for tag in PHASE_KEPT]


# ----------------------------------------------------------------
# Buffer timing
# ----------------------------------------------------------------

# Figures of the specification at M = 2. PROCESSING runs from the start of
# pass S to the last output beat with dm_ready high. ADMISSION counts from
# a stream's last beat on the pins: the input register and the 11 cycles
# of input registers and admission of the longest-stretch derivation.
PROCESSING = 13825
C_CYCLES = 5
FIFO_DEPTH = 16
ROUND_TRIP = 30
ADMISSION = 12
BUFFERS = 2


class Ready:
    """dm_ready as the testbench plays it: (length, period, high) segments
    from the first cycle of the streams, then high."""

    def __init__(self, segments):
        self.ends = []
        self.segments = segments
        end = 0
        for length, _, _ in segments:
            end += length
            self.ends.append(end)

    def __call__(self, cycle):
        start = 0
        for (length, period, high), end in zip(self.segments, self.ends):
            if cycle < end:
                return (cycle - start) % max(period, 1) < high
            start = end
        return True


class Openings:
    """Openings that find no free buffer, by tag and by the order of the
    openings of that tag."""

    def __init__(self, blocked):
        self.blocked = blocked
        self.seen = {}

    def __contains__(self, tag):
        index = self.seen.get(tag, 0)
        self.seen[tag] = index + 1
        return (tag, index) in self.blocked


def phase_warm(flags, ages, symbol, period):
    """Update of section 8.2 for one admitted symbol, then stat_warm."""
    p = symbol & 3
    slope = flags[p][0] and ages.gap(p, period) == 4
    flags[p] = (True, slope)
    ages.update(p, period)
    return all(f[1] for f in flags)


def pass_c2(start, ready):
    """Cycle by cycle pass C2 of a sent symbol from the start of pass S.

    A soft beat is issued every C_CYCLES while 16 minus the FIFO entries
    minus the results in flight is above zero, and its result enters the
    FIFO ROUND_TRIP cycles later. The issue start is set so that with
    dm_ready high the last beat leaves PROCESSING cycles after the start.
    Returns the cycle of the last result's entry, which ends the pass, and
    the cycles of the first and last beat taken.
    """
    issue = start + PROCESSING - (CARRIERS - 1) * C_CYCLES - ROUND_TRIP - 1
    issued = 0
    in_flight = []
    entries = []
    first = last = end = None
    taken = 0
    cycle = issue
    while taken < CARRIERS:
        while in_flight and in_flight[0] <= cycle:
            in_flight.pop(0)
            entries.append(cycle)
        if entries and entries[0] < cycle and ready(cycle):
            entries.pop(0)
            taken += 1
            if first is None:
                first = cycle
            last = cycle
        if issued < CARRIERS and cycle >= issue and \
                FIFO_DEPTH - len(entries) - len(in_flight) > 0:
            in_flight.append(cycle + ROUND_TRIP)
            issued += 1
            issue = cycle + C_CYCLES
        if issued == CARRIERS and not in_flight and end is None:
            end = cycle
        cycle += 1
    return end, first, last


def stream_ends(streams):
    """Last beat on the pins of each symbol tag, over all four streams."""
    ends = {}
    for beats in streams:
        for beat in beats:
            ends[beat.tag] = max(ends.get(beat.tag, -1), beat.slot)
    return ends


def schedule(streams, ready_segments):
    """Buffer test of section 7.1 for every opening, with the release of
    each buffer from the processing time and the stall of pass C2.

    Returns the blocked openings and one row per opening with its margin,
    the cycles by which its buffer test passed (positive) or failed.
    """
    ready = Ready(ready_segments)
    ends = stream_ends(streams)
    blocked = set()
    while True:
        opened = admit(streams, Openings(blocked))
        flags = [(False, False)] * 4
        ages = PhaseAges()
        held = []
        rows = []
        seen = {}
        free_at = 0
        found = None
        for sym in opened:
            index = seen.get(sym.tag, 0)
            seen[sym.tag] = index + 1
            releases = sorted(held, reverse=True)[:BUFFERS]
            margin = sym.start - 1 - releases[-1] if len(releases) == BUFFERS else None
            if (sym.tag, index) in blocked:
                rows.append({"tag": sym.tag, "index": index, "margin": margin, "fate": "no buffer"})
                continue
            if margin is not None and margin < 0:
                found = (sym.tag, index)
                break
            if sym.failed is not None:
                rows.append({"tag": sym.tag, "index": index, "margin": margin, "fate": sym.failed})
                continue
            admitted = ends[sym.tag] + ADMISSION
            start = max(admitted, free_at)
            warm = phase_warm(flags, ages, sym.symbol, sym.period)
            if warm:
                end, first, last = pass_c2(start, ready)
            else:
                end = start + PROCESSING
                first = last = None
            held.append(end)
            free_at = end + 1
            rows.append({"tag": sym.tag, "index": index, "margin": margin, "fate": "admitted",
                         "start": start, "end": end, "warm": warm, "first": first, "last": last})
        if found is None:
            return blocked, rows
        blocked.add(found)


# ----------------------------------------------------------------
# Cases
# ----------------------------------------------------------------

class BlockedOpenings:
    """The first openings of one symbol find no free buffer."""

    def __init__(self, tag, count):
        self.tag = tag
        self.left = count

    def __contains__(self, tag):
        if tag != self.tag or self.left == 0:
            return False
        self.left -= 1
        return True


def plain_streams(seed, symbols, skew, **options):
    rng = np.random.default_rng(seed)
    carriers = scenarios.transmit(rng, symbols, False)
    received = scenarios.normal(rng, carriers, "low", 20.0)
    return scenarios.streams(received, symbols, skew, **options)


def case_slope_gap():
    # fft1 one beat short in symbol 8. Phase 0 next has a pilot in symbol
    # 12, eight periods after symbol 4's, restarts and is warm again at 16.
    # dm_ready is high one cycle in six over the whole case, the minimum
    # demapper rate, which must cost no further symbol.
    symbols = 17
    ready = [((symbols + 3) * SYMBOL_CYCLES, MIN_RATE, 1)]
    return {"streams": plain_streams(111, symbols, ALIGNED, short=(1, 8)),
            "ctrl": QPSK, "noise": FLOOR, "ready": ready}


def case_warmup_drop():
    # fft1 one beat short in symbol 1. Phase 1 has its first pilot in
    # symbol 5 and its first slope in symbol 9, one symbol after the 8th
    # admitted symbol.
    return {"streams": plain_streams(112, 11, SKEW_SMALL, short=(1, 1)),
            "ctrl": QPSK, "noise": FLOOR}


def case_window_release():
    ready = [(READY_LOW_START, 1, 1), (READY_HIGH_AGAIN - READY_LOW_START, 1, 0)]
    return {"streams": plain_streams(113, 18, SKEW_RELEASE),
            "ctrl": QPSK, "noise": FLOOR, "ready": ready,
            "no_buffer": BlockedOpenings(BLOCKED_SYMBOL, BLOCKED_OPENINGS)}


def outage_streams(seed, kept):
    symbols = kept[-1] + 1
    rng = np.random.default_rng(seed)
    carriers = scenarios.transmit(rng, symbols, True)
    received = scenarios.turning_paths(rng, carriers, OUTAGE_SNR)
    streams = scenarios.streams(received, symbols, ALIGNED)
    return [[beat for beat in beats if beat.tag in kept] for beats in streams]


def case_outage():
    # Symbols 12 to 35 never arrive. Every phase restarts on its return,
    # and symbol 43 is the first sent after the outage.
    return {"streams": outage_streams(115, OUTAGE_KEPT),
            "ctrl": QAM16, "noise": FLOOR, "sent": OUTAGE_SENT}


def case_outage_wrap():
    return {"streams": outage_streams(116, WRAP_KEPT),
            "ctrl": QAM16, "noise": FLOOR, "sent": WRAP_SENT}


def drop_run_streams(seed, kept, runs):
    """outage_streams() with the kept symbols moved to one a period in
    order, and a run of lone firsts on fft0 after each (symbol, count) of
    `runs`."""
    streams = outage_streams(seed, kept)
    position = {tag: n for n, tag in enumerate(kept)}
    for beats in streams:
        for beat in beats:
            beat.slot -= (beat.tag - position[beat.tag]) * SYMBOL_CYCLES

    tag = LONE_TAG
    for after, count in runs:
        slot = scenarios.START + position[after] * SYMBOL_CYCLES + LONE_AFTER
        streams[0] += [Beat(slot + k * LONE_SPACING, True, 0, 0, 0, tag + k) for k in range(count)]
        tag += count
    streams[0].sort(key=lambda beat: beat.slot)
    return streams


def case_drop_wrap():
    # 256 drops between symbols 8 and 265. Symbols 265 to 273 come one
    # period after symbol 8 but carry the channel of their own periods,
    # which has turned for 256 periods more.
    return {"streams": drop_run_streams(117, DROP_KEPT, [(8, DROP_RUN)]),
            "ctrl": QAM16, "noise": FLOOR, "sent": DROP_SENT, "periods": DROP_PERIODS}


def case_phase_wrap():
    # Seven drops after each phase 1 symbol of the rounds
    runs = [(tag, ROUND_DROPS) for tag in ROUND_KEPT]
    return {"streams": drop_run_streams(118, PHASE_KEPT, runs),
            "ctrl": QAM16, "noise": FLOOR, "sent": PHASE_SENT, "periods": PHASE_PERIODS}


def scheduled(streams, ready):
    blocked, rows = schedule(streams, ready)
    return blocked, {(r["tag"], r["index"]): r for r in rows}


def longest_stretch(streams, ready, start, victim):
    """Longest dm_ready low stretch from `start` that leaves a buffer for
    the symbol `victim`, found by bisection on the schedule."""
    low, high = 0, 2 * SYMBOL_CYCLES
    while high - low > 1:
        middle = (low + high) // 2
        blocked, _ = scheduled(streams, ready + [(start - sum(s[0] for s in ready), 1, 1),
                                                 (middle, 1, 0)])
        if any(tag == victim for tag, _ in blocked):
            high = middle
        else:
            low = middle
    return low


def case_ready_limits():
    # Stated longest stretch in symbol 7's pass C2, then symbol 8 at the
    # minimum rate and symbols 9 on at one beat in 7 cycles. At 1 in 7 the
    # lag grows by about 580 cycles a symbol, so the stretch's lag makes
    # the drop come within a few symbols instead of some twenty-five. The
    # rate segments change halfway between two passes C2.
    streams = plain_streams(114, READY_SYMBOLS, ALIGNED)
    _, rows = scheduled(streams, [])
    stretch = rows[(7, 0)]["first"] + STRETCH_INTO_C2
    ready = [(stretch, 1, 1), (STATED_STRETCH, 1, 0)]

    _, rows = scheduled(streams, ready)
    change = rows[(7, 0)]["end"] + SEGMENT_AFTER_END
    ready.append((change - stretch - STATED_STRETCH, 1, 1))
    _, rows = scheduled(streams, ready + [(SYMBOL_CYCLES, MIN_RATE, 1)])
    slow = rows[(8, 0)]["end"] + SEGMENT_AFTER_END
    ready.append((slow - change, MIN_RATE, 1))

    # Full rate again from the pass C2 after the drop, then a stretch just
    # over the longest one that the schedule allows
    blocked, rows = scheduled(streams, ready + [(20 * SYMBOL_CYCLES, MIN_RATE + 1, 1)])
    dropped = min(tag for tag, _ in blocked)
    fast = rows[(dropped - 1, 0)]["end"] + SEGMENT_AFTER_END
    ready.append((fast - slow, MIN_RATE + 1, 1))
    _, rows = scheduled(streams, ready)
    second = rows[(dropped + 1, 0)]["first"] + STRETCH_INTO_C2
    longest = longest_stretch(streams, ready, second, dropped + 3)
    ready += [(second - fast, 1, 1), (longest + STRETCH_OVER, 1, 0)]
    return {"streams": streams, "ctrl": QPSK, "noise": FLOOR, "ready": ready,
            "longest": longest}


CASES = {
    "review_slope_gap":      case_slope_gap,
    "review_warmup_drop":    case_warmup_drop,
    "review_window_release": case_window_release,
    "review_ready_limits":   case_ready_limits,
    "review_outage":         case_outage,
    "review_outage_wrap":    case_outage_wrap,
    "review_drop_wrap":      case_drop_wrap,
    "review_phase_wrap":     case_phase_wrap,
}


# ----------------------------------------------------------------
# Files
# ----------------------------------------------------------------

def banner(name, what):
    return "// %s of case %s, generated by model/review_cases.py" % (what, name)


def make(name, out_root):
    spec = CASES[name]()
    folder = os.path.join(out_root, name)
    os.makedirs(folder, exist_ok=True)
    # Openings without a buffer follow from the schedule, except in the
    # window-release case, whose release was aimed on the RTL.
    rows = {}
    if "no_buffer" in spec:
        no_buffer = spec["no_buffer"]
    else:
        blocked, rows = scheduled(spec["streams"], spec.get("ready", []))
        no_buffer = Openings(blocked)
    eq, opened = run(spec["streams"], spec["ctrl"], spec["noise"], no_buffer=no_buffer)
    for row in rows.values():
        if row["fate"] == "admitted" and row["warm"] != any(
                r["tag"] == row["tag"] and r["warm"] for r in eq.trace):
            raise AssertionError("%s: schedule and model disagree on symbol %d being sent"
                                 % (name, row["tag"]))

    write_case(folder, name, spec, eq, banner)

    lone = [s for s in opened if s.tag >= LONE_TAG]
    dropped = [s.tag for s in opened if s.failed is not None and s.tag < LONE_TAG]
    periods = [(s.tag, s.period) for s in opened if s.failed is None]
    sent = [r["tag"] for r in eq.trace if r["warm"]]
    print("%-22s dropped=%s sent=%s beats=%d drops=%d symbols=%d status=%x periods=%s" % (
        name, dropped, sent, len(eq.beats), eq.drops, eq.symbols, eq.status_word(), periods),
        flush=True)
    if "ready" in spec:
        print("%-22s ready=%s" % ("", spec["ready"]))
    if "sent" in spec and sent != spec["sent"]:
        raise AssertionError("%s: symbols %s sent, expected %s" % (name, sent, spec["sent"]))
    if "periods" in spec and [p for _, p in periods] != spec["periods"]:
        raise AssertionError("%s: period counts %s, expected %s" % (name, periods, spec["periods"]))
    if "longest" in spec:
        print("%-22s longest stretch without a drop %d cycles" % ("", spec["longest"]))
    # Lone firsts in one line
    if lone:
        fates = {}
        for sym in lone:
            fates[sym.failed] = fates.get(sym.failed, 0) + 1
        margins = [r["margin"] for r in rows.values() if r["tag"] >= LONE_TAG]
        print("%-22s lone firsts %d, %s, buffer test margins %+d to %+d" % (
            "", len(lone), " ".join("%s:%d" % f for f in sorted(fates.items(), key=str)),
            min(margins), max(margins)))
    tested = [r for r in rows.values()
              if r["margin"] is not None and RELEASE_SYMBOL <= r["tag"] < LONE_TAG]
    if tested:
        print("%-22s buffer test margins from symbol 7: %s" % ("", " ".join(
            "%d:%+d" % (r["tag"], r["margin"]) for r in sorted(tested, key=lambda r: r["tag"]))))


def main():
    parser = argparse.ArgumentParser(description="Write the review cases of vesoul_eq.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.cases:
        make(name, args.out)


if __name__ == "__main__":
    main()
