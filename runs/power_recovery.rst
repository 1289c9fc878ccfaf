..
   --------------------------------------------------------------
   power_recovery.rst    Power recovery by fine-grained clock gating
   --------------------------------------------------------------

=================================
Power Recovery of Release 2.0
=================================

Release 1.2 measured 25.5 mW for the partition and 134.55 mW for the
block on the workload, against new goals of 20.0 mW and 105.0 mW. Most of
it was flop clock power: registers that load once per carrier or less were
built as hold multiplexers clocked in every cycle, and the partition had
one gate for 2,285 of its 2,840 flops, open in 0.924 of the cycles. Release
2.0 gates the registers at the grain of their load duty (specification,
section 16), holds the FFT input path between beats, and lays both levels
out again from synthesis on the same floorplan, pins, SRAM places, grid
and chain plan.

------
1. Run
------

The figures of Release 2.0 below come from the layouts built in the
working checkout from the sources of commit ``134ad28`` (``make
pnr-branch-views`` in 80 s, ``make pnr-top-final`` in about 4 minutes) and
from partial sign-off runs on them: ``--only power``, ``--only
slack,clocks,electrical`` and the recording run of commit ``de5228e``.
The layout inputs are unchanged from ``134ad28`` to ``26cf28f``, and the
release run of ``26cf28f`` rebuilds the same layouts (the release record
gives its verdicts). The Release 1.2 figures are those of its release run
(commit ``4405c56``) and of ``make power-breakdown`` and ``make
gating-report`` on its layouts and sign-off tables.

-------------------
2. Cause and Remedy
-------------------

``make power-breakdown`` on Release 1.2 split the partition's 25.5 mW into
14.47 mW of flops, 4.80 mW of clock tree, 5.72 mW of other logic and
0.50 mW of SRAMs. A fit over the register groups gives about 4.3 uW for a
flop clocked in every cycle and 9.8 uW per data toggle per cycle, so the
clock edges that loaded nothing were most of the flop power. The top's own
cells took 32.5 mW, of which 2.4 mW in the FFT input and stream registers,
whose data pins changed in 0.94 of the cycles between beats.

A probe beside the main testbench counted each register group's load
condition over the workload run (178,669 cycles). The groups were put
behind 27 new gates in the partition and 45 new gates at the top, each
with the OR of its registers' load conditions as the enable, and the FFT
input registers now load only with their valid pin. Every register keeps
its own load condition, and every port behaviour and the throughput stay
those of Release 1.2 (13,825 cycles a symbol).

-----------------------
3. Before and After
-----------------------

The two releases are compared in the following table. Power is the
sign-off's check on the workload at the typical corner. Slack is the
sign-off's, worst over modes and corners.

==================================  ===================  ===================
Figure                              Release 1.2          Release 2.0
==================================  ===================  ===================
Partition power, typical            25.50 mW             16.57 mW
Top's own cells, typical            32.52 mW             15.85 mW
Block power, typical                134.55 mW            82.11 mW
Partition power, slow / fast        21.28 / 32.93 mW     14.10 / 21.61 mW
Top's own part, slow / fast         26.64 / 41.13 mW     13.09 / 20.28 mW
Block power, slow / fast            111.76 / 172.80 mW   69.47 / 106.71 mW
Static IR drop, partition / top     0.068% / 0.094%      0.068% / 0.060%
Partition: flops, clock tree,       14.47, 4.80, 5.72,   7.50, 3.02, 5.53,
logic, SRAMs (mW)                   0.50                 0.50
Clock gates, partition / top        1 / 27               28 / 70
Flops behind a gate                 80.5% / 61.5%        94.9% / 87.4%
Mean clock duty of the flops        0.939 / 0.636        0.351 / 0.203
Flops, partition / top              2,840 / 5,369        2,871 / 5,412
Synthesized cells, partition / top  23,730 / 38,635      24,068 / 39,565
Setup slack, partition / top        +0.668 / +0.519 ns   +0.209 / +0.379 ns
Hold slack, partition / top         +0.117 / +0.110 ns   +0.018 / +0.105 ns
Flat timing: setup, hold slow,      +0.225, +0.030,      +0.164, +0.178,
hold fast                           +0.041 ns            +0.067 ns
Hold buffers, share of cell area    1.09% / 4.23%        1.61% / 5.57%
Starting utilization, partition     50.3%                51.0%
Register clock latency spread,      0.076 / 0.041 ns     0.292 / 0.114 ns
partition slow / fast (flow)
==================================  ===================  ===================

