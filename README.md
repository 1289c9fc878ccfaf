# Vesoul-EQ

Vesoul-EQ is the four-branch Doppler ICI cancellation equalizer of a helicopter
COFDM diversity receiver, built on IHP SG13G2 with the yield-approved cell list
at 118 MHz. Rotor and airframe motion vary the channel within a symbol, so each
carrier leaks into its neighbours. Each of four identical branch partitions
(`eq_branch`) estimates the channel and its slope from scattered pilots, forms
the tridiagonal ICI band and the Gram and matched-filter terms on time-shared
complex multipliers. The top level (`vesoul_eq`, an L-shaped block) sums the
branches, solves the banded system by LDL factorization and substitution, runs
two cancellation passes and sends equalized symbols with an 8-bit reliability
to the demapper. Control is APB4. The design holds 20 SRAMs. Release 1.1
lets software clear the DROPS and SYMBOLS counters by an APB write, a
functional ECO laid into the routed top of Release 1.0. Release 1.2 repairs
two reset-domain crossings between the APB reset and the pclk view of the
equalizer reset, a second functional ECO laid into the routed top of
Release 1.1.

<img src="runs/vesoul_eq_routed.png" width="360" alt="vesoul_eq routed on its L floorplan">

The top level routed on its L floorplan. The notch at the upper right is
the demapper and FEC block's area, and the four partitions are drawn as
their outlines (two in the left arm, two in the bottom arm).

## Targets and results

Measured figures name the commit and the run that made them. The figures
are those of Release 1.2 (runs/release_1_2.rst): the partition and the top
with both ECOs laid into its routed database, from the release run of
commit 4405c56 in a fresh clone. The whole sign-off runs time both levels
in the func and shift modes at the slow, typical and fast corners on
extracted parasitics, and the top through the partition's timing views.
The project's flat timing reads both levels' netlists and parasitics
together. Where an earlier release differs, its figure is given too.

