.. --------------------------------------------------------------
.. design_review.rst    Review findings, fixes and covering runs
.. --------------------------------------------------------------

=======================
Vesoul-EQ Design Review
=======================

---------------------
1. Findings and Fixes
---------------------

The architecture was reviewed against the customer's specification before
design work started, by working concrete cases through it and recomputing its
budgets. Every finding came with a failing case and led to a change of the
design. Findings R1 to R9 came from that review. R10 to R15 are later cases
whose fixes are part of the design as specified. R16 was found after the first
layouts were closed, and its fix was laid out again at the top. High severity
means wrong output, lost data or a deadlock in normal use, medium means a
failure in a corner case or a sign-off miss, and low means a loss of equalizer
quality.

The findings are listed in the following table. A covering run marked "run"
has been run with the result given. The runs of the main testbench passed in
the sign-off bench check on the RTL, and CI repeats them on every landing. The
review testbench holds the directed cases of R2, R12, R13 and R15. A run marked
"written" exists with its case but has no valid result yet, and one marked
"planned" does not exist yet.

+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| ID   | Failing case                             | Severity | Fix                                  | Covered by                           |
+======+==========================================+==========+======================================+======================================+
| R1   | In shift mode the reset-stage flops that | high     | A ``scan_mode`` multiplexer after    | Scan shift simulation through all 20 |
|      | carry the synchronized ``eq_rst_n`` to   |          | the last reset stage of each of the  | chains of the routed top and the 4   |
|      | each region are chain bits. A 0 shifted  |          | five regions selects the raw         | of the partition, with 0011 and with |
|      | through the last stage resets every flop |          | ``eq_rst_n``, which reaches the      | zeros at the 16 reset-stage          |
|      | of that region, so the chains clear in   |          | partition's multiplexer directly.    | positions: no mismatch (run, make    |
|      | mid-shift.                               |          |                                      | scan-shift, Scan Shift and Reset     |
|      |                                          |          |                                      | Simulations). ``make reset-paths``   |
|      |                                          |          |                                      | searches shift-mode timing of each   |
|      |                                          |          |                                      | routed level at the slow corner for  |
|      |                                          |          |                                      | a path from a scan flop to a RESET_B |
|      |                                          |          |                                      | or SET_B pin or to a partition's     |
|      |                                          |          |                                      | reset input. It finds none among the |
|      |                                          |          |                                      | 2,840 pins of the partition and the  |
|      |                                          |          |                                      | 5,365 of the top (run, passes,       |
|      |                                          |          |                                      | Review Cases, section 6), and 5,218  |
|      |                                          |          |                                      | on a copy of the top with its bypass |
|      |                                          |          |                                      | broken (run, fails).                 |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| R2   | The FFT streams have no ready. With the  | high     | Admission at arrival drops a symbol  | ``+test=backpressure``: a            |
|      | demapper taking one beat in 8 cycles at  |          | that finds no free buffer, in all    | 30,736-cycle low stretch from 1,000  |
|      | M = 3, pass C2 takes 853 x 8 cycles, the |          | four branches, with a sticky bit and | cycles after the first beat of       |
|      | lag grows by about 500 cycles a symbol,  |          | a counter. The minimum demapper rate | symbol 7 must drop exactly symbol 9, |
|      | and a receive buffer is overwritten      |          | (one beat in 6 cycles at M = 2, in 7 | with every other beat equal to the   |
|      | while it is read.                        |          | at M = 3) and the longest            | model (run, passes). Review          |
|      |                                          |          | ``dm_ready`` low stretch that costs  | testbench, ``+test=slope_gap`` at    |
|      |                                          |          | no symbol (14,000 and 16,000 cycles) | one beat in 6 cycles throughout: no  |
|      |                                          |          | are stated.                          | further drop, and symbols 9 to 11    |
|      |                                          |          |                                      | keep one output delay (run, passes). |
|      |                                          |          |                                      | ``+test=ready_limits``: a            |
|      |                                          |          |                                      | 14,000-cycle stretch costs no        |
|      |                                          |          |                                      | symbol, one beat in 7 cycles then    |
|      |                                          |          |                                      | drops symbol 13, and a stretch of    |
|      |                                          |          |                                      | 15,081 cycles drops exactly symbol   |
|      |                                          |          |                                      | 16, where the buffer schedule of the |
|      |                                          |          |                                      | model puts them (run, passes, Review |
|      |                                          |          |                                      | Cases, section 5).                   |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| R3   | Holding the same complete symbol in all  | high     | Admission by arrival: every first    | ``+test=stream`` with the cases      |
|      | four branches deadlocks when one stream  |          | within a 16-cycle window, equal      | stream_short, stream_symbol and      |
|      | is one beat short, and silently pairs    |          | ``fftB_symbol`` and exactly 853      | stream_late (first 17 cycles late),  |
|      | different symbols when one stream's      |          | beats per stream, else the symbol is | each dropping exactly symbol 8,      |
|      | ``fftB_symbol`` is offset by one.        |          | dropped in all four branches and     | checked beat by beat with DROPS,     |
|      |                                          |          | flagged, and admission restarts at   | SYMBOLS and STATUS (run, passes).    |
|      |                                          |          | the next first.                      |                                      |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| R4   | With proportional branch columns (a      | high     | The subtraction clamps the pivot to  | ``+test=extreme`` with extreme_rank1 |
|      | common fade) and the noise term at 1 LSB |          | at least the noise term. The NOISE   | (a pivot of 14 clamped at NOISE 16), |
|      | the exact pivot is 2 LSB, and the        |          | floor and the formats of l1, l2 and  | extreme_sat, extreme_dead and        |
|      | rounding of G0, G1 and r makes the       |          | r are derived together in the model. | extreme_zero, comparing every beat   |
|      | computed pivot zero or negative. The     |          | l1 and l2 saturate with a sticky     | and the STATUS bits (run, passes).   |
|      | reciprocal then corrupts every later     |          | bit, and the noise term is added to  | The floor scans of the model,        |
|      | carrier. A 1 LSB floor also lets l1      |          | the combining divisor.               | ``python3 -m model.noise_floor``     |
|      | reach 127 against 12-bit factor words.   |          |                                      | (run).                               |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| R5   | After reset the channel and slope        | medium   | Per-phase channel and slope flags in | +test=qam16 resets with eq_rst_n     |
|      | memories hold power-up contents or       |          | flops. Estimates are written, not    | alone in mid-traffic at its minimum  |
|      | estimates from before the reset, so the  |          | updated, until every phase has two   | length and then expects the whole    |
|      | first symbols use random history.        |          | pilots four periods apart. The 7     | case again (run, passes). The sign-  |
|      | Gate-level runs from a random start then |          | warm-up symbols are not sent.        | off's gate-level runs from random    |
|      | differ from the model.                   |          |                                      | starts failed in seeds 1 and 3: a    |
|      |                                          |          |                                      | register behind a closed clock gate  |
|      |                                          |          |                                      | kept its start state through reset.  |
|      |                                          |          |                                      | Every clock gate is now open during  |
|      |                                          |          |                                      | reset (Top-level Rebuild, section    |
|      |                                          |          |                                      | 7), and the RTL passes all nine      |
|      |                                          |          |                                      | tests from random starts (run).      |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| R6   | SRAM input hold is 1.0 ns on A_DIN and   | medium   | The SRAM clock is about 1.0 ns early | The SRAM clocks are 1.102 to 1.213   |
|      | 0.85 ns on A_ADDR at the slow corner.    |          | at slow and 0.5 ns at fast, hold is  | ns early at slow in the partition    |
|      | With the SRAM clock only 0.5 ns early    |          | budgeted at both corners, and A_BM   | and 0.783 to 0.999 ns at the top.    |
|      | the slack is about -0.2 ns at slow and   |          | is tied constant.                    | SRAM input hold on the final         |
|      | -0.04 ns at fast, on about 1,300 pins.   |          |                                      | layouts: worst A_DIN +0.244 and      |
|      |                                          |          |                                      | +0.114 ns (slow, fast) in the        |
|      |                                          |          |                                      | partition, +0.030 and +0.041 ns at   |
|      |                                          |          |                                      | the top (run, make sram-hold,        |
|      |                                          |          |                                      | Release 1.0, section 4). 604 and     |
|      |                                          |          |                                      | 4,254 hold buffers, 1.09 and 4.24 %  |
|      |                                          |          |                                      | of cell area (run, make              |
|      |                                          |          |                                      | layout-checks, Release 1.0, section  |
|      |                                          |          |                                      | 4). Sign-off hold                    |
|      |                                          |          |                                      | at the fast corner passes at both    |
|      |                                          |          |                                      | levels (run).                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| R7   | The first cut of 1,620 x 700 um puts     | medium   | Utilization is defined as cell area  | ``scripts/utilization.tcl`` on each  |
|      | four SRAMs (600,412 um2) into 53% of the |          | with scan flops over the core less   | floorplan: it failed the first cut   |
|      | outline and the estimated 296,000 um2 of |          | SRAM outlines and keep-outs. The     | at 77.1% and passed the M = 3        |
|      | cells into 61% of the free band.         |          | partition band is sized from the     | outline at 50.1% (run, eq_branch     |
|      |                                          |          | synthesized netlist, now 1,620.48 x  | Floorplan and Place, section 2). The |
|      |                                          |          | 899.64 um at 50.4% (M = 2), and the  | utilization rule of                  |
|      |                                          |          | box is 4,190.88 x 4,505.76 um.       | ``scripts/check_floorplan.tcl`` in   |
|      |                                          |          |                                      | ``make pnr-branch-check`` (run).     |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| R8   | A mirrored (MY) partition mirrors its    | medium   | VSS half a pitch from VDD and the    | The strap match of                   |
|      | TopMetal1 straps. With VDD at offset 10  |          | strap pattern symmetric about the    | scripts/strap_match.tcl finds all    |
|      | and VSS at 30 on a 100 um pitch, the     |          | partition centre line (VDD at 16.44  | 172 partition TopMetal1 pins under a |
|      | mirrored VDD lands on a top VSS strap    |          | + 75.6n um), with the MY partitions  | top strap of the same net on the     |
|      | and shorts.                              |          | at a whole number of pitches (x =    | routed top (run, make layout-checks, |
|      |                                          |          | 2,570.40 um), so that mirrored VDD   | Layout Checks). Top LVS on the       |
|      |                                          |          | lands on global VDD.                 | merged GDS matches (run, whole sign- |
|      |                                          |          |                                      | off of vesoul_eq).                   |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| R9   | Three-row combining needs band columns   | low      | Five-column window, a two-step lag   | ``+test=three_row`` against the      |
|      | k-2 to k+2 and s0[k-2]. A three-column   |          | in pass C1, and s1 read two carriers | three-row model at 320 Hz (run,      |
|      | window with a one-step lag leaves the    |          | ahead in pass C2.                    | passes). Removing the s[k-2] term    |
|      | leakage of carrier k-2 in the combining. |          |                                      | changes 1,066 of its 2,559 beats     |
|      |                                          |          |                                      | (``python3 model/make_cases.py``,    |
|      |                                          |          |                                      | run), so a mutant that drops it is   |
|      |                                          |          |                                      | caught. The sign-off of the top in   |
|      |                                          |          |                                      | the release run at commit fa0d5c8    |
|      |                                          |          |                                      | caught 23 of 30 mutants, below its   |
|      |                                          |          |                                      | bar of 85 % (run, open), and none of |
|      |                                          |          |                                      | its seven survivors lies in this     |
|      |                                          |          |                                      | term.                                |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| R10  | Pilot carriers mapped as data put        | high     | The top substitutes the known pilot  | ``+test=qpsk`` and ``+test=qam16``   |
|      | leakage back. A boosted pilot of 4/3     |          | value for s0 and s1 on every pilot   | compare each beat with the model,    |
|      | maps to (7772, 2591) in 16-QAM or (5793, |          | carrier of the symbol.               | which substitutes the pilots (run,   |
|      | 5793) in QPSK instead of (10923, 0), and |          |                                      | passes). With the substitution       |
|      | the cancellation then subtracts the      |          |                                      | removed ``+test=qpsk`` fails at      |
|      | wrong leakage from both neighbours.      |          |                                      | carrier 8, next to a pilot (run,     |
|      |                                          |          |                                      | Review Cases, section 2).            |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| R11  | After a drop the demapper receives the   | medium   | ``dm_symbol`` carries l mod 4 of the | ``+test=stream`` checks              |
|      | next symbol with no mark of which one it |          | symbol on every output beat.         | ``dm_symbol`` on every beat, symbol  |
|      | is, so it applies the wrong pilot        |          |                                      | 9 following the dropped symbol 8     |
|      | pattern to it.                           |          |                                      | (run, passes). A ``dm_symbol``       |
|      |                                          |          |                                      | counted from the symbols sent fails  |
|      |                                          |          |                                      | it at symbol 9 (run, Review Cases,   |
|      |                                          |          |                                      | section 2).                          |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| R12  | A dropped symbol makes the next pilot of | medium   | The symbol-period count advances for | Review testbench,                    |
|      | its phase arrive eight periods after the |          | every symbol opened and for every    | ``+test=slope_gap`` on               |
|      | last one. Taking the difference as a     |          | symbol period in which none opens,   | review_slope_gap: symbol 8 dropped,  |
|      | four-period slope doubles the slope      |          | but never more than eight beyond the | symbols 12 to 15 withheld, symbol 16 |
|      | estimate. An outage of whole four-symbol |          | count of the last admitted symbol.   | sent, every beat equal to the model  |
|      | cycles did the same while the count      |          | Each branch ages its phases by the   | (run, passes). A slope taken over    |
|      | advanced only on openings, and so did a  |          | steps between admitted symbols, held | any gap fails it at symbol 12 (run,  |
|      | run of 256 drops, or one phase dropped   |          | at 7. A slope is taken only from     | Review Cases, section 2).            |
|      | for 64 of its periods, while the gap was |          | pilots exactly four periods apart,   | ``+test=outage`` on review_outage:   |
|      | taken modulo 256.                        |          | and any other gap restarts the       | symbols 12 to 35 missing, 36 to 42   |
|      |                                          |          | phase.                               | withheld, 43 sent (run, passes). A   |
|      |                                          |          |                                      | count of openings alone fails it     |
|      |                                          |          |                                      | (run, Outage Count).                 |
|      |                                          |          |                                      | ``+test=drop_wrap`` (256 drops       |
|      |                                          |          |                                      | before symbol 265) and               |
|      |                                          |          |                                      | ``+test=phase_wrap`` (phases 0, 2    |
|      |                                          |          |                                      | and 3 missing for 260 periods): 272  |
|      |                                          |          |                                      | the first sent after the drops       |
|      |                                          |          |                                      | (runs, pass). The sources of Release |
|      |                                          |          |                                      | 2.1 fail both, and the count cap     |
|      |                                          |          |                                      | alone fails the second (runs, Drop   |
|      |                                          |          |                                      | Wrap).                               |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| R13  | A warm-up of a fixed number of symbols   | medium   | Per-phase slope flags. A symbol is   | Every case checks that symbol 7 is   |
|      | can end before every phase has a slope,  |          | sent only when all four flags are    | the first sent (run, passes), which  |
|      | after a drop during warm-up. The missing |          | set at the end of its pass S.        | a fixed warm-up of seven symbols     |
|      | phase then uses a slope of zero or       |          |                                      | passes as well. Review testbench,    |
|      | history from before the reset.           |          |                                      | ``+test=warmup_drop``: symbol 1      |
|      |                                          |          |                                      | dropped, symbol 9 the first sent     |
|      |                                          |          |                                      | (run, passes). The fixed warm-up     |
|      |                                          |          |                                      | fails it (run, Review Cases, section |
|      |                                          |          |                                      | 2).                                  |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| R14  | A reset of one domain leaves the         | medium   | The full configuration is sent again | ``+test=qam16`` (``presetn`` alone,  |
|      | register file and the datapath with      |          | after either reset, and no symbol is | then ``eq_rst_n`` alone),            |
|      | different settings. After ``eq_rst_n``   |          | admitted before it has arrived       | ``+test=qpsk`` (both together) and   |
|      | alone the ``eq_clk`` copy is cleared     |          | (cfg_ok).                            | ``+test=reset_cdc`` (each reset in   |
|      | while CTRL still reads 1.                |          |                                      | each cycle of a configuration        |
|      |                                          |          |                                      | transfer), all at the minimum reset  |
|      |                                          |          |                                      | lengths (run, passes). Without the   |
|      |                                          |          |                                      | resend after ``eq_rst_n``            |
|      |                                          |          |                                      | ``+test=qam16`` fails, and without   |
|      |                                          |          |                                      | the one after ``presetn``            |
|      |                                          |          |                                      | ``+test=reset_cdc`` fails (run,      |
|      |                                          |          |                                      | Review Cases, section 2).            |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| R15  | With the buffer tested per stream, a     | high     | The buffer is tested once, at the    | Review testbench,                    |
|      | buffer released inside the skew window   |          | earliest first, for all four         | ``+test=window_release`` on          |
|      | is free for the late streams and not for |          | branches, and ``br_input`` writes    | review_window_release, with the      |
|      | the early ones, so some branches write   |          | only the buffer that was free then.  | streams 0, 3, 10 and 16 cycles       |
|      | the symbol and others do not, and the    |          |                                      | apart. Symbol 7's buffer is released |
|      | branches then hold different symbols.    |          |                                      | 7 cycles after symbol 9's first on   |
|      |                                          |          |                                      | fft0, which the run checks from the  |
|      |                                          |          |                                      | ports, and the later output equals   |
|      |                                          |          |                                      | the model (run, passes). A buffer    |
|      |                                          |          |                                      | tested per stream fails it (run,     |
|      |                                          |          |                                      | Review Cases, section 2).            |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| R16  | A symbol that fails in its first cycle   | medium   | A pulse carried to the next cycle is | stream_burst of the main testbench:  |
|      | while a second fails on the same first   |          | carried again whenever two of the    | 100 beats into symbol 2, fft0 and    |
|      | beat counts two drops, one of them       |          | three meet (the open symbol's        | fft1 start symbols with different    |
|      | carried to the next cycle. When a third  |          | failure, the new symbol's failure,   | numbers, and fft2 and fft3 one cycle |
|      | symbol fails in that next cycle, the two |          | the pulse already owed). All three   | later. DROPS read 2 before the fix   |
|      | drop pulses merge and DROPS grows by two |          | never meet, because no symbol is     | and reads 3 after it (run, make      |
|      | instead of three.                        |          | open while a pulse is owed.          | case-stream_burst).                  |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+

