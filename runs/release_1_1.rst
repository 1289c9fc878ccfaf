..
   --------------------------------------------------------------
   release_1_1.rst    the release run of Release 1.1
   --------------------------------------------------------------

===========
Release 1.1
===========

Release 1.1 is commit ``b853479``. It adds the counter clear of section 16
of the specification to Release 1.0 as a functional ECO on the routed top
(run record Counter Clear ECO on the Routed Top). This record gives the
release run made from it: the verdicts of the three configurations, the
time of each step, the figures of the README's table and every check that
was skipped or not met.

**Release 1.1 is not signed off at the top level.** The partition
``eq_branch`` gives SIGNOFF PASS. The ECO's configuration
``vesoul_eq-counter_clear`` gives SIGNOFF OPEN in the whole sign-off, with
the mutant check that it carries over from the released top as its only
open item, and SIGNOFF FAIL under the release bars (section 2).

------
1. Run
------

The run was made on 2026-12-25 in a fresh clone of ``b853479``, with
``build/`` a link to an empty folder and a copy of the specification's
locked limits beside the clone, so that the lock check ran, by::

    make release SIGNOFF_JOBS=11

``make release`` runs ``make signoff``, then ``signoff run --release`` for
each configuration into a folder of its own, and then the hand-off views of
the ECO layout and their check. ``make signoff`` rebuilds both released
levels, signs them off, runs the project's own checks and the views of
Release 1.0, and then builds the ECO, signs it off and runs the own checks
on the ECO layout. The run started at 06:00:37 UTC and ended at 09:36:39 UTC
(12,962 s, 3 h 36 min. ``make release`` exited 2, because the release sign-offs of both tops failed). The steps and their times are given in the following table.

==================================  ==========  ====================  ==========================================
Step                                Start       Time                  Result
==================================  ==========  ====================  ==========================================
Both levels to GDS, feed points     06:00:37    4 min 22 s            equal to the committed feed points
Sign-off of ``eq_branch``           06:04:59    14 min 49 s           SIGNOFF PASS, 31 passed (DRC 871 s)
Sign-off of ``vesoul_eq``           06:19:48    1 h 8 min 13 s        SIGNOFF OPEN, 31 passed, mutants open
                                                                      (DRC 4,000 s)
Own checks, views and their check   07:28:01    2 min 41 s            every check passes
Clear cases, patched synthesis,     07:30:42    34 s                  cases equal the model's output, ECO laid
ECO layout                                                            in
Sign-off of the ECO                 07:31:16    58 min 57 s           SIGNOFF OPEN, 32 passed, mutants open
                                                                      (DRC 3,504 s)
Own checks on the ECO layout        08:30:13    59 s                  every check passes
``make signoff`` in all             06:00:37    9,034 s (2 h 31 min)  exit 0
Sign-off of ``eq_branch``,          08:31:11    6 min 38 s            SIGNOFF PASS, 31 passed (DRC 274 s)
``--release``
Sign-off of ``vesoul_eq``,          08:37:49    26 min 29 s           SIGNOFF FAIL, 31 passed, mutants failed
``--release``                                                         (DRC 1,497 s)
Sign-off of the ECO, ``--release``  09:04:18    30 min 10 s           SIGNOFF FAIL, 32 passed, mutants failed
                                                                      (DRC 1,758 s)
Views of the ECO and their check    09:34:28    2 min 9 s             views written, check passes
==================================  ==========  ====================  ==========================================

The rebuilt layouts of Release 1.0 equal those of its record: the DEF and
netlist of both levels byte for byte, and the GDS of both levels once their
time stamps are set aside. The record check passed for both released
configurations (16 items at the top), so every figure of theirs equals
Release 1.0's. The ECO rebuilt in the clone equals the one built in the
working checkout, DEF and netlist byte for byte, and its record check
passed on the figures recorded from there.

-----------
2. Verdicts
-----------

