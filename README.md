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
to the demapper. Control is APB4. The design holds 20 SRAMs.

<img src="runs/vesoul_eq_routed.png" width="360" alt="vesoul_eq routed on its L floorplan">

The top level routed on its L floorplan. The notch at the upper right is
the demapper and FEC block's area, and the four partitions are drawn as
their outlines (two in the left arm, two in the bottom arm).

## Status

The partition `eq_branch` is routed to GDS and gives **SIGNOFF PASS** in a
whole sign-off run. The top level `vesoul_eq` is routed to GDS on the
partition's routed views, and its sign-off timing and electrical checks pass;
its whole sign-off has not been run, so **the design as a whole is not signed
off**. On the routed top the structure and equivalence checks fail on the
names of the scan-output nets, and a rebuild of the top from the committed
scripts stops in detailed routing on a pin without access; the routed top's
figures below come from the layout made at commit 8e8f579
(runs/route_top.rst, section 8). The top's mutant check misses its bar (22 of 30 caught, bar 26), which
stands in `signoff/pending` with the reason for each survivor. The project's
own checks of the next stage (flat timing across the hierarchy, scan shift
simulation, four-state reset simulation, channel width, TopMetal1 pin match)
are not written yet.

## Targets and results

Measured figures name the commit and the run that made them. The top is
timed through the routed partition's timing views, not flat, so its
figures are estimates until flat timing is run.

| Target (specification) | Measured | Commit, run |
|---|---|---|
| Equalizer clock 118 MHz (8.474 ns), slow corner, 5% OCV, 250 ps setup uncertainty | sign-off setup slack +0.686 ns (eq_branch), +0.743 ns (vesoul_eq, estimate) | a4fe612, `signoff run signoff/eq_branch.toml` (runs/signoff_eq_branch.txt); 7fbdbb4, sign-off slack group on the routed top (runs/route_top.rst) |
| Hold, 50 ps uncertainty, slow and fast | sign-off hold slack +0.130 ns (eq_branch, fast), +0.091 ns (vesoul_eq, fast, estimate) | same runs |
| Scan shift 25 MHz | sign-off setup slack +10.0 ns (eq_branch), +19.9 ns (vesoul_eq) | same runs |
| APB 50 MHz asynchronous, 9 ns each way; branch input 4.2 ns; demapper output 3.0 ns | budgets with `at_mean_arrival`; slack, clocks and port-skew checks pass | same runs |
| Symbol within 14,868 cycles | 13,825 cycles (`FIGURE symbol_cycles`, two multipliers) | 31982d5, `signoff run signoff/vesoul_eq.toml --only lock,design,bench` |
| Cell estimate 17,000 per partition, 14,000 top | 22,664 logic cells per partition at two multipliers (the nearest of 2, 3 and 4); 37,236 at the top | 7c93a7e, `make synth` (runs/synthesis.rst) |
| 20 SRAMs | 16 in the partitions, 4 at the top | RTL |
| Starting utilization 52% in partitions | 50.4% (flops counted as scan flops, SRAMs and keep-outs left out) | a23766f, `make pnr-branch-check` (runs/place_branch.rst) |
| Plain channels between partitions at most 30 um | 20 um between stacked partitions by the floorplan; not measured by a script of the project's own | flow/hooks/top_geometry.tcl |
| Hold buffers under 10% of cell area | 0.70% (eq_branch), 4.52% (vesoul_eq) | d64bd5f (runs/route_branch.rst); 8e8f579 (runs/route_top.rst) |
| Static IR drop 3% per rail (2.0% partition, 1.0% top) | 0.07% in the partition, fed over all its TopMetal1 pins; top not run | a4fe612, whole sign-off of eq_branch (runs/signoff_eq_branch.txt) |
| Full scan and clock gating | 4 chains per partition, 3 eq_clk and 1 pclk chain at the top; clock gates with test enable | a23766f (runs/place_*.rst) |
| No instance outside the approved cell list | audit passes on both synthesized netlists and the placed partition | 2d8765f, `make audit` in CI |
| DRC and LVS | eq_branch: no DRC marker (extra rules included, density not checked), LVS matched with the SRAMs as black boxes; top: not run | a4fe612, whole sign-off of eq_branch (runs/signoff_eq_branch.txt) |

## Using the repository

The test command is

    make ci

which `.ci/run` calls in a fresh clone. It synthesizes both levels, places the
partition through global placement, checks the placed design and its settings,
audits the cell list, proves the placed netlist equal to the RTL, runs the
early sign-off of both levels and runs the testbench with mutants at both
levels. `make` rebuilds every result from the committed files into `build/`.

Needed: the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Yosys, OpenROAD, KLayout, Python 3 with NumPy, and the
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
| `tb/` | self-checking testbench of `vesoul_eq` |
| `constraints/` | SDC of both levels, modes func and shift |
| `flow/` | layout settings and hooks of both levels |
| `scripts/` | cell list, audit, floorplan, utilization and placed-design checks |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures, report excerpts |
| `tools/` | tool-specific make include, synthesis script and equivalence jobs |
