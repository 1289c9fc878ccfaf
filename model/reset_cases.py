# --------------------------------------------------------------
# reset_cases.py    Reset crossing cases of Release 1.2
# --------------------------------------------------------------

import argparse
import math
import os
import sys
from dataclasses import dataclass, field as listfield

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    __package__ = "model"

from .fixed import hexline                                         # noqa: E402
from .make_cases import write                                      # noqa: E402
from .receiver import DROPS_MAX                                    # noqa: E402
from .solver import NOISE_FLOOR                                    # noqa: E402

COMMAND = "python3 model/reset_cases.py"
TRAFFIC_CASE = "stream_late"

# ----------------------------------------------------------------
# Clocks and resets of the testbench
# ----------------------------------------------------------------

PCLK = 20.0
EQ = 8.474
EQ_RESET = 8 * EQ
APB_RESET = 4 * PCLK

# The RTL runs without delays, so a pclk synchronizer has no setup and
# hold window and a pin that falls 0.1 ns before an edge is sampled low
# on that edge.
WINDOW = 0.0

# What the pclk side cannot see of eq_clk: the phase of its edges, one
# more cycle at a metastable synchronizer stage, and the cycles from c0
# of a failing symbol to the count in DROPS beyond the first.
PHASES = [step * 0.1 for step in range(int(EQ * 10))]
SYNC_EXTRA = (0, 1)
DROP_EXTRA = (0, 1, 2)

EQ_RST = 0
PRESETN = 1
RESET_NAMES = {EQ_RST: "eq_rst_n", PRESETN: "presetn"}

# ----------------------------------------------------------------
# Registers
# ----------------------------------------------------------------

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_NOISE = 0x008
ADDR_STATUS = 0x00C
ADDR_DROPS = 0x010
ADDR_SYMBOLS = 0x014
ID_VALUE = 0x5645_0001
NAMES = {ADDR_ID: "ID", ADDR_CTRL: "CTRL", ADDR_NOISE: "NOISE", ADDR_STATUS: "STATUS",
         ADDR_DROPS: "DROPS", ADDR_SYMBOLS: "SYMBOLS"}
COPIED = (ADDR_STATUS, ADDR_DROPS, ADDR_SYMBOLS)

STATUS_WARM = 0x01
STATUS_DROP = 0x02
STATUS_BUSY = 0x10
STATUS_CFG_OK = 0x20

# Bits of the pending clears: three sticky bits, DROPS and SYMBOLS
CLEAR_DROP = 0x01
CLEAR_DROPS = 0x08
CLEAR_SYMBOLS = 0x10

ALL = 0xFFFF_FFFF

# ----------------------------------------------------------------
# Case file lines
# ----------------------------------------------------------------

TAG_CASE = 0x01
TAG_SET = 0x02
TAG_DROPS = 0x03
TAG_PRE = 0x04
TAG_OP = 0x05
TAG_FIRST = 0x06
TAG_POST = 0x07
TAG_PROBE = 0x08
TAG_END = 0x0F

# Outcome of one access
ACCEPT = 0
REFUSE = 1
SUBSET = 2
EITHER = 3
EITHER_SUBSET = 4
MODE_NAMES = {ACCEPT: "accepted", REFUSE: "refused", SUBSET: "accepted, each bit old or 0",
              EITHER: "refused or accepted", EITHER_SUBSET: "refused or accepted, each bit old or 0"}

NO_INJECT = 0xFFFF


# A line holds 96 bits: tag [95:88], address [87:76], byte strobes
# [75:72], outcome [71:68], flags [67:64] (write, read of the status copy
# between the fall and edge R), value or data [63:32] and compare mask
# [31:0]. A case line holds the pclk cycles waited before the case in
# the address field, the reset in the flags, the edge and the time in ps by which the fall precedes it
# in the upper word, and the time of the drops during the case in ns
# after s, their number and the drops after the release in the lower.
def line(tag, addr=0, strobe=0, mode=0, flags=0, high=0, low=0):
    word = (tag << 88) | (addr << 76) | (strobe << 72) | (mode << 68) | (flags << 64) \
        | ((high & ALL) << 32) | (low & ALL)
    return hexline(word, 24)


