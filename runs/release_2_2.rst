..
   --------------------------------------------------------------
   release_2_2.rst    the release run of Release 2.2
   --------------------------------------------------------------

===========
Release 2.2
===========

Release 2.2 is commit ``398c87a``. It keeps the channel history from being
paired across a run of dropped symbols: the top's symbol-period count stops
eight ahead of the count of the last admitted symbol, and each branch ages
its pilot phases by the steps between admitted symbols, held at 7
(specification, sections 8.1 and 8.2; run record Drop Wrap). Both levels
were laid out again from synthesis with the settings of Release 2.1. This
record gives the release run made from it: the verdicts, the time of each
step, and every check that was skipped or not met.

------
1. Run
------

The run was made on 2026-12-26 in a fresh clone of ``398c87a``, with
``build/`` a link to an empty folder and a copy of the specification's
locked files beside the clone, by::

    make release SIGNOFF_JOBS=15

``make release`` runs ``make signoff``, then ``signoff run --release`` for
the partition and for the top, each into a folder of its own. ``make
signoff`` rebuilds both levels to GDS, runs the ECO stage with no patches
and the model's cases, signs off the partition and then the top, each with
all the jobs, and runs every own check and the later steps on the new
layouts. The run started at 16:52:32 UTC. CI of the same commit ran beside
it from 16:52 to 17:23 UTC (run record CI).

The steps of ``make signoff`` and their times are given in the following
table.

==================================  ==============  ==========================================
Step                                Time            Result
==================================  ==============  ==========================================
Cell list, synthesis, both levels   about 6 min     partition views written one corner a
to GDS, feed points                                 session, feed points equal the committed
                                                    ones; the routed DEFs equal those of the
                                                    working checkout byte for byte
``eco-empty``                       65 s            routed top's DEF and netlist given back
                                                    byte for byte
``model-cases``                     22 s            both case sets equal the model's output
Sign-off of ``eq_branch``           1,216 s         SIGNOFF PASS, 31 passed (DRC 1,204 s)
Sign-off of ``vesoul_eq``           5,932 s         SIGNOFF OPEN, 31 passed, mutants open
                                                    (DRC 5,734 s)
``scan-shift``                      19 s            both patterns pass on all 20 chains
``reset-x``                         1 s             passes at both levels, RTL and netlists
``flat-timing``                     29 s            passes, both modes and corners
``sram-hold``                       10 s            passes
``clock-report``                    6 s             passes
``reset-paths``                     4 s             passes
``layout-checks``                   16 s            every check passes
``reset-crossings``                 9 s             passes, 401 groups under 23 places
``formal-crossing``                 1,056 s         five tasks PASS
``views``, ``check-views``          127 s, 39 s     views written, check passes (9.6 ps)
``reset-sweeps``                    361 s           0 of 131 points mixed, inconsistent or
                                                    unknown in each of 8 tables
``power-corners``                   383 s           written, see section 3
``gating-report``                   11 s            pass, 28 of 28 and 70 of 70 gates within
                                                    their limits
``power-breakdown``                 19 s            written
``make signoff`` in all             9,661 s         exit 0 of every step; top OPEN
==================================  ==============  ==========================================

The release sign-offs then ran, each with all the jobs: ``release-branch``
in 757 s (DRC 595 s) and ``release-top`` in 2,441 s (DRC 2,274 s). The run
ended at 20:26:52 UTC (12,860 s, 3 h 34 min). ``make release`` exited with
an error, because the top's release sign-off failed on its mutant check;
no other step failed.

-----------
2. Verdicts
-----------

The verdict lines of the sign-offs are::

    SIGNOFF PASS eq_branch: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF OPEN vesoul_eq (not signed off): 31 passed; open: mutants; not applicable: frozen, rebuilt
    SIGNOFF PASS eq_branch: 31 passed; not applicable: frozen, rebuilt, levels    (--release)
    SIGNOFF FAIL vesoul_eq (not signed off): 31 passed; failed: mutants; not applicable: frozen, rebuilt    (--release)

