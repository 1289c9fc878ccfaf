..
   --------------------------------------------------------------
   release_1_2.rst    the release run of Release 1.2
   --------------------------------------------------------------

===========
Release 1.2
===========

Release 1.2 is commit ``4405c56``. It repairs the reset-domain crossings
C1 and C4 of the design review as a functional ECO on the routed top of
Release 1.1 (run record Reset-Domain Crossing ECO). This record gives the
release run made from it: the verdicts of the four configurations, the time
of each step, the figures of the README's table and every check that was
skipped or not met.

------
1. Run
------

The run was made on 2026-12-25 in a fresh clone of ``4405c56``, with
``build/`` a link to an empty folder and a copy of the specification's
locked limits beside the clone, so that the lock check ran, by::

    make release SIGNOFF_JOBS=15

``make release`` runs ``make signoff``, then ``signoff run --release`` for
the partition and, side by side, for the three top configurations, each
into a folder of its own, then the hand-off views of the Release 1.2 layout
and their check, and its power at the slow and fast corners. ``make
signoff`` rebuilds both released levels, lays both ECOs in, signs off the
partition and then the three top configurations side by side (each with
five jobs), and runs the project's own checks on every top layout and the
views of Release 1.0.

The run started at 12:18:21 UTC. It ran three top sign-offs side by side
with five jobs each, as the Makefile of ``4405c56`` has it. About 45
minutes in, with the three decks and simulations of each run loaded at
once, the machine ran out of its 47 GB of memory, and the kernel's
out-of-memory killer stopped the sign-off of ``vesoul_eq-reset_crossing``
after 1,489 s. Swap space (56 GB in two files under ``/var/cache``) was
then added to the machine, and the other two runs completed. The killed
run was started again by hand at 13:57:44 UTC in the same clone and build
folder, with the command that ``make signoff`` gives it and six jobs, while
the release went on. The Makefile has since been changed (commit
``bd5a59f``) to run two top configurations side by side and the third
after them.

The run ended at 15:24:10 UTC (11,149 s, 3 h 6 min). ``make release``
exited 2, because ``make signoff`` lost a run and the release sign-offs of
the three tops failed on their mutant checks. The steps and their times
are given in the following table.

==================================  ==========  ====================  ==========================================
Step                                Start       Time                  Result
==================================  ==========  ====================  ==========================================
Both levels to GDS, feed points     12:18:21    4 min 17 s            equal to the committed feed points
Cases and layout of both ECOs       12:22:38    1 min 36 s            cases equal the models' output, both
                                                                      ECOs laid in
Sign-off of ``eq_branch``           12:24:14    14 min 48 s           SIGNOFF PASS, 31 passed (DRC 879 s)
Sign-off of ``vesoul_eq``           12:39:02    1 h 19 min 45 s       SIGNOFF OPEN, 31 passed, mutants open
                                                                      (DRC 4,676 s)
Sign-off of                         12:39:02    1 h 19 min 39 s       SIGNOFF OPEN, 32 passed, mutants open
``vesoul_eq-counter_clear``                                           (DRC 4,691 s)
Sign-off of                         12:39:02    24 min 49 s           stopped by the out-of-memory killer
``vesoul_eq-reset_crossing``
Own checks and views of 1.0         13:58:48    3 min 32 s            every check passes
Own checks on both ECO layouts      14:02:20    12 min 47 s           every check passes, the search and the
                                                                      proofs on Release 1.2 among them
``make signoff`` in all             12:18:21    7,006 s (1 h 57 min)  failed on the stopped run
Sign-off of ``eq_branch``,          14:15:07    7 min 32 s            SIGNOFF PASS, 31 passed
``--release``
Sign-off of ``vesoul_eq`` and       14:22:39    55 min 44 s           SIGNOFF FAIL each, mutants failed only
both ECOs, ``--release``, side                                        (DRC 2,874 s, 2,400 s and 2,434 s)
by side
Views of Release 1.2 and their      15:18:23    2 min 12 s            views written, check passes
check
Power of Release 1.2 at slow and    15:20:35    3 min 35 s            111.8 mW slow, 172.8 mW fast (estimates)
fast
Sign-off of                         13:57:44    1 h 42 min 35 s       SIGNOFF OPEN, 32 passed, mutants open
``vesoul_eq-reset_crossing``, run                                     (DRC 5,993 s)
again
==================================  ==========  ====================  ==========================================

The verdict lines of the sign-off runs are::

    make signoff, eq_branch:
    SIGNOFF PASS eq_branch: 31 passed; not applicable: frozen, rebuilt, levels
    make signoff, vesoul_eq:
    SIGNOFF OPEN vesoul_eq (not signed off): 31 passed; open: mutants; not applicable: frozen, rebuilt
    make signoff, vesoul_eq-counter_clear:
    SIGNOFF OPEN vesoul_eq-counter_clear (not signed off): 32 passed; open: mutants; not applicable: rebuilt
    make signoff, vesoul_eq-reset_crossing, run again:
    SIGNOFF OPEN vesoul_eq-reset_crossing (not signed off): 32 passed; open: mutants; not applicable: rebuilt
    signoff run --release, eq_branch:
    SIGNOFF PASS eq_branch: 31 passed; not applicable: frozen, rebuilt, levels
    signoff run --release, vesoul_eq:
    SIGNOFF FAIL vesoul_eq (not signed off): 31 passed; failed: mutants; not applicable: frozen, rebuilt
    signoff run --release, vesoul_eq-counter_clear:
    SIGNOFF FAIL vesoul_eq-counter_clear (not signed off): 32 passed; failed: mutants; not applicable: rebuilt
    signoff run --release, vesoul_eq-reset_crossing:
    SIGNOFF FAIL vesoul_eq-reset_crossing (not signed off): 32 passed; failed: mutants; not applicable: rebuilt

