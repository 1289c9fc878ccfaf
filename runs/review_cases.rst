..
   --------------------------------------------------------------
   review_cases.rst    Directed runs for the review findings
   --------------------------------------------------------------

Review Cases
============

1. Runs
-------

Findings R10 to R15 of the design review each have a fix in the RTL. Each
was checked with a run that must fail when the fix is missing, on the RTL
at commit ``2347041``. Three of them needed new stimulus, which
``python3 model/review_cases.py`` writes to ``tests/cases/review_*``. The
review testbench ``tb/vesoul_eq_review_tb.sv`` plays these cases through
the top's ports and compares every output beat, DROPS, SYMBOLS and
STATUS with the model. Its runs are listed in the following table.

========================  =======  ======================================  ============  ======
Run                       Symbols  Stimulus                                Sent          Result
========================  =======  ======================================  ============  ======
``test=slope_gap``        17       fft1 one beat short in symbol 8         7, 9 to 11,   pass
                                                                           16
``test=warmup_drop``      11       fft1 one beat short in symbol 1         9, 10         pass
``test=window_release``   18       streams 0, 3, 10 and 16 cycles apart,   7, 8, 17      pass
                                   ``dm_ready`` low from 1,000 cycles
                                   after symbol 7's first beat to 4,220
                                   cycles before symbol 9's
========================  =======  ======================================  ============  ======

``test=slope_gap`` also checks that the first beat after the pause comes
after symbol 16 has arrived. ``test=warmup_drop`` fails any ``dm_valid``
before symbol 9 has arrived on fft0. ``test=window_release`` checks from
the ports that symbol 7's buffer was released inside symbol 9's window.
The buffer is released 5 cycles after symbol 7's last beat is taken, and
the run prints::

    case review_window_release: 2559 of 2559 beats in 3 symbols
    symbol 7's buffer released 7 cycles after symbol 9's first on fft0
    BENCH PASS

The release must fall 4 to 10 cycles after that first, so that fft1's
first finds no buffer and fft2's finds one. The rest of pass C2 runs at
5 cycles a carrier after ``dm_ready`` rises, so the release moves in
steps of 5 cycles. The delay of 4,227 cycles from the rise to the release
was measured on this RTL, and the run fails if it changes.

2. Fault Experiments
--------------------

Each fault was planted in a scratch copy of the RTL outside the
repository and run with the committed testbenches. The faults and their
first mismatches are given in the following table.

+------+-----------------------------------+------------------------+--------------------------------------------+
| Case | Fault planted                     | Run                    | First mismatch                             |
+======+===================================+========================+============================================+
| R10  | s0 and s1 mapped on pilot         | ``test=qpsk``          | qpsk_low beat 8 (carrier 8): i 380 q -374  |
|      | carriers too (``eq_subst``)       |                        | rel 233, expected i 376 q -371 rel 231     |
+------+-----------------------------------+------------------------+--------------------------------------------+
| R11  | ``dm_symbol`` counted from the    | ``test=stream``        | stream_short beat 853: symbol 0, expected  |
|      | symbols sent since reset          |                        | 1 (symbol 9 after the drop)                |
|      | (``eq_out``)                      |                        |                                            |
+------+-----------------------------------+------------------------+--------------------------------------------+
| R12  | slope taken over any gap          | ``test=slope_gap``     | beat 3412: i -680, expected i -681, and    |
|      | (``br_chest``)                    |                        | the beats after it (symbol 12 sent in      |
|      |                                   |                        | place of 16). ``test=stream`` passes.      |
+------+-----------------------------------+------------------------+--------------------------------------------+
| R13  | output from the 8th processed     | ``test=warmup_drop``   | ``dm_valid before input symbol 9 is in``,  |
|      | symbol, without the slope flags   |                        | beat 0 of symbol 8 sent. All nine runs of  |
|      | (``eq_seq``)                      |                        | the main testbench pass.                   |
+------+-----------------------------------+------------------------+--------------------------------------------+
| R14  | no resend after ``eq_rst_n``      | ``test=qam16``         | ``STATUS.cfg_ok not set within 64 reads    |
|      | (``eq_cdc``)                      |                        | (eq_rst_n alone)``                         |
+------+-----------------------------------+------------------------+--------------------------------------------+
| R14  | no resend after ``presetn``       | ``test=reset_cdc``     | ``presetn reset 5 cycles into CTRL 0->1:   |
|      | (``eq_cdc``)                      |                        | DROPS 0 after a probe, expected 1``.       |
|      |                                   |                        | ``test=qam16`` passes.                     |
+------+-----------------------------------+------------------------+--------------------------------------------+
| R14  | cfg_ok left out of the opening    | all nine runs          | none, every run passes                     |
|      | test (``eq_seq``)                 |                        |                                            |
+------+-----------------------------------+------------------------+--------------------------------------------+
| R15  | buffer tested per stream: a       | ``test=window_release``| beat 1706: i -6 q 393 rel 2, expected      |
|      | stream that joins after a release |                        | i -290 q -342 rel 124 (symbol 9 admitted   |
|      | writes the released buffer, the   |                        | and sent with symbol 7's carriers in       |
|      | earlier streams write nothing     |                        | branches 0 and 1). ``test=backpressure``   |
|      | (``eq_seq``)                      |                        | and ``test=stream`` pass.                  |
+------+-----------------------------------+------------------------+--------------------------------------------+

