# --------------------------------------------------------------
# clear_cases.py    Counter clear cases of Release 1.1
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
from .make_cases import write, write_case                          # noqa: E402
from .ofdm import SYMBOL_CYCLES                                    # noqa: E402
from .receiver import DROPS_MAX, Beat, Counters, run               # noqa: E402
from .review_cases import ADMISSION, PROCESSING, stream_ends       # noqa: E402

QPSK = 1
FLOOR = solver.NOISE_FLOOR
SKEW_SMALL = (0, 2, 1, 3)
COMMAND = "python3 model/clear_cases.py"

# ----------------------------------------------------------------
# Traffic case
# ----------------------------------------------------------------

# Bursts of openings that fail in c0, one a cycle, on all four streams
# with two symbol numbers. After a burst every phase restarts, so seven
# symbols run as warm-up before the next is sent: symbols 7 to 9, 17 to
# 20 and 28 and 29 are sent, one for each clear.
BURST_LENGTH = 256
BURST_AFTER = (9, 20)
BURST_OFFSET = 3000
TRAFFIC_SYMBOLS = 30
BURST_TAG = 1000

DROPS = 0
SYMBOLS = 1

# What the testbench writes just before a clear
NOTHING = 0
NOISE_WRITE = 1
CTRL_WRITE = 2

# Offset of the accepted dm_last beat from the clear's cycle, in eq_clk
# cycles. AFTER_READ holds the beat until the counters have been read.
AFTER_READ = 127

# One clear for each sent symbol, at its last beat:
# (register, strobe, write before, offset, data)
TRAFFIC_CLEARS = [
    (SYMBOLS, 0xF, NOTHING,     -1,         0x0000_FFFF),
    (SYMBOLS, 0x1, NOTHING,     0,          0x0000_0000),
    (DROPS,   0x0, NOTHING,     0,          0xFFFF_FFFF),
    (DROPS,   0xE, NOTHING,     0,          0x0000_0001),
    (DROPS,   0xF, NOTHING,     0,          0x0000_0000),
    (SYMBOLS, 0x2, NOTHING,     1,          0xFFFF_FFFF),
    (SYMBOLS, 0x3, NOTHING,     1,          0xA5A5_A5A5),
    (SYMBOLS, 0xF, NOISE_WRITE, AFTER_READ, 0x8000_0000),
    (DROPS,   0x1, CTRL_WRITE,  AFTER_READ, 0x0000_FFFE),
]

# Saturation: drops before the clear, drops after it
SATURATION_DROPS = DROPS_MAX + 5
DROPS_AFTER_CLEAR = 3


def failing_burst(slot, tag):
    streams = [[] for _ in range(4)]
    for k in range(BURST_LENGTH):
        for b in range(4):
            streams[b].append(Beat(slot + k, True, b & 1, 0, 0, tag + k))
    return streams


def case_traffic():
    rng = np.random.default_rng(121)
    carriers = scenarios.transmit(rng, TRAFFIC_SYMBOLS, False)
    received = scenarios.normal(rng, carriers, "low", 20.0)
    streams = scenarios.streams(received, TRAFFIC_SYMBOLS, SKEW_SMALL)
    for n, after in enumerate(BURST_AFTER):
        slot = scenarios.START + after * SYMBOL_CYCLES + BURST_OFFSET
        burst = failing_burst(slot, BURST_TAG * (n + 1))
        for b in range(4):
            streams[b] = sorted(streams[b] + burst[b], key=lambda beat: beat.slot)
    return {"streams": streams, "ctrl": QPSK, "noise": FLOOR}


def timeline(spec, eq, opened):
    """Drops at their c0 and sent symbols at their last output beat, in
    input cycles. The last beat follows the symbol's last input beat by
    the admission and processing figures of the review cases."""
    ends = stream_ends(spec["streams"])
    events = []
    for sym in opened:
        if sym.failed is not None:
            assert sym.failed == "symbol", (sym.tag, sym.failed)
            events.append((sym.start, "drop", sym.tag))
    for record in eq.trace:
        if record["warm"]:
            events.append((ends[record["tag"]] + ADMISSION + PROCESSING, "symbol", record["tag"]))
    return sorted(events)


def traffic_clears(events):
    """Counter values that a read shows after each clear."""
    counters = Counters()
    readings = []
    sent = 0
    for _, kind, _ in events:
        if kind == "drop":
            counters.drop()
            continue
        if sent >= len(TRAFFIC_CLEARS):
            counters.symbol()
            continue
        register, strobe, _, offset, _ = TRAFFIC_CLEARS[sent]
        name = "drops" if register == DROPS else "symbols"
        if offset < 0:
            counters.symbol()
            counters.clear(name, strobe)
            readings.append((counters.drops, counters.symbols))
        elif offset == AFTER_READ:
            counters.clear(name, strobe)
            readings.append((counters.drops, counters.symbols))
            counters.symbol()
        else:
            counters.clear(name, strobe)
            counters.symbol()
            readings.append((counters.drops, counters.symbols))
        sent += 1
    assert sent == len(TRAFFIC_CLEARS), "%d sent symbols for %d clears" % (sent, len(TRAFFIC_CLEARS))
    return counters, readings


