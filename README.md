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
holds 20 SRAMs. Release 2.0 gates the clocks of the registers at the grain
of their load duty, 28 gates in each partition and 70 at the top, which
brought the block from 134.55 mW to 81.97 mW on the workload. The layout
flow places the clock gates in the clock trees by a script of its own, so
that each gate's registers are clocked with the rest. Release 2.1 counts
the symbol periods of a stream outage, so that no slope is taken across
one. Release 2.2 keeps the channel history from being paired across a long
run of dropped symbols, with both levels laid out again, at 81.40 mW.

<img src="runs/vesoul_eq_routed.png" width="360" alt="vesoul_eq routed on its L floorplan">

The top level routed on its L floorplan. The notch at the upper right is
the demapper and FEC block's area, and the four partitions are drawn as
their outlines (two in the left arm, two in the bottom arm).

## Targets and results

Measured figures name the commit and the run that made them. The figures
are those of Release 2.2 (runs/release_2_2.rst), both levels laid out again
from the sources with the limited count and the per-phase ages, from the
release run of commit 398c87a in a fresh clone. The whole
sign-off runs time both levels in the func and shift modes at the slow,
typical and fast corners on extracted parasitics, and the top through the
partition's timing views. The project's flat timing reads both levels'
netlists and parasitics together. Release 2.1 figures are in
runs/release_2_1.rst, Release 2.0 figures in runs/release_2_0.rst and
Release 1.2 figures in runs/power_recovery.rst.

| Target (specification) | Measured | Commit, run |
|---|---|---|
| Equalizer clock 118 MHz (8.474 ns), slow corner, 5% OCV, 250 ps setup uncertainty | sign-off setup slack +0.695 ns (eq_branch), +0.509 ns (vesoul_eq, partitions by their views); flat timing +0.254 ns | 398c87a, Release 2.2 run (sign-offs and `flat-timing`) |
| Hold, 50 ps uncertainty, slow and fast | sign-off hold slack +0.115 ns (eq_branch, fast, in both modes), +0.076 ns (vesoul_eq, fast); flat timing +0.146 ns (slow) and +0.051 ns (fast) | same runs |
| Scan shift 25 MHz | sign-off setup slack +9.90 ns (eq_branch), +20.45 ns (vesoul_eq) at the slow corner | same runs |
| APB 50 MHz asynchronous, 9 ns each way; branch input 4.2 ns; demapper output 3.0 ns | budgets at the mean register arrival; slack, clocks and port-skew checks pass (port skew 0.27 ns partition, 0.17 ns top) | same runs |
| Symbol within 14,868 cycles | 13,825 cycles (`FIGURE symbol_cycles`, two multipliers) | same runs, bench check |
| Cell estimate 17,000 per partition, 14,000 top | 22,742 logic cells per partition at two multipliers (the nearest of 2, 3 and 4), 23,898 with flops' tie cells and macros; 39,681 cells in the synthesis of the top (the solver's multipliers and registers dominate) | same runs, size check |
| 20 SRAMs | 16 in the partitions, 4 at the top | RTL |
| Outline: die area at most 1,458,000 um2 (eq_branch) and 18,884,000 um2 (vesoul_eq) | 1,457,849 um2 and 18,883,099 um2 | same runs, goals check |
| Power at most 20.0 mW (eq_branch) and 105.0 mW (vesoul_eq), workload, typical corner | 16.61 mW per partition, 81.40 mW for the block (the top's own cells 14.96 mW); Release 2.1: 80.64 mW (14.32 mW); Release 1.2: 25.5 and 134.55 mW | same runs, power check and goals |
| Power at the other corners | partition 14.13 mW slow and 21.67 mW fast, block 68.87 mW slow and 105.72 mW fast (the goal of 105.0 mW holds at the typical corner; Release 1.2: 21.28, 32.93, 111.76 and 172.80 mW; estimates: nominal parasitics, typical-corner activity) | 398c87a, Release 2.2 run (`power-corners`) |
| Clock gating | 28 gates in the partition (94.8% of 2,847 flops behind a gate, mean clock duty 0.350) and 70 at the top (87.1% of 5,435 flops, duty 0.206); every gate's duty within its planned figure plus 0.002 | 398c87a, Release 2.2 run (`gating-report`) |
| Mutants: 26 of 30 caught at each level | 30 of 30 (eq_branch, control 19 of 20); 24 of 30 at the top (control 16 of 20; open under `signoff/pending`, see below) | same runs, mutant check |
| Starting utilization 52% in partitions | 50.7% (flops counted as scan flops, SRAMs and keep-outs left out) | 398c87a, Release 2.2 run (`layout-checks`) |
| Plain channels between partitions at most 30 um | 20.00 um between stacked partitions, 30.00 um from u_branch1 to the notch | same run (`layout-checks`) |
| Hold buffers under 10% of cell area | 1.78% (eq_branch, 981 cells), 4.49% (vesoul_eq, 4,659 cells) | same run (`layout-checks`) |
| Static IR drop 3% per rail (2.0% partition, 1.0% top) | 0.053% (0.63 mV) in the partition, fed over its TopMetal1 pins; 0.083% (1.00 mV) at the top, fed at 840 VDD and 807 VSS crossings with the chip's TopMetal2 straps (estimate: the partitions count with their own run's power); Release 2.1: 0.068% and 0.073% | same runs, ir check |
| Full scan and clock gating | 4 chains per partition (711 and 712 flops), 3 eq_clk chains of 1,764, 1,765 and 1,765 flops and 1 pclk chain of 141 at the top; every gate opens in shift; shift simulation of all 20 chains passes | same run (`scan-shift`) |
| No instance outside the approved cell list | audit passes on both final netlists and DEFs, fill, antenna and tie cells included | same run (`layout-checks`) |
| DRC and LVS | 0 DRC markers and LVS matched at both levels (extra rules included, density not checked); the top's LVS takes the partitions and SRAMs as black boxes | same runs |
| Hand-off views | every view reads back; the top's Liberty model agrees with flat timing at its ports within 9.6 ps (tolerance 20 ps), slow and fast | same run (`views`, `check-views`) |
| ECO stage | with no patches it gives back the routed top's DEF and netlist byte for byte | same run (`eco-empty`) |
| Reset-domain crossings (design review C1, C4) | the search of both final netlists passes (401 groups under 23 listed places, the 182 gate latches among them); the sweeps with SDF give 131 clean points of C1 and of C4 at each corner in both modes; the five proof tasks of the crossing pass | same run (`reset-crossings`, `formal-crossing`, `reset-sweeps`) |

