..
   --------------------------------------------------------------
   drop_wrap.rst    Channel history across long runs of drops
   --------------------------------------------------------------

Drop Wrap
=========

1. Fault
--------

``eq_seq`` advanced its 8-bit symbol-period count once for every symbol
opened, admitted or dropped, and ``br_chest`` took a phase's gap and age as
the 8-bit difference between the current count and the count of the
phase's last update. Release 2.1 stopped the count after eight periods in
which no symbol opened, but dropped symbols still advanced it without
limit. After a run of 253 to 259 drops in a row (plus any multiple of
256), every phase met its next pilot at a difference of four and was
paired with pilots from before the run. The slope flags set before the run
stayed set, so the symbols after it were sent as valid at once, with EVMs
of -2 to -12 dB and no sign of it in ``dm_rel``. The same followed, for one
phase, when that phase's own symbols were dropped for 64 of its periods
while the others were admitted.

2. Mend
-------

Two changes, one at each level (specification, sections 8.1 and 8.2):

* ``eq_seq`` holds the count at most eight ahead of the count of the last
  admitted symbol. The count is now the last admitted symbol's count plus
  a 4-bit ``since_admit`` that advances with each opening and missed
  period and stops at 8. When a symbol is admitted, ``since_admit`` takes
  one plus the missed periods since that symbol opened, which the idle
  timer already counts. Consecutive admitted symbols' counts therefore
  differ by 1 to 8, and their 8-bit difference is the true step.
* ``br_chest`` keeps a 3-bit age per phase, held at 7, and the count of
  the last admitted symbol. Each pass S adds the step, itself held at 7, to
  every phase's age and clears the age of its own phase. The gap test and
  the extrapolation take these ages. They replace the four 8-bit
  last-update counts, so the partition loses 24 flops (2,871 to 2,847) and
  the top gains 4 (5,290 to 5,294 eq_clk registers).

The top's cap alone mends the run of drops. The ages in the branches mend
the case of one phase dropped alone, where the count steps by exactly
eight from one admitted symbol to the next and never stops.

3. Tests
--------

The reference model (``model/receiver.py`` and ``model/branch.py``) applies
both changes. Every case that the model writes came out unchanged with
``diff -r`` except ``counter_clear/clear_traffic``. That case had two
bursts of 256 drops placed so that the wrapping count left the warm-up
unchanged, which the new rule no longer allows: each burst now restarts
every phase. Its bursts were moved to follow symbols 9 and 20 and the
stream was lengthened to 30 symbols, so that nine symbols are still sent,
one for each clear, and every counter reading of the case is the same as
before. Two review cases were added (``python3 model/review_cases.py``),
both at 16-QAM with NOISE = 16, aligned streams, ``dm_ready`` high and the
turning paths of the outage cases. The drops are lone ``fftB_first`` beats
on stream 0, three cycles apart, and the kept symbols come one a period but
carry the channel of their own symbol number. The runs are given in the
following table.

========================  ==========================================  ===================  ========  ========  ========
Run                       Stimulus                                    Sent                 Before    Top only  After
========================  ==========================================  ===================  ========  ========  ========
``test=drop_wrap``        symbols 0 to 8, 256 drops, 265 to 273       7, 8, 272, 273       fail      pass      pass
``test=phase_wrap``       symbols 0 to 8, 32 rounds of a phase 1      7 to 9, 272 to 275   fail      fail      pass
                          symbol and 7 drops, 265 to 275
========================  ==========================================  ===================  ========  ========  ========

Before is the RTL of commit ``68e2ae7``, top only the new ``eq_seq`` with
the old ``br_chest``, and after the mended RTL, all in the simulator with
the commands of ``make review-NAME``. The old RTL sent symbol 265 in
``drop_wrap`` and symbol 269 in ``phase_wrap``::

    ERROR at cycle 144529 ... [review_drop_wrap] dm_valid before input symbol 272 is in
    BENCH FAIL: 10 error(s), first: [review_drop_wrap] dm_valid before input symbol 272 is in
    ERROR at cycle 679777 ... [review_phase_wrap] dm_valid before input symbol 272 is in
    BENCH FAIL: 10 error(s), first: [review_phase_wrap] dm_valid before input symbol 272 is in

The mended RTL passes both (74 s and 200 s)::

    case review_drop_wrap: 3412 of 3412 beats in 4 symbols
    2 symbols sent before the run of drops, 2 after it
    case review_phase_wrap: 5971 of 5971 beats in 7 symbols
    3 symbols sent before the run of drops, 4 after it

The other review runs (slope_gap, warmup_drop, window_release,
ready_limits, outage, outage_wrap) still pass on the mended RTL. The
planted faults R12 and R15 were written again against the new sources
with the same change. The top's sign-off review bench takes
``test=drop_wrap``, and the partition's takes both new runs.

4. Layouts
----------

Both levels were laid out again from synthesis with the settings of
Release 2.1 (``make pnr-branch-views`` and ``make pnr-top-final``, four
threads), and the layouts were judged on the flow's summaries, the
sign-off's slack, clocks, electrical and power checks and the project's
flat timing before the record run. Synthesis gave the partition 180 logic
cells fewer and the top 562 more, for a change of a few dozen cells, and
placement and the clock tree followed. The figures are given in the
following table, against the layouts of Release 2.1.

=====================================  ==================  ==================
Figure                                 Release 2.1         Release 2.2
=====================================  ==================  ==================
Partition logic cells, synthesis       22,922              22,742
Partition flops                        2,871               2,847
Partition setup, hold (sign-off)       +0.255, +0.091 ns   +0.695, +0.115 ns
Partition register spread, slow        0.237 ns            0.329 ns
Partition hold buffers                 1.83% (1,061)       1.78% (981)
Partition power, typical               16.58 mW            16.61 mW
Top logic cells, synthesis             37,669              38,231
Top tree levels, clock buffers         8 to 24, 1,185      8 to 26, 1,276
Top register spread, slow              0.272 ns            0.435 ns
Top setup, hold (sign-off)             +0.592, +0.101 ns   +0.509, +0.076 ns
Top hold buffers                       2.25% (2,247)       4.49% (4,659)
Top own power, block power             14.32, 80.64 mW     14.96, 81.40 mW
Flat setup, slow; hold, fast           +0.259, +0.079 ns   +0.254, +0.051 ns
=====================================  ==================  ==================

The top's tree came out two levels deeper on the new netlist, and the
spread of its registers' clock arrivals grew by 0.16 ns, which hold repair
paid with twice the buffers. Every figure stays within its limit, with the
hold buffers under half of the 10% allowed, so the layout was taken as it
came and the settings were not changed. The partition's setup slack rose
by 0.44 ns on a netlist with fewer cells, and its SRAM clock advance fell
to 0.806 ns at ``u_chan`` at the slow corner, short of the aimed 1.0 ns,
which 163 hold buffers in front of 67 SRAM inputs make up (the SRAM hold
check passes with +0.079 ns at the fast corner).

5. Not Done
-----------

* The top's tree was not tuned again for the new netlist. A layout with a
  spread nearer that of Release 2.1 might recover the 0.64 mW and half of
  the hold buffers.
* The new review runs take 74 s and 200 s. Only ``test=drop_wrap`` is in
  the top's sign-off review bench, whose mutant runs repeat it for every
  survivor, to keep CI near its aim.
* The case of one phase dropped alone is tested in one pattern (phases 0,
  2 and 3 missing while phase 1 is admitted every eighth period), not in
  every pattern of drops that can age a phase.