The cfg_ok fault cannot be seen at the ports. The ``eq_clk`` copy of
CTRL.enable is cleared by reset and set only by the capture that also
sets cfg_ok, so enable = 0 already drops every symbol before a
configuration arrives.

3. Outcome on the Design
------------------------

Every run passes on the design as it stands. The outcome per case is
given in the following table.

======  ======================================  ======================  ==================
Case    Run that shows the fault                Fault experiment        Design
======  ======================================  ======================  ==================
R10     ``test=qpsk``, ``test=qam16``           fails                   fixed
R11     ``test=stream``                         fails                   fixed
R12     ``test=slope_gap`` (review)             fails                   fixed
R13     ``test=warmup_drop`` (review)           fails, main runs pass   fixed
R14     ``test=qam16``, ``test=reset_cdc``      fails                   fixed
R15     ``test=window_release`` (review)        fails                   fixed
======  ======================================  ======================  ==================

The review expected one drop and correct output from the next symbol in
the window-release case. The design instead follows section 7.2 of the
specification, in which each later first of a symbol that failed in c0
opens a symbol of its own. fft0 and fft1 each find no buffer, and fft2's
first opens a symbol in the released buffer that fails at the end of its
window, so DROPS reads 3 and the symbol-period count advances three
times. Every phase then sees a gap of 6 or 10, and symbols 10 to 16 are
processed but not sent. Symbol 17 is sent and matches the model. One
blocked symbol with skewed streams thus costs eight symbols at the
output, as section 8.3 of the specification states for a count that
advances twice. This is the specified behaviour, not a fault of the RTL.

4. Sign-Off and Run Times
-------------------------

The sign-off bench check runs the main testbench only. The review runs
count in the coverage and mutant checks, where they were seen to pass.
The sign-off runs were made with these commands::

    signoff run signoff/vesoul_eq.toml --only lock,design,bench --out build/review_top
    signoff run signoff/eq_branch.toml --only lock,design,bench --out build/review_branch
    signoff run signoff/vesoul_eq.toml --only lock,design,coverage --out build/review_top_cov
    signoff run signoff/eq_branch.toml --only lock,design,coverage --out build/review_branch_cov

Their results are given in the following table.

=========================  ====================================================  ======
Run                        Result                                                Time
=========================  ====================================================  ======
vesoul_eq bench            13 of 13 items passed                                 35 s
eq_branch bench            12 of 12 items passed                                 34 s
vesoul_eq coverage         lines 98.5%, branches 96.9%, the three review runs    43 s
                           BENCH PASS
eq_branch coverage         lines 98.8%, branches 98.5%, the three review runs    43 s
                           BENCH PASS
=========================  ====================================================  ======

Alone on one core, ``test=slope_gap`` takes 2.6 s, ``test=warmup_drop``
1.8 s and ``test=window_release`` 2.8 s, 7.2 s for the three. The
mutant check was not run with the review testbench.

5. Demapper Rate and Low Stretch (R2)
-------------------------------------

5.1 Cases
~~~~~~~~~

The specification states a minimum demapper rate of one beat in 6 cycles
at M = 2 and a longest ``dm_ready`` low stretch of 14,000 cycles that
costs no symbol (section 9 of the specification). The model computes the
data of each symbol but has no timing, so the generator of the review
cases holds a schedule of the receive buffers built from the
specification's rules. A symbol is admitted 12 cycles after the last beat
of its last stream, its pass S starts once it is admitted and the
previous pass C2 has ended, and with ``dm_ready`` high its last output
beat follows the start of pass S by 13,825 cycles. A sent symbol's pass C2
is stepped cycle by cycle: one soft beat every 5 cycles while the FIFO
credit of section 9.1 allows it, its result in the FIFO 30 cycles later,
and the pass ended, and its buffer released, when the last result has
entered the FIFO. Each opening is then given the buffer test of
section 7.1, and the model drops the openings that find both buffers
held. The window-release case keeps the release that was aimed on the
RTL.

