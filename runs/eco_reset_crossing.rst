..
   --------------------------------------------------------------
   eco_reset_crossing.rst    reset-crossing ECO on the routed top
   --------------------------------------------------------------

=====================================
Reset-Domain Crossing ECO
=====================================

Release 1.2 repairs the reset-domain crossings C1 and C4 of the design
review (section 3) as a functional ECO on the routed top of Release 1.1.
Both ``pclk`` resets now assert on a ``pclk`` edge, and the register
file's clear strobe moves to the ``pclk`` view of ``eq_rst_n``
(specification, section 17). The patches under ``eco/reset_crossing`` are
applied after those of ``eco/counter_clear`` to a copy of the sources, the
copy is synthesized with the released script, and ``make eco
ECO=reset_crossing`` lays the change into a copy of the Release 1.1 ECO's
routed database (``flow/hooks/eco_layout.tcl`` with the settings of
``flow/vesoul_eq/eco_reset_crossing.mk``). The partitions, SRAMs, pins,
power grid and clock tree stay where Release 1.1 put them.

------
1. Run
------

The figures below come from the ECO built in the working checkout on the
Release 1.1 layouts, from the sources of commit ``a56b3be`` onwards (the
RTL patch is that of commit ``7ef08fc``, and no later commit changes it).
The ECO stage took 37 s, its final report and GDS merge included. Its
whole sign-off ran in the working checkout (section 10). The reset-domain
crossing search, the timing tables, the reset sweeps, the proofs and the
own checks ran there too, each with the command given in its section.

----------------------
2. Netlist Difference
----------------------

The patched RTL changes the data input of two registers, the first stages
of the two ``pclk`` reset synchronizers, which now sample ``presetn`` and
``eq_rst_n``. It moves the clear of ten: both stages of each synchronizer
lose their clear and take a tie cell, and the six flops of the clear
strobe (``u_apb.clear_write_q``, ``u_apb.clear_mask_q[4:0]``) move from
the ``presetn`` tree to the ``eq_rst_n`` tree of the ``pclk`` domain. Each
of the six takes the reset leaf of the nearest register that the new reset
clears, 13 to 57 um away. No register is added or removed.

The change is given in the following table. The sign-off's frozen check
counts the cells and nets.

=====================  =====  ==============================================================
Change                 Cells  Kinds
=====================  =====  ==============================================================
removed                3      the two tie cells that held the first stages at 1, and the
                              reset leaf buffer ``fanout8853`` that served only the strobe
added from the cones   1      one tie cell for the four synchronizer clears
added by repair        5      buffers: one on each pin ahead of its synchronizer, one on
                              each raw pin ahead of its scan-mode multiplexer, and one that
                              splits the reset leaf that took two strobe flops
resized, moved         0      every cell of Release 1.1 is held
=====================  =====  ==============================================================

The frozen check passes with the three removed cells named under
``except``, and its figures meet the ECO's goals: cells added 6 of at most
18, removed 3 of 8, resized and moved 0, nets rerouted 22 of 80. The
picture ``runs/eco_reset_crossing_cells.png`` (``make eco-picture
ECO=reset_crossing``) shows the ECO's cells and their nets beside the
register file and the crossing, at about (280 to 660, 1070 to 1210) um.

----------------
3. Scan Chains
----------------

No flop is added, so every chain keeps its length and order: 1,743, 1,743
and 1,742 flops on ``eq_clk`` and 141 on ``pclk``. The four synchronizer
flops stay in the ``pclk`` chain. ``make eco-checks ECO=reset_crossing``
ran the shift simulation of all 20 chains on the ECO netlist with the
patterns 0011 and reset, and both passed.

-----------
4. Timing
-----------

``make eco-timing ECO=reset_crossing`` times the touched registers on the
Release 1.1 layout and on the ECO layout, each with its own extracted
parasitics, with recovery and removal checks and the clear arcs of the
flops enabled. The script fails when no path passes a clear pin into a data
pin, and it was seen to fail with the clear arcs off. The worst slacks are
given in the following table (ns, func mode).

=================================  ==========  ==========  ==========  ==========  ==========  ==========
Registers                          slow setup  slow setup  slow        slow        fast hold   fast
                                   in, 1.1     in, 1.2     recovery    removal     in, 1.2     removal
                                                           1.2         1.2                     1.2
=================================  ==========  ==========  ==========  ==========  ==========  ==========
``u_pclk_rst_sync``                6.524       7.551       -           -           0.193       -
``u_pclk_eq_rst_sync``             5.616       7.485       -           -           0.189       -
``u_apb`` (60 flops)               2.200       6.356       17.602      0.955       0.201       0.352
``pclk_started``, ``cfg_pending``  3.371       16.708      18.227      1.222       0.234       0.448
``request``                        2.090       15.436      18.531      1.025       0.271       0.381
``clear_pending``                  2.025       15.357      17.761      1.428       0.260       0.544
``launch_word``                    1.781       15.111      17.749      0.998       0.265       0.370
``status_copy``                    1.119       1.092       17.484      0.904       0.259       0.333
``u_eq_ready_sync``                2.386       2.359       17.795      1.599       0.167       0.609
=================================  ==========  ==========  ==========  ==========  ==========  ==========