# ----------------------------------------------------------------
# Cases
# ----------------------------------------------------------------

@dataclass
class Access:
    write: bool
    addr: int
    data: int = 0
    strobe: int = 0xF

    def text(self):
        if self.write:
            return "write %s 0x%x strobe %x" % (NAMES[self.addr], self.data, self.strobe)
        return "read %s" % NAMES[self.addr]


@dataclass
class Case:
    name: str
    reset: int
    edge: int
    lead: float
    ops: list
    first: list
    setup: list = listfield(default_factory=list)
    drops_before: int = 0
    drops_during: int = 0
    drops_after: int = 0
    probe: bool = False
    wait: int = 0


@dataclass
class State:
    ctrl: int
    noise: int
    drops: int
    symbols: int
    sticky: int
    warm: int
    busy: object = 0    # None once it is no longer known

    def status(self):
        busy = 1 if self.busy == 1 else 0
        return (self.warm * STATUS_WARM) | (self.sticky << 1) | (busy * STATUS_BUSY) | STATUS_CFG_OK

    def status_mask(self):
        return ALL & ~STATUS_BUSY if self.busy is None else ALL

    def value(self, addr):
        return {ADDR_ID: ID_VALUE, ADDR_CTRL: self.ctrl, ADDR_NOISE: self.noise,
                ADDR_STATUS: self.status(), ADDR_DROPS: self.drops,
                ADDR_SYMBOLS: self.symbols}[addr]

    def mask(self, addr):
        return self.status_mask() if addr == ADDR_STATUS else ALL


def merged_noise(old, data, strobe):
    value = ((data if strobe & 2 else old) & 0xFF00) | ((data if strobe & 1 else old) & 0x00FF)
    return max(value, NOISE_FLOOR)


# ----------------------------------------------------------------
# Timing of one case
# ----------------------------------------------------------------

# Times are in ns from edge s, the rising pclk edge that ends the setup
# phase of the case's first access. Edge n is at n * PCLK.

def edge_after(time):
    edge = math.floor(time / PCLK) + 1
    if edge * PCLK - time < WINDOW:
        edge += 1
    return edge


def eq_edge_after(time, phase):
    """Index j of the first eq_clk edge after time, edge j at phase + j * EQ."""
    return math.floor((time - phase) / EQ) + 1


@dataclass
class Timing:
    fall: float
    rise: float
    sampled: int
    acts: int
    released: int
    runs: int


def timing(case):
    fall = case.edge * PCLK - case.lead
    rise = fall + (EQ_RESET if case.reset == EQ_RST else APB_RESET)
    sampled = edge_after(fall)
    released = edge_after(rise)
    return Timing(fall, rise, sampled, sampled + 1, released, released + 2)


def schedule(case, times):
    """Setup-phase ends of the case's accesses. The testbench chains the
    accesses of the case from s, and posts the first access after the
    release at the rise, at once if the bus is idle then."""
    slots = [(access, 2 * index, False) for index, access in enumerate(case.ops)]
    last_end = 2 * len(case.ops) - 1
    if times.rise > last_end * PCLK + PCLK / 2:
        start = edge_after(times.rise)
    else:
        start = last_end + 1
    slots += [(access, start + 2 * index, True) for index, access in enumerate(case.first)]
    return slots


def eq_ready_edges(times):
    """For each eq_clk phase, the edges up to which an access to an
    eq_clk register is surely refused after the eq_rst_n release, and
    from which it is surely accepted (interface description, section
    8): refused on or before the 2nd pclk edge after the 5th eq_clk edge
    and before the 5th pclk edge after the release, accepted from the
    4th pclk edge after the 5th eq_clk edge and from the 7th pclk edge
    after the release."""
    edges = []
    for phase in PHASES:
        fifth = phase + (eq_edge_after(times.rise, phase) + 4) * EQ
        first = edge_after(fifth)
        refused_until = max(first + 1, times.released + 3)
        accepted_from = min(first + 3, times.released + 6)
        assert refused_until < accepted_from
        edges.append((refused_until, accepted_from))
    return edges


# ----------------------------------------------------------------
# APB side
# ----------------------------------------------------------------

