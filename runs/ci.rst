..
   --------------------------------------------------------------
   ci.rst    CI steps, their run time and the checks' first faults
   --------------------------------------------------------------

Continuous integration
======================

1. Run
------

``.ci/run`` runs ``make ci`` in a fresh clone, which builds ``build/``
as a plain folder. The last run was made from commit ``d0e87f7`` in a
fresh clone, by ``.ci/run`` (``make ci SIGNOFF_JOBS=15`` on this
machine's fifteen cores) under an environment that held only ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``, and an empty ``HOME``,
with nothing else running. The steps and their times are given in the
following table.

=======================  ========  =======================================
Step                     Time (s)  Result
=======================  ========  =======================================
synth                    33        both levels
pnr-branch-gpl           0         reused from the placement above
check-placed-branch      9         pass in func and shift
pnr-branch-check         1         floorplan and scan settings pass
audit                    2         every instance approved
equiv-branch             6         equivalent
early-branch             13        SIGNOFF PARTIAL, no failure
early-top                18        SIGNOFF PARTIAL, no failure
bench                    663       both levels, see below
=======================  ========  =======================================

The run passed in 746 s (12 min 26 s). The bench step runs the
testbench, its coverage and the mutants at both levels. The figures are
given in the following table.

===========  =================  =====================  ===========================
Level        Coverage (lines,   Mutants                Result
             branches)
===========  =================  =====================  ===========================
vesoul_eq    98.5 %, 96.8 %     24 of 30 (bar 26),     OPEN, under its pending row
                                control 14 of 20
eq_branch    98.8 %, 98.2 %     28 of 30, control 19   PASS
                                of 20
===========  =================  =====================  ===========================

The top's 24 of 30 includes the case extreme_residual_carry, which
catches the lost carry of ``u_branch0`` lane 1, and the mutant
``u_fact_odd.rdata``, whose proof completed in this run (4 others proved
equivalent). The six survivors are those that the pending row argues to
change no port behaviour under legal inputs.

The mutant runs are most of the time and scale with the cores. An
earlier run from commit ``d8d96ea`` with four jobs on a machine loaded
by a whole sign-off took 45 min, and its bench check noted that the
testbench runs took 45 s in all against the 40 s it asks for. A run from
commit ``b3c419a`` with eight jobs, beside the release sign-off of the
top and the power script, passed in 1,131 s.

1.1 Run with the ECO's bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From commit ``443f72a`` on, ``make ci`` also builds the ECO's patched
sources and runs the ECO configuration's lock, design, bench, coverage and
mutants (``eco-bench``). That commit was run in a fresh clone with the same
environment and an empty ``HOME``, by ``make ci SIGNOFF_JOBS=4`` rather
than ``.ci/run``, beside the release run of Release 1.1 with its eleven
jobs, from 06:18 to 07:03 UTC on 2026-12-25. It passed in 2,692 s. The
steps and their times are given in the following table.

=======================  ========  =======================================
Step                     Time (s)  Result
=======================  ========  =======================================
synth                    45        both levels
pnr-branch-gpl           1         reused from the placement above
check-placed-branch      11        pass in func and shift
pnr-branch-check         0         floorplan and scan settings pass
audit                    3         every instance approved
equiv-branch             8         equivalent
early-branch             22        SIGNOFF PARTIAL, no failure
early-top                27        SIGNOFF PARTIAL, no failure
bench                    1,493     both levels
eco-bench                1,082     ECO configuration, OPEN under its row
=======================  ========  =======================================

The top caught 24 of 30 mutants and the partition 28 of 30 (PASS). The ECO
configuration's bench passed all 11 runs, coverage passed, and its mutant
check caught 24 of 30, open under its pending row. The time of this run
does not stand for CI, which has the machine and all its cores to itself.
Scaled by the quiet run of section 1, whose bench step took 663 s on 15
cores, the ECO's bench adds about 480 s, so a quiet CI run should take
about 1,230 s (an estimate, not run).

1.2 Steps of Release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

From commit ``4405c56`` on, ``make ci`` also runs the reset-domain
crossing search on its three small cases (``reset-crossings-cases``,
about 2 s) and the bench, coverage and mutants of the Release 1.2
configuration (``ci-bench-reset-crossing``), and keeps only the lock,
design and bench checks of the Release 1.1 configuration
(``ci-bench-counter-clear``). At that commit CI also ran four proofs of
the crossing; from commit ``91e3ba8`` on they run in the whole sign-off only,
to keep CI near 20 minutes. Commit ``f99fae2`` was run by ``.ci/run`` in a
fresh clone on the quiet machine, under an environment that held only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` and an empty
``HOME``, from 15:45:19 to 16:06:38 UTC on 2026-12-25. It passed in
1,279 s (21 min 19 s). The steps and their times are given in the
following table.

=========================  ========  =======================================
Step                       Time (s)  Result
=========================  ========  =======================================
synth                      41        both levels
pnr-branch-gpl             1         reused from the placement above
check-placed-branch        14        pass in func and shift
pnr-branch-check           1         floorplan and scan settings pass
audit                      3         every instance approved
reset-crossings-cases      2         exit 1, 0 and 2 as expected
equiv-branch               8         equivalent
early-branch               19        SIGNOFF PARTIAL, no failure
early-top                  24        SIGNOFF PARTIAL, no failure
bench                      699       both levels
ci-bench-counter-clear     18        lock, design and bench pass
ci-bench-reset-crossing    449       Release 1.2, OPEN under its row
=========================  ========  =======================================

The partition caught 28 of 30 mutants (PASS) and the top 23 of 30, the
proof of ``u_fact_odd.rdata`` not completing in this run. The Release 1.2
configuration's 12 runs passed, coverage passed, and its mutant check
caught 23 of 30, open under its pending row. CI is 79 s over 20 minutes.

1.3 Steps of Release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

From Release 2.0 on there is one top configuration, so the ECO benches
are gone, and ``make ci`` also holds the committed counter-clear and
reset-crossing cases to the model (``model-cases``) and runs the gating
report's cases (``gating-report-cases``). Commit ``e089a2c`` was run by
``.ci/run`` in a fresh clone with an empty ``HOME``, from 20:03:17 UTC on
2026-12-25, while the top's DRC of the Release 2.0 run used two of the 15
cores. It passed in 828 s (13 min 48 s). An earlier run of commit
``de5228e``, made beside the whole Release 2.0 layout and sign-off at a
lower priority, passed in 1,473 s and is not taken as its time. The steps
and their times are given in the following table.

=========================  ========  =======================================
Step                       Time (s)  Result
=========================  ========  =======================================
synth                      36        both levels
pnr-branch-gpl             1         reused from the placement above
check-placed-branch        10        pass in func and shift
pnr-branch-check           0         floorplan and scan settings pass
audit                      2         every instance approved
reset-crossings-cases      1         exit 1, 0 and 2 as expected
model-cases                12        both case sets equal the model's output
gating-report-cases        2         good cases pass, bad ones fail
equiv-branch               8         equivalent
early-branch               14        SIGNOFF PARTIAL, no failure
early-top                  19        SIGNOFF PARTIAL, no failure
bench                      722       both levels
=========================  ========  =======================================

The partition caught 30 of 30 mutants and 19 of 20 in control logic
(PASS), and the top 24 of 30, open under its pending row. The gated RTL
runs slower in the sign-off's simulator (its bench runs took about 55 s
together against about 40 s before), which the mutant runs repeat, but
the bench step took about as long as in Release 1.2.

Commit ``da1bced``, which adds the clock structure of the gates to the
layout flow, was run the same way from 22:54:12 UTC on 2026-12-25, while
the release run of that commit signed off the top with all fifteen jobs
(load average up to 19). It passed in 1,006 s (16 min 46 s), 902 s of
them in the bench step, with the same verdicts: 30 of 30 and 19 of 20 in
the partition, 24 of 30 and 16 of 20 at the top. The layout hooks that
the commit changes run after the placement that CI builds, so CI does not
reach them; the release run does. Commit ``f393215``, which holds the
release commit ``2ca394d`` and the records of its release run, was run
the same way from 02:34:33 UTC on 2026-12-26 with nothing else running,
and passed in 821 s (13 min 41 s) with the same verdicts.

Commit ``8c8b6e0``, Release 2.1, was run the same way from 11:48:04 UTC on
2026-12-26, beside the first half hour of its release run (layouts and the
partition's sign-off). It passed in 1,699 s (28 min 19 s), 1,548 s of them
in the bench step, with the same verdicts and the same six survivors at
the top. The review testbench, an extra bench of both configurations,
now holds the runs ``test=outage`` and, at the top, ``test=outage_wrap``,
which the mutant runs repeat for every surviving mutant. The longer one
simulates about 4.2 million cycles and took 143 to 163 s a run in the sign-off's
simulator beside the release run. Commit ``0a5c0c6``, which holds the
release commit and the records of its run, was run the same way from
15:01:38 UTC with nothing else running and passed in 1,504 s (25 min 4 s),
1,330 s of them in the bench step: 990 s for the top's mutants and 337 s
for the partition's, with the same verdicts. The CI aim of 20 minutes is
not met. The cause is ``test=outage_wrap`` in the top's review bench, which
took 134 s a run here and which every surviving mutant of the top repeats;
taking it out of the sign-off's extra bench and running it apart would
bring CI back under the aim, which was not done.

Commit ``398c87a``, Release 2.2, was run the same way from 16:52:40 UTC on
2026-12-26, beside the first half hour of its release run (layouts and the
partition's sign-off). It passed in 1,838 s (30 min 38 s), 1,684 s of them
in the bench step: 1,230 s for the top's mutants and 451 s for the
partition's. The verdicts are those of Release 2.1: 30 of 30 and 19 of 20
in the partition, 24 of 30 and 16 of 20 at the top, with the same six
survivors (the top's draw changed in mutants 26 to 33 with the sources).
The top's review bench now also holds ``test=drop_wrap`` (about
75 s a run) and the partition's ``test=drop_wrap`` and ``test=phase_wrap``
(about 200 s), and the survivors of the top repeat its review runs.
Commit ``53abd44``, which holds the
release commit and the records of its run, was run the same way from
20:34:54 UTC with nothing else running and passed in 1,511 s (25 min
11 s), 1,356 s of them in the bench step: 924 s for the top's mutants and
429 s for the partition's, with the same verdicts and survivors, about
as long as the quiet run of Release 2.1. The CI aim of 20 minutes is not
met, for the cause given above.

2. Placed-design check
----------------------

``scripts/check_placed.tcl`` reads the branch's DEF after global
placement in openroad, once in each mode, with the SDC and the slow
Liberty. It fails on a query of the SDC that finds nothing, on an
endpoint that ``check_setup`` reports as unconstrained, on a macro that
is unplaced, outside the die, overlapping another, in an orientation
that its LEF does not allow or off the manufacturing grid, and on a
supply pin that is not on a supply net of its kind or a macro supply
pin that no grid shape reaches.

It was seen to fail on a placement whose chains were not yet stitched,
with every scan data pin open (2,898 unconstrained endpoints), and on
an input made bad on purpose: an SDC that names a port ``soft_ready``,
and a DEF with ``u_rx0`` moved onto ``u_chan``, ``u_slope`` moved by
1 nm and the ground net's connection to the cells taken off. It then
reported::

    FAIL  func  unmatched      get_ports soft_ready; get_ports soft_ready
    FAIL  func  unconstrained  Warning: There are 2898 unconstrained endpoints.
    FAIL  func  macros         4 macros: u_slope.u_macro is off the manufacturing grid;
                               u_chan.u_macro overlaps u_rx0.u_macro
    FAIL  func  supplies       2 supply nets: _26902_/VSS is not on a GROUND net; ...

A first version took the core from the rows for the macros' bound and
failed every SRAM, because the rows under the macros are cut. The die
is the bound now. A macro supply pin that no strap reaches was not
tried on a bad input.

3. Equivalence check
--------------------

The branch netlist after global placement, with scan flops and
stitched chains, is proved equal to the RTL in 12 to 17 s, with
``scan_en`` held at 0 and the scan outputs taken off both designs. The
first run on the full RTL was inconclusive (exit 2, no proof). Its
diagnosis named ``u_cancel.g_round[0].y_lane_re``, which loads the
part-select ``y_re[12*column +: 12]`` that passes the end of its word
for ``column`` = 3 and is x in the reference. With an x of the RTL
allowed to take any value, as sign-off's own comparison does, the
proof closed::

    Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants:
    scan_en=0; ... golden_x: dont_care (an x in the golden may be any
    value); control_rule: off ...; boxes, compared at their pins alone: 4

Glitches on clocks and resets are not looked for, because the reset
bypass multiplexer would otherwise be taken for a pulse on every clear.
The top is not proved in CI.
