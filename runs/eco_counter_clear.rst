..
   --------------------------------------------------------------
   eco_counter_clear.rst    counter-clear ECO on the routed top
   --------------------------------------------------------------

=====================================
Counter Clear ECO on the Routed Top
=====================================

Release 1.1 adds the counter clear of section 16 of the specification to
the routed top of Release 1.0 as a functional ECO. The patches under
``eco/counter_clear`` are applied to a copy of the sources, the copy is
synthesized with the released script, and ``make eco`` lays the changed
cones into a copy of the top's released routed database
(``flow/hooks/eco_layout.tcl`` with the settings of
``flow/vesoul_eq/eco.mk``). The partitions, SRAMs, pins, power grid and clock
tree stay where Release 1.0 put them.

------
1. Run
------

The figures below come from the ECO built in the working checkout from the
released layouts (rebuilt by ``make signoff-layouts``, byte-equal to the
release run's), with the sources of commit ``b853479``. The ECO stage took
38 s, its final report and GDS merge 23 s. Its sign-off ran in parts there:
every layout, timing and logic check (``--only frozen, equiv, rtl, ...,
power, ir``, output ``build/signoff/eco_part2``), then the bench, coverage
and mutants (``make eco-bench``), gate-level simulation and the planted
faults. DRC and LVS ran only in the release run of Release 1.1, whose
record gives the whole sign-off. That run rebuilt the ECO in a fresh clone
of ``b853479`` equal byte for byte to this one (DEF and netlist), and its
whole sign-off of the ECO gave SIGNOFF OPEN with 32 checks passed, DRC
clean in 3,504 s, LVS matched, and the mutant check open
(``runs/signoff_vesoul_eq_eco.txt``).

----------------------
2. Netlist Difference
----------------------

The patched RTL changes the next state of 60 registers and adds 8. The
changed ones are the register file's clear strobe, every register that the
launch of a transfer loads (``cfg_pending``, ``resend_pending``,
``request``, ``clear_pending[2:0]``, ``launch_word[20:0]``) and both
counters. The added ones are bits 3 and 4 of ``clear_mask_q``,
``clear_pending`` and ``clear_hold``, and bits 21 and 22 of
``launch_word``. Their data cones in the new netlist hold 310 gates, with
135 inputs from registers, partitions and port buffers of the layout.

The change is given in the following table. The sign-off's frozen check
counts cells added and removed against the released DEF, and the change
report of the ECO stage (``eco_changes.txt``) gives the cells by kind.

=====================  =====  ==============================================================
Change                 Cells  Kinds
=====================  =====  ==============================================================
removed                145    26 inv_1, 22 a22oi_1, 17 nand2_1, 15 xor2_1, 12 nor2_1,
                              10 xnor2_1, 10 a21oi_1, 7 nor2b_1, 6 buf_1, 20 others
added from the cones   292    50 inv_1, 37 a22oi_1, 31 nand2_1, 30 nor2_1, 20 o21ai_1,
                              20 and2_1, 16 nor3_1, 15 buf_1, 8 sdfrbpq_2, 65 others
added by repair        17     13 buffers on fanout and slew, 4 gates of rebuilt cones
resized, moved         0      every released cell is held
=====================  =====  ==============================================================

Of the 237 gates in the old cones, 92 also feed unchanged registers and
stay. Repair sized 32 of the new cells (27 down), removed 18 of the
buffers that synthesis had put into the cones, and rebuilt four small
cones. The frozen check passes with the 8 added flops and the 145 removed
gates named under ``except``, and its figures meet the ECO's goals (cells
added 309 of at most 350, removed 145 of 237, resized and moved 0, nets
rerouted 657 of 700).

Most new cells stand within 250 um of the register file and the crossing,
at about (490, 1150) um. The cone of SYMBOLS holds the output FIFO's
16-entry read of the last-beat flag, so 37 of the ECO's cells stand beside the
FIFO at about (1940, 1000) um. The picture
``runs/eco_counter_clear_cells.png`` (``make eco-picture``) shows the main
group, with the ECO's cells and their nets highlighted.

----------------
3. Scan Chains
----------------

Each added flop enters the chain of its sibling, the register of the same
clock and reset whose cell it was placed from, just ahead of it. The chain
table that the ECO writes is traced from the ports. The ``pclk`` chain
grows from 135 to 141 flops, and two ``eq_clk`` chains from 1,742 to
1,743. Their first and last flops are unchanged. ``make eco-checks`` ran
the shift simulation of all 20 chains on the ECO netlist with the patterns
0011 and reset, and both passed.

-----------
4. Timing
-----------