| Target (specification) | Measured | Commit, run |
|---|---|---|
| Equalizer clock 118 MHz (8.474 ns), slow corner, 5% OCV, 250 ps setup uncertainty | sign-off setup slack +0.668 ns (eq_branch), +0.519 ns (vesoul_eq with both ECOs, partitions by their views); flat timing +0.225 ns | 4405c56, Release 1.2 run (sign-offs and `flat-timing` on the Release 1.2 layout) |
| Hold, 50 ps uncertainty, slow and fast | sign-off hold slack +0.117 ns (eq_branch, fast), +0.110 ns (vesoul_eq, fast); flat timing +0.030 ns (slow) and +0.041 ns (fast), both on an SRAM data input | same runs |
| Scan shift 25 MHz | sign-off setup slack +10.98 ns (eq_branch), +20.26 ns (vesoul_eq) at the slow corner | same runs |
| APB 50 MHz asynchronous, 9 ns each way; branch input 4.2 ns; demapper output 3.0 ns | budgets at the mean register arrival; slack, clocks and port-skew checks pass | same runs |
| Symbol within 14,868 cycles | 13,825 cycles (`FIGURE symbol_cycles`, two multipliers) | same runs, bench check |
| Cell estimate 17,000 per partition, 14,000 top | 22,732 logic cells per partition at two multipliers (the nearest of 2, 3 and 4); 37,308 logic cells in the patched synthesis of the top (36,914 in Release 1.0, 37,355 in 1.1; the solver's multipliers and registers dominate, 2.7 times the estimate), whose layout keeps every cell of Release 1.1 and adds 6 and removes 3; 128,236 in all levels | same runs, size and frozen checks |
| 20 SRAMs | 16 in the partitions, 4 at the top | RTL |
| Outline: die area at most 1,458,000 um2 (eq_branch) and 18,884,000 um2 (vesoul_eq) | 1,457,849 um2 and 18,883,099 um2 | 4405c56, Release 1.2 run, goals check |
| Mutants: 26 of 30 caught at each level | 28 of 30 (eq_branch); at the top 24 of 30 for Releases 1.0 and 1.1 and 23 of 30 for Release 1.2, whose draw differs (open under `signoff/pending`, see below) | same runs, mutant check |
| Starting utilization 52% in partitions | 50.3% (flops counted as scan flops, SRAMs and keep-outs left out) | 4405c56, Release 1.2 run (`layout-checks`) |
| Plain channels between partitions at most 30 um | 20.00 um between stacked partitions, 30.00 um from u_branch1 to the notch | 4405c56, Release 1.2 run (`layout-checks`) |
| Hold buffers under 10% of cell area | 1.09% (eq_branch, 604 cells), 4.23% (vesoul_eq, 4,250 cells; 4.24% in Release 1.0) | 4405c56, Release 1.2 run (`layout-checks`) |
| Static IR drop 3% per rail (2.0% partition, 1.0% top) | 0.068% (VSS; VDD 0.057%) in the partition, fed over its TopMetal1 pins; 0.094% (VDD; VSS 0.093%) at the top, fed at 840 VDD and 807 VSS crossings with the chip's TopMetal2 straps (estimate: the partitions count with their own run's power) | same runs, ir check |
| Power | 25.5 mW per partition, 134.55 mW for the block (typical corner, workload test; 134.52 mW in Release 1.0) | same runs, power check |
| Power at the other corners | block 111.8 mW slow, 172.8 mW fast on the Release 1.2 layout, as in Release 1.0 (estimates: nominal parasitics, typical-corner activity) | 4405c56, Release 1.2 run (`release-power`) |
| Full scan and clock gating | 4 chains per partition, 3 eq_clk and 1 pclk chain at the top (1,743, 1,743, 1,742 and 141 flops since Release 1.1); shift simulation of all 20 chains passes | 4405c56, Release 1.2 run (`scan-shift` on each ECO netlist) |
| No instance outside the approved cell list | audit passes on both final netlists and DEFs, fill, antenna and tie cells included | 4405c56, Release 1.2 run (`layout-checks`) |
| DRC and LVS | 0 DRC markers and LVS matched at both levels and on the GDS of both ECOs (extra rules included in the whole sign-offs, density not checked); the top's LVS takes the partitions and SRAMs as black boxes | same runs |
| Hand-off views | every view reads back; the top's Liberty model agrees with flat timing at its ports within 16.1 ps (tolerance 20 ps), slow and fast | 4405c56, Release 1.2 run (`release-views`) |
| ECO: only the changed logic moves | Release 1.1: ports, pins, pin order, outline, placement and clock tree of Release 1.0 kept but for the ECO's own cells, 309 cells added (goal at most 350), 145 removed (237), 0 resized or moved, 657 nets rerouted (700). Release 1.2, from Release 1.1: 6 added (18), 3 removed (8), 0 resized or moved, 22 nets rerouted (80) | 4405c56, Release 1.2 run, frozen and goals checks (runs/eco_counter_clear.rst, runs/eco_reset_crossing.rst) |
| Reset-domain crossings (design review C1, C4) | the search of both final netlists passes on Release 1.2 and fails on Release 1.1 with 19 groups; gate-level sweeps with SDF show C1 and C4 on Release 1.1 and 131 clean points of each on Release 1.2, slow and fast; four proofs and a cover task of the crossing pass | 4405c56, Release 1.2 run (`eco-checks`); sweeps in the working checkout (runs/eco_reset_crossing.rst) |

## Release 1.2

Release 1.2 repairs the reset-domain crossings C1 and C4 of the design
review (section 3), which had been in the top since Release 1.0: `presetn`
falling just before a launching `pclk` edge could lose a pending counter
clear or apply it twice, and `eq_rst_n` falling as a CTRL write's setup
phase ended could end the write with `apb_pslverr` = 0 and not store it.
Both `pclk` resets now assert on a `pclk` edge, 2 or 3 edges after the pin
falls, and the register file's clear strobe belongs to `eq_rst_n`
(specification, section 17; interface description, sections 6, 8 and 9).
The cost at the ports is that `pclk` must run during either reset and that
the APB port sees each reset on that edge rather than at once. The patches
are under `eco/reset_crossing/`, applied after those of Release 1.1, and
`make eco ECO=reset_crossing` lays them into the routed top of Release 1.1:
6 cells added, 3 removed, none resized or moved, 22 nets rerouted, scan
chains unchanged (runs/eco_reset_crossing.rst). Its sign-off configuration
is `signoff/vesoul_eq_reset_crossing.toml`.

