..
   --------------------------------------------------------------
   release_2_0.rst    the release run of Release 2.0
   --------------------------------------------------------------

===========
Release 2.0
===========

Release 2.0 is commit ``2ca394d``. It folds the counter clear of Release
1.1 and the reset-domain repair of Release 1.2 into the sources, gates the
registers' clocks at the grain of their load duty (specification, section
16), lays both levels out again from synthesis on the same floorplan, and
places the clock gates in the clock trees by a hook of the layout flow
(specification, section 16.7). This record gives the release run made from
it: the verdicts, the time of each step, and every check that was skipped
or not met. The run record of the power recovery compares the figures with
Release 1.2 and with the first layouts of Release 2.0.

------
1. Run
------

The run was made on 2026-12-26 in a fresh clone of ``2ca394d``, with
``build/`` a link to an empty folder and a copy of the specification's
locked files beside the clone, so that the lock check ran, by::

    make release SIGNOFF_JOBS=15

``make release`` runs ``make signoff``, then ``signoff run --release`` for
the partition and for the top, each into a folder of its own. ``make
signoff`` rebuilds both levels to GDS, runs the ECO stage with no patches
and the model's cases, signs off the partition and then the top, each with
all the jobs, and runs every own check and the later steps on the new
layouts.

Two earlier release runs led to it. The run of commit ``26cf28f``
(2026-12-25, 18:55 to 21:12 UTC) built the first layouts of Release 2.0,
whose clock gates the tree builder alone placed in the trees; it gave
SIGNOFF PASS for the partition and SIGNOFF OPEN for the top on its
mutants, as this run does, and the power recovery record keeps its figures
as the first layouts. Commit
``da1bced`` then added the clock structure of the gates, and its release
run (from 22:30 UTC) gave SIGNOFF PASS for the partition but SIGNOFF FAIL
for the top, on its record check beside the open mutants: the committed
record still held the first layouts' figures, and the top's cell area
(777,146 against 800,880 um2) and wire length (4.25 against 4.35 m) had
moved by more than the 2% that the record allows. Every own check of that
run passed, and its release sign-off of the partition passed (686 s).
``make release`` goes on after a failed step, so that run's release
sign-off of the top started at 00:24 UTC beside this run and was stopped
by hand at 00:33. Commit ``2ca394d`` records the figures of the new
layouts (``runs/signoff.csv``, from record runs of the size, placement,
routing, slack, power and constraint checks on the same layouts, with the
top's power set to the whole sign-off's 81.97 mW) and names ``da1bced``'s
runs in the pending mutant row; it changes no layout input. This run
started at 00:05:13 UTC, while the ``da1bced`` run's last steps and its
release sign-offs still ran until 00:33, so this run's layout steps, its
partition sign-off and the first minutes of its top sign-off took longer
than alone.

The steps of ``make signoff`` and their times are given in the following
table.

==================================  ==============  ==========================================
Step                                Time            Result
==================================  ==============  ==========================================
Cell list, synthesis, both levels   about 5 min     partition views written one corner a
to GDS, feed points                                 session, feed points equal the committed
                                                    ones; the routed DEFs and netlists equal
                                                    those of the ``da1bced`` run byte for byte
``eco-empty``                       35 s            routed top's DEF and netlist given back
                                                    byte for byte
``model-cases``                     13 s            both case sets equal the model's output
Sign-off of ``eq_branch``           1,009 s         SIGNOFF PASS, 31 passed (DRC 997 s)
Sign-off of ``vesoul_eq``           4,196 s         SIGNOFF OPEN, 31 passed, mutants open
                                                    (DRC 4,067 s)
``scan-shift``                      11 s            both patterns pass on all 20 chains
``reset-x``                         2 s             passes at both levels, RTL and netlists
``flat-timing``                     17 s            passes, both modes and corners
``sram-hold``                       6 s             passes
``clock-report``                    4 s             passes
``reset-paths``                     1 s             passes
``layout-checks``                   11 s            every check passes
``reset-crossings``                 5 s             passes, 397 groups under 23 places
``formal-crossing``                 533 s           five tasks PASS
``views``, ``check-views``          80 s, 23 s      views written, check passes (9.0 ps)
``reset-sweeps``                    218 s           0 of 131 points mixed, inconsistent or
                                                    unknown in each of 8 tables
``power-corners``                   231 s           written, see section 3
``gating-report``                   5 s             pass, 28 of 28 and 70 of 70 gates within
                                                    their limits
