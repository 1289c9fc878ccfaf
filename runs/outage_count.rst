..
   --------------------------------------------------------------
   outage_count.rst    Symbol-period count across stream outages
   --------------------------------------------------------------

Outage Count
============

1. Fault
--------

The symbol-period count of ``eq_seq`` advanced only when a symbol opened.
When the four streams stopped for whole four-symbol cycles and resumed in
phase order, the first pilot of each phase after the outage came at a count
gap of exactly four, so ``br_chest`` took a slope from pilots 28 periods
apart and extrapolated the other phases' history with ages that left the
outage out. The symbols were sent as valid with wrong data, and ``dm_rel``
gave no sign of it.

The count now also advances once for each symbol period in which no symbol
opens (specification, section 8.1). A timer on the free ``eq_clk`` counts
from each opening and advances the count 22,302 cycles later and then every
14,868 cycles. It stops after eight missed periods, where every phase
restarts and every age is at its cap of 7, so a long outage cannot wrap the
8-bit count to a gap of four. The timer is 19 flops outside the admission
gate, and its advance also opens that gate, which holds the count.

2. Tests
--------

The reference model's admission applies the same rule. Every case that
the model writes came out unchanged (27 folders, 169 files compared with
``diff -r``), so no committed expectation moved. Two review cases were
added (``python3 model/review_cases.py``), both at 16-QAM with NOISE = 16,
aligned streams, ``dm_ready`` high and one to three paths a branch whose
phase turns by up to 0.01 cycle a symbol, 45 dB above the noise. The
review testbench's stream format gained five high bits of the wait before
a beat (bits [31:27], zero in every older case), so that a wait of up to
2,097,151 cycles fits. The runs are listed in the following table.

=======================  ===================================  ===================  ========  ========
Run                      Stimulus                             Sent                 Before    After
=======================  ===================================  ===================  ========  ========
``test=outage``          symbols 0 to 11 and 36 to 47         7 to 11, 43 to 47    fail      pass
``test=outage_wrap``     symbols 0 to 11, 141 and 268 to 279  7 to 11, 275 to 279  pass      pass
=======================  ===================================  ===================  ========  ========

Before is the RTL of commit ``f1deca6`` and after the mended RTL, both in
the simulator with the commands of ``make review-outage``. The run on the
old RTL sent symbol 36 with count 12 and failed at its first beat::

    ERROR at cycle 545965, stimulus of review_outage: [review_outage] dm_valid before input symbol 43 is in
    ERROR at cycle 545965, stimulus of review_outage: [review_outage] beat 4265: expected symbol 3 last 0 carrier 0 i 480 q -475 rel 177, got symbol 0 last 0 carrier 0 i -679 q -2 rel 1
    BENCH FAIL: 10 error(s), first: [review_outage] dm_valid before input symbol 43 is in

The mended RTL passes both (109 s and 354 s)::

    case review_outage: 8530 of 8530 beats in 10 symbols
    5 symbols sent before the outage, 5 after it
    BENCH PASS

In ``review_outage_wrap`` phases 0, 2 and 3 return 260 periods after their
last pilot, which an uncapped 8-bit count takes for a gap of four. The old
RTL passes it, because its count never sees the missed periods. A copy of
the mended RTL with the cap raised to 400 fails it at symbol 273, so the
case checks the cap. The other review runs (slope_gap, warmup_drop,
window_release, ready_limits) still pass on the mended RTL. The sign-off's
review bench of the top takes both new runs, and that of the partition
takes ``test=outage``.