The verdict lines of the six sign-off runs are::

    make signoff, eq_branch:
    SIGNOFF PASS eq_branch: 31 passed; not applicable: frozen, rebuilt, levels
    make signoff, vesoul_eq:
    SIGNOFF OPEN vesoul_eq (not signed off): 31 passed; open: mutants; not applicable: frozen, rebuilt
    make signoff, vesoul_eq-counter_clear:
    SIGNOFF OPEN vesoul_eq-counter_clear (not signed off): 32 passed; open: mutants; not applicable: rebuilt
    signoff run --release, eq_branch:
    SIGNOFF PASS eq_branch: 31 passed; not applicable: frozen, rebuilt, levels
    signoff run --release, vesoul_eq:
    SIGNOFF FAIL vesoul_eq (not signed off): 31 passed; failed: mutants; not applicable: frozen, rebuilt
    signoff run --release, vesoul_eq-counter_clear:
    SIGNOFF FAIL vesoul_eq-counter_clear (not signed off): 32 passed; failed: mutants; not applicable: rebuilt

The ECO's whole sign-off is excerpted in ``runs/signoff_vesoul_eq_eco.txt``
and its release run in ``runs/release_vesoul_eq_eco.txt``. Its only open
item is the mutant check::

    OPEN  mutants      1 of 2 items passed, 1405 s
            fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent)

The draw is the released top's, and no mutant of it falls in the logic that
the ECO adds or changes. The six survivors are those of the released top,
argued in ``signoff/pending`` to change no port behaviour under legal
inputs, and the proof of ``u_fact_odd.rdata`` completed in this run at
both tops, which caught 24 of 30 each. The frozen check passed, with the 8
added flops and the 145 removed gates under ``except``, and the goals check
passed its seven goals, five of them the ECO's bounds on the frozen
figures (309 cells added of at most 350, 145 removed of 237, 0 resized, 0
moved, 657 nets rerouted of 700). The two planted faults of the ECO were
caught, and the top's 11 again. Under the release bars the partition
passes again, and both tops fail on the mutant check alone, because a
release allows no open item; there the faults check planted 3 of 3, 12 of
12 and 2 of 2 and caught each.

----------
3. Figures
----------

The figures of the ECO's whole sign-off and its own checks are given in the
following table, beside those of the released top from the same run.

=================================  ====================  ====================
Figure                             ``vesoul_eq``         ECO
=================================  ====================  ====================
Setup slack, func slow (ns)        +0.519                +0.519
Hold slack, func fast (ns)         +0.110                +0.110
Setup slack, shift slow (ns)       +20.26                +20.26
Flat timing setup, slow (ns)       +0.225                +0.225
Flat timing hold, slow, fast (ns)  +0.030, +0.041        +0.030, +0.041
Synthesized cells                  38,421                38,679
Placed cell area (um2)             769,006               770,777
Hold buffers                       4,254 (4.24 %)        4,250 (4.23 %)
Power, typical (mW)                134.52                134.55
IR drop, VDD (%)                   0.094                 0.094
Wire length (mm)                   4,202                 4,233
DRC markers, LVS                   0, matched            0, matched
Mutants caught                     24 of 30              24 of 30
=================================  ====================  ====================

The hand-off views of Release 1.1 were written from the ECO's database
into ``build/eco/counter_clear/views`` and checked. The check passed: the
top's Liberty model agrees with flat timing at its ports within 16.2 ps
(setup of ``apb_paddr[8]`` at the slow corner, tolerance 20 ps; 15.0 ps in
Release 1.0), and every port slack of the hand-off SDC equals that of the
committed SDC.

-----------------------------------
4. Skipped, Waived and Not Met
-----------------------------------

- The mutant check of both tops, 24 of 30 against 26, open under
  ``signoff/pending``. A release allows no open item.
- DRC density at every level, and the insides of the partitions and SRAMs
  in the top's DRC and LVS, which the sign-off takes as black boxes.
- The reset-domain crossing of ``presetn`` into the launch of a transfer
  (design review C1), which no check of the project or the sign-off covers.
- Power at the slow and fast corners was not run on the ECO layout.
- The kit's extra DRC rules are not run under the release bars at this
  size, as in Release 1.0.
