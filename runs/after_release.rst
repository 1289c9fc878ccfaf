..
   --------------------------------------------------------------
   after_release.rst    whole sign-off after Release 1.0
   --------------------------------------------------------------

=============================
Sign-off After Release 1.0
=============================

After Release 1.0 (commit ``fa0d5c8``, run record Release 1.0), commit
``5db41f2`` added the testbench case extreme_residual_carry, and the commits
after it changed documents and run records only. The RTL, constraints,
flow and layouts are those of the release.

------
1. Run
------

``make signoff SIGNOFF_JOBS=11`` was run once in the working checkout at
commit ``5f110a8``, from 23:15:24 UTC on 2026-12-24 to 00:48:12 UTC on
2026-12-25 (5,568 s). Its layouts had been built just before, from
23:11 to 23:15, by ``make signoff-layouts`` into an empty build folder, and
were reused. Only
the integration notes changed in a commit during the run. The rebuilt DEF
and netlist of both levels are equal byte for byte to those of the release
run. The lock check ran and passed at both levels here, because the
checkout has the locked limits beside it.

-----------
2. Verdicts
-----------

The verdict lines are::

    SIGNOFF PASS eq_branch: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF OPEN vesoul_eq (not signed off): 31 passed; open: mutants; not applicable: frozen, rebuilt

The top's report is excerpted in ``runs/signoff_vesoul_eq_after_release.txt``.
Its only open item is the mutant check::

    OPEN  mutants      1 of 2 items passed, 1445 s
            fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent)

The case catches the lost carry of ``u_branch0`` lane 1, and the proof of
``u_fact_odd.rdata`` completed in this run. The six survivors are those that
``signoff/pending`` argues to change no port behaviour under legal inputs.
The record check passed at both levels (15 and 16 items): every recorded
figure equals the release run's. Every own check and the views check
passed, with the same lines as in the release run (flat timing func slow
setup +0.225 ns and hold +0.030 ns, fast hold +0.041 ns; views check worst
+0.0150 ns). The top's DRC took 4,322 s.

----------------
3. Not run
----------------

``signoff run --release`` was not run after the release; with the mutant
check below its bar it would fail at the top as it did in the release run.