def decide(case, times, edge, access, ready_edges):
    """Accepted, refused or either for an access whose setup phase ends
    on edge."""
    if case.reset == PRESETN:
        if times.acts <= edge < times.runs:
            return REFUSE
        return ACCEPT
    if access.addr == ADDR_ID or edge <= times.acts:
        return ACCEPT
    if all(edge <= refused for refused, _ in ready_edges):
        return REFUSE
    if all(edge >= accepted for _, accepted in ready_edges):
        return ACCEPT
    return EITHER


def copy_read(case, times, edge, state, addr):
    """Value of a read of the pclk copy of the status, whether each bit
    may instead be 0, and whether the read meets the copy between the
    fall and edge R."""
    if case.reset == PRESETN or edge <= times.sampled:
        return state.value(addr), False, False
    if edge <= times.acts:
        return state.value(addr), True, True
    after = {ADDR_STATUS: STATUS_CFG_OK, ADDR_DROPS: 0, ADDR_SYMBOLS: 0}[addr]
    return after, True, False


def play_apb(case, state, times):
    """Outcome of each access, the register file after the case and the
    clears that the register file passes on, with their access ends."""
    ready_edges = eq_ready_edges(times) if case.reset == EQ_RST else None
    ctrl, noise = state.ctrl, state.noise
    updates = []
    if case.reset == PRESETN:
        updates.append((times.acts, 1, ADDR_CTRL, 0))
        updates.append((times.acts, 1, ADDR_NOISE, NOISE_FLOOR))
    clears = []
    config_writes = []
    outcomes = []
    for access, edge, first in sorted(schedule(case, times), key=lambda slot: slot[1]):
        for update in sorted(u for u in updates if u[0] < edge):
            if update[2] == ADDR_CTRL:
                ctrl = update[3]
            else:
                noise = update[3]
        updates = [u for u in updates if u[0] >= edge]
        decision = decide(case, times, edge, access, ready_edges)
        # A first access that meets the eq_clk domain's return is made a
        # read, so that the registers after the case stay known.
        if first and access.write and decision == EITHER:
            access = Access(False, access.addr)
        if access.write:
            assert decision != EITHER, "%s: a write may or may not be accepted" % case.name
            outcomes.append((access, edge, first, decision, access.data, ALL, False))
            if decision == REFUSE:
                continue
            end = edge + 1
            if access.addr == ADDR_CTRL and access.strobe & 1:
                updates.append((end, 0, ADDR_CTRL, access.data & 3))
                config_writes.append(end)
            elif access.addr == ADDR_NOISE and access.strobe & 3:
                updates.append((end, 0, ADDR_NOISE, merged_noise(noise, access.data, access.strobe)))
                config_writes.append(end)
            elif access.addr == ADDR_STATUS and access.strobe & 1:
                clears.append((end, (access.data >> 1) & 7))
            elif access.addr == ADDR_DROPS and access.strobe & 1:
                clears.append((end, CLEAR_DROPS))
            elif access.addr == ADDR_SYMBOLS and access.strobe & 1:
                clears.append((end, CLEAR_SYMBOLS))
            continue
        if access.addr in COPIED:
            value, subset, at_fall = copy_read(case, times, edge, state, access.addr)
            mask = state.mask(access.addr)
        else:
            value = {ADDR_ID: ID_VALUE, ADDR_CTRL: ctrl, ADDR_NOISE: noise}[access.addr]
            subset, at_fall, mask = False, False, ALL
        if decision == REFUSE:
            mode = REFUSE
        elif decision == ACCEPT:
            mode = SUBSET if subset else ACCEPT
        else:
            mode = EITHER_SUBSET if subset else EITHER
        outcomes.append((access, edge, first, mode, value, mask, at_fall))
    for update in sorted(updates):
        if update[2] == ADDR_CTRL:
            ctrl = update[3]
        else:
            noise = update[3]
    return outcomes, ctrl, noise, clears, config_writes


# ----------------------------------------------------------------
# Configuration handshake and counters after presetn
# ----------------------------------------------------------------

# Launch rules. "spec" is Release 1.2: presetn acts on the pclk side
# just after edge R. "at_once" stops launches from the fall, as in
# Release 1.1, and "ignored" never stops them. The last two only judge
# whether the drops injected during a case tell the rules apart.
SPEC = "spec"
AT_ONCE = "at_once"
IGNORED = "ignored"


