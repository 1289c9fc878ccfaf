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

The figures of Release 2.0 below come from its release run, a fresh
clone of commit ``2ca394d`` (run record Release 2.0), whose layouts the
flow built with the gates placed in the clock trees (section 5). The
figures of the first layouts of Release 2.0 come from the release run of
commit ``26cf28f``, whose flow left the gates' place in the trees to the
tree builder; its sources were the same. The Release 1.2 figures are
those of its release run (commit ``4405c56``) and of ``make
power-breakdown`` and ``make gating-report`` on its layouts and sign-off
tables.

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

==================================  ===================  ===================  ===================
Figure                              Release 1.2          2.0, first layouts   Release 2.0
                                                         (``26cf28f``)        (``2ca394d``)
==================================  ===================  ===================  ===================
Partition power, typical            25.50 mW             16.57 mW             16.58 mW
Top's own cells, typical            32.52 mW             15.85 mW             15.64 mW
Block power, typical                134.55 mW            82.11 mW             81.97 mW
Partition power, slow / fast        21.28 / 32.93 mW     14.10 / 21.61 mW     14.11 / 21.63 mW
Top's own part, slow / fast         26.64 / 41.13 mW     13.09 / 20.28 mW     12.92 / 20.01 mW
Block power, slow / fast            111.76 / 172.80 mW   69.47 / 106.71 mW    69.35 / 106.51 mW
Static IR drop, partition / top     0.068% / 0.094%      0.068% / 0.060%      0.068% / 0.049%
Partition: flops, clock tree and    14.47, 4.80, 5.72,   7.50, 3.02, 5.53,    7.51, 2.99, 5.58,
gates, logic, SRAMs (mW)            0.50                 0.50                 0.50
Clock gates, partition / top        1 / 27               28 / 70              28 / 70
Flops behind a gate                 80.5% / 61.5%        94.9% / 87.4%        94.9% / 87.4%
Mean clock duty of the flops        0.939 / 0.636        0.351 / 0.203        0.351 / 0.203
Flops, partition / top              2,840 / 5,369        2,871 / 5,412        2,871 / 5,412
Synthesized cells, partition / top  23,730 / 38,635      24,068 / 39,565      24,068 / 39,565
Setup slack, partition / top        +0.668 / +0.519 ns   +0.209 / +0.379 ns   +0.255 / +0.345 ns
Hold slack, partition / top         +0.117 / +0.110 ns   +0.018 / +0.105 ns   +0.091 / +0.111 ns
Flat timing: setup, hold slow,      +0.225, +0.030,      +0.164, +0.178,      +0.181, +0.175,
hold fast                           +0.041 ns            +0.067 ns            +0.034 ns
Hold buffers, share of cell area    1.09% / 4.23%        1.61% / 5.57%        1.83% / 3.42%
Starting utilization, partition     50.3%                51.0%                51.0%
Register clock latency spread,      0.076 / 0.041 ns     0.292 / 0.114 ns     0.237 / 0.093 ns
partition slow / fast
Register clock latency spread,      not reported         0.528 / 0.224 ns     0.445 / 0.192 ns
top slow / fast
Clock skew, sign-off, partition /   not reported         0.310 / 0.511 ns     0.280 / 0.416 ns
top
==================================  ===================  ===================  ===================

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
the partition's fast hold slack is +0.116 ns. The setup slack of both
levels fell from Release 1.2 because the tree below the nested gates is
deeper: the partition's register latency grew from about 1.7 to 2.3 ns at
the slow corner. Placing the gates in the trees (section 5) brought the
partition's spread from 0.292 to 0.237 ns and its setup slack from +0.209
to +0.255 ns, and cut the top's hold buffers from 5.57% to 3.42% of its
cell area; the flat hold slack at the fast corner fell from +0.067 to
+0.034 ns, on the path from the port ``fft3_symbol[0]`` to the top's input
register ``in_symbol[6]``.

--------------
4. Notes
--------------

The sign-off's power of the top counts the partitions with the partition's
own figure. A partial run (``--only power``) counts the top's cells alone
(15.64 mW), so the recorded figure of the top was written as that plus
four times 16.58 mW, which the whole sign-off of the top measured
(81.97 mW). The slow and fast figures come from ``make power-corners`` in
the release runs (of ``4405c56`` for Release 1.2), on the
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

On the first layouts of Release 2.0 (commit ``26cf28f``) the tree builder
of the flow alone placed the gates in the tree, and ``make clock-report``
found the leaves of the partition's six free-clock gates (the four SRAM
read gates, the Gram port register and the beat registers) 0.13 to
0.19 ns after the registers' mean at the slow corner, most of the
partition's spread of 0.292 ns, and the top's gates' leaves within -0.193
to +0.266 ns. A probe on that layout showed the cause: right after the
tree every partition gate's leaves lay within 0.03 ns of the mean, and the SRAMs'
own clock buffers, hung on early taps after the tree, slowed the branches
that feed the free-clock gates.

The layout flow now sets the gates' place in the tree by a hook of its
own (specification, section 16.7): the gates are found by their cell and
keep the placer's places, and after the tree, and again once the SRAM
taps are loaded, each gate whose leaves land more than 0.03 ns off the
registers' mean at the slow corner is hung on another net of the tree
above it, tried and measured at both corners. Two other structures were
built in the working checkout and rejected on their flow reports, as
given in the following table.

==================================  ============  ============  ============
Figure (flow reports, slow corner)  Gates at      Chosen        Third pass at
                                    their sinks'                global route
                                    middle
==================================  ============  ============  ============
Partition register latency, mean    2.421 ns      2.269 ns      2.283 ns
Partition register spread           0.249 ns      0.237 ns      0.259 ns
Partition clock buffers built       808           776           776
Partition hold buffers              1,182         1,061         1,087
Top register latency, mean          4.269 ns      3.773 ns      4.154 ns
Top register spread                 0.424 ns      0.445 ns      0.508 ns
Top hold buffers, share of area     5.32%         3.42%         4.87%
Top setup WNS, flow's own figure    -0.294 ns     +0.181 ns     -0.251 ns
==================================  ============  ============  ============

Moving every gate to the middle of its sinks made the tree builder hang
the nested gates deeper. The third pass, on global-route parasitics with
the changed paths repaired after it, made both levels worse. The flow's
setup figure of the top is a path from the ``scan_en`` port into ``pclk``
registers, which the flow leaves free and the sign-off's modes hold
constant by case analysis; it stands here only to compare the layouts.

On the routed layouts of the chosen structure (``make clock-report``) the
partition's gates' leaves lie within -0.049 to +0.052 ns of the mean at
the slow corner and -0.037 to +0.027 ns at the fast one, and its
register spread is 0.237 and 0.093 ns. The top's lie within -0.128 to
+0.224 ns and -0.049 to +0.094 ns, with a spread of 0.445 and 0.192 ns:
its routed offsets stray from those measured on placement parasitics by
up to 0.23 ns, most at ``u_subst``'s multiply and write gates and the
factor SRAMs' read gates. Balancing the top on the routed layout's own
parasitics, as an ECO step, is not done.
