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
to the demapper. Control is APB4, and software can clear the DROPS and
SYMBOLS counters by a write. Both resets are synchronized inside the block,
and in the pclk domain both are asserted on a pclk edge, so that no path
between registers of the two resets depends on when a pin falls. The design
holds 20 SRAMs.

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
| Power at the other corners | block 111.8 mW slow, 172.8 mW fast on the Release 1.2 layout, as in Release 1.0 (estimates: nominal parasitics, typical-corner activity) | 4405c56, Release 1.2 run (power script on the Release 1.2 layout) |
| Full scan and clock gating | 4 chains per partition, 3 eq_clk and 1 pclk chain at the top (1,743, 1,743, 1,742 and 141 flops since Release 1.1); shift simulation of all 20 chains passes | 4405c56, Release 1.2 run (`scan-shift` on each ECO netlist) |
| No instance outside the approved cell list | audit passes on both final netlists and DEFs, fill, antenna and tie cells included | 4405c56, Release 1.2 run (`layout-checks`) |
| DRC and LVS | 0 DRC markers and LVS matched at both levels and on the GDS of both ECOs (extra rules included in the whole sign-offs, density not checked); the top's LVS takes the partitions and SRAMs as black boxes | same runs |
| Hand-off views | every view reads back; the top's Liberty model agrees with flat timing at its ports within 16.1 ps (tolerance 20 ps), slow and fast | 4405c56, Release 1.2 run (views of the Release 1.2 layout and their check) |
| ECO: only the changed logic moves | Release 1.1: ports, pins, pin order, outline, placement and clock tree of Release 1.0 kept but for the ECO's own cells, 309 cells added (goal at most 350), 145 removed (237), 0 resized or moved, 657 nets rerouted (700). Release 1.2, from Release 1.1: 6 added (18), 3 removed (8), 0 resized or moved, 22 nets rerouted (80) | 4405c56, Release 1.2 run, frozen and goals checks (runs/eco_counter_clear.rst, runs/eco_reset_crossing.rst) |
| Reset-domain crossings (design review C1, C4) | the search of both final netlists passes on Release 1.2 and fails on Release 1.1 with 19 groups; gate-level sweeps with SDF show C1 and C4 on Release 1.1 and 131 clean points of each on Release 1.2, slow and fast; four proofs and a cover task of the crossing pass | 4405c56, Release 1.2 run (own checks on the Release 1.2 layout); sweeps in the working checkout (runs/eco_reset_crossing.rst) |

## Earlier releases

The design has had three releases, each cut from a release run in a fresh
clone and kept with its record under `runs/`. None is signed off at the top
level. In each, the partition gives SIGNOFF PASS and the top's
configuration passes every check but the mutant check, whose testbench
catches 22 to 24 of 30 mutants, depending on the run, against a bar of 26.
The survivors are argued, not proved, in `signoff/pending` to change no
port behaviour under legal inputs.

| Release | Commit | What it was | Record |
|---|---|---|---|
| 1.0 | fa0d5c8 | The first release of the design, both levels laid out from the sources and put through the whole sign-off. | runs/release_1_0.rst |
| 1.1 | b853479 | The counter clear, laid as a functional ECO into the routed top of Release 1.0 (309 cells added, 145 removed, none moved), with its patches under `eco/counter_clear/` and a sign-off configuration of its own. | runs/release_1_1.rst |
| 1.2 | 4405c56 | The repair of the reset-domain crossings C1 and C4 of the design review, a second functional ECO laid into the routed top of Release 1.1 (6 cells added, 3 removed, none moved), with its patches under `eco/reset_crossing/`. | runs/release_1_2.rst |

An earlier release is rebuilt from its own commit. Clone the repository at
that commit and run `make release` there with an empty build folder. The
limits committed at that commit are those its record was judged against,
and the record gives the command, the time of each step, the verdicts and
the figures that the rebuild must match. From Release 2.0 on, the
specification's locked files hold the power goals and the Release 1.2
testbench, so an earlier release is compared with its own record and not
with the current lock.

## RTL freeze