## Release 2.2

Release 2.2 mends the channel history across a long run of dropped
symbols. Dropped symbols advanced the top's 8-bit symbol-period count
without limit, and each branch took a phase's gap and age as the 8-bit
difference of counts, so after 253 to 259 drops in a row every phase was
paired with its pilots from before the run, and wrong symbols were sent as
valid. One phase dropped alone for 64 of its periods did the same. The
count now stops eight ahead of the count of the last admitted symbol, and
each branch ages its phases by the steps between admitted symbols, held
at 7 (specification, sections 8.1 and 8.2). The review testbench's cases
review_drop_wrap and review_phase_wrap fail on the sources of Release 2.1
and pass now, and the second also fails with the count's limit alone
(runs/drop_wrap.rst).

The change takes 4 flops more at the top and 24 fewer in each partition,
so both levels were laid out again from synthesis with the settings of
Release 2.1. The partition's setup slack rose from +0.255 ns to +0.695 ns.
The top's clock tree came out two levels deeper, with a register spread of
0.435 ns against 0.272 ns, so its hold buffers rose from 2.25% to 4.49% of
its cell area and its own cells draw 14.96 mW against 14.32 mW. The release
run of commit 398c87a in a fresh clone (runs/release_2_2.rst) gives
SIGNOFF PASS for `eq_branch` and SIGNOFF OPEN for `vesoul_eq`, whose only
open item is the mutant check, so the top is not signed off. Under the
release bars the partition passes and the top fails on the same check.
Every own check of `make signoff` passes.

The power and the gating of each level are given in the following table
(the sign-off's power check at the typical corner on the workload, and
`make gating-report` on its activity). The duty is the share of `eq_clk`
edges that reach a flop, averaged over the flops.

| Level | Power, Release 1.2 | Power, Release 2.1 | Power, Release 2.2 | Goal | Gates | Flops behind a gate | Mean clock duty |
|---|---|---|---|---|---|---|---|
| `eq_branch` | 25.50 mW | 16.58 mW | 16.61 mW | 20.0 mW | 28 (1 before) | 2,700 of 2,847 (94.8%) | 0.350 (0.939 before) |
| `vesoul_eq`, own cells | 32.52 mW | 14.32 mW | 14.96 mW | about 25 mW | 70 (27 before) | 4,736 of 5,435 (87.1%) | 0.206 (0.636 before) |
| `vesoul_eq`, block | 134.55 mW | 80.64 mW | 81.40 mW | 105.0 mW | | | |

Every gate's duty on the workload lies within its planned figure plus
0.002 (`constraints/gate_duty.toml`), which the gating report checks. The
run record of the power recovery (runs/power_recovery.rst) compares the
two releases in full.

The top's testbench catches 24 of 30 drawn mutants against a bar of 26, in
the whole sign-off and in CI. The six survivors and the reason why no
port shows them are given under `signoff/pending`. Two of them are new: an
SRAM clock inverted, which no simulation without delays can show, and a
gate enable that changes only the gate's duty, which no testbench may
observe because a bench may not reach inside the design; the gating report
checks the duty instead. From Release 2.0 on the specification's locked
files hold the power goals and the testbench of Release 1.2. What counts
at the release is the main testbench alone (the review testbench is an
extra bench of both configurations and counts only outside the release
bars), and the partition catches 30 of 30 with it.

## Earlier releases

The design has had five earlier releases, each cut from a release run in a fresh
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
| 2.0 | 2ca394d | Fine-grained clock gating in the sources of Release 1.2, which hold both ECOs, with both levels laid out again from synthesis and the gates placed in the clock trees by the layout flow. | runs/release_2_0.rst |
| 2.1 | 8c8b6e0 | The symbol periods of a stream outage counted in the top's sources, with the top laid out again with a shallower clock tree and the partition of Release 2.0. | runs/release_2_1.rst |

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
wrote them into the sources. The outage count of Release 2.1 and the
count's limit and phase ages of Release 2.2 are such changes too, each
with a review case that failed before it as its reason. The outlines that
join the limits are given in the following table.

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
run in the whole sign-off and not in CI. CI aims at 20 minutes, and took
25 minutes for Release 2.2 with nothing else running, as for Release
2.1, because the top's mutant runs repeat the
long review runs of an outage and a run of drops (runs/ci.rst).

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
`reset-crossings` (the reset-domain crossing search of both final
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
| `constraints/` | SDC of both levels, modes func and shift; listed places of the reset-crossing search; duty limits of the clock gates |
| `flow/` | layout settings and hooks of both levels |
| `scripts/` | cell list, audit, floorplan, layout, timing and scan checks, gating report and power breakdown |
| `mk/` | make rules of the layout flow and of the project's own checks |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits, open items |
| `eco/` | one folder for each functional ECO of the routed top, with its patches and settings (none at present, so the folder is absent) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures, report excerpts |
| `tools/` | tool-specific make include, synthesis script and equivalence jobs |
