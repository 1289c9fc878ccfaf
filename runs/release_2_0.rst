..
   --------------------------------------------------------------
   release_2_0.rst    the release run of Release 2.0
   --------------------------------------------------------------

===========
Release 2.0
===========

Release 2.0 is commit ``26cf28f``. It folds the counter clear of Release 1.1
and the reset-domain repair of Release 1.2 into the sources, gates the
registers' clocks at the grain of their load duty (specification, section
16), and lays both levels out again from synthesis on the same floorplan.
This record gives the release run made from it: the verdicts, the time of
each step, and every check that was skipped or not met. The run record of
the power recovery compares the figures with Release 1.2.

------
1. Run
------

The run was made on 2026-12-25 in a fresh clone of ``26cf28f``, with
``build/`` a link to an empty folder and a copy of the specification's
locked files beside the clone, so that the lock check ran, by::

    make release SIGNOFF_JOBS=15

``make release`` runs ``make signoff``, then ``signoff run --release`` for
the partition and for the top, each into a folder of its own. ``make
signoff`` rebuilds both levels to GDS, runs the ECO stage with no patches
and the model's cases, signs off the partition and then the top, each with
all the jobs, and runs every own check and the later steps on the new
layouts.

A first attempt from commit ``de5228e`` was stopped by hand 15 minutes in.
Its ECO stage with no patches had failed at once: the make include that
names the top's netlist for that stage is read before the synthesis rules,
so the netlist's name was empty. The working checkout had passed the step
only because the netlist was given on the command line. Commit ``26cf28f``
names the netlist by its path, ``make eco-empty`` then passed in the
working checkout, and the run was made again from the start in a new clone.

The run started at 18:55:23 UTC. The steps of ``make signoff`` and their
times are given in the following table.

==================================  ==============  ==========================================
Step                                Time            Result
==================================  ==============  ==========================================
Cell list, synthesis, both levels   about 3 min     partition views written one corner a
to GDS, feed points                                 session, feed points equal the committed
``eco-empty``                       36 s            routed top's DEF and netlist given back
                                                    byte for byte
``model-cases``                     17 s            both case sets equal the model's output
Sign-off of ``eq_branch``           704 s           SIGNOFF PASS, 31 passed (DRC 694 s)
Sign-off of ``vesoul_eq``           3,954 s         SIGNOFF OPEN, 31 passed, mutants open
                                                    (DRC 3,835 s)
``scan-shift``                      11 s            both patterns pass on all 20 chains
``reset-x``                         1 s             passes at both levels, RTL and netlists
``flat-timing``                     17 s            passes, both modes and corners
``sram-hold``                       7 s             passes
``clock-report``                    3 s             passes
``reset-paths``                     2 s             passes
``layout-checks``                   10 s            every check passes
``reset-crossings``                 7 s             passes, 397 groups under 23 places
``formal-crossing``                 510 s           five tasks PASS
``views``, ``check-views``          82 s, 21 s      views written, check passes (11.5 ps)
``reset-sweeps``                    221 s           0 of 131 points mixed, inconsistent or
                                                    unknown in each of 8 tables
``power-corners``                   243 s           written, see section 3
``gating-report``                   6 s             pass, 28 of 28 and 70 of 70 gates within
                                                    their limits
``power-breakdown``                 11 s            written
``make signoff`` in all             6,077 s         exit 0 of every step; top OPEN
==================================  ==============  ==========================================

The release sign-offs then ran, each with all the jobs: ``release-branch``
in 451 s (DRC 371 s) and ``release-top`` in 1,694 s (DRC 1,568 s). The run
ended at 21:12:25 UTC (8,222 s, 2 h 17 min). ``make release`` exited 2,
because the top's release sign-off failed on its mutant check; no other
step failed.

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
were planted and caught (3 of 3 and 15 of 15), the regenerated patches of
R10 to R15 among them. The record check passed at both levels (15 and 16
items), and under the release bars the top also planted its release-only
fault (16 of 16). The full report excerpts are
``runs/signoff_eq_branch.txt``, ``runs/signoff_vesoul_eq.txt``,
``runs/release_eq_branch.txt`` and ``runs/release_vesoul_eq.txt``.

At ``26cf28f`` the pending list still held the row of the earlier draw, so
the OPEN line of the whole sign-off quotes that row's text. The row was
written again for the Release 2.0 draw in commit ``e089a2c``, with the same
name and the figures of this run.

----------
3. Figures
----------

The main figures of the run are given in the following table.

=================================  ===================  ===================
Figure                             ``eq_branch``        ``vesoul_eq``
=================================  ===================  ===================
Power, typical, workload           16.57 mW             82.11 mW (own
                                                        cells 15.85 mW)
Power, slow and fast (estimates)   14.10, 21.61 mW      69.47, 106.71 mW
Setup slack                        +0.209 ns            +0.379 ns
Hold slack                         +0.018 ns (shift,    +0.105 ns
                                   fast; func +0.117)
Scan shift setup slack, slow       +9.80 ns             +20.43 ns
Static IR drop                     0.068% (0.82 mV)     0.060% (0.71 mV)
Clock skew, port skew              0.310, 0.220 ns      0.511, 0.203 ns
DRC markers, LVS                   0, match             0, match
Mutants, all and control           30 of 30, 19 of 20   24 of 30, 16 of 20
Synthesized cells                  24,068               39,565
Cell area                          423,695 um2          800,880 um2
Hold buffers, share of cell area   1.61%                5.57%
Gates, flops behind a gate         28, 94.9%            70, 87.4%
=================================  ===================  ===================

The slow and fast power figures come from ``make power-corners`` on the
timing checks' parasitics with the activity of the typical workload run,
so they are estimates. Flat timing across the hierarchy gives +0.164 ns of
setup slack and +0.178 ns of hold slack at the slow corner and +0.067 ns
of hold slack at the fast corner.

---------------------------
4. Skipped and Not Met
---------------------------

The following were not met or not run.

- The top's mutant check (24 of 30, bar 26) is open under
  ``signoff/pending``, so the top is not signed off and its release
  sign-off fails on it.
- DRC density rules were not checked, as in every earlier release.
- The top's LVS takes the partitions and SRAMs as black boxes, and the
  equivalence check rests 722 of 17,524 compare points on 20,000 random
  cycles (the sign-off's note).
- The slow and fast power figures are estimates, and the top's IR drop
  counts each partition with its own run's power.
- A quiet CI run of commit ``e089a2c``, made while only the top's DRC of
  this run was using two cores, passed in 828 s.