def launch_allowed(rule, times, edge):
    if rule == IGNORED:
        return True
    last = times.acts if rule == SPEC else times.sampled - 1
    return edge <= last or edge > times.runs


def clear_actions(rule, times, clears, config_writes, phase, sync_extra):
    """eq_clk edges on which the pending clears act, with their masks."""
    strobes = {}
    for end, mask in clears:
        strobes[end + 1] = strobes.get(end + 1, 0) | mask
    config = {end + 1 for end in config_writes}
    config.add(times.runs)
    pending = 0
    config_pending = False
    free_from = -10
    actions = []
    for edge in range(-4, times.runs + 20):
        if launch_allowed(rule, times, edge) and edge >= free_from and (pending or config_pending):
            capture = eq_edge_after(edge * PCLK, phase) + 2 + sync_extra
            if pending:
                actions.append((capture + 1, pending))
            free_from = edge_after(phase + capture * EQ) + 2 + sync_extra
            pending = 0
            config_pending = False
        pending |= strobes.get(edge, 0)
        if edge in config:
            config_pending = True
    return actions


def all_actions(rule, times, clears, config_writes):
    return [(phase, sync_extra, clear_actions(rule, times, clears, config_writes, phase, sync_extra))
            for phase in PHASES for sync_extra in SYNC_EXTRA]


def drop_edges(case, phase, inject, extra):
    """eq_clk edges on which the drops injected during the case count.
    The testbench waits for the next eq_clk edge after the time, drives
    one failing first a cycle from the following falling edge, and the
    input registers take each one on the rising edge after it."""
    if inject is None:
        return []
    start = eq_edge_after(inject, phase)
    return [start + 2 + index + extra for index in range(case.drops_during)]


def counters_after(case, state, actions, inject):
    """DROPS, SYMBOLS and STATUS.drop after a presetn case, over every
    phase and latency that the pclk side cannot see."""
    results = set()
    for phase, _, clear_edges in actions:
        for extra in DROP_EXTRA:
            drops = state.drops
            symbols = state.symbols
            sticky = state.sticky
            timeline = [(edge, 0, mask) for edge, mask in clear_edges] \
                + [(edge, 1, 0) for edge in drop_edges(case, phase, inject, extra)]
            # a clear and a drop on one edge: the drop is kept
            for edge, kind, mask in sorted(timeline):
                if kind == 1:
                    drops = min(drops + 1, DROPS_MAX)
                    sticky = 1
                    continue
                if mask & CLEAR_DROPS:
                    drops = 0
                if mask & CLEAR_SYMBOLS:
                    symbols = 0
                if mask & CLEAR_DROP:
                    sticky = 0
            drops = min(drops + case.drops_after, DROPS_MAX)
            if case.drops_after:
                sticky = 1
            results.add((drops, symbols, sticky))
    return results


def choose_inject(case, state, times, clears, config_writes):
    """A time after s for the drops during the case at which Release 1.2
    gives one outcome and the other launch rules another, with the
    counters it gives. Without such a time no drops are injected."""
    spec_actions = all_actions(SPEC, times, clears, config_writes)
    if case.drops_during:
        other_actions = [all_actions(rule, times, clears, config_writes) for rule in (AT_ONCE, IGNORED)]
        fallback = None
        for inject in range(30, 400, 2):
            spec = counters_after(case, state, spec_actions, inject)
            if len(spec) != 1:
                continue
            others = [counters_after(case, state, actions, inject) for actions in other_actions]
            told = [spec.isdisjoint(other) for other in others]
            if all(told):
                return inject, spec.pop()
            if fallback is None and any(told):
                fallback = (inject, next(iter(spec)))
        if fallback:
            return fallback
    spec = counters_after(case, state, spec_actions, None)
    assert len(spec) == 1, "%s: the counters depend on the eq_clk phase" % case.name
    return None, spec.pop()


# ----------------------------------------------------------------
# One case
# ----------------------------------------------------------------

