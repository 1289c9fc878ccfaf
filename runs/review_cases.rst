..
   --------------------------------------------------------------
   review_cases.rst    Directed runs for review findings R10 to R15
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