The repair is checked four ways, none of which is a sign-off check:
`make reset-crossings`, a search of both final netlists for paths from a
register of one reset to a register of the same clock that the reset does
not clear, fails on Release 1.1 with 19 groups (C1 and C4 among them) and
passes on Release 1.2 with the SRAM inputs and clock gate enables listed;
a gate-level simulation with SDF delays (`make eco-sweep`) shows C1 and C4
on the Release 1.1 netlist at both corners and no fault in 131 points of
each sweep on Release 1.2; four proofs of the crossing (`make
formal-crossing`) pass; and the testbench run `reset_crossing` places each
reset in each cycle of a launch, an access and a snapshot.

From a fresh clone of commit 4405c56 with an empty build folder, `make release
SIGNOFF_JOBS=15` ran on 2026-12-25 from 12:18:21 to 15:24:10 UTC
(runs/release_1_2.rst). It rebuilt Releases 1.0 and 1.1 equal to their
records, laid both ECOs in, ran the sign-off of all four configurations and
every own check on each top layout, ran each configuration again under the
release bars, and wrote and checked the hand-off views of Release 1.2 and its
power at the slow and fast corners. Every own check and the views check
passed. Three top sign-offs side by side took more than the machine's 47 GB,
and the out-of-memory killer stopped the whole sign-off of Release 1.2 in
`make signoff`; that run was made again by hand in the same clone with the
same command, and the Makefile now runs two side by side and the third after
them. The verdicts are

| Configuration | `make signoff` | `signoff run --release` |
|---|---|---|
| `eq_branch` | **SIGNOFF PASS** | **SIGNOFF PASS** |
| `vesoul_eq` (Release 1.0 rebuilt) | **SIGNOFF OPEN**, only the mutant check open | **SIGNOFF FAIL**, only the mutant check failed |
| `vesoul_eq-counter_clear` (Release 1.1) | **SIGNOFF OPEN**, only the mutant check open | **SIGNOFF FAIL**, only the mutant check failed |
| `vesoul_eq-reset_crossing` (Release 1.2) | **SIGNOFF OPEN**, only the mutant check open (runs/signoff_vesoul_eq_reset_crossing.txt) | **SIGNOFF FAIL**, only the mutant check failed (runs/release_vesoul_eq_reset_crossing.txt) |

**Release 1.2 is not signed off at the top level, and so not as a whole.**
Its configuration passes every check but the mutant check. The patch changes
the reset module, so its mutant draw differs from the released top's: the
testbench catches 23 of 30 in the whole sign-off and 22 under the release
bars (where the proof of `u_fact_odd.rdata` did not complete), against a bar
of 26. Seven survivors are argued in `signoff/pending` to change no port
behaviour under legal inputs. One of them lies in the logic that the patch
adds, the scan-mode multiplexer that now feeds the clear strobe's reset, and
only a shift simulation of the stitched netlist could show it; no RTL test
for it was found, and this is listed as a weakness of the bench.

## Release 1.1

Release 1.1 is commit b853479 (runs/release_1_1.rst). It adds the counter
clear of section 16 of the specification: a write to DROPS or SYMBOLS with
`apb_pstrb[0]` = 1 clears that counter. The released sources, scripts and
layouts of Release 1.0 stay as they are, and `make signoff` still rebuilds
them equal to their record. The RTL, model and testbench changes are
patches under `eco/counter_clear/`, applied to a copy of the sources in
the build folder. `make eco` synthesizes the copy and lays the changed
registers' cones into the top's released routed database
(runs/eco_counter_clear.rst), and the ECO has its own sign-off
configuration, `signoff/vesoul_eq_eco.toml`, with the top's locked limits,
a `[frozen]` table and goals on the frozen figures.

From a fresh clone with an empty build folder, `make release
SIGNOFF_JOBS=11` ran on 2026-12-25 from 06:00:37 to 09:36:39 UTC and
rebuilt Release 1.0 equal to its record, ran the sign-off of all three
configurations, ran every own check on both top layouts and wrote and
checked the hand-off views of the ECO layout. Every own check and the
views check passed. The verdicts are

| Configuration | `make signoff` | `signoff run --release` |
|---|---|---|
| `eq_branch` | **SIGNOFF PASS** | **SIGNOFF PASS** |
| `vesoul_eq` (Release 1.0 rebuilt) | **SIGNOFF OPEN**, only the mutant check open | **SIGNOFF FAIL**, only the mutant check failed |
| `vesoul_eq-counter_clear` (the ECO) | **SIGNOFF OPEN**, only the mutant check open (runs/signoff_vesoul_eq_eco.txt) | **SIGNOFF FAIL**, only the mutant check failed (runs/release_vesoul_eq_eco.txt) |