--------------------------
2. Checked Without a Fault
--------------------------

The symbol budget (section 2 of the specification), the product slots per
carrier, the LDL recursion, the SRAM port use, the word formats, the bus
widths, the notch fraction, the corridor width and the cell list were
recomputed and showed no fault. The product stage of the pivot loop is tight,
at about 7.9 to 8.2 ns of the 8.474 ns period with a 20 x 16 multiplier, so
the multiplier is kept at 16 x 16 bits, and normalize and seed may be merged
if placed timing misses.

-------------------------------------
3. Review of the Counter Clear Change
-------------------------------------

The counter clear of Release 1.1 (section 7.4 of the specification) was
reviewed while its layout was built. Cases were worked through the
specification, the interface description and the RTL patch, across the
configuration crossing and the counters, and run in a zero-delay bench of
the register file and the crossing with random APB traffic, resets at 14
points of the clear's path and phase sweeps of both clocks. C1 to C3 are its findings, and C4 is a fault
outside the change that it found on the way. The test runs named are those
of the ECO's testbench, which passed in the ECO configuration's bench check.

The findings are listed in the following table.


+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| ID   | Failing case                             | Severity | Fix                                  | Covered by                           |
+======+==========================================+==========+======================================+======================================+
| C1   | presetn falls about 0.2 ns before a pclk | medium   | None in the RTL. The crossing is     | No project test. The zero-delay      |
|      | edge on which a transfer launches, 60 ns |          | there since Release 1.0 for CTRL,    | testbench cannot show it, and the    |
|      | after a DROPS clear was accepted behind  |          | NOISE and W1C, and removing it needs | sign-off does not judge reset-domain |
|      | a NOISE write. The launch enable comes   |          | the register file's reset to assert  | crossings. The review showed both    |
|      | from a flop that presetn clears at once, |          | on a pclk edge or a handshake ahead  | outcomes in its own bench with a     |
|      | while request, clear_pending and         |          | of the reset, which changes the      | modelled skew, which is not kept. A  |
|      | launch_word are cleared by eq_rst_n      |          | ports' reset behaviour. The          | gate-level run with SDF timing that  |
|      | alone. With a skew of 0.25 ns between    |          | interface description (section 6 and | steps presetn across the launch edge |
|      | them, request toggles with the clear in  |          | the presetn row of section 9) and    | would show it and is not run.        |
|      | the word while clear_pending keeps it,   |          | section 10.5 of the specification    |                                      |
|      | so DROPS is cleared again after the      |          | state the window.                    |                                      |
|      | release and 45 drops are lost. With the  |          |                                      |                                      |
|      | skew the other way the clear is never    |          |                                      |                                      |
|      | sent. A word can also be resent with the |          |                                      |                                      |
|      | previous transfer's clears.              |          |                                      |                                      |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| C2   | A counter clear accepted first after the | low      | The row of section 9 now says that   | clear_crossing: clears in the 1st    |
|      | eq_rst_n release. The resend of the      |          | such a clear is carried by a later   | and 3rd cycle after the release are  |
|      | configuration launches on the 3rd or 4th |          | transfer, within 160 ns of the end   | refused and clear nothing, and one   |
|      | pclk edge, and the first accepted setup  |          | of its access phase.                 | on the 8th edge is accepted and      |
|      | phase ends on the 5th, so the clear can  |          |                                      | clears (run, passes). Which transfer |
|      | never ride in the resend, as the row of  |          |                                      | carries it is not checked.           |
|      | section 9 allowed.                       |          |                                      |                                      |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| C3   | A counter clear and a CTRL or NOISE      | low      | The W1C row of section 9 now names   | counter_clear: clears right after a  |
|      | write close together had no row in       |          | counter clears too: one transfer, or | NOISE write and right after a CTRL   |
|      | section 9, which named only W1C.         |          | consecutive ones in the order of the | write, each checked against the      |
|      |                                          |          | writes.                              | model with the other counter, STATUS |
|      |                                          |          |                                      | and the output (run, passes). The    |
|      |                                          |          |                                      | other order is not run.              |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| C4   | Outside the change: eq_rst_n falls at    | low      | None. The same reset-domain crossing | No project test, for the reason      |
|      | the end of the setup phase of a CTRL     |          | as C1, at eq_rst_n, and in the       | given for C1.                        |
|      | write. eq_ready is cleared at once and   |          | design since Release 1.0.            |                                      |
|      | feeds the access decision, so the write  |          |                                      |                                      |
|      | can end with apb_pslverr = 0 and not be  |          |                                      |                                      |
|      | stored.                                  |          |                                      |                                      |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+