The minimum rate is played over the whole of ``test=slope_gap``. The
other three cases share the warm-up of one new run, ``test=ready_limits``
on ``review_ready_limits``, with the ``dm_ready`` segments given in the
following table. Each segment starts where the schedule puts it: a
stretch 400 cycles after the first output beat of its symbol, a rate
change 4,000 cycles after the end of a pass C2, about halfway to the
next one.

=======  ================  =============================================
Length   ``dm_ready``      Place
=======  ================  =============================================
115,105  high              up to the stretch in symbol 7's pass C2
14,000   low               the stated longest stretch
7,810    high              rest of symbol 7's pass C2
14,614   1 cycle in 6      symbol 8's pass C2
61,801   1 cycle in 7      passes C2 of symbols 9 to 12
5,966    high              symbol 14's pass C2 up to its stretch
15,081   low               100 cycles over the longest of the schedule
=======  ================  =============================================

At one beat in 7 cycles the lag grows by about 580 cycles a symbol in
the schedule, and from no lag the first drop would come only after some
25 sent symbols. The 1-in-7 part therefore starts from the lag that the
stretch leaves, which keeps the run at 18 symbols. The stated 14,000
cycles is not the edge of a drop. The schedule allows 15,096 cycles at
symbol 7 and 14,981 cycles at symbol 14, which starts 115 cycles late,
so a stretch of 14,001 cycles costs no symbol. The second stretch is
therefore taken 100 cycles over the schedule's longest, and must drop
exactly one symbol.

5.2 Results
~~~~~~~~~~~

The generator (``python3 model/review_cases.py``) gives the buffer test
margins of the following table, the cycles by which the test of each
opening passed or failed.

========  =========================================  ========
Opening   Held buffers and ``dm_ready`` before it    Margin
========  =========================================  ========
9         symbol 7 after the 14,000-cycle stretch    +1,096
12        symbol 10 at 1 in 7                        +183
13        symbol 11 at 1 in 7                        -398
16        symbol 14 after the 15,081-cycle stretch   -100
========  =========================================  ========

Both runs pass on the RTL at commit ``300f00b``, in which the RTL is that
of the freeze. Their results are given in the following table.

=======================  =======  ============================  ===============  ======
Run                      Symbols  Dropped                       Sent             Result
=======================  =======  ============================  ===============  ======
``test=slope_gap``       17       8 (fft1 short)                7, 9 to 11, 16   pass
``test=ready_limits``    18       13 (1 in 7), 16 (stretch)     7 to 12, 14, 15  pass
=======================  =======  ============================  ===============  ======

The runs print::

    case review_slope_gap: 4265 of 4265 beats in 5 symbols
    first output beat of symbols 9, 10 and 11 at 10420, 10420 and 10420 cycles after their first
    BENCH PASS

    case review_ready_limits: 6824 of 6824 beats in 8 symbols
    output symbols begin at cycles 114794 142584 157223 172700 188170 203647 219118 247987
    BENCH PASS

``test=slope_gap`` fails when the delay from a symbol's first beat to its
first output beat changes by more than 16 cycles between symbols 9, 10
and 11. Regenerated at one beat in 7 cycles into ``build/h_rev/bad_cases``
and run with ``+cases=build/h_rev/bad_cases``, it failed as follows::

    first output beat of symbols 9, 10 and 11 at 10419, 11028 and 11637 cycles after their first
    BENCH FAIL: 2 error(s), first: [review_slope_gap] symbol 10 lags 11028 cycles, symbol 9 10419

The schedule runs ahead of the RTL wherever passes follow each other
without a gap. Taking symbol 7 as the reference, the RTL's first output
beats of symbols 8 to 12 come 12, 33, 61, 82 and 110 cycles after the
schedule's, and that of symbol 14 133 cycles after. On the window-release
case the schedule releases symbol 7's buffer 10 cycles before symbol 9's
first on fft0, and the RTL 7 cycles after. Copies of the case with a
shorter second stretch and the expectation left unchanged (in
``build/h_rev/bad_cases`` and ``build/h_rev/probe_*``) gave the outcome of
the following table.

==========  ==================  =====================================================
Stretch     Schedule's margin   RTL
==========  ==================  =====================================================
15,081      -100                symbol 16 dropped, pass (the committed case)
14,881      +100                symbol 16 dropped, pass against the unchanged
                                expectation
14,581      +400                symbol 16 kept and sent, ``unexpected dm_ beat 6824
                                (symbol 0 carrier 0), 6824 expected``, BENCH FAIL
13,881      +1,100              as at 14,581
==========  ==================  =====================================================