def play(case, state):
    """Case file lines and the state after the case."""
    times = timing(case)

    # a case with drops of its own starts from cleared counts
    ctrl, noise, drops, sticky = state.ctrl, state.noise, state.drops, state.sticky
    setup = list(case.setup)
    if case.drops_before:
        setup = [Access(True, ADDR_DROPS, 0x0), Access(True, ADDR_STATUS, 0xE)] + setup
        drops, sticky = case.drops_before, 1
    for access in setup:
        if access.addr == ADDR_CTRL:
            ctrl = access.data & 3
        elif access.addr == ADDR_NOISE:
            noise = merged_noise(noise, access.data, access.strobe)
    before = State(ctrl, noise, drops, state.symbols, sticky, state.warm, state.busy)

    outcomes, ctrl, noise, clears, config_writes = play_apb(case, before, times)
    if case.reset == PRESETN:
        inject, (drops, symbols, sticky) = choose_inject(case, before, times, clears, config_writes)
        after = State(ctrl, noise, drops, symbols, sticky, before.warm, before.busy)
    else:
        inject = None
        drops = min(case.drops_after, DROPS_MAX)
        after = State(ctrl, noise, drops, 0, 1 if drops else 0, 0, 0)
    during = case.drops_during if inject is not None else 0

    title = "case %s: %s falls %.1f ns before edge s%+d, R = s%+d, released before s%+d" % (
        case.name, RESET_NAMES[case.reset], case.lead, case.edge, times.acts, times.runs)
    if case.wait:
        title += ", %d pclk cycles later" % case.wait
    if inject is not None:
        title += ", %d drops from s%+d ns" % (during, inject)
    when = inject if inject is not None else NO_INJECT
    lines = [line(TAG_CASE, case.wait, flags=case.reset,
                  high=((case.edge & 0xFFFF) << 16) | int(round(case.lead * 1000)),
                  low=(when << 16) | (during << 8) | case.drops_after) + "  // " + title]
    for access in setup:
        lines.append(line(TAG_SET, access.addr, access.strobe, high=access.data)
                     + "  // " + access.text())
    if case.drops_before:
        lines.append(line(TAG_DROPS, high=case.drops_before) + "  // %d drops" % case.drops_before)
    for addr in (ADDR_CTRL, ADDR_NOISE, ADDR_STATUS, ADDR_DROPS, ADDR_SYMBOLS):
        lines.append(line(TAG_PRE, addr, high=before.value(addr), low=before.mask(addr))
                     + "  // %s before" % NAMES[addr])
    for access, edge, first, mode, value, mask, at_fall in outcomes:
        flags = (1 if access.write else 0) | (2 if at_fall else 0)
        tag = TAG_FIRST if first else TAG_OP
        lines.append(line(tag, access.addr, access.strobe, mode, flags, value, mask)
                     + "  // %s set up on s%+d: %s" % (access.text(), edge, MODE_NAMES[mode]))
    for addr in (ADDR_CTRL, ADDR_NOISE, ADDR_STATUS, ADDR_DROPS, ADDR_SYMBOLS):
        lines.append(line(TAG_POST, addr, high=after.value(addr), low=after.mask(addr))
                     + "  // %s after the release" % NAMES[addr])

    # An admitted probe keeps the solver busy for longer than the next
    # case, and the case after that no longer knows.
    if case.probe:
        if after.ctrl & 1:
            after.busy = 1
        else:
            after.drops = min(after.drops + 1, DROPS_MAX)
            after.sticky = 1
        lines.append(line(TAG_PROBE, high=after.drops)
                     + "  // probe %s" % ("admitted" if after.ctrl & 1 else "dropped"))
    elif after.busy == 1:
        after.busy = None
    return lines, after


# ----------------------------------------------------------------
# Case groups
# ----------------------------------------------------------------

MID = 10.0


def sweep(edges, extras):
    return [(edge, MID) for edge in edges] + list(extras)


def placement_name(reset, edge, lead):
    return "%s_s%+d_%s" % ("apb" if reset == PRESETN else "eq", edge, ("%.1f" % lead).replace(".", "p"))


def first_after(reset):
    if reset == PRESETN:
        return [Access(True, ADDR_CTRL, 0x3), Access(False, ADDR_CTRL)]
    return [Access(True, ADDR_CTRL, 0x2), Access(False, ADDR_ID)]


