..
   --------------------------------------------------------------
   clean_signoff.rst    make signoff from a fresh clone
   --------------------------------------------------------------

Clean Sign-off Run
==================

1. Run
------

``make signoff SIGNOFF_JOBS=6`` was run once end to end in a fresh clone of
commit ``028bbd5``, with ``build/`` a link to an empty folder. It exited 0
after 11,798 s (3 h 17 min), from 12:08 to 15:25 UTC on 2026-12-24. The
steps and their times are given in the following table.

==================================  ============  ===============================================
Step                                Time          Result
==================================  ============  ===============================================
Cell list, synthesis, partition     2 min 36 s    partition routed, views written one corner a
to GDS                                            session
Top to GDS                          4 min 33 s    top routed on the partition's views
Feed-point comparison               12 s          equal to the committed file
Sign-off of ``eq_branch``           37 min 19 s   SIGNOFF PASS, 30 passed
Sign-off of ``vesoul_eq``           2 h 26 min    SIGNOFF OPEN, 30 passed, only the mutant
                                                  check open (DRC alone 8,610 s)
Own checks                          2 min 1 s     every check passes
Hand-off views and their check      3 min 48 s    views written, check passes
==================================  ============  ===============================================

A first attempt from commit ``d8d96ea`` stopped after both layouts (397 s)
at the feed-point comparison, because the sign-off folder did not exist yet
in a fresh build. The comparison now creates it (commit ``57fc60c``), and the
run was repeated from the start in a new clone.

The lock check was not applicable in the clone, because the clone has no
copy of the locked limits beside it, and its N/A line is left out of the two
report excerpts. The lock was compared in the working
checkout before the run (``signoff run --only lock,goals`` at both levels,
both passing), and the clone holds the same limits files.

2. Verdicts
-----------

The verdict lines of the two sign-off runs are::

    SIGNOFF PASS eq_branch: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF OPEN vesoul_eq (not signed off): 30 passed; open: mutants; not applicable: lock, frozen, rebuilt

The only open item is the top's mutant check under its pending row::

    OPEN  mutants      1 of 2 items passed, 4389 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent, 1 set aside)

The faults of both configurations were planted and caught: 3 of 3 in the
partition and 11 of 11 at the top (flat timing is planted only at a release
and was not run). The record check passed at both levels (15 and 16 items),
so ``runs/signoff.csv`` still holds the figures and was not rewritten.

3. Figures
----------

The main figures of both runs are given in the following table.

=================================  ===================  ===================
Figure                             ``eq_branch``        ``vesoul_eq``
=================================  ===================  ===================
Setup slack, func slow (ns)        +0.668               +0.333
Setup slack, func typ / fast (ns)  +2.209 / +2.560      +2.331 / +3.089
Hold slack, func slow / typ /      +0.310 / +0.204 /    +0.350 / +0.203 /
fast (ns)                          +0.117               +0.103
Setup slack, shift slow (ns)       +10.98               +20.43
DRC markers                        0                    0
LVS                                match                match
IR drop                            0.068 %              0.106 % (estimate)
Power, typical, workload (mW)      25.5                 134.2
Logic cells                        22,732               37,241 (128,169 in
                                                        all levels)
Cell area (um2)                    414,108              755,024
Die area (um2)                     1,457,849            18,883,099
Coverage, lines / branches         98.8 % / 98.5 %      98.5 % / 96.9 %
Mutants, all / control             28 / 19 of 30 / 20   23 / 14 of 30 / 20
=================================  ===================  ===================

The project's own checks gave the lines below, among others. Flat timing
reads both levels' netlists and parasitics::

    func  slow  setup WNS 0.271 ns  hold WNS 0.211 ns  Result: PASS
    func  fast  setup WNS 2.929 ns  hold WNS 0.054 ns  Result: PASS
    paths from scan flops        0      (reset-paths, both levels)
    channels       pass  3 channels, 2 between partitions, widest 30.00 um (u_branch1 to notch)
    hold_top       pass  vesoul_eq: 3378 hold buffers, 25487 of 750615 um2, 3.40 %
    cell_audit     pass  Cell audit passed: every instance is approved
    routed_branch  pass  eq_branch: starting utilization 50.3 %
    routed_top     pass  172 of 172 partition supply pins under straps
    scan: 0011 pattern passed on 20 chains; reset pattern passed on 20 chains
    check-views: model against flat timing, worst +0.0111 ns (tolerance 0.0200 ns); Result: PASS

4. Difference From the Earlier Layouts
--------------------------------------

The rebuilt layouts were compared with those of the earlier records (the
partition's of 04:34 and the top's of 05:56 on 2026-12-24). The partition's
DEF, GDS and netlist and the top's DEF and netlist are equal byte for byte.
The top's GDS differs in 1,332 bytes, all in the date fields of its library
and structure headers. Every sign-off figure equals the earlier runs' except
the top's mutant figure (22 of 30 before, 23 now, after the new testbench
case) and the simulation times.

5. Not Run or Not Met
---------------------

- The top's mutant check stays open: 23 of 30 caught against 26. Six
  survivors are shown unobservable and one is open (pending list).
- The flat-timing fault is planted only with ``--release``, which was not run.
- DRC density rules are not part of the sign-off decks' run.
- The lock check was run in the working checkout, not in the clone (section 1).
- The DROPS miscount of design review finding R16 has no committed test yet.
