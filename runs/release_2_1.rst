..
   --------------------------------------------------------------
   release_2_1.rst    the release run of Release 2.1
   --------------------------------------------------------------

===========
Release 2.1
===========

Release 2.1 is commit ``8c8b6e0``. It counts the symbol periods of a
stream outage in the top's symbol-period count (specification, section
8.1; run record Outage Count), and it lays the top out again from
synthesis with the clock tree of the run record Top Clock Tree of Release
2.1. The partition's sources did not change. This record gives the
release run made from it: the verdicts, the time of each step, and every
check that was skipped or not met.

------
1. Run
------

The run was made on 2026-12-26 in a fresh clone of ``8c8b6e0``, with
``build/`` a link to an empty folder, by::

    make release SIGNOFF_JOBS=15

``make release`` runs ``make signoff``, then ``signoff run --release`` for
the partition and for the top, each into a folder of its own. ``make
signoff`` rebuilds both levels to GDS, runs the ECO stage with no patches
and the model's cases, signs off the partition and then the top, each with
all the jobs, and runs every own check and the later steps on the new
layouts. The run started at 11:47:50 UTC. CI of the same commit ran beside
it from 11:48 to 12:16 UTC (run record CI).

The clone had no copy of the specification's locked files beside it when
the run started, so the lock check of both whole sign-offs found nothing
to compare and stood as not applicable. A copy was put beside the clone
at 12:27 UTC, during the top's sign-off, and the release sign-offs, which
started after ``make signoff``, ran the lock check (section 2).

The steps of ``make signoff`` and their times are given in the following
table.

==================================  ==============  ==========================================
Step                                Time            Result
==================================  ==============  ==========================================
Cell list, synthesis, both levels   about 6 min     partition views written one corner a
to GDS, feed points                                 session, feed points equal the committed
                                                    ones; the routed DEFs equal those of the
                                                    working checkout byte for byte, and the
                                                    partition's that built from the Release
                                                    2.0 sources
``eco-empty``                       50 s            routed top's DEF and netlist given back
                                                    byte for byte
``model-cases``                     19 s            both case sets equal the model's output
Sign-off of ``eq_branch``           1,261 s         SIGNOFF PASS, 30 passed, lock not
                                                    applicable (DRC 1,249 s)
Sign-off of ``vesoul_eq``           5,380 s         SIGNOFF OPEN, 30 passed, mutants open,
                                                    lock not applicable (DRC 5,205 s)
``scan-shift``                      13 s            both patterns pass on all 20 chains
``reset-x``                         2 s             passes at both levels, RTL and netlists
``flat-timing``                     25 s            passes, both modes and corners
``sram-hold``                       9 s             passes
``clock-report``                    6 s             passes
``reset-paths``                     3 s             passes
``layout-checks``                   16 s            every check passes
``reset-crossings``                 10 s            passes, 401 groups under 23 places
``formal-crossing``                 816 s           five tasks PASS
``views``, ``check-views``          107 s, 32 s     views written, check passes (12.3 ps)
``reset-sweeps``                    245 s           0 of 131 points mixed, inconsistent or
                                                    unknown in each of 8 tables
``power-corners``                   272 s           written, see section 3
``gating-report``                   7 s             pass, 28 of 28 and 70 of 70 gates within
                                                    their limits
``power-breakdown``                 11 s            written
``make signoff`` in all             8,622 s         exit 0 of every step; top OPEN
==================================  ==============  ==========================================

The release sign-offs then ran, each with all the jobs: ``release-branch``
in 597 s and ``release-top`` in 2,267 s (DRC 2,054 s). The run ended at
about 14:59 UTC (11,486 s, 3 h 11 min). ``make release`` exited with an
error, because the top's release sign-off failed on its mutant check; no
other step failed.

-----------
2. Verdicts
-----------

The verdict lines of the sign-offs are::

    SIGNOFF PASS eq_branch: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF OPEN vesoul_eq (not signed off): 30 passed; open: mutants; not applicable: lock, frozen, rebuilt
    SIGNOFF PASS eq_branch: 31 passed; not applicable: frozen, rebuilt, levels    (--release)
    SIGNOFF FAIL vesoul_eq (not signed off): 31 passed; failed: mutants; not applicable: frozen, rebuilt    (--release)