**Release 1.1 is not signed off at the top level, and so not as a whole.**
The ECO's configuration passes every check but the mutant check, which it
carries over from the released top: its draw is the released top's, no
mutant of it falls in the added logic, and the testbench catches 23 or 24
of 30 by run against a bar of 26. The figure moves between runs of one
commit because the sign-off's proof of the mutant `u_fact_odd.rdata` has a
fixed CPU limit, which the configuration's patience does not scale; in this
run it completed and both tops caught 24. The six survivors are argued, not
proved, in `signoff/pending` to change no port behaviour under legal
inputs. The review of the change (design review, section 3) found a
reset-domain crossing of `presetn` into the launch of a configuration
transfer, there since Release 1.0, which Release 1.1 states in the
interface description and Release 1.2 repairs.

## Release 1.0

Release 1.0 is commit fa0d5c8 (runs/release_1_0.rst). From a fresh clone
of it with an empty build folder, `make release SIGNOFF_JOBS=11` (on
2026-12-24, 19:49 to 22:13 UTC) rebuilt
both levels to GDS, ran both whole sign-offs, the project's own checks and
the hand-off views with their check, then the sign-off of each level again
under the release bars (`signoff run --release`, each into its own folder),
and the views and their check once more. The verdicts of that run are

| Level | `make signoff` | `signoff run --release` |
|---|---|---|
| `eq_branch` | **SIGNOFF PASS** (runs/signoff_eq_branch.txt) | **SIGNOFF PASS** (runs/release_eq_branch.txt) |
| `vesoul_eq` | **SIGNOFF OPEN**, only the mutant check open (runs/signoff_vesoul_eq.txt) | **SIGNOFF FAIL**, only the mutant check failed (runs/release_vesoul_eq.txt) |

**Release 1.0 is not signed off at the top level, and so not as a whole.**
The partition `eq_branch` is signed off. At the top, 30 checks pass, DRC
and LVS are clean on the merged GDS and every planted fault is caught, but
the top's testbench catches 23 of its 30 drawn mutants against a bar of
26 (85%). For six survivors `signoff/pending` argues, without a proof, that
they change no port behaviour under legal inputs, and one is open; so at
most 24 of 30 can be caught with this draw, and a release allows no open
item. Every project check and the check of the
views pass in the release run. 1.0 is cut from the routed databases of
that run, whose figures equal those recorded in `runs/signoff.csv`.

After the release, commit 5db41f2 adds the testbench case
extreme_residual_carry (model and testbench only; RTL and layouts are
unchanged). A mutant-only sign-off run of the top with it catches the open
survivor, but in that run the sign-off's proof of the mutant
`u_fact_odd.rdata` stopped at its CPU limit and counted as a survivor, so
the figure stayed at 23 of 30 (runs/mutants_residual_carry.txt). That
proof has completed in some runs of the same commit and not in others. In
the CI run of commit d0e87f7 it completed, and the top caught 24 of 30
mutants (80%, bar 85%; runs/ci.rst); the six survivors are those argued
unobservable in `signoff/pending`. A whole `make signoff` at commit
5f110a8 (runs/after_release.rst) gives the same verdicts as the release
run, SIGNOFF PASS for `eq_branch` and SIGNOFF OPEN for `vesoul_eq` with 24
of 30 mutants caught, and the same figures in every other check.

The hand-off views are built by `make views` into `build/views/` (merged
GDS, L-shaped LEF, Liberty at three corners, netlists, SPEF, stand-alone
SDC of both levels) and checked by `make check-views`; their use is given
in doc/integration.rst.

## RTL freeze

The RTL is frozen at commit 4f274f2, its last change, which counts three
drops when three symbols fail in two cycles (design review finding R16). Its
reason is the testbench case stream_burst, committed first, in which DROPS
read 2 for 3. The change before it (df52535) holds every clock gate open
during reset (runs/route_top_rebuild.rst, section 7). After freeze an RTL
change needs a reason from a report, a review or a failing test, written in
its commit. The outlines that join the limits are given in
the following table.