def c1_cases():
    """A DROPS clear launched on s+3 with a NOISE write behind it, and
    presetn falling close to the launching edge."""
    cases = []
    for edge, lead in ((3, 0.1), (3, 1.0), (4, 19.9), (2, 0.1)):
        cases.append(Case("c1_" + placement_name(PRESETN, edge, lead), PRESETN, edge, lead,
                          [Access(True, ADDR_DROPS, 0x0), Access(True, ADDR_NOISE, 0x0345)],
                          first_after(PRESETN), drops_before=4, drops_during=2, drops_after=1))
    return cases


def launch_cases():
    """A DROPS clear on an idle channel, launched on s+3, with the fall
    swept across the cycles of its access and launch."""
    cases = []
    apb = sweep(range(-3, 7), ((-1, 0.1), (0, 19.9), (0, 0.1), (1, 0.1), (1, 1.0), (2, 19.9),
                               (2, 0.1), (3, 0.1), (3, 1.0)))
    for edge, lead in apb:
        cases.append(Case("launch_" + placement_name(PRESETN, edge, lead), PRESETN, edge, lead,
                          [Access(True, ADDR_DROPS, 0xFFFF_FFFF)], first_after(PRESETN),
                          drops_before=3, drops_during=2, drops_after=2))

    # STATUS.drop cleared by a W1C kept through presetn, or refused
    for edge, lead in ((0, 0.1), (1, MID), (-1, MID), (3, 0.1)):
        cases.append(Case("w1c_" + placement_name(PRESETN, edge, lead), PRESETN, edge, lead,
                          [Access(True, ADDR_STATUS, STATUS_DROP)], first_after(PRESETN),
                          drops_before=1))

    # SYMBOLS cleared by a clear whose strobe meets edge R of presetn
    cases.append(Case("symbols_" + placement_name(PRESETN, 0, MID), PRESETN, 0, MID,
                      [Access(True, ADDR_SYMBOLS, 0x0)], first_after(PRESETN)))

    eq = sweep(range(-3, 7), ((-2, 0.1), (-2, 1.0), (-1, 19.9), (0, 0.1), (3, 0.1)))
    for edge, lead in eq:
        cases.append(Case("launch_" + placement_name(EQ_RST, edge, lead), EQ_RST, edge, lead,
                          [Access(True, ADDR_DROPS, 0x0)], first_after(EQ_RST),
                          drops_before=3, drops_after=2))
    return cases


def access_cases():
    """Writes with reads behind them, the fall swept across their setup
    and access phases."""
    cases = []
    apb = sweep(range(-2, 8), ((-1, 0.1), (-1, 1.0), (0, 19.9), (0, 0.1), (2, 0.1), (2, 19.9)))
    for edge, lead in apb:
        cases.append(Case("access_" + placement_name(PRESETN, edge, lead), PRESETN, edge, lead,
                          [Access(True, ADDR_NOISE, 0x0123), Access(False, ADDR_NOISE),
                           Access(False, ADDR_CTRL)], first_after(PRESETN),
                          setup=[Access(True, ADDR_CTRL, 0x3), Access(True, ADDR_NOISE, 0x0456)],
                          drops_before=1))
    eq = sweep(range(-3, 8), ((-2, 0.1), (-2, 1.0), (-1, 19.9), (0, 0.1), (0, 1.0), (1, 19.9),
                              (2, 0.1)))
    for edge, lead in eq:
        cases.append(Case("access_" + placement_name(EQ_RST, edge, lead), EQ_RST, edge, lead,
                          [Access(True, ADDR_CTRL, 0x2), Access(True, ADDR_NOISE, 0x0123),
                           Access(False, ADDR_CTRL), Access(False, ADDR_NOISE)], first_after(EQ_RST),
                          setup=[Access(True, ADDR_CTRL, 0x1), Access(True, ADDR_NOISE, 0x0456)],
                          drops_before=2, drops_after=1))
    return cases