The sign-off's slack figures of the top are those of Release 1.0, because
no worst path runs through the changed logic: setup +0.519 ns and hold
+0.110 ns (fast) in ``func``, shift setup +20.26 ns. Flat timing with the
partitions reads +0.225 ns setup, +0.030 ns hold at the slow corner and
+0.041 ns at the fast one, as in Release 1.0. The worst slack into and out
of the touched registers, before and after the ECO, is given in the
following table (``make eco-timing``, ``func``, parasitics extracted from
each layout). The table gives setup and hold into the registers' data pins
at both corners.

==========================  ===============  ===============  ===============  ===============
Registers                   slow setup (ns)  slow hold (ns)   fast setup (ns)  fast hold (ns)
                            before, after    before, after    before, after    before, after
==========================  ===============  ===============  ===============  ===============
``u_apb.clear_write_q``     7.723, 7.165     0.807, 0.948     9.522, 9.299     0.291, 0.342
``u_apb.clear_mask_q``      7.532, 7.663     0.593, 0.585     9.435, 9.500     0.206, 0.203
``u_cdc.cfg_pending``       18.234, 17.945   0.611, 0.637     19.124, 19.015   0.224, 0.233
``u_cdc.resend_pending``    18.147, 16.952   0.694, 0.790     19.078, 18.589   0.257, 0.292
``u_cdc.request``           16.706, 16.810   0.668, 0.729     18.459, 18.543   0.247, 0.271
``u_cdc.clear_pending``     18.286, 16.755   0.662, 0.702     19.146, 18.510   0.240, 0.260
``u_cdc.launch_word``       16.612, 16.523   0.672, 0.714     18.421, 18.426   0.245, 0.265
``u_cdc.clear_hold``        7.510, 6.422     0.708, 0.711     8.082, 7.666     0.263, 0.264
``u_cdc.drop_count``        3.904, 2.286     0.614, 0.672     6.398, 5.736     0.223, 0.251
``u_cdc.symbol_count``      1.243, 1.131     0.294, 0.747     3.483, 3.510     0.098, 0.276
``u_cdc.snapshot_word``     4.396, 4.351     0.560, 0.537     6.638, 6.621     0.196, 0.187
==========================  ===============  ===============  ===============  ===============

The clear's multiplexer costs DROPS 1.6 ns of its slow-corner slack, which
leaves 2.3 ns. SYMBOLS keeps its 1.1 ns, and its fast hold rose from 0.098
to 0.276 ns, because its new cone runs from the FIFO's far end. The flow's
own final summary, which times the layout mode with ``scan_en`` free at the
``func`` period, reads a slow setup WNS of 0.093 ns against 0.215 ns in
Release 1.0. With the extracted parasitics the worst path of that mode in
the ECO runs from ``scan_en`` to the scan enable of
``u_cdc.launch_word[2]`` (+0.18 ns), whose scan-enable leaf took two of the
added flops. ``scan_en`` is held at 0 in ``func`` and shifts at 40 ns, so
neither sign-off mode times that path at the ``func`` period.

-----------
5. Routing
-----------

The ECO took up the wires of 465 nets, those of the new and removed cells
and of the pins that they joined, and routed them incrementally. The
detailed router started from 77 violations and ended with none after its
third pass, and found no antenna violation, so no diode was added. The
frozen check counts 657 nets whose wires changed, the router having moved
some neighbours. The wire length grew by 31 mm (0.7%) to 4,233 mm. Power at
the typical corner reads 134.55 mW against 134.52 mW, and the static IR drop
0.094% as before.

-------------------
6. Not Checked
-------------------

The gate-level runs and the frozen, equivalence and RTL checks compare the
ECO layout with the patched synthesis and RTL. They do not cover the
reset-domain crossing of ``presetn`` into the launch (design review C1),
which needs a gate-level run with SDF timing that the project does not
run. No mutant of the sign-off's draw falls in the added or changed logic,
so the mutant check says nothing about the new tests. The testbench's own
trials with five broken copies of the patched RTL, each caught, and the two
planted faults of ``signoff/vesoul_eq_eco.faults.toml`` stand in for it.

A mutant-only run with another draw (``--seed 2``, excerpt in
``runs/mutants_eco_seed2.txt``) caught 28 of 30 and 18 of 20 control
mutants. Its one mutant in the added logic, bit 3 of the clear mask
inverted, is caught by clear_crossing. Its survivor 109 in ``eq_cdc`` is
old logic: with the condition inverted, ``snapshot_word`` loads while a
snapshot is in flight and holds when one is taken, so the ``pclk`` copy is
fresher, never wrong, in a simulation without delays. Only a check of the
word's stability would see it, which the testbench cannot make from the
ports, so it stays a listed weakness of the bench. The sign-off judges
the default draw, and this run changes no figure.
