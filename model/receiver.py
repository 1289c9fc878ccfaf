# --------------------------------------------------------------
# receiver.py    Admission, pass sequencing and status of vesoul_eq
# --------------------------------------------------------------

import os

import numpy as np

from .branch import Branch, gram_words_c, gram_words_s
from .fixed import field, hexline
from .ofdm import CARRIERS, SYMBOL_CYCLES
from . import solver

WINDOW = 16
BRANCHES = 4
DROPS_MAX = 0xFFFF

# Missed symbol periods
IDLE_FIRST = SYMBOL_CYCLES * 3 // 2
IDLE_CAP = 8
COUNT_CAP = 8


# ----------------------------------------------------------------
# Streams
# ----------------------------------------------------------------

class Beat:
    __slots__ = ("slot", "first", "symbol", "re", "im", "tag")

    def __init__(self, slot, first, symbol, re, im, tag):
        self.slot = slot
        self.first = first
        self.symbol = symbol
        self.re = re
        self.im = im
        self.tag = tag


def stream_words(beats):
    """fftB.hex lines: [47:32] gap bits 15:0, [31:27] gap bits 20:16,
    [26:25] symbol, [24] first, [23:0] data."""
    words = []
    previous = -1
    for beat in beats:
        gap = beat.slot - previous - 1
        assert 0 <= gap < (1 << 21), gap
        data = (field(beat.re, 12) << 12) | field(beat.im, 12)
        words.append(((gap & 0xFFFF) << 32) | ((gap >> 16) << 27) | ((beat.symbol & 3) << 25)
                     | (int(beat.first) << 24) | data)
        previous = beat.slot
    return words


# ----------------------------------------------------------------
# Admission
# ----------------------------------------------------------------

class OpenSymbol:
    def __init__(self, start, period, tag, symbol):
        self.start = start
        self.period = period
        self.tag = tag
        self.symbol = symbol
        self.started = [False] * BRANCHES
        self.count = [0] * BRANCHES
        self.data = [([], []) for _ in range(BRANCHES)]
        self.failed = None

    def take(self, stream, beat):
        self.started[stream] = True
        self.count[stream] = 1
        self.data[stream][0].append(beat.re)
        self.data[stream][1].append(beat.im)


def admit(streams, no_buffer=()):
    """Replay the four streams cycle by cycle and return every opened symbol
    in order, each with its period count and its fate."""
    events = {}
    for b, beats in enumerate(streams):
        for beat in beats:
            events.setdefault(beat.slot, [None] * BRANCHES)[b] = beat

    opened = []
    current = None
    # The period count is base + since: base is the count of the last
    # admitted symbol, and since counts the symbols opened and the missed
    # periods from its opening on, up to COUNT_CAP.
    base = 0
    since = 0
    idle_next = None
    idle_left = 0

    def advance():
        nonlocal since
        since = min(since + 1, COUNT_CAP)

    def missed_periods(until):
        nonlocal idle_next, idle_left
        while idle_left > 0 and idle_next <= until:
            advance()
            idle_next += SYMBOL_CYCLES
            idle_left -= 1

    def admitted(sym):
        nonlocal base, since
        base = sym.period
        since = min(1 + IDLE_CAP - idle_left, COUNT_CAP)

    def open_symbol(cycle, firsts):
        nonlocal idle_next, idle_left
        lead = firsts[0][1]
        sym = OpenSymbol(cycle, (base + since) & 0xFF, lead.tag, lead.symbol)
        advance()
        idle_next = cycle + IDLE_FIRST
        idle_left = IDLE_CAP
        opened.append(sym)
        for b, beat in firsts:
            sym.take(b, beat)
        if any(beat.symbol != lead.symbol for _, beat in firsts):
            sym.failed = "symbol"
        elif lead.tag in no_buffer:
            sym.failed = "buffer"
        return None if sym.failed else sym

    for cycle in sorted(events):
        # Missed periods before this cycle. One due in this cycle is
        # replaced if a symbol opens here and taken on the next beat if not.
        missed_periods(cycle - 1)

        if current is not None and cycle > current.start + WINDOW + 1 and not all(current.started):
            current.failed = "window"
            current = None

        beats = events[cycle]
        openers = []
        if current is None:
            openers = [(b, beat) for b, beat in enumerate(beats) if beat is not None and beat.first]
        else:
            for b, beat in enumerate(beats):
                if beat is None:
                    continue
                if beat.first and current.started[b]:
                    openers.append((b, beat))
                    if current.count[b] < CARRIERS and current.failed in (None, "overlap"):
                        current.failed = "short"
                    elif current.failed is None:
                        current.failed = "overlap"
                elif beat.first:
                    if cycle - current.start <= WINDOW and beat.symbol == current.symbol:
                        current.take(b, beat)
                    elif current.failed is None:
                        current.failed = "window" if cycle - current.start > WINDOW else "symbol"
                elif current.started[b]:
                    if current.count[b] >= CARRIERS:
                        if current.failed is None:
                            current.failed = "long"
                    else:
                        current.count[b] += 1
                        current.data[b][0].append(beat.re)
                        current.data[b][1].append(beat.im)
            if current.failed is None and cycle - current.start > WINDOW and not all(current.started):
                current.failed = "window"
            if current.failed is None and all(c == CARRIERS for c in current.count):
                admitted(current)
                current = None
            elif current.failed is not None:
                current = None

            # A new symbol opened by a joined stream's first takes every first of this cycle
            if openers:
                openers = [(b, beat) for b, beat in enumerate(beats)
                           if beat is not None and beat.first]

        if current is None and openers:
            current = open_symbol(cycle, openers)

    if current is not None and current.failed is None:
        current.failed = "incomplete"
    return opened