The gated share and duty of Release 2.0 come from ``make gating-report``
on the activity of the power runs, and every gate's duty lies within its
planned figure plus 0.002 (``constraints/gate_duty.toml``): 28 of 28
partition gates and 70 of 70 top gates pass. The lowest duties are the
partition's flag and input gates (0.0002 and 0.057) and the top's FIFO
entries and input path (0.0016 and 0.057); the multiplier lanes, which
work in most cycles of a pass, stay at 0.75 to 0.81.

The partition's hold figure of Release 2.0 is a removal check in shift
mode at the fast corner, from the ``eq_rst_n`` port through the
scan-mode bypass to ``u_input.wr_data[63]`` behind ``u_gate_beat``,
judged against the port's budget at the mean clock arrival. In func mode
the partition's fast hold slack is +0.117 ns. The setup slack of both
levels fell because the tree below the nested gates is deeper: the
partition's register latency grew from about 1.7 to 2.3 ns at the slow
corner and its spread from 0.076 to 0.292 ns.

--------------
4. Notes
--------------

The sign-off's power of the top counts the partitions with the partition's
own figure. A partial run (``--only power``) counts the top's cells alone
(15.85 mW), so the recorded figure of the top was written as that plus
four times 16.57 mW, and the whole sign-off of the release run measured
82.11 mW. The slow and fast figures come from ``make power-corners`` in the
release run of ``26cf28f`` (and of ``4405c56`` for Release 1.2), on the
timing checks' parasitics with the typical workload's activity, so they
are estimates. The top's own part holds its SRAMs there. The IR drops are
the sign-off's, of the release runs.

The workload leaves ``u_branch0``'s second receive buffer unused, so its
read gate shows a duty of 0.0001. The gate's limit holds that figure. A
workload with symbols in both buffers would share about 0.18 between the
two read gates.

The RTL simulation of the gated design is slower in the project's
simulator, because each of the 182 gates is simulated with the kit's cell
model: a workload run takes 33 to 40 s against about 5 s before. The
sign-off's own benches took 55 s for all runs against about 40 s.

--------------------------------
5. Clock Structure of the Gates
--------------------------------

The tree builder of the flow places the gates and balances the trees below
them; no script of the project moves a gate or shapes the tree through it
yet. ``make clock-report`` now reports every gate, found by its cell, with
the register leaves that its output reaches, the clock arrival at its own
clock pin, the mean arrival at its leaves, the insertion delay below it and
the offset of its leaves' mean from the mean of all the clock's register
leaves. On the Release 2.0 layouts (working checkout, the layouts of the
release run) the figures are given in the following table.

==================  ======  =====================  ===========================
Level and corner    Gates   Insertion below a      Offset of a gate's leaves
                            gate                   from the clock's mean
==================  ======  =====================  ===========================
``eq_branch`` slow  28      0.50 to 1.62 ns        -0.063 to +0.189 ns
``eq_branch`` fast  28      0.22 to 0.69 ns        -0.031 to +0.059 ns
``vesoul_eq`` slow  70      0.42 to 1.10 ns        -0.193 to +0.266 ns
``vesoul_eq`` fast  70      0.19 to 0.47 ns        -0.076 to +0.113 ns
==================  ======  =====================  ===========================

In the partition the busy gate sits 0.61 ns down the tree at the slow
corner and the 21 gates nested under it at 1.30 to 1.76 ns. The leaves of
the six gates on the free clock (the four SRAM read gates, the Gram port
register and the beat registers) arrive 0.13 to 0.19 ns after the mean,
the leaves of the nested gates up to 0.06 ns before it, which is most of
the partition's spread of 0.292 ns. Placing the gates and balancing their
subtrees by a script of the project is the next step of the clock work.