In Release 1.1 the worst setup into the launch flops and the register file
is a path from a reset pin through the clear arcs of the register file,
bounded only by the pins' 8.474 ns maximum delay: the fall of ``presetn``
reaching ``launch_word`` 6.7 ns after the pin. In Release 1.2 that path ends
at the synchronizer, and the paths through the clear arcs start at a
``pclk`` edge, so the launch flops have 15.1 ns of the 20 ns cycle to
spare. The ``status_copy`` and ``u_eq_ready_sync`` rows are the fall of
``eq_rst_n`` through the ``eq_clk`` side's clears to the ``pclk`` capture,
bounded by the same maximum delay, and are unchanged. Recovery and removal
at the moved reset pins hold at both corners. The sign-off's slack figures
are those of Release 1.1 (setup +0.519 ns, hold +0.110 ns at the top),
because no worst path of the block runs through the change.

-----------
5. Routing
-----------

The ECO took up the wires of 16 nets, those of the new and removed cells
and of the pins they join, and routed them again with every other wire in
place. The router reported no violation, and the antenna check found none.
The sign-off's frozen check counts 22 nets whose wires changed.

---------------------------
6. Reset-Domain Crossings
---------------------------

``make reset-crossings`` searches the final netlists of both levels
(specification, section 17.4). On the Release 1.1 netlists
(``RDC_TOP_NETLIST=build/eco/counter_clear/pnr/routed.v``) it fails, in
6 s, with 19 groups of paths into 56 registers, all in the ``pclk``
domain. These lines of its report name C1 and C4:

.. code-block:: text

   vesoul_eq presetn   u_cdc.pclk_started x1 -> u_cdc.request x1
   vesoul_eq presetn   u_cdc.pclk_started x1 -> u_cdc.clear_pending x5
   vesoul_eq presetn   u_cdc.pclk_started x1 -> u_cdc.launch_word x23
   vesoul_eq presetn   u_apb.clear_mask_q x5 -> u_cdc.clear_pending x5
   vesoul_eq eq_rst_n  u_reset.u_eq_ready_sync.stage2 x1 -> u_apb.access_ok x1
   vesoul_eq eq_rst_n  u_reset.u_eq_ready_sync.stage2 x1 -> u_apb.pslverr_q x1
   vesoul_eq eq_rst_n  u_cdc.status_copy x38 -> u_apb.prdata_q x16
   reset_crossings: FAIL (19 crossings)

On the Release 1.2 netlists it passes. The ``pclk`` domain then holds 56
registers on the synchronous ``presetn`` reset, 81 on the synchronous
``eq_rst_n`` reset and the four synchronizer flops without a reset, and no
``pclk`` register is cleared at once. The 142 groups into the SRAMs and
the clock gate latches of the ``eq_clk`` domain are listed places with
their reasons (``constraints/reset_crossings.toml``). Three small netlists
in ``tests/cases/reset_crossings`` give the exit codes 1, 0 and 2.

-------------------
7. Reset Sweeps
-------------------

A zero-delay bench cannot show a skew between two resets, so ``make
eco-sweep`` simulates the routed top netlist with SDF delays of its
extracted parasitics (written by OpenSTA, read by the project's simulator,
the partitions by their netlist) and steps each reset's fall across a
``pclk`` edge in 0.1 ns steps, from 12 ns before to 1 ns after. The sweep
C1 steps ``presetn`` across the edge on which a DROPS clear launches, and
C4 steps ``eq_rst_n`` across the edge that ends a CTRL write's setup phase.
Each runs twice, once with timing violations reported only and once with
violations setting the flop to x. Every point starts from a fresh reset.

The outcomes are given in the following table, 131 points each.

==========  ======  ============================================  ============================
Sweep       Corner  Release 1.1                                   Release 1.2
==========  ======  ============================================  ============================
C1          slow    10 mixed launches (-3.6 to -3.2 and -2.7 to   131 clean launches, no
                    -2.3 ns: clear lost, word partly loaded       violation at any point
                    without a request, fields partly reset), 10
                    points with x when violations act
C1          fast    4 mixed (-1.4 to -0.9 ns), 4 with x           131 clean launches
C4          slow    pslverr 0 with the write not stored at        131 consistent, the write
                    -3.6 ns, 2 points with x                      stored with pslverr 0
C4          fast    the same at -1.4 ns, 1 point with x           131 consistent
==========  ======  ============================================  ============================

The Release 1.1 sweep ran with ``make reset-sweep`` on the Release 1.1
netlist (sha256 ``a0cac08b...``, the netlist that the ECO of this record
starts from). Its windows lie 2.3 to 3.7 ns before the edge at the slow
corner, where the reset paths reach the flops, so a sweep from -3 ns would
have missed most of them. In Release 1.2 both resets reach the ``pclk``
flops only after edge R, so no point near the edge changes the launch or
the access decision. The simulation SDF leaves out the checks of the scan
pins and of the first flops of the eight synchronizers. The conditional
checks of the SRAM models were not applied, which does not touch either
crossing.