# ----------------------------------------------------------------
# Equalizer
# ----------------------------------------------------------------

def hexlines(values, widths):
    lines = []
    for row in values:
        word = 0
        digits = 0
        for value, width in zip(row, widths):
            word = (word << width) | field(value, width)
            digits += width
        lines.append(hexline(word, (digits + 3) // 4))
    return lines


class Counters:
    """DROPS and SYMBOLS as software reads them.

    A clear acts in one eq_clk cycle and keeps an event of that cycle, so
    a caller applies the clear before that event. A write with strobe
    bit 0 low clears nothing.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.drops = 0
        self.symbols = 0

    def drop(self):
        self.drops = min(self.drops + 1, DROPS_MAX)

    def symbol(self):
        self.symbols = (self.symbols + 1) & 0xFFFF

    def clear(self, counter, strobe=0xF):
        if strobe & 1:
            setattr(self, counter, 0)


class Equalizer:
    def __init__(self, ctrl, noise):
        self.branches = [Branch() for _ in range(BRANCHES)]
        self.configure(ctrl, noise)
        self.status = {"warm": 0, "drop": 0, "sat": 0, "clamp": 0}
        self.drops = 0
        self.symbols = 0
        self.beats = []
        self.trace = []

    def configure(self, ctrl, noise):
        self.ctrl = ctrl
        self.noise = max(noise, solver.NOISE_FLOOR)

    def process(self, sym, dump=None):
        qam16 = (self.ctrl >> 1) & 1
        noise = self.noise
        l4 = sym.symbol & 3
        ys = [(np.array(d[0], dtype=np.int64), np.array(d[1], dtype=np.int64)) for d in sym.data]

        # pass S
        grams_s = [br.pass_s(y, l4, sym.period) for br, y in zip(self.branches, ys)]
        warm = self.branches[0].stat_warm
        sums_s = solver.sum_s(grams_s, noise)
        fact = solver.factor(sums_s, noise)
        self.status["warm"] = warm
        self.status["sat"] |= int(fact["sat"])
        self.status["clamp"] |= int(fact["clamp"])

        # pass C1
        x0 = solver.back_substitute(fact)
        s0 = solver.soft_symbols(x0, l4, qam16)
        s0_pair = (np.array([s[0] for s in s0]), np.array([s[1] for s in s0]))
        grams_c1 = [br.pass_c(s0_pair) for br in self.branches]
        sums_c1 = solver.sum_c(grams_c1, noise)
        x1 = solver.combine_divide(sums_c1)
        s1 = solver.soft_symbols(x1, l4, qam16)

        # pass C2
        s1_pair = (np.array([s[0] for s in s1]), np.array([s[1] for s in s1]))
        grams_c2 = [br.pass_c(s1_pair) for br in self.branches]
        sums_c2 = solver.sum_c(grams_c2, noise)
        x2 = solver.combine_divide(sums_c2)

        beats = solver.output_beats(x2, sums_c2["dc"], l4, qam16)
        if warm:
            self.beats.extend(beats)
            self.symbols = (self.symbols + 1) & 0xFFFF

        record = {"tag": sym.tag, "period": sym.period, "symbol": l4, "warm": warm,
                  "noise": noise, "qam16": qam16, "x0": x0, "x1": x1, "x2": x2,
                  "sums_s": sums_s, "fact": fact, "sums_c1": sums_c1, "sums_c2": sums_c2,
                  "grams_s": grams_s, "grams_c1": grams_c1, "grams_c2": grams_c2,
                  "s0": s0, "s1": s1, "beats": beats}
        self.trace.append(record)
        if dump is not None:
            write_dump(dump, len(self.trace) - 1, record)
        return record

    def drop(self):
        self.status["drop"] = 1
        self.drops = min(self.drops + 1, DROPS_MAX)

    def status_word(self):
        s = self.status
        return s["warm"] | (s["drop"] << 1) | (s["sat"] << 2) | (s["clamp"] << 3)


def run(streams, ctrl, noise, no_buffer=(), config_change=None, dump=None, hook=None):
    """Admit and process every symbol of the four streams.

    config_change: (tag, ctrl, noise); symbols with a larger tag use it.
    hook: called with each Equalizer before a symbol is processed.
    """
    eq = Equalizer(ctrl, noise)
    if hook is not None:
        hook(eq)
    opened = admit(streams, no_buffer)
    for sym in opened:
        if sym.failed is not None:
            eq.drop()
            continue
        if config_change is not None and sym.tag > config_change[0]:
            eq.configure(config_change[1], config_change[2])
        eq.process(sym, dump)
    return eq, opened


# ----------------------------------------------------------------
# Debug dumps
# ----------------------------------------------------------------

def write_dump(folder, index, rec):
    path = os.path.join(folder, "sym%d" % index)
    os.makedirs(path, exist_ok=True)
    n = CARRIERS
    g0 = rec["grams_s"][0]
    descending = list(range(n - 1, -1, -1))
    ascending = list(range(n))

    def save(name, lines):
        with open(os.path.join(path, name), "w") as out:
            out.write("\n".join(lines) + "\n")

    save("gram_S.hex", [hexline(w, 28) for w in gram_words_s(g0)])
    c1 = gram_words_c(rec["grams_c1"][0])
    c2 = gram_words_c(rec["grams_c2"][0])
    save("gram_C1.hex", [hexline(c1[k], 28) for k in descending])
    save("gram_C2.hex", [hexline(c2[k], 28) for k in ascending])
    save("s0.hex", hexlines([rec["s0"][k] for k in descending], (16, 16)))
    save("s1.hex", hexlines([rec["s1"][k] for k in ascending], (16, 16)))

    ss = rec["sums_s"]
    save("sum_S.hex", hexlines([(ss["a0"][k], ss["a1"][0][k], ss["a1"][1][k], ss["a2"][0][k],
                                 ss["a2"][1][k], ss["zt"][0][k], ss["zt"][1][k]) for k in ascending],
                                (20,) * 7))
    for name, sums in (("sum_C1.hex", rec["sums_c1"]), ("sum_C2.hex", rec["sums_c2"])):
        save(name, hexlines([(sums["dc"][k], sums["nsum"][0][k], sums["nsum"][1][k])
                             for k in ascending], (20,) * 3))
    fact = rec["fact"]
    save("d.hex", hexlines([(v,) for v in fact["d"]], (20,)))
    save("r.hex", hexlines([(v,) for v in fact["r"]], (16,)))
    save("l1.hex", hexlines(fact["l1"], (12, 12)))
    save("l2.hex", hexlines(fact["l2"], (12, 12)))
    save("w.hex", hexlines(fact["w"], (16, 16)))
    for name in ("x0", "x1", "x2"):
        save(name + ".hex", hexlines(rec[name], (16, 16)))