def snapshot_cases():
    """Back-to-back reads of the status copy, the fall swept across
    enough cycles to meet every phase of the snapshot handshake."""
    cases = []
    reads = [Access(False, addr) for addr in (ADDR_STATUS, ADDR_DROPS, ADDR_SYMBOLS, ADDR_ID,
                                              ADDR_CTRL, ADDR_NOISE)]
    for edge, lead in sweep(range(-2, 12), ((0, 0.1), (0, 19.9), (-1, 0.1))):
        cases.append(Case("snapshot_" + placement_name(PRESETN, edge, lead), PRESETN, edge, lead,
                          list(reads), first_after(PRESETN),
                          setup=[Access(True, ADDR_CTRL, 0x1), Access(True, ADDR_NOISE, 0x0200)],
                          drops_before=2))
    reads = [Access(False, addr) for addr in (ADDR_STATUS, ADDR_DROPS, ADDR_SYMBOLS, ADDR_ID,
                                              ADDR_STATUS, ADDR_DROPS, ADDR_CTRL)]
    for edge, lead in sweep(range(-2, 13), ((0, 0.1), (0, 1.0), (1, 19.9), (1, 0.1), (2, 19.9))):
        cases.append(Case("snapshot_" + placement_name(EQ_RST, edge, lead), EQ_RST, edge, lead,
                          list(reads), first_after(EQ_RST),
                          setup=[Access(True, ADDR_CTRL, 0x1), Access(True, ADDR_NOISE, 0x0200)],
                          drops_before=3, drops_after=1))

    # A read on edge R, the case started a few pclk cycles later each
    # time so that the free-running snapshot meets the fall in each cycle
    reads = [Access(False, addr) for addr in (ADDR_DROPS, ADDR_STATUS, ADDR_DROPS)]
    for wait in range(6):
        for edge, lead in ((1, 0.1), (3, 19.9)):
            cases.append(Case("snapshot_%s_wait%d" % (placement_name(EQ_RST, edge, lead), wait), EQ_RST,
                              edge, lead, list(reads), first_after(EQ_RST), drops_before=5, wait=wait))
    return cases


def c4_cases():
    """A CTRL write that clears enable, with eq_rst_n falling as its
    setup phase ends. A probe then shows the enable on the eq_clk side."""
    cases = []
    for edge, lead in ((0, 0.1), (0, 1.0), (1, 19.9), (-1, 0.1), (-2, 0.1)):
        cases.append(Case("c4_" + placement_name(EQ_RST, edge, lead), EQ_RST, edge, lead,
                          [Access(True, ADDR_CTRL, 0x2)], first_after(EQ_RST),
                          setup=[Access(True, ADDR_CTRL, 0x1)], drops_before=1, probe=True))
    return cases


# The testbench plays the groups in this order, each from the state the
# one before it leaves.
GROUPS = [
    ("reset_c1_launch", c1_cases),
    ("reset_launch", launch_cases),
    ("reset_access", access_cases),
    ("reset_snapshot", snapshot_cases),
    ("reset_c4_access", c4_cases),
]


# ----------------------------------------------------------------
# Files
# ----------------------------------------------------------------

def traffic_state(root):
    path = os.path.join(root, TRAFFIC_CASE, "params.hex")
    with open(path) as source:
        values = [int(text.split()[0], 16) for text in source
                  if text.strip() and not text.startswith("//")]
    ctrl, noise, drops, symbols, status = values[5], values[6], values[7], values[8], values[10]
    return State(ctrl, noise, drops, symbols, (status >> 1) & 1, status & 1)


def main():
    parser = argparse.ArgumentParser(description="Write the reset crossing cases of vesoul_eq.")
    parser.add_argument("--out", default="tests/cases/reset_crossing")
    parser.add_argument("--cases", default="tests/cases", help="folder of the traffic case")
    args = parser.parse_args()
    state = traffic_state(args.cases)
    for name, make in GROUPS:
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        lines = []
        cases = make()
        for case in cases:
            case_lines, state = play(case, state)
            lines += case_lines
        lines.append(line(TAG_END) + "  // end")
        header = "// Reset crossing cases of group %s, generated by %s" % (name, COMMAND)
        write(os.path.join(folder, "cases.hex"), header, lines)
        print("%-16s %3d cases, DROPS %d SYMBOLS %d at the end"
              % (name, len(cases), state.drops, state.symbols))


if __name__ == "__main__":
    main()