The RTL was frozen for Release 1.0 at commit 4f274f2, which counts three
drops when three symbols fail in two cycles (design review finding R16).
Its reason is the testbench case stream_burst, committed first, in which
DROPS read 2 for 3. The change before it (df52535) holds every clock gate
open during reset (runs/route_top_rebuild.rst, section 7). After freeze an
RTL change needs a reason from a report, a review or a failing test,
written in its commit. The counter clear of Release 1.1 and the repair of
the reset-domain crossings C1 and C4 in Release 1.2 are such changes. They
were first kept as patches beside the frozen sources, and commit 31249c0
wrote them into the sources. The outlines that join the limits are given in
the following table.

| Level | Outline (um) | Notes |
|---|---|---|
| `eq_branch` | 1,620.48 x 899.64 | rectangle, placed R0 or MY, pins on the east edge in R0 |
| `vesoul_eq` | bounding box 4,190.88 x 4,505.76 | L shape: the notch x > 1,820.48, y > 1,849.28 is left out (one third of the box) |

## Using the repository

The test command is

    make ci

which `.ci/run` calls in a fresh clone. It synthesizes both levels, places
the partition through global placement, checks the placed design and its
settings, audits the cell list, runs the reset-domain crossing search on
its three small cases, holds the committed counter-clear and reset-crossing
cases to the model (`model-cases`), proves the placed netlist equal to the
RTL, runs the early sign-off of both levels and runs the testbench with
mutants and coverage at both levels (`bench`). The proofs of the crossing
run in the whole sign-off, so that CI stays under 20 minutes.

    make signoff

rebuilds both levels from the committed files to GDS, writes the
partition's views and checks the top's committed feed points against its
layout. It then runs the ECO stage with no patches, which must give back
the routed top's DEF and netlist byte for byte (`eco-empty`), and
`model-cases`. The sign-off of `eq_branch` runs first, because the top's
sign-off checks that its partition has passed, and that of `vesoul_eq`
after it with all the jobs, because a top sign-off alone takes over 20 GB.
Each writes its log to `build/signoff/NAME.log`. The project's own checks
then run on the final layouts: `scan-shift` (every chain of both levels,
patterns 0011 and zeros at the reset stages), `reset-x` (four-state reset
simulation), `flat-timing`, `sram-hold`, `clock-report`, `reset-paths`
(shift-mode search for scan-flop paths to reset pins), `layout-checks`
(channel widths, hold-buffer share, cell audit of the final netlists and
DEFs, starting utilization, TopMetal1 pin-to-strap match),
`reset-crossings` (the reset- domain crossing search of both final
netlists) and `formal-crossing` (the proofs of the crossing). Last come the
hand-off views and their check (`views`, `check-views`), the reset falls
swept across pclk edges on the routed top with SDF delays at both corners
(`reset-sweeps`), the power of both levels at three corners
(`power-corners`), and `gating-report` and `power-breakdown`. Every step is
timed, and every step runs before a failure is reported. Each sign-off also
plants the faults listed in `signoff/*.faults.toml` in copies of the
project and checks that they are caught.

    make release

runs `make signoff`, then the sign-offs of `eq_branch` and `vesoul_eq`
again under the release bars (`signoff run --release`, each into a folder
of its own, `release-branch` and `release-top`), and times each step.

Each own check and later step is also a make target of its own, as are
`review-TEST` (one run of the review testbench), `case-NAME` (one case of
the main testbench), `test-NAME` (one run of the main testbench on the RTL,
for example `make test-workload`) and `reset-sweep` (one corner, chosen by
`SWEEP_CORNER`). The hand-off views are written by `make views` into
`build/views/` (merged GDS, L-shaped LEF, Liberty at three corners,
netlists, SPEF, stand-alone SDC of both levels), and their use is given in
the integration notes. Every result is rebuilt from the committed files
into `build/`.

A later change to the routed top can be made as a functional ECO. Its
patches to the RTL, model and testbench go in `eco/NAME/` with a
`settings.mk` that names the registers they change, and `make eco ECO=NAME`
applies them to a copy of the sources, synthesizes the copy and lays the
changed logic into a copy of the routed top. `eco-cases`, `eco-signoff`,
`eco-release`, `eco-bench`, `eco-checks`, `eco-views`, `eco-power`,
`eco-sweep`, `eco-timing` and `eco-picture` take the same `ECO=NAME`, and
the ECO's sign-off configuration is `signoff/vesoul_eq_NAME.toml`.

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
| `eco/` | one folder for each functional ECO of the routed top, with its patches and settings (none at present, so the folder is absent) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures, report excerpts |
| `tools/` | tool-specific make include, synthesis script and equivalence jobs |
