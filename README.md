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

<img src="runs/vesoul_eq_placed.png" width="360" alt="vesoul_eq placed on its L floorplan">

The top level placed on its L floorplan (the notch is the demapper and FEC
block's area; the four partitions are shown as their abstracts).

## Status

The design is **not signed off**. Both levels are synthesized and placed at
full size; the testbench passes at both levels; clock tree, routing, GDS and
the whole sign-off run are not complete. Open items are listed in
`signoff/pending` and below.

## Targets and results

Measured figures name the commit and the run that made them. Placed timing
uses ideal clocks and placement parasitics, and the top is timed through the
placed partition's abstract, so those figures are estimates until sign-off.

| Target (specification) | Measured | Commit, run |
|---|---|---|
| Equalizer clock 118 MHz (8.474 ns), slow corner, 5% OCV, 250 ps uncertainty | placed setup WNS +0.601 ns (eq_branch), +0.324 ns (vesoul_eq), TNS 0 | a23766f, `make pnr-branch-timing`, `make pnr-top-timing` (runs/place_branch.rst, runs/place_top.rst) |
| Scan shift 25 MHz | placed setup WNS +10.24 ns (eq_branch), +19.39 ns (vesoul_eq) | a23766f, same runs |
| Hold 50 ps, slow and fast | not met yet: -0.607 ns on SRAM inputs before the clock tree (no repair yet) | a23766f, same runs |
| APB clock 50 MHz asynchronous; APB 9 ns each way; branch input 4.2 ns; demapper output 3.0 ns | constrained with `at_mean_arrival`; no violation at placement; early sign-off passes | a23766f, `make early-branch`, `make early-top` |
| Symbol within 14,868 cycles | 13,825 cycles (`FIGURE symbol_cycles`) | 31982d5, `signoff run signoff/vesoul_eq.toml --only lock,design,bench` |
| Cell estimate 17,000 per partition, 14,000 top (about 82,000) | 22,664 logic cells per partition at two multipliers; 37,319 at the top | 8ce0d7f, `make synth` (runs/synthesis.rst) |
| 20 SRAMs | 16 in the partitions, 4 at the top | RTL |
| Starting utilization 52% in partitions | 50.4% (plan's definition, flops as scan flops) | a23766f, `make pnr-branch-check` |
| Plain channels between partitions at most 30 um | 20 um by the floorplan; no own measuring script yet | a23766f, flow/hooks/top_geometry.tcl |
| Hold buffers under 10% of cell area | not measured (no clock tree yet) | |
| Static IR drop 3% per rail (2.0% partition, 1.0% top) | not measured | |
| Full scan and clock gating | 4 chains per partition, 3 eq_clk and 1 pclk chain at the top; clock gates with test enable | a23766f, runs/place_*.rst |
| No instance outside the approved cell list | audit passes on both synthesized netlists and the placed partition | fb37f3c, `make audit` |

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