The latencies of section 6 of the interface description were recomputed
cycle by cycle from the RTL, with one more cycle at each synchronizer for a
metastable first stage, and measured in the bench over swept phases. Every
stated bound holds, as the following table shows.

=================================================  ==========  ==========  ======
Path                                               Bench (ns)  Hand (ns)   Stated
=================================================  ==========  ==========  ======
clear to bit or counter cleared, idle channel      73.9        82.4        83
clear during a transfer to bit or counter cleared  130.2       142.4       160
clear to a read that shows it, idle channel        220         240         260
clear to a read that shows it, transfer in flight  260         300         340
age of a STATUS, DROPS or SYMBOLS read             135.3       143         155
=================================================  ==========  ==========  ======

The random traffic (16 runs of 3,000 to 8,000 operations) lost no clear,
applied none that was not written, never cleared the other counter and never
showed a read 260 ns after a clear holding more events than had arrived
since. A clear and a count in the same ``eq_clk`` cycle left the counter at
1, and a saturated DROPS cleared with a drop in that cycle read 1. The
23-bit word is loaded only at a launch and held until the acknowledge
returns, and the two added bits are captured with the others.

---------------------------------------------
4. Review of the Reset-Domain Crossing Repair
---------------------------------------------

The repair of Release 1.2 (sections 10.4 to 10.7 of the specification) was
reviewed against the requirements, the specification, the interface
description and the RTL patch, while the ECO layout was being signed off.
Cases were worked cycle by cycle and run in a zero-delay bench of the reset
module, the register file and the crossing, once as it is and once with
0.3 ns of skew between the resets, with a metastable first stage modelled by
its two outcomes. That bench is not kept. The ECO's touched timing was read from
the ECO's timing tables and from timing runs of its own with the clear arcs
enabled. R1 to R6 are its findings. The test runs named are those of the
ECO's testbench.