The partition passed every check, the power goal of 20.0 mW among them,
also under the release bars. The top passed every check but the mutant
check, whose item ``all`` caught 24 of 30 mutants against a bar of 26; its
control item caught 16 of 20 and passed. The six survivors are those of
Release 2.0, and they and their arguments stand under ``signoff/pending``.
The goals checks passed at both levels, the power goal of the top
(105.0 mW) among them. The faults of both configurations were planted and
caught (3 of 3 and 15 of 15, and 16 of 16 at the top under the release
bars, with its release-only fault). The lock check passed in both release
sign-offs. The record check passed at both levels (15
and 16 items) against the figures that this commit records. The report
excerpts are ``runs/signoff_eq_branch.txt``, ``runs/signoff_vesoul_eq.txt``,
``runs/release_eq_branch.txt`` and ``runs/release_vesoul_eq.txt``.

----------
3. Figures
----------

The main figures of the run are given in the following table. The
partition's figures equal those of Release 2.0.

=================================  ===================  ===================
Figure                             ``eq_branch``        ``vesoul_eq``
=================================  ===================  ===================
Power, typical, workload           16.58 mW             80.64 mW (own
                                                        cells 14.32 mW)
Power, slow and fast (estimates)   14.11, 21.63 mW      68.28, 104.76 mW
Setup slack                        +0.255 ns            +0.592 ns
Hold slack                         +0.091 ns (shift,    +0.101 ns
                                   fast; func +0.116)
Scan shift setup slack, slow       +9.74 ns             +20.25 ns
Static IR drop                     0.068% (0.81 mV)     0.073% (0.87 mV)
Clock skew, port skew              0.280, 0.202 ns      0.307, 0.166 ns
Register clock spread, slow        0.237 ns             0.272 ns
(``clock-report``)
Gates' registers against the       -0.049 to +0.052 ns  -0.089 to +0.088 ns
registers' mean, slow
DRC markers, LVS                   0, match             0, match
Mutants, all and control           30 of 30, 19 of 20   24 of 30, 16 of 20
Synthesized cells                  24,068               39,261
Cell area                          426,799 um2          752,922 um2
Hold buffers, share of cell area   1.83%                2.25%
Gates, flops behind a gate         28, 94.9%            70, 87.1%
=================================  ===================  ===================

The slow and fast power figures come from ``make power-corners`` on the
timing checks' parasitics with the activity of the typical workload run,
so they are estimates. Flat timing across the hierarchy gives +0.259 ns of
setup slack and +0.175 ns of hold slack at the slow corner and +0.079 ns
of hold slack at the fast corner, at the scan data input of the output
FIFO entry ``u_out.gen_entry[7].word[10]``. The top's timing model agrees
with flat timing at its ports within 12.3 ps, on the setup check of
``apb_paddr[0]`` at the fast corner. The top's SRAM clock advance is
0.698 to 1.136 ns at the slow corner and 0.285 to 0.488 ns at the fast
corner, and its worst SRAM input hold slack +0.110 ns (A_DIN, fast).

---------------------------
4. Skipped and Not Met
---------------------------

The following were not met or not run.

- The top's mutant check (24 of 30, bar 26) is open under
  ``signoff/pending``, so the top is not signed off and its release
  sign-off fails on it.
- The lock check did not run in the whole sign-offs of ``make signoff``
  (section 1); it ran in both release sign-offs.
- DRC density rules were not checked, as in every earlier release.
- The top's LVS and DRC take the partitions and SRAMs as black boxes,
  and the equivalence check rests 720 of 17,581 compare points at the top
  and 342 of 9,864 in the partition on 20,000 random cycles (the
  sign-off's notes).
- Under the release bars the DRC of both levels ran without the kit's
  extra rules, which the sign-off leaves out of a release of over 10,000
  cells; the whole sign-offs of ``make signoff`` ran them.
- The slow and fast power figures are estimates, and the top's IR drop
  counts each partition with its own run's power.
- The top's SRAM clock advance falls short of the aimed 1.0 ns at the slow
  corner at three macros and of 0.5 ns at the fast corner at all four;
  hold buffers in front of 37 SRAM inputs make it up.
- The run's layout steps, its partition sign-off and the first part of
  its top sign-off ran beside CI of the same commit, and took longer than
  alone.