``power-breakdown``                 10 s            written
``make signoff`` in all             6,694 s         exit 0 of every step; top OPEN
==================================  ==============  ==========================================

The release sign-offs then ran, each with all the jobs: ``release-branch``
in 440 s (DRC 287 s) and ``release-top`` in 1,670 s (DRC 1,546 s).
The run ended at 02:31:57 UTC (8,804 s, 2 h 27 min). ``make release``
exited 2, because the top's release sign-off failed on its mutant check;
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
also under the release bars.
The top passed every check but the mutant check, whose item ``all``
caught 24 of 30 mutants against a bar of 26; its control item caught 16 of
20 and passed. The six survivors and their arguments stand under
``signoff/pending``. The goals checks passed at both levels, the power
goal of the top (105.0 mW) among them. The faults of both configurations
were planted and caught (3 of 3 and 15 of 15, and 16 of 16 at the top
under the release bars, with its release-only fault). The record check
passed at both levels (15 and 16 items) against the figures that this
commit records. The full report excerpts are
``runs/signoff_eq_branch.txt``, ``runs/signoff_vesoul_eq.txt``,
``runs/release_eq_branch.txt`` and ``runs/release_vesoul_eq.txt``.

----------
3. Figures
----------

The main figures of the run are given in the following table.

=================================  ===================  ===================
Figure                             ``eq_branch``        ``vesoul_eq``
=================================  ===================  ===================
Power, typical, workload           16.58 mW             81.97 mW (own
                                                        cells 15.64 mW)
Power, slow and fast (estimates)   14.11, 21.63 mW      69.35, 106.51 mW
Setup slack                        +0.255 ns            +0.345 ns
Hold slack                         +0.091 ns (shift,    +0.111 ns
                                   fast; func +0.116)
Scan shift setup slack, slow       +9.74 ns             +20.30 ns
Static IR drop                     0.068% (0.81 mV)     0.049% (0.59 mV)
Clock skew, port skew              0.280, 0.202 ns      0.416, 0.175 ns
Register clock spread, slow        0.237 ns             0.445 ns
(``clock-report``)
Gates' registers against the       -0.049 to +0.052 ns  -0.128 to +0.224 ns
registers' mean, slow
DRC markers, LVS                   0, match             0, match
Mutants, all and control           30 of 30, 19 of 20   24 of 30, 16 of 20
Synthesized cells                  24,068               39,565
Cell area                          426,799 um2          777,146 um2
Hold buffers, share of cell area   1.83%                3.42%
Gates, flops behind a gate         28, 94.9%            70, 87.4%
=================================  ===================  ===================

The slow and fast power figures come from ``make power-corners`` on the
timing checks' parasitics with the activity of the typical workload run,
so they are estimates. Flat timing across the hierarchy gives +0.181 ns of
setup slack and +0.175 ns of hold slack at the slow corner and +0.034 ns
of hold slack at the fast corner, on the path from the port
``fft3_symbol[0]`` to the top's input register ``in_symbol[6]``. The
top's timing model agrees with flat timing at its ports within 9.0 ps.

---------------------------
4. Skipped and Not Met
---------------------------

The following were not met or not run.

- The top's mutant check (24 of 30, bar 26) is open under
  ``signoff/pending``, so the top is not signed off and its release
  sign-off fails on it.
- DRC density rules were not checked, as in every earlier release.
- The top's LVS and DRC take the partitions and SRAMs as black boxes,
  and the equivalence check rests 722 of 17,524 compare points at the top
  and 342 of 9,864 in the partition on 20,000 random cycles (the
  sign-off's notes).
- Under the release bars the DRC of both levels ran without the kit's
  extra rules, which the sign-off leaves out of a release of over 10,000
  cells; the whole sign-offs of ``make signoff`` ran them.
- The slow and fast power figures are estimates, and the top's IR drop
  counts each partition with its own run's power.
- The top's gates are balanced on placement parasitics, and on the routed
  layout their registers stray from the registers' mean by up to 0.224 ns
  at the slow corner; balancing them on the routed parasitics is not done
  (specification, section 16.7).
- CI of commit ``da1bced``, whose layout inputs this commit keeps, passed
  in 1,006 s by ``.ci/run`` in a fresh clone, beside the top's sign-off of
  that commit's release run with all fifteen jobs, and CI of commit
  ``f393215``, which holds this commit and the records of this run, passed
  in 821 s with nothing else running (run record CI).
