# --------------------------------------------------------------
# selftest.py    Checks of the model's arithmetic and admission
# --------------------------------------------------------------

import sys

from .fixed import cmul, cmulc, rnd, sat
from .ofdm import CARRIERS, prbs_bits
from .receiver import Beat, admit
from . import solver

RECIP_ERROR = 2.0 ** -13
STORED_ERROR = 2.0 ** -10

failures = []


def check(name, got, want):
    if got != want:
        failures.append("%s: got %r, want %r" % (name, got, want))


def check_rounding():
    for value, shift, want in ((5, 1, 3), (-5, 1, -2), (6, 2, 2), (-6, 2, -1), (-7, 2, -2),
                               (2 ** 23 - 1, 12, 2048), (-(2 ** 11), 12, 0), (-(2 ** 11) - 1, 12, -1)):
        check("rnd(%d, %d)" % (value, shift), rnd(value, shift), want)


def check_saturation():
    for value, width, want in ((2047, 12, 2047), (2048, 12, 2047), (-2048, 12, -2048),
                               (-2049, 12, -2048), (40000, 16, 32767), (-40000, 16, -32768)):
        check("sat(%d, %d)" % (value, width), sat(value, width), want)


def check_complex():
    check("cmul", cmul((3, 4), (5, -2)), (23, 14))
    check("cmulc", cmulc((3, 4), (5, -2)), (7, -26))


def check_prbs():
    bits = prbs_bits(2047 + 16)
    check("PRBS w0..w15", "".join(str(b) for b in bits[:16]), "1111111111100000")
    check("PRBS period", list(bits[2047:2047 + 16]), list(bits[:16]))
    check("PRBS recurrence", all(bits[k + 11] == bits[k] ^ bits[k + 2] for k in range(100)), True)


def check_reciprocal():
    check("SEED[0]", solver.SEED[0], 65028)
    check("SEED[63]", solver.SEED[63], 32897)
    worst = 0.0
    stored = 0.0
    low = high = None
    for d in range(1, 1 << 18):
        e, y = solver.recip(d)
        low = y if low is None else min(low, y)
        high = y if high is None else max(high, y)
        worst = max(worst, abs(y * d / 2.0 ** (16 + e) - 1.0))
        stored = max(stored, abs((y >> 4) * d / 2.0 ** (12 + e) - 1.0))
    check("recip Y range", (low, high), (32768, 65532))
    if worst >= RECIP_ERROR:
        failures.append("recip relative error %.3g >= %.3g" % (worst, RECIP_ERROR))
    if stored >= STORED_ERROR:
        failures.append("stored r relative error %.3g >= %.3g" % (stored, STORED_ERROR))
    for r in (0, 0x7FF, 0x8800, 0xFFFF):
        e, yr = solver.unpack_r(r)
        check("r word %04x" % r, solver.pack_r(e, yr << 4), r)
    return worst, stored


def check_mapper():
    cases = ((0, 0, 5793), (-1, 0, -5793), (5181, 1, 2591), (5182, 1, 7772),
             (0, 1, 2591), (-1, 1, -2591), (-5181, 1, -2591), (-5182, 1, -7772))
    for value, qam16, want in cases:
        check("map(%d, %d)" % (value, qam16), solver.map_component(value, qam16), want)


def fates(skew=(0, 0, 0, 0), late=None, short=None, wrong=None):
    streams = []
    for b in range(4):
        beats = []
        for l in range(2):
            start = 100 + l * 2000 + skew[b] + (late[1] if late and late[0] == (b, l) else 0)
            count = CARRIERS - 1 if short == (b, l) else CARRIERS
            symbol = (l + 1) % 4 if wrong == (b, l) else l
            beats += [Beat(start + k, k == 0, symbol, 0, 0, l) for k in range(count)]
        streams.append(beats)
    return [(sym.tag, sym.period, sym.failed) for sym in admit(streams)]


def check_admission():
    both = [(0, 0, None), (1, 1, None)]
    check("admit skew 16", fates(skew=(0, 16, 3, 7)), both)
    check("admit late 16", fates(late=((2, 0), 16)), both)
    check("admit late 17", fates(late=((2, 0), 17)), [(0, 0, "window"), (1, 1, None)])
    check("admit short", fates(short=(1, 0)), [(0, 0, "short"), (1, 1, None)])
    check("admit symbol", fates(skew=(0, 0, 0, 1), wrong=(3, 0)), [(0, 0, "symbol"), (1, 1, None)])


def main():
    check_rounding()
    check_saturation()
    check_complex()
    check_prbs()
    worst, stored = check_reciprocal()
    check_mapper()
    check_admission()
    for line in failures:
        print("FAIL " + line)
    print("selftest: %d failure(s), reciprocal error %.3g (limit %.3g), stored r %.3g (limit %.3g)"
          % (len(failures), worst, RECIP_ERROR, stored, STORED_ERROR))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
