..
   --------------------------------------------------------------
   release_1_0.rst    the release run of Release 1.0
   --------------------------------------------------------------

===========
Release 1.0
===========

Release 1.0 is commit ``fa0d5c8``. This record gives the release run made
from it: the verdicts of both levels, the time of each step, the figures of
the README's table and every check that was skipped or not met.

**Release 1.0 is not signed off at the top level.** The partition
``eq_branch`` gives SIGNOFF PASS in the whole sign-off and under the release
bars. The top ``vesoul_eq`` gives SIGNOFF OPEN in the whole sign-off, with
the mutant check as its only open item, and SIGNOFF FAIL under the release
bars, which allow no open item (section 2).

------
1. Run
------

The run was made on 2026-12-24 in a fresh clone of ``fa0d5c8``, with
``build/`` a link to an empty folder, by::

    make release SIGNOFF_JOBS=11

``make release`` runs ``make signoff`` (both layouts from the committed
files, the feed-point comparison, the whole sign-off of each level, the
project's own checks, the hand-off views and their check), then
``signoff run --release`` for each level into a folder of its own
(``build/signoff/eq_branch.release`` and ``build/signoff/vesoul_eq.release``),
and then ``make views`` and ``make check-views`` once more. The layout flow
runs on four threads. The run started at 19:49:38 UTC and ended at
22:12:36 UTC (8,578 s, 2 h 23 min). ``make release`` exited 2, because
the release sign-off of the top failed. The steps and their times are
given in the following table.

==================================  ==========  ====================  ==========================================
Step                                Start       Time                  Result
==================================  ==========  ====================  ==========================================
Cell list, synthesis, partition     19:49:38    1 min 24 s            routed, views written one corner a session
to GDS
Top to GDS                          19:51:02    2 min 41 s            routed on the partition's views
Feed-point comparison               19:53:43    5 s                   equal to the committed file
Sign-off of ``eq_branch``           19:53:48    13 min 55 s           SIGNOFF PASS, 30 passed (DRC 812 s)
Sign-off of ``vesoul_eq``           20:07:43    1 h 18 min 20 s       SIGNOFF OPEN, 30 passed, mutants open
                                                                      (DRC 4,609 s)
Own checks                          21:26:03    1 min 20 s            every check passes
Hand-off views and their check      21:27:23    2 min 16 s            views written, check passes
``make signoff`` in all             19:49:38    6,001 s (1 h 40 min)  exit 0
Sign-off of ``eq_branch``,          21:29:39    9 min 14 s            SIGNOFF PASS, 30 passed (DRC 516 s)
``--release``
Sign-off of ``vesoul_eq``,          21:38:53    33 min 9 s            SIGNOFF FAIL, 30 passed, mutants failed
``--release``                                                         (DRC 1,883 s)
Views and their check again         22:12:02    34 s                  views up to date, check passes
==================================  ==========  ====================  ==========================================

The lock check is not applicable in a clone, because the clone has no copy
of the specification's locked limits beside it; its N/A line is left out of
the report excerpts. The limits files of the clone are those of the working
checkout, where ``signoff run --only lock`` passes at both levels.

The record check passed at both levels (15 and 16 items): the sign-off
figures equal those that ``runs/signoff.csv`` holds, which were recorded at
this commit from the working build, so the file was not rewritten. An
earlier release run of this commit, on another machine, gave the same
figures in its whole sign-offs and own checks but ended with that machine,
so it has no record of its own (section 6).

-----------
2. Verdicts
-----------

The verdict lines of the four sign-off runs are::

    make signoff, eq_branch:
    SIGNOFF PASS eq_branch: 30 passed; not applicable: lock, frozen, rebuilt, levels
    make signoff, vesoul_eq:
    SIGNOFF OPEN vesoul_eq (not signed off): 30 passed; open: mutants; not applicable: lock, frozen, rebuilt
    signoff run --release, eq_branch:
    SIGNOFF PASS eq_branch: 30 passed; not applicable: lock, frozen, rebuilt, levels
    signoff run --release, vesoul_eq:
    SIGNOFF FAIL vesoul_eq (not signed off): 30 passed; failed: mutants; not applicable: lock, frozen, rebuilt

The reports are excerpted in ``runs/signoff_eq_branch.txt``,
``runs/signoff_vesoul_eq.txt``, ``runs/release_eq_branch.txt`` and
``runs/release_vesoul_eq.txt``. The top's only open item in the whole
sign-off is the mutant check::

    OPEN  mutants      1 of 2 items passed, 1615 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (4 others proved equivalent)

Its seven survivors and the reasons for each are in ``signoff/pending``:
six change no port behaviour under legal inputs, and one (a residual carry
in lane 1 of ``u_branch0``) is open. The faults of both configurations were
planted and caught, 3 of 3 in the partition and 11 of 11 at the top.

Under the release bars the partition passes every check again, and the top
fails on the mutant check alone, with the same 23 of 30, because a release
allows no open item. Every other check of the top passes there, with the
faults check at 12 of 12: the fault planted only at a release (the clock
at 7.6 ns in the flat timing) was caught as well. At a release of over
10,000 cells the sign-off does not run the kit's extra DRC rules, so the
release DRC took 516 s and 1,883 s against 812 s and 4,609 s in the whole
sign-offs, which ran them. The coverage and mutant figures that bind at a
release are those of the design's own testbench alone, and they equal the
whole sign-offs' figures.

----------
3. Figures
----------

The figures of the two whole sign-offs are given in the following table.

=================================  ===================  ===================
Figure                             ``eq_branch``        ``vesoul_eq``
=================================  ===================  ===================
Setup slack, func slow (ns)        +0.668               +0.519
Setup slack, func typ / fast (ns)  +2.209 / +2.560      +2.698 / +3.156
Hold slack, func slow / typ /      +0.310 / +0.204 /    +0.193 / +0.145 /
fast (ns)                          +0.117               +0.110
Setup slack, shift slow (ns)       +10.98               +20.26
DRC markers                        0                    0
LVS                                match                match
IR drop, VDD / VSS                 0.057 % / 0.068 %    0.094 % / 0.093 %
                                                        (estimate)
Power, typical, workload (mW)      25.5                 134.5
Synthesized cells                  23,730               38,421
Logic cells                        22,732               36,914 (127,842 in
                                                        all levels)
Registers                          2,840                5,361
Cell area (um2)                    414,108              769,006
Wire length (um)                   1,313,370            4,202,278
Die area (um2)                     1,457,849            18,883,099
Symbol time (cycles)               13,825               13,825
Coverage, lines / branches         98.8 % / 98.5 %      98.5 % / 96.9 %
Mutants, all / control             28 / 19 of 30 / 20   23 / 14 of 30 / 20
=================================  ===================  ===================

The layout logs of the run give 0 violations after detailed routing at
both levels. The top's global route ends with 44 tracks over the adjusted
capacity on 37 gcell edges, all with free tracks, after its last
incremental repair.

The top's IR drop is an estimate, because each partition counts in it with
the power of its own run. Its worst points are hold buffers near the bottom
edge, at x = 2,172 um (VDD) and x = 1,063 um (VSS).

----------------
4. Own checks
----------------

Every own check of ``make signoff`` passed. The main lines are as follows.
Flat timing reads both levels' netlists and parasitics, with each partition
copy on its own::

    func  slow   setup WNS  0.225 ns  hold WNS 0.030 ns  boundary 1.325 / 0.481 ns  PASS
    shift slow   setup WNS 20.241 ns  hold WNS 0.030 ns                              PASS
    func  fast   setup WNS  3.033 ns  hold WNS 0.041 ns  boundary 3.312 / 0.154 ns  PASS
    shift fast   setup WNS 22.227 ns  hold WNS 0.041 ns                              PASS

The worst setup path at the slow corner runs from ``u_ldl.phase[0]`` to
``u_ldl.wq_re[31]``, and the worst hold at both corners ends on an SRAM data
input (``u_ldl.fact_wdata[62]`` to ``u_fact_even`` ``A_DIN[62]``). The SRAM
input hold check gave the following worst slacks (ns) and clock advances.

===========  ======  =================  ===========  ===========  ==========================
Level        Corner  Advance            A_DIN        A_ADDR       Hold buffers at SRAMs
===========  ======  =================  ===========  ===========  ==========================
eq_branch    slow    1.102 to 1.213 ns  +0.244       +0.488       37 on 37 of 272 inputs
eq_branch    fast    0.474 to 0.533 ns  +0.114       +0.201
vesoul_eq    slow    0.783 to 0.999 ns  +0.030       +0.600       35 on 15 of 240 inputs
vesoul_eq    fast    0.363 to 0.440 ns  +0.041       +0.258
===========  ======  =================  ===========  ===========  ==========================

The clock report gave the following late insertion delays at the registers'
clock pins (ns).

=========  ======  ====================  ===========  ===========  =======
Clock      Corner  Registers             Range        Mean         Skew
=========  ======  ====================  ===========  ===========  =======
eq_clk     slow    5,226 of the top      3.720-4.150  3.878        0.430
eq_clk     fast    5,226 of the top      1.651-1.815  1.731        0.164
eq_clk     slow    2,840 of a partition  1.871-2.061  1.934        0.190
                   alone
eq_clk     fast    2,840 of a partition  0.822-0.869  0.847        0.046
                   alone
pclk       slow    135                   0.904-0.920  0.916        0.016
pclk       fast    135                   0.407-0.415  0.412        0.008
=========  ======  ====================  ===========  ===========  =======

The other checks gave::

    scan: 0011 pattern passed on 20 chains; reset pattern passed on 20 chains
    reset_x: passed (RTL and routed netlists of both levels)
    paths from scan flops        0      (reset-paths, both levels)
    channels       pass  3 channels, 2 between partitions, widest 30.00 um (u_branch1 to notch)
    hold_branch    pass  eq_branch: 604 hold buffers, 4489 of 413661 um2, 1.09 % (limit 10.0 %)
    hold_top       pass  vesoul_eq: 4254 hold buffers, 32445 of 764608 um2, 4.24 % (limit 10.0 %)
    cell_audit     pass  Cell audit passed: every instance is approved
    routed_branch  pass  eq_branch: starting utilization 50.3 %
    routed_top     pass  vesoul_eq: starting utilization 10.9 %, 172 of 172 partition supply pins under straps

The cell audit read 581,811 instances in the final netlists and DEFs of
both levels, fill, antenna and tie cells included.

The views step wrote 293 signal pins into the L-shaped LEF (47 below the
notch, 56 VDD and 55 VSS straps) and found the partition and both SRAM
types in the merged GDS equal to their own GDS. The views check passed: the
read-back linked 161,248 instances, and the model's worst differences from
the flat timing of the routed top, at a tolerance of 20 ps, are given in
the following table (ns).

======  ====================  ======  =========  ==================
Corner  Arc                   Arcs    Worst      Port
======  ====================  ======  =========  ==================
slow    setup                 166     +0.0150    ``apb_paddr[8]``
slow    hold                  166     +0.0001    ``fft0_data[12]``
slow    clock to output, max  99      +0.0094    ``scan_out[14]``
slow    clock to output, min  99      -0.0022    ``scan_out[18]``
fast    setup                 166     +0.0098    ``apb_paddr[8]``
fast    hold                  166     +0.0001    ``fft0_data[0]``
fast    clock to output, max  99      +0.0018    ``dm_rel[6]``
fast    clock to output, min  99      -0.0011    ``scan_out[6]``
======  ====================  ======  =========  ==================

The hand-off SDC files gave the same worst slack as the committed SDC in
every level, mode and corner (every difference 0.0000 ns, tolerance 10 ps).
Those worst slacks of the top, with the partitions timed by their views and
the timing checks' parasitics, are +0.2249 / +0.0298 ns (func slow, setup /
hold), +2.5528 / +0.0279 (func typ), +3.0264 / +0.0408 (func fast) and
+20.2301 ns shift setup at the slow corner.