The findings are listed in the following table.

+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| ID   | Failing case                             | Severity | Fix                                  | Covered by                           |
+======+==========================================+==========+======================================+======================================+
| R1   | The ECO's bench ran the Release 1.1      | high     | The testbench patch changes both     | reset_crossing, 131 cases from the   |
|      | testbench on the patched sources. In     |          | expectations to "accepted if the     | patched model, among them the C1 and |
|      | qam16, presetn falls 1 ns after a pclk   |          | setup phase ends before R, refused   | C4 cases, and apb and qam16 (runs,   |
|      | edge and the CTRL write set up on the    |          | from R on", and adds the run         | pass). The run fails on Release 1.1  |
|      | next edge is accepted, as section 8 of   |          | reset_crossing, which places each    | and on three broken copies.          |
|      | the interface description now says, but  |          | reset in each cycle of a launch, an  |                                      |
|      | the bench expected a refusal. apb failed |          | access and a snapshot.               |                                      |
|      | the same way on an ID read, and no run   |          |                                      |                                      |
|      | checked edge R, the kept clear or the    |          |                                      |                                      |
|      | write decision at eq_rst_n.              |          |                                      |                                      |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| R2   | eq_rst_n that the pclk side never        | medium   | None in the RTL. The specification   | No project test. The review's bench  |
|      | samples: pclk stopped during a 67.8 ns   |          | (section 10.3) and the integration   | showed both outcomes, and the same   |
|      | pulse, or a 10 ns pulse between two pclk |          | notes (section 4.2) now require pclk | runs on Release 1.1 show none.       |
|      | edges. The eq_clk side is cleared alone. |          | to run through each reset's minimum  |                                      |
|      | After an even number of transfers cfg_ok |          | length and state the outcome when it |                                      |
|      | stays 0 until CTRL or NOISE is written;  |          | does not. A resend when the copy     |                                      |
|      | after an odd number the eq_clk side      |          | shows cfg_ok = 0 on an idle channel  |                                      |
|      | captures the held word again and DROPS   |          | would cover the first outcome only.  |                                      |
|      | is cleared twice.                        |          |                                      |                                      |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| R3   | The ECO's timing script set a variable   | medium   | The script sets the timer's variable | make eco-timing: slow setup of at    |
|      | name that the timer does not know, so    |          | and fails when no path passes a      | least 15.11 ns into the launch flops |
|      | paths through the clear arcs were not    |          | clear pin into a data pin. It was    | through the clear arcs, recovery at  |
|      | timed, although section 10.5 rests the   |          | seen to fail with the setting off.   | least 17.48 ns and removal at least  |
|      | repair on them.                          |          |                                      | 0.33 ns at both corners.             |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| R4   | The case script, the cases, the sweep    | low      | Committed with their make targets.   | make eco-cases, reset-sweep and      |
|      | and the proofs were not committed while  |          |                                      | formal-crossing.                     |
|      | the specification cited them.            |          |                                      |                                      |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| R5   | The before column of the ECO's timing    | low      | A chained ECO times its start on the | make eco-timing.                     |
|      | table came from Release 1.0, not from    |          | start's own layout and parasitics.   |                                      |
|      | the Release 1.1 layout that the ECO      |          |                                      |                                      |
|      | starts from.                             |          |                                      |                                      |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+
| R6   | The listed places took any source into   | low      | Named memory by memory and gate by   | make reset-crossings: 142 groups     |
|      | any macro and any cell named u_cell, so  |          | gate, each with its own reason.      | under 10 entries; an entry that      |
|      | a new path would pass unnoticed.         |          |                                      | matches nothing fails the search.    |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------------+

The search of section 10.7 of the specification found, on the Release 1.1
netlists, three groups of paths besides C1 and C4, all in the ``pclk``
domain and of the same cause: the status copy into the register file's
read data, and ``request`` and the acknowledge synchronizer into
``cfg_pending``, each from a register that one reset cleared at once into
one that only the other reset clears. The same repair removes them, as the
search on the Release 1.2 netlists shows. The paths into the SRAMs and the
clock gate latches of the ``eq_clk`` domain are kept and listed with their
reasons in section 10.6 of the specification. The review read those
reasons against the RTL: the SRAM clocks are not gated, every ``eq_clk``
flop is cleared by ``eq_rst_n``, and the flags that guard the channel and
slope words are among them.

The review also corrected four statements of the documents. The snapshot
word is cleared 5 to 7 ns after the fall of ``eq_rst_n`` at the slow corner
(2 to 3 ns at the fast), not within 1 ns. A clear accepted before presetn
acts rides a transfer launched on or before R, or the transfer of the reset
values if still pending. Each count of edges after a release is one more
when the pin rises inside the window. The clear arcs are timed by the ECO's
timing run. All four now stand in the specification and the interface
description.

The cases that showed no fault are given in the following table.

=============================================  ============  ============================================
Case                                           Runs          Result
=============================================  ============  ============================================
Each reset alone, in each pclk cycle from      1,755, and    R is the 2nd edge after the fall. An access
-120 to +120 ns around a clear, a CTRL write,  1,755 with    is accepted exactly when its setup phase ends
a STATUS read and no access, 0.2 ns either     skew          before R (presetn) or on or before R
side of each edge, three clock phases                        (eq_rst_n). Every accepted clear acts once
                                                             under presetn.
presetn within 0.45 ns of ten edges,           90 with skew  Clear applied once in all 90. Release 1.1
the clear's launch edge among them                           loses it in 9.
Both resets together, releases 10 to 332 ns    2,610         No launch while the register file is in
apart, falls up to 50 ns apart                               reset, configuration consistent after both
                                                             releases.
Random APB traffic with resets of all kinds    60 seeds,     467 clears accepted, 467 applied, none
                                               402 resets    applied without an accepted clear.
Rule of section 10.4 on both netlists          search        No pclk flop is cleared at once in the
                                                             functional mode. In eq_clk only the SRAMs
                                                             and the gate latches are not reset.
=============================================  ============  ============================================

The metastable state itself, power-up with pclk starting after the release,
the gate-level sweeps and the proofs were not run in the review.

----------------------------------
5. Review of the Clock Gating Plan
----------------------------------

The clock gating of Release 2.0 (section 16 of the specification) was
reviewed against the requirements, the specification, the plan of each
level with its duty table, and the RTL that implements it. The review
rebuilt every enable from the RTL, worked the first cycle of a pass, the
reset release and scan shift through both levels of nesting, recomputed the
enable budget at the slow corner and the power estimate, and ran the
workload on a copy of the RTL with the new gates forced open. R1 to R6 are
its findings.

The findings are listed in the following table.

+--------+--------------------------------------------+------------+----------------------------------------+----------------------------------------+
| ID     | Failing case                               | Severity   | Fix                                    | Covered by                             |
+========+============================================+============+========================================+========================================+
| R1     | No test notices a gate that never closes.  | medium     | Every gate has a duty limit, its       | make gating-report in make signoff, on |
|        | With every gate of this release forced     |            | planned duty on the workload plus      | the sign-off's activity of each level; |
|        | open and the older gates as they were, the |            | 0.002                                  | its cases fail on a limit below the    |
|        | workload run still passes with 13,825      |            | (``constraints/gate_duty.toml``), and  | measured duty and on a stale entry.    |
|        | cycles a symbol. A widened enable changes  |            | the gating report fails on a gate      |                                        |
|        | no port behaviour, only power              |            | above its limit, an unlisted gate or   |                                        |
|        | (``u_band.u_gate_window`` held open costs  |            | an entry that matches nothing.         |                                        |
|        | about 2.4 mW). The output FIFO entries are |            |                                        |                                        |
|        | the exception, because they load only      |            |                                        |                                        |
|        | through their gates. Opening one of them   |            |                                        |                                        |
|        | changes the ``dm_`` outputs while          |            |                                        |                                        |
|        | ``dm_valid`` is low, as ``scan_en`` = 1    |            |                                        |                                        |
|        | does.                                      |            |                                        |                                        |
+--------+--------------------------------------------+------------+----------------------------------------+----------------------------------------+
| R2     | Hold at the SRAM inputs. The launchers of  | medium     | None in the design. The flow repairs   | make sram-hold on the first layouts of |
|        | A_DIN and A_ADDR move from the free clock  |            | hold at both corners, and the SRAM     | commit 134ad28: A_DIN hold slack 0.089 |
|        | to gates, and each SRAM's clock advance is |            | hold check times every SRAM input.     | ns fast and 0.178 ns slow in the       |
|        | taken against the mean register latency. A |            |                                        | partition, A_ADDR 0.193 ns, pass.      |
|        | launcher 41 ps earlier than the mean at    |            |                                        |                                        |
|        | the top, or 114 ps in the partition, would |            |                                        |                                        |
|        | break A_DIN hold at the fast corner.       |            |                                        |                                        |
+--------+--------------------------------------------+------------+----------------------------------------+----------------------------------------+
| R3     | Hold into nested gates. A path from a      | medium     | None in the design. Hold is repaired   | Sign-off timing of the first layouts:  |
|        | free-clock register (``soft_data_q``,      |            | with the scan enable free and checked  | hold slack +0.117 ns (partition, func, |
|        | ``pass_start``, ``fft_data_q``) into a     |            | at both levels and flat. The hold      | fast), +0.018 ns (partition, shift,    |
|        | register behind two gates sees up to two   |            | buffers rose to 1.61% of the cell area | fast, a removal check from eq_rst_n),  |
|        | gate delays (0.05 to 0.17 ns each) of skew |            | in the partition and 5.57% at the top  | +0.105 ns (top); flat timing hold      |
|        | that the tree builder may not balance,     |            | (limit 10%).                           | +0.067 ns.                             |
|        | against 0.10 to 0.15 ns of hold margin at  |            |                                        |                                        |
|        | the fast corner, in func and in shift.     |            |                                        |                                        |
+--------+--------------------------------------------+------------+----------------------------------------+----------------------------------------+
| R4     | Planted faults. The patch of R14 no longer | medium     | The five patches were written again    | The sign-off's faults check of the     |
|        | applied after the fold (the clear and      |            | against the current sources and apply  | top.                                   |
|        | launch words grew), and the gating moved   |            | without fuzz.                          |                                        |
|        | the context of R10, R12, R13 and R15,      |            |                                        |                                        |
|        | which applied only with fuzz.              |            |                                        |                                        |
+--------+--------------------------------------------+------------+----------------------------------------+----------------------------------------+
| R5     | The estimate counted 5.1 uW of clock power | low        | Section 16.6 of the specification      | The sign-off's power check: 16.57 mW   |
|        | a flop, which is the mean total power of a |            | restates the estimate (partition 16.0  | for the partition and 15.8 mW for the  |
|        | flop. A fit over the register groups gives |            | to 18.0 mW, top's own cells 17.8 to    | top's own cells on the first layouts.  |
|        | 4.3 uW per unit of duty and 9.8 uW per     |            | 20.7 mW, block 82 to 93 mW), all       |                                        |
|        | toggle, and the two plans differed on the  |            | within the goals.                      |                                        |
|        | tree share (1.7 against 1.2 uW a flop).    |            |                                        |                                        |
+--------+--------------------------------------------+------------+----------------------------------------+----------------------------------------+
| R6     | Documents: the interface section cited for | low        | Corrected in the specification. The    | None (documents).                      |
|        | the input hold was 3 (the output stream),  |            | plan's wording did not reach the       |                                        |
|        | not 2; section 10.6 still counted 31 gate  |            | documents.                             |                                        |
|        | latches, now 182; the plan said that the   |            |                                        |                                        |
|        | 512x32 wrapper already had a read gate.    |            |                                        |                                        |
+--------+--------------------------------------------+------------+----------------------------------------+----------------------------------------+

Every enable covers the load conditions of its registers and is formed from
registers outside its own gate, and the nested enables come from registers
of the busy region, which stop together with their outer gate. Every
register that loads in the first cycle of a pass, at a first beat or at a
reset release gets its edge. No synchronizer, ``pclk`` register or
crossing word is gated. The deepest enables arrive at about 2 ns against a
budget of 6.7 to 7.6 ns. These were checked without a fault.

R2 and R3 were reviewed on the first layouts, whose gates the tree builder
alone placed in the tree. The layout flow later gave the gates a place of
its own (specification, section 16.7). On those layouts the SRAM input
hold slack is +0.087 ns (A_DIN, partition, fast) and the hold slack +0.116
ns (partition, func, fast), +0.091 ns (partition, shift, fast, the same
removal check), +0.111 ns (top) and +0.034 ns in flat timing at the fast
corner, with hold buffers at 1.83% and 3.42% of the cell area (run record
Release 2.0). On the top of Release 2.1, whose clock tree was built again,
the hold slack was +0.101 ns, the flat hold slack at the fast corner
+0.079 ns and the top's hold buffers 2.25% of its cell area (run record
Release 2.1). On the layouts of Release 2.2 the SRAM input hold slack is
+0.079 ns (A_DIN, partition, fast), the hold slack +0.115 ns (partition)
and +0.076 ns (top), the flat hold slack at the fast corner +0.051 ns, and
the hold buffers 1.78% and 4.49% of the cell area (run record Release
2.2).