The partition passed every check, the power goal of 20.0 mW among them,
also under the release bars. The top passed every check but the mutant
check, whose item ``all`` caught 24 of 30 mutants against a bar of 26; its
control item caught 16 of 20 and passed. The six survivors are those of
Release 2.1, and they and their arguments stand under ``signoff/pending``;
the draw changed in mutants 26 to 33 with the sources. The goals checks
passed at both levels, the power goal of the top (105.0 mW) among them.
The faults of both configurations were planted and caught (3 of 3 and 15
of 15, and 16 of 16 at the top under the release bars, with its
release-only fault). The lock check passed in all four sign-offs. The
record check passed at both levels (15 and 16 items) against the figures
that this commit records. The report excerpts are
``runs/signoff_eq_branch.txt``, ``runs/signoff_vesoul_eq.txt``,
``runs/release_eq_branch.txt`` and ``runs/release_vesoul_eq.txt``.

----------
3. Figures
----------

The main figures of the run are given in the following table.

=================================  ===================  ===================
Figure                             ``eq_branch``        ``vesoul_eq``
=================================  ===================  ===================
Power, typical, workload           16.61 mW             81.40 mW (own
                                                        cells 14.96 mW)
Power, slow and fast (estimates)   14.13, 21.67 mW      68.87, 105.72 mW
Setup slack                        +0.695 ns            +0.509 ns
Hold slack                         +0.115 ns (fast,     +0.076 ns
                                   both modes)
Scan shift setup slack, slow       +9.90 ns             +20.45 ns
Static IR drop                     0.053% (0.63 mV)     0.083% (1.00 mV)
Clock skew, port skew              0.336, 0.272 ns      0.489, 0.173 ns
Register clock spread, slow        0.329 ns             0.435 ns
(``clock-report``)
Gates' registers against the       -0.085 to +0.066 ns  -0.130 to +0.191 ns
registers' mean, slow
DRC markers, LVS                   0, match             0, match
Mutants, all and control           30 of 30, 19 of 20   24 of 30, 16 of 20
Synthesized cells                  23,898               39,681
Cell area                          421,766 um2          778,153 um2
Hold buffers, share of cell area   1.78%                4.49%
Gates, flops behind a gate         28, 94.8%            70, 87.1%
=================================  ===================  ===================

The slow and fast power figures come from ``make power-corners`` on the
timing checks' parasitics with the activity of the typical workload run,
so they are estimates; the block's fast figure lies 0.72 mW above the
power goal, which holds at the typical corner only. Flat timing across the
hierarchy gives +0.254 ns of setup slack and +0.146 ns of hold slack at the
slow corner and +0.051 ns of hold slack at the fast corner, at the scan
data input of the link register ``gen_link[3].symbol_p[0]``. The top's
timing model agrees with flat timing at its ports within 9.6 ps, on the
clock-to-output arc of ``dm_i[9]`` at the slow corner. The SRAM clock
advance is 0.806 to 1.068 ns in the partition and 0.887 to 1.047 ns at the
top at the slow corner, and the worst SRAM input hold slack is +0.079 ns
in the partition and +0.193 ns at the top (A_DIN, fast).

---------------------------
4. Skipped and Not Met
---------------------------

The following were not met or not run.

- The top's mutant check (24 of 30, bar 26) is open under
  ``signoff/pending``, so the top is not signed off and its release
  sign-off fails on it.
- DRC density rules were not checked, as in every earlier release.
- The top's LVS and DRC take the partitions and SRAMs as black boxes,
  and the equivalence check rests 721 of 17,593 compare points at the top
  and 342 of 9,792 in the partition on 20,000 random cycles (the
  sign-off's notes).
- Under the release bars the DRC of both levels ran without the kit's
  extra rules, which the sign-off leaves out of a release of over 10,000
  cells; the whole sign-offs of ``make signoff`` ran them.
- The slow and fast power figures are estimates, and the top's IR drop
  counts each partition with its own run's power.
- The SRAM clock advance falls short of the aimed 1.0 ns at the slow
  corner at one macro of the partition and three of the top, and of
  0.5 ns at the fast corner at all eight; hold buffers in front of 67
  SRAM inputs of the partition and 7 of the top make it up.
- The top's register spread (0.435 ns) and hold buffers (4.49%) are wider
  than those of Release 2.1 (0.272 ns, 2.25%); the layout was not tuned
  again (run record Drop Wrap, section 4).
- The run's layout steps and its partition sign-off ran beside CI of the
  same commit, and took longer than alone.