def clear_word(index, clear, reading):
    register, strobe, before, offset, data = clear
    drops, symbols = reading
    word = (index << 88) | (register << 84) | (strobe << 80) | (before << 76) \
        | (field(offset, 8) << 64) | (data << 32) | (drops << 16) | symbols
    return hexline(word, 24)


def saturation():
    counters = Counters()
    for _ in range(SATURATION_DROPS):
        counters.drop()
    full = counters.drops
    counters.clear("drops")
    for _ in range(DROPS_AFTER_CLEAR):
        counters.drop()
    return [SATURATION_DROPS, full, DROPS_AFTER_CLEAR, counters.drops]


# ----------------------------------------------------------------
# Crossing and reset steps
# ----------------------------------------------------------------

def crossing_steps():
    """(label, DROPS read) in the order of the testbench's checks."""
    counters = Counters()
    steps = []

    def check(label):
        steps.append((label, counters.drops))

    def drops(count):
        for _ in range(count):
            counters.drop()

    # same cycle: a drop in the clear's cycle is kept, an earlier one cleared
    counters.drop()
    counters.clear("drops")
    counters.drop()
    check("drop in or after the clear's cycle")
    counters.drop()
    counters.clear("drops")
    check("drop before the clear's cycle")

    # latency trials, each from two drops
    drops(2)
    counters.clear("drops")
    check("latency trial")

    # eq_rst_n alone, twice: a refused clear and drops, then drops and
    # an accepted clear
    counters.reset()
    counters.clear("drops", strobe=0)
    drops(3)
    check("refused clear after eq_rst_n")
    counters.reset()
    drops(3)
    counters.clear("drops")
    check("accepted clear after eq_rst_n")
    drops(2)
    check("drops after the clear")

    # presetn alone: counting goes on, a refused clear, then an accepted one
    drops(3)
    check("before presetn")
    drops(2)
    counters.clear("drops", strobe=0)
    check("refused clear after presetn")
    counters.clear("drops")
    check("clear on the 3rd edge after presetn")

    # clears accepted one and two pclk cycles before presetn falls
    for _ in range(2):
        drops(4)
        check("before the clear")
        counters.clear("drops")
        check("clear kept through presetn")
    return steps


# ----------------------------------------------------------------
# Files
# ----------------------------------------------------------------

def banner(name, what):
    return "// %s of case %s, generated by %s" % (what, name, COMMAND)


def make_traffic(out_root):
    name = "clear_traffic"
    spec = case_traffic()
    folder = os.path.join(out_root, name)
    os.makedirs(folder, exist_ok=True)
    eq, opened = run(spec["streams"], spec["ctrl"], spec["noise"])
    counters, readings = traffic_clears(timeline(spec, eq, opened))
    plain_drops = eq.drops
    eq.drops = counters.drops
    eq.symbols = counters.symbols
    write_case(folder, name, spec, eq, banner)
    write(os.path.join(folder, "clears.hex"), banner(name, "Counter clears"),
          [clear_word(i, clear, reading)
           for i, (clear, reading) in enumerate(zip(TRAFFIC_CLEARS, readings))])
    write(os.path.join(folder, "saturation.hex"), banner(name, "DROPS saturation"),
          [hexline(v, 8) for v in saturation()])
    sent = [r["tag"] for r in eq.trace if r["warm"]]
    print("%-14s sent=%s beats=%d drops=%d (%d without clears) symbols=%d status=%x" % (
        name, sent, len(eq.beats), eq.drops, plain_drops, eq.symbols, eq.status_word()))
    for clear, reading in zip(TRAFFIC_CLEARS, readings):
        print("%-14s clear %s strobe %x offset %d: DROPS %d SYMBOLS %d" % (
            "", "DROPS" if clear[0] == DROPS else "SYMBOLS", clear[1], clear[3], *reading))


def make_steps(out_root):
    name = "clear_steps"
    folder = os.path.join(out_root, name)
    os.makedirs(folder, exist_ok=True)
    steps = crossing_steps()
    write(os.path.join(folder, "steps.hex"), banner(name, "DROPS reads"),
          ["%s  // %s" % (hexline(value, 8), label) for label, value in steps])
    print("%-14s %d checks: %s" % (name, len(steps), " ".join(str(v) for _, v in steps)))


def main():
    parser = argparse.ArgumentParser(description="Write the counter clear cases of vesoul_eq.")
    parser.add_argument("--out", default="tests/cases/counter_clear")
    args = parser.parse_args()
    make_traffic(args.out)
    make_steps(args.out)


if __name__ == "__main__":
    main()