---------
8. Tests
---------

The testbench patch adds the run ``reset_crossing`` (131 cases from the
patched model's ``model/reset_cases.py``, among them the C1 cases
``reset_c1_launch`` and the C4 cases ``reset_c4_access``) and brings the
``apb`` and ``qam16`` runs to edge R. The 12 runs took about 30 s in all in
Verilator. The new run fails on Release 1.1 (94 of 131 cases fail, the C1
and C4 cases among them) and on three broken copies of Release 1.2, two of
which stand as planted faults in
``signoff/vesoul_eq_reset_crossing.faults.toml``. A zero-delay bench shows
the moved edge R, the kept clear and the copy held until R, not the race
itself. The configuration's bench check ran the 12 runs in 30 s of
simulation, and coverage passed.

------------
9. Proofs
------------

``make formal-crossing`` proves properties of the crossing on the patched
register file, crossing and reset module together
(``formal/reset_crossing``), with both clocks free and unrelated, the
asynchronous clears modelled exactly, both resets free but for their
minimum lengths, and APB transfers legal. An undecided task fails. The
tasks and results are given in the following table (``sby -j 4``, abc pdr
with aigsmt z3 for the proofs, smtbmc z3 for the covers).

==========  ========================================================  ===========  =====  ======
Task        Assertions                                                Engine       Time   Result
==========  ========================================================  ===========  =====  ======
launch      the launch word is held from its request toggle until     pdr,         4 s    PASS
            its acknowledge, and moves only with the request          unbounded
snapshot    the snapshot word is held from its toggle until its       pdr,         3 s    PASS
            acknowledge                                               unbounded
clears      a clear acts only while an accepted clear is owed, and    pdr,         20 s   PASS
            every owed clear stands in the strobe, the pending        unbounded
            clears or the word in flight until it acts
config      the eq_clk copy always holds the fields of one launched   pdr,         71 s   PASS
            word                                                      unbounded
reach       five covers, among them a launch on edge R of presetn     smtbmc,      610 s  PASS
            and a clear kept through presetn that then acts           depth 40
==========  ========================================================  ===========  =====  ======

Each property fails on a broken copy of Release 1.2, as the following
table shows. The lengths are those of the shortest counterexamples in
steps of the two-clock model.

=====================================================  =====================================
Broken copy                                            Fails
=====================================================  =====================================
``snapshot_word`` loads every cycle                    snapshot, 15 steps
``launch_word`` loads outside a launch                 launch 10, clears 26, config 17
``presetn`` clears ``launch_word``                     launch 16, clears 26, config 29
clear strobe cleared by ``presetn`` (Release 1.1)      clears 20
``clear_pending`` keeps its bits at a launch           clears 41 (one write clears twice)
eq_clk side takes NOISE every cycle                    config 13
write decision ignores ``access_ok``                   clears 23 (a refused W1C clears)
=====================================================  =====================================

On the unchanged Release 1.1 sources, launch, snapshot and config pass,
and clears fails in 20 steps: a SYMBOLS clear accepted just before
``presetn`` falls is cleared from the strobe and lost. The race of C1 is
not visible in a zero-delay model, so these passes say nothing about it;
the sweeps of section 7 show it. The first copy is the data stability that
no testbench sees from the ports (the second mutant draw's survivor 109 of
Release 1.1). The proofs show safety only: that a clear or write is
eventually sent needs fairness on both clocks and is not proved.

---------------------------------
10. Sign-off
---------------------------------

The whole sign-off of the configuration (``signoff/vesoul_eq_reset_crossing.toml``)
ran in the working checkout at commit ``7ffd0ee`` with eight jobs. Every
check it finished passed but the mutant check (23 of 30, open under
``signoff/pending``), and it was stopped by the
out-of-memory killer during DRC, when a release run beside it loaded three
top sign-offs at once. Its figures for the run table came from two partial
runs of the same layout. The verdicts of Release 1.2 come from the release
run of commit ``4405c56`` (run record Release 1.2): SIGNOFF OPEN in the
whole sign-off, with the mutant check as its only open item, and SIGNOFF
FAIL under the release bars on the mutant check alone. There the frozen
check passed with the figures of section 2, the goals check passed its
seven goals, DRC and LVS were clean, and the four planted faults were
caught. The ECO, its timing tables and its own checks were rebuilt there
from the clone, byte-equal to those of the working checkout.

---------------------------------
11. What Was Not Checked
---------------------------------

The metastable state of a first stage is modelled by its two outcomes only.
Power at the slow and fast corners was run on the Release 1.2 layout
(111.8 mW and 172.8 mW, estimates on nominal parasitics and the typical
workload's activity), not on the Release 1.1 layout.
Power-up with ``pclk`` starting after the release, and a reset during which
``pclk`` stops, were run only in the review's own bench (design review,
section 4, R2). The sweeps do not step the releases. Hold at the
synchronizer inputs is not checked, by the SDC's written exception for the
asynchronous pins.