| Level | Outline (um) | Notes |
|---|---|---|
| `eq_branch` | 1,620.48 x 899.64 | rectangle, placed R0 or MY, pins on the east edge in R0 |
| `vesoul_eq` | bounding box 4,190.88 x 4,505.76 | L shape: the notch x > 1,820.48, y > 1,849.28 is left out (one third of the box) |

## Using the repository

The test command is

    make ci

which `.ci/run` calls in a fresh clone. It synthesizes both levels, places the
partition through global placement, checks the placed design and its settings,
audits the cell list, runs the reset-domain crossing search on its three small
cases, proves the placed netlist equal to
the RTL, runs the early sign-off of both levels and runs the testbench with
mutants and coverage at both levels and on the patched sources of Release 1.2.
Release 1.1's configuration keeps only its lock, design and bench checks in CI,
and the proofs of the crossing run in the whole sign-off, so that CI stays
near 20 minutes.

    make signoff

rebuilds both levels from the committed files to GDS, writes the partition's
views, checks the top's committed feed points against its layout, and lays
each ECO into the routed top of the release before it (`eco-cases` checks the
ECO's test cases against its patched model, `eco` builds its layout). It runs
the sign-off of `eq_branch`, then the sign-offs of the three top
configurations (`signoff-tops`: `vesoul_eq` and Release 1.1's
`vesoul_eq-counter_clear` side by side with half the jobs each, then Release
1.2's `vesoul_eq-reset_crossing` with all of them, each with its log in
`build/signoff/NAME.log`; three at once need more than 47 GB), and then
the project's own checks on the final layouts: `scan-shift` (every chain of
both levels, patterns 0011 and zeros at the reset stages), `reset-x`
(four-state reset simulation), `flat-timing`, `sram-hold`, `clock-report`,
`reset-paths` (shift-mode search for scan-flop paths to reset pins) and
`layout-checks` (channel widths, hold-buffer share, cell audit of the final
netlists and DEFs, starting utilization, TopMetal1 pin-to-strap match). It
writes the hand-off views of Release 1.0 into `build/views/` (`make views`)
and checks them (`make check-views`), and runs the same own checks on each
ECO layout (`eco-checks ECO=NAME`); on Release 1.2 they add `reset-crossings`
(the reset-domain crossing search of both final netlists) and
`formal-crossing` (the proofs of the crossing). Every step is timed. An ECO's
targets take `ECO=counter_clear` (the default) or `ECO=reset_crossing`; others
are `eco-timing` (touched registers before and after), `eco-sweep` (reset
falls swept across pclk edges with SDF delays), `eco-power` and
`eco-picture`. Each of these is also a make target of its own, as are
`power-corners` (power of both levels at three corners) and `review-TEST` (one
run of the review testbench) and `case-NAME` (one case of the main testbench).
Each sign-off also plants the faults listed in `signoff/*.faults.toml` in
copies of the project and checks that they are caught. `make` rebuilds every
result from the committed files into `build/`.

    make release

runs `make signoff`, then `eq_branch` and the three top configurations again
under the release bars (`signoff run --release`, each into a folder of its
own, the tops as in `signoff-tops`), then the hand-off views of the Release 1.2
layout and their check (`release-views`, into
`build/eco/reset_crossing/views/`) and its power at the slow and fast corners
(`release-power`), and times each step.

Needed: the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Yosys, OpenROAD, OpenSTA, KLayout, SymbiYosys with
ABC and Z3, Python 3 with NumPy (`$PYTHON_EXE`), and the
sign-off command `signoff`, which is the project's sign-off: only its verdict
SIGNOFF PASS counts as signed off. The synthesis, place-and-route,
simulation and equivalence tools, their versions and which step each runs are
given in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog: `common/` wrappers, `branch/` the partition, `top/` the top level |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated stimulus and expected output (committed with the generator) |
| `tb/` | self-checking testbench of `vesoul_eq`, scan shift, reset and reset-sweep testbenches |
| `formal/` | proofs of the configuration and status crossing |
| `constraints/` | SDC of both levels, modes func and shift |
| `flow/` | layout settings and hooks of both levels |
| `scripts/` | cell list, audit, floorplan, layout, timing and scan checks |
| `mk/` | make rules of the layout flow and of the project's own checks |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits, open items |
| `eco/` | patches and design descriptions of the Release 1.1 and 1.2 ECOs |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures, report excerpts |
| `tools/` | tool-specific make include, synthesis script and equivalence jobs |