The RTL's edge at symbol 14 thus lies between 14,581 and 14,881 cycles,
up to 400 cycles below the schedule's, and the committed stretch is 200
to 500 cycles over it. The margins of openings 12 and 13 are larger than
the drift of symbols 10 and 11 (61 and 82 cycles). The stated figures
hold with room to spare. No symbol was lost at one beat in 6 cycles, and
a 14,000-cycle stretch left symbol 9 a buffer with about 1,000 cycles to
spare.

5.3 Run times
~~~~~~~~~~~~~

The review testbench runs alone, one after the other, took the times of
the following table on the simulator that the sign-off uses, with the
bench built as its bench check builds it. The nine runs of the main
testbench took 23.5 s together in ``build/h_rev/bench0`` on a quiet
machine, so all runs of the top take about 33 s.

========================  ======
Run                       Time
========================  ======
``test=slope_gap``        2.9 s
``test=warmup_drop``      1.9 s
``test=window_release``   2.3 s
``test=ready_limits``     2.6 s
Review runs together      9.6 s
========================  ======

The sign-off checks were run as follows::

    signoff run signoff/vesoul_eq.toml --only bench -j 4 --out build/h_rev/bench1
    signoff run signoff/vesoul_eq.toml --only coverage -j 4 --out build/h_rev/cov1

The bench check, which runs the main testbench only, passed 13 of 13
items. In the coverage check all four review runs printed BENCH PASS, and
lines (98.5 %) and branches (96.9 %) are as before. The review runs are
1.6 s over their budget of 8 s, because each case needs the seven warm-up
symbols of its own reset and the four runs together hold 64 symbols.
With other jobs on the machine the main runs took 43.6 s in
``build/h_rev/bench1``, and the sign-off noted "the runs took 42 s in
all".

6. Reset Paths in Shift Mode (R1)
---------------------------------

``make reset-paths`` runs ``scripts/reset_paths.tcl`` on each routed level
alone, in shift mode at the slow corner, with the parasitics of the
timing checks. It looks for a timed or untimed path from the clock pin of
any scan flop, reset stages included, to a RESET_B or SET_B pin, and at
the top also to the reset input of a partition, which its timing view
checks against ``eq_clk``. It fails when it finds one, when no path
reaches any reset pin (in shift mode the raw reset ports reach all of
them), and when an input is missing. The runs were the following::

    make reset-paths RESET_DIR=build/h_rev/reset_paths \
        BRANCH_FINAL_LAYOUT=build/pnr/eq_branch/routed.def

The partition is read from its routed DEF, written with its final layout
at 04:34, because its flow folder was rewritten through global placement
at 08:32 and holds no 6_final.odb. The first run, without that variable,
failed on the missing layout::

    reset_paths.tcl: build/pnr/eq_branch/results/ihp-sg13g2/eq_branch/base/6_final.odb is missing

The results are given in the following table. Both runs took about 5 s
together.

=========  ==========  ==========  =========  ============  ======
Level      Reset pins  Partition   Reached    From a scan   Result
                       inputs                 flop
=========  ==========  ==========  =========  ============  ======
eq_branch  2,840       0           2,840      0             pass
vesoul_eq  5,361       4           5,365      0             pass
=========  ==========  ==========  =========  ============  ======

The search was run on two copies of the top's routed DEF, each with the
scan-mode input A1 of one bypass multiplexer moved onto the net of its
A0 input, which holds the reset stage. The copies were written by
``tests/cases/review_reset_bypass.py``, for example::

    python3 tests/cases/review_reset_bypass.py build/pnr/vesoul_eq/routed.def \
        build/h_rev/bad/vesoul_eq_bypass_broken.def --instance _35352_
    make reset-paths RESET_DIR=build/h_rev/reset_paths_bypass_broken \
        BRANCH_FINAL_LAYOUT=build/pnr/eq_branch/routed.def \
        TOP_FINAL_LAYOUT=build/h_rev/bad/vesoul_eq_bypass_broken.def

Both failed with exit 2, as given in the following table.

===========  ==========================  ===========  ==============================================
Instance     Multiplexer                 From a scan  First path
                                         flop
===========  ==========================  ===========  ==============================================
``_35352_``  top region (top_stage2)     5,218        ``u_reset.top_stage2`` to
                                                      ``gen_link[3].gram_data_p[92]`` RESET_B
``_34686_``  partition 0 (branch_stage)  1            ``u_reset.branch_stage[0]`` to
                                                      ``u_branch0/eq_rst_n``
===========  ==========================  ===========  ==============================================

The copies keep the routing and parasitics of the original nets, which
does not matter to a search for connections. The fast corner and func
mode were not searched, and the partition's own multiplexer was broken
only in the earlier scan-shift experiment (Scan Shift and Reset
Simulations, section 3), not for this search.