----------------------------
5. Power at three corners
----------------------------

The whole sign-offs measure power at the typical corner only. After them,
``make power-corners POWER_CORNERS="slow fast typ" THREADS=4`` was run in
the release build, on its routed netlists, the timing checks' parasitics
and the sign-off's activity of the workload test (run record Power at the
Slow and Fast Corners, which gives the method). It took 7 min 54 s, beside
the release sign-off of the top. The figures are given in the following
table, in mW. The slow and fast ones are estimates: nominal parasitics and
the typical-corner activity.

========  ==============  =================  ========
Corner    ``eq_branch``   Top's own logic    Block
                          and SRAMs
========  ==============  =================  ========
slow      21.28           26.64              111.76
typ       26.20           32.96              137.75
fast      32.93           41.13              172.80
========  ==============  =================  ========

At the typical corner the script gives 2.4% more than the sign-off's
134.52 mW for the block, most of it in the partitions' switching power on
the project's extraction.

---------------------
6. Not run or not met
---------------------

- The top's mutant check is open: 23 of 30 caught against 26. Under the
  release bars it fails, and with it the top's release verdict.
- In the earlier release run of the same commit, on another machine that
  was loaded by a CI run beside it, the analysis of the mutant
  ``u_fact_odd.rdata`` without reset stopped at the sign-off's CPU limit,
  and the mutant counted as a survivor (22 of 30). In this run it was proved
  equivalent. The top's mutant figure therefore depends on the machine's
  load.
- DRC density rules are not part of the sign-off decks' run. Under the
  release bars the extra rules of the kit's deck are not run at either
  level; the whole sign-offs ran them.
- The lock check is not applicable in the clone (section 1).
- Glitch power is left out: the activity comes from a simulation without
  cell delays.
- The top's IR drop and block power count each partition with the power of
  its own run, and the views check compares the model against flat timing
  with the hand-off SDC only; the chip-level use of the abstracts is not
  checked here.
- The power at the slow and fast corners is an estimate (section 5).