------------------------------
2. Releases 1.0 and 1.1
------------------------------

The rebuilt layouts of Releases 1.0 and 1.1 equal those of the Release 1.1
run, which equalled Release 1.0's record: the DEF and netlist of both
levels and of the Release 1.1 ECO byte for byte, and their GDS once the
time stamps are set aside. The record check passed for both released top
configurations (16 items each), so every figure of theirs equals the
recorded one. Their own checks passed on both layouts. The Release 1.2 ECO
rebuilt in the clone equals the one built in the working checkout, DEF and
netlist byte for byte and GDS without its time stamps.

-------------------
3. Release 1.2
-------------------

**Release 1.2 is not signed off at the top level, and so not as a whole.**
The partition ``eq_branch`` gives SIGNOFF PASS in both runs. The
configuration of Release 1.2, ``vesoul_eq-reset_crossing``, gives
SIGNOFF OPEN in the whole sign-off, with the mutant check as its only open
item, and SIGNOFF FAIL under the release bars, on the mutant check alone.
Its draw is not the released top's, because the patch changes the reset
module: 23 of 30 are caught in the whole sign-off and 22 under the release
bars, where the proof of ``u_fact_odd.rdata`` did not complete and the
mutant counted as a survivor. Seven survivors are argued in
``signoff/pending``, one of them in the multiplexer that the patch makes
feed the clear strobe's reset, which only a shift of the stitched netlist
can show. The whole sign-off of Release 1.2 is excerpted in
``runs/signoff_vesoul_eq_reset_crossing.txt`` and its release sign-off in
``runs/release_vesoul_eq_reset_crossing.txt``.

Every other check of the configuration passed in both runs. The frozen
check passed with the three removed cells under ``except``, and the goals
check passed its seven goals (6 cells added of at most 18, 3 removed of 8,
0 resized, 0 moved, 22 nets rerouted of 80). DRC found no marker (2,434 s
under the release bars, extra rules left out), LVS matched, and the faults
check caught its four planted faults, the two of Release 1.1 and the two of
Release 1.2. The record check passed its 16 items against the rows of
``runs/signoff.csv``.

The project's own checks passed on the Release 1.2 layout: the shift
simulation of all 20 chains, the four-state reset simulation, flat timing
(+0.225 ns setup, +0.030 ns hold at the slow corner, two reset synchronizer
inputs bounded by their maximum delay), SRAM hold, the clock report, the
shift-mode reset path search and the layout checks. The reset-domain
crossing search passed (no crossing, 142 groups under 10 listed places),
and the five tasks of the proofs of the crossing passed (launch, snapshot,
clears and config unbounded, reach with its five covers, 745 s). The
hand-off views of Release 1.2 were written into
``build/eco/reset_crossing/views`` and checked: the top's Liberty model
agrees with flat timing at its ports within 16.1 ps (tolerance 20 ps).

----------
4. Figures
----------

The figures of the three top configurations from this run are given in the
following table.

=================================  ==============  ===============  ===============
Figure                             ``vesoul_eq``   Release 1.1      Release 1.2
=================================  ==============  ===============  ===============
Setup slack, func slow (ns)        +0.519          +0.519           +0.519
Hold slack, func fast (ns)         +0.110          +0.110           +0.110
Flat timing setup, slow (ns)       +0.225          +0.225           +0.225
Flat timing hold, slow, fast (ns)  +0.030, +0.041  +0.030, +0.041   +0.030, +0.041
Synthesized cells                  38,421          38,679           38,635
Placed cell area (um2)             769,006         770,777          770,817
Hold buffers                       4,254 (4.24 %)  4,250 (4.23 %)   4,250 (4.23 %)
Power, typical (mW)                134.52          134.55           134.55
IR drop, VDD (%)                   0.094           0.094            0.094
Mutants caught, whole sign-off     24 of 30        24 of 30         23 of 30
Mutants caught, release bars       23 of 30        24 of 30         22 of 30
=================================  ==============  ===============  ===============

-----------------------------------
5. Skipped, Waived and Not Met
-----------------------------------

- The mutant check of all three tops, open under ``signoff/pending`` and
  failed under the release bars, which allow no open item. Release 1.2's
  draw differs from the released top's and has seven survivors, one of them
  in the logic that the patch adds and observable only in a stitched
  netlist's shift (``signoff/pending``). Under the release bars the proof of
  ``u_fact_odd.rdata`` did not complete at Releases 1.0 and 1.2 and the
  mutant counted as a survivor.
- ``make signoff`` of this run lost its sign-off of Release 1.2 to the
  out-of-memory killer. The verdict above comes from the same command run
  again in the clone, beside the release steps.
- DRC density at every level, and the insides of the partitions and SRAMs
  in the top's DRC and LVS, which the sign-off takes as black boxes.
- The kit's extra DRC rules are not run under the release bars at this
  size, as before.
- CI was not run on a quiet machine for this commit (runs/ci.rst).
