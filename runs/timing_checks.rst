.. --------------------------------------------------------------
.. timing_checks.rst    Flat timing, SRAM hold and clock-tree runs
.. --------------------------------------------------------------

==================================
Timing Checks of the Routed Levels
==================================

The routed top is timed flat, with each of the four partition copies
taken from the routed partition's own netlist and parasitics, so that
every path across a partition boundary is timed through real cells and
wires instead of the partition's timing view. Two further checks read
each level's final layout alone. One finds the hold slack at every SRAM
input and the SRAM clock advance. The other reports the clock trees.

All three are scripts of OpenROAD commands, run by the router on four
threads, one session for each corner and mode. The parasitics are
extracted from each level's final layout once a corner and read with the
committed constraints, whose 5% OCV derates and clock uncertainties
(0.25 ns setup, 0.05 ns hold) apply throughout.

--------------------
1. Checks and inputs
--------------------

The make targets and what each one fails on are listed in the following
table. A check also fails on a missing input and on a report line that it
cannot read.

+-------------------+------------------------------+----------------------------------------------+
| Target            | Script                       | Fails on                                     |
+===================+==============================+==============================================+
| timing-parasitics | ``scripts/extract_spef.tcl`` | an extraction error                          |
+-------------------+------------------------------+----------------------------------------------+
| flat-timing       | ``scripts/flat_timing.tcl``  | negative setup or hold slack, an             |
|                   |                              | unconstrained endpoint, a loaded net without |
|                   |                              | parasitics, a boundary with no path          |
+-------------------+------------------------------+----------------------------------------------+
| sram-hold         | ``scripts/sram_hold.tcl``    | negative hold slack at an SRAM input, an     |
|                   |                              | SRAM input that is neither timed nor tied    |
+-------------------+------------------------------+----------------------------------------------+
| clock-report      | ``scripts/clock_report.tcl`` | a clock without register leaves              |
+-------------------+------------------------------+----------------------------------------------+

The flat run covers func and shift at the slow (1.08 V, 125 C) and fast
(1.32 V, -40 C, SRAMs -55 C) corners. The SRAM check runs both modes at
both corners on each level. The clock report runs func only, because the
trees are the same in both modes. Reports and worst paths are written to
``build/timing/flat``, ``build/timing/sram_hold`` and ``build/timing/clock``.
The extraction of both levels at both corners takes about 13 s, the four
flat sessions about 30 s, and each of the other targets under 20 s.

The figures below come from the following inputs.

+-----------------------------------------------+-------------+
| File under ``build/pnr``                      | Written     |
+===============================================+=============+
| ``eq_branch/results/.../6_final.odb``         | 03:22       |
+-----------------------------------------------+-------------+
| ``eq_branch/routed.v``                        | 03:22       |
+-----------------------------------------------+-------------+
| ``eq_branch/views/eq_branch_{slow,fast}.lib`` | 03:23       |
+-----------------------------------------------+-------------+
| ``vesoul_eq/results/.../6_final.odb``         | 03:32       |
+-----------------------------------------------+-------------+
| ``vesoul_eq/routed.v``                        | 03:33       |
+-----------------------------------------------+-------------+

--------------
2. Flat timing
--------------

The flat runs (``build/timing/flat/MODE_CORNER.txt``) give the following
slack. The boundary columns hold the worst path into or out of any of the
four partitions. Hold TNS is zero in every run.

+-------+--------+------------+-----------+-----------+------------+-----------+--------+
| Mode  | Corner | Setup WNS  | Setup TNS | Hold WNS  | Boundary   | Boundary  | Result |
|       |        |            |           |           | setup      | hold      |        |
+=======+========+============+===========+===========+============+===========+========+
| func  | slow   | -0.368 ns  | -0.368 ns | +0.168 ns | +1.052 ns  | +0.560 ns | fail   |
+-------+--------+------------+-----------+-----------+------------+-----------+--------+
| shift | slow   | +18.547 ns | 0         | +0.168 ns | +19.967 ns | +0.560 ns | pass   |
+-------+--------+------------+-----------+-----------+------------+-----------+--------+
| func  | fast   | +2.714 ns  | 0         | +0.029 ns | +3.202 ns  | +0.216 ns | pass   |
+-------+--------+------------+-----------+-----------+------------+-----------+--------+
| shift | fast   | +21.630 ns | 0         | +0.029 ns | +22.118 ns | +0.216 ns | pass   |
+-------+--------+------------+-----------+-----------+------------+-----------+--------+

Every endpoint is constrained and every loaded net is annotated. The 21
input ports that drive nothing (apb_pprot, apb_pstrb[3:2] and
apb_pwdata[31:16]) are listed apart and are not counted as unconstrained.

The one failing endpoint at the slow corner is in the group of the
crossing bounds (``func_slow_paths.txt``)::

    Startpoint: scan_in[3] (input port clocked by eq_clk)
    Endpoint: u_reset.u_pclk_rst_sync.stage1$_DFF_PN0_
                         3.390    8.468 v input external delay
                         8.474    8.474   max_delay
                        -0.362    8.112   library setup time
                                 -0.368   slack (VIOLATED)

The eq_clk input delay of scan_in[3] is given against the reference
register of the mean clock arrival, whose latency (5.08 ns) is counted in
the data arrival, while the bound of one eq_clk period from eq_clk to pclk
ignores clock latency. On the previous top layout (register mean 3.53 ns)
the same session met, and the new tree's latency of about 5 ns makes the
path fail. The fix belongs in the constraints. The
other groups meet, with eq_clk setup at +0.11 ns (into
u_subst.mac_acc_re[23]) and both clocks' hold at +0.17 ns or more at the
slow corner and +0.03 ns at the fast one.

The worst boundary paths in func are given in the following table.

+-------------------+--------+----------------------------------------------------+-----------+
| Direction         | Corner | Path                                               | Slack     |
+===================+========+====================================================+===========+
| Into, setup       | slow   | scan_in[15] to a scan flop of u_branch2            | +1.329 ns |
+-------------------+--------+----------------------------------------------------+-----------+
| Into, hold        | slow   | gen_link[3].soft_data_p[17] to u_branch3           | +0.719 ns |
+-------------------+--------+----------------------------------------------------+-----------+
| Out of, setup     | slow   | u_branch1 to scan_out[10]                          | +1.052 ns |
+-------------------+--------+----------------------------------------------------+-----------+
| Out of, hold      | slow   | u_branch2/gram_data[55] to gen_link[2].gram_data_p | +0.560 ns |
+-------------------+--------+----------------------------------------------------+-----------+
| Into, setup       | fast   | scan_in[15] to a scan flop of u_branch2            | +3.343 ns |
+-------------------+--------+----------------------------------------------------+-----------+
| Into, hold        | fast   | gen_link[3].soft_data_p[17] to u_branch3           | +0.221 ns |
+-------------------+--------+----------------------------------------------------+-----------+
| Out of, setup     | fast   | u_branch3 to scan_out[18]                          | +3.202 ns |
+-------------------+--------+----------------------------------------------------+-----------+
| Out of, hold      | fast   | u_branch1/gram_data[46] to gen_link[1].gram_data_p | +0.216 ns |
+-------------------+--------+----------------------------------------------------+-----------+

-----------------------------------
3. Partition clock against its view
-----------------------------------

At the top each partition's clock pin leads the top's registers by the
insertion delay that the partition's view gives. The flat run checks this
by adding the view's late insertion delay, at the slew seen at the pin, to
the pin's arrival, and comparing the sum with the registers inside the
copy. The following table gives late rising arrivals in ns, with the
top's register mean at 4.974 ns (slow) and 2.144 ns (fast).

+-----------+--------+---------+-----------+-----------+------------+-----------------+
| Partition | Corner | Pin     | View      | Predicted | Flat leaf  | Flat leaf mean  |
|           |        |         | insertion |           | mean       | less top mean   |
+===========+========+=========+===========+===========+============+=================+
| u_branch0 | slow   | 3.227   | 1.640     | 4.867     | 4.906      | -0.068          |
+-----------+--------+---------+-----------+-----------+------------+-----------------+
| u_branch1 | slow   | 3.383   | 1.640     | 5.023     | 5.062      | +0.088          |
+-----------+--------+---------+-----------+-----------+------------+-----------------+
| u_branch2 | slow   | 3.307   | 1.632     | 4.939     | 4.978      | +0.004          |
+-----------+--------+---------+-----------+-----------+------------+-----------------+
| u_branch3 | slow   | 3.331   | 1.639     | 4.970     | 5.010      | +0.036          |
+-----------+--------+---------+-----------+-----------+------------+-----------------+
| u_branch0 | fast   | 1.402   | 0.729     | 2.131     | 2.154      | +0.011          |
+-----------+--------+---------+-----------+-----------+------------+-----------------+
| u_branch1 | fast   | 1.474   | 0.729     | 2.203     | 2.227      | +0.083          |
+-----------+--------+---------+-----------+-----------+------------+-----------------+
| u_branch2 | fast   | 1.441   | 0.727     | 2.168     | 2.191      | +0.048          |
+-----------+--------+---------+-----------+-----------+------------+-----------------+
| u_branch3 | fast   | 1.451   | 0.729     | 2.180     | 2.203      | +0.060          |
+-----------+--------+---------+-----------+-----------+------------+-----------------+

The registers in every copy are 0.039 to 0.040 ns later than the view
predicts at the slow corner and 0.023 to 0.024 ns later at the fast one. The copies lie within
0.09 ns of the top's mean, well inside the top's own spread of 0.62 ns
(slow), and the boundary hold of section 2 stays at +0.216 ns or more.

------------------
4. SRAM input hold
------------------

Every SRAM input other than the clocks is either timed or tied (the BIST
and mask pins, A_DLY, and the 16 unused data bits of each 48-bit word in the
partition). The worst hold slack by pin group in func is given in the
following table (``build/timing/sram_hold/LEVEL_func_CORNER.txt``). The
shift runs give the same figures to within 1 ps.

+-----------+--------+-----------+-----------+---------------+-------------------+
| Level     | Corner | A_DIN     | A_ADDR    | A_MEN, A_WEN, | Clock advance     |
|           |        |           |           | A_REN         |                   |
+===========+========+===========+===========+===============+===================+
| eq_branch | slow   | +0.216 ns | +0.542 ns | +1.004 ns     | 1.081 to 1.243 ns |
+-----------+--------+-----------+-----------+---------------+-------------------+
| eq_branch | fast   | +0.098 ns | +0.226 ns | +0.392 ns     | 0.470 to 0.532 ns |
+-----------+--------+-----------+-----------+---------------+-------------------+
| vesoul_eq | slow   | +0.391 ns | +0.665 ns | +0.976 ns     | 0.900 to 1.062 ns |
+-----------+--------+-----------+-----------+---------------+-------------------+
| vesoul_eq | fast   | +0.162 ns | +0.260 ns | +0.347 ns     | 0.394 to 0.451 ns |
+-----------+--------+-----------+-----------+---------------+-------------------+

The advance is the mean late arrival at the register clock pins less the
late arrival at each SRAM clock pin. In the partition the worst A_DIN path
runs from u_chest.chan_wdata[12] to u_chan, with a required time of
1.548 ns against an SRAM clock that arrives early at 0.535 ns, so the check
asks for about 1.0 ns of hold there.

The hold buffers are the cells that repair names holdN. In both final DEFs
every cell whose name holds "hold" and whose type is a buffer is one of
them. Their share of the cell area (without fill, antenna cells and macros)
is given in the following table.

+-----------+--------------+--------------------+------------------+---------------------+
| Level     | Hold buffers | Area               | Share of cells   | In front of SRAMs   |
+===========+==============+====================+==================+=====================+
| eq_branch | 383          | 2,907 um2          | 0.70 %           | 3 on 3 of 272 pins  |
+-----------+--------------+--------------------+------------------+---------------------+
| vesoul_eq | 2,993        | 22,379 um2         | 2.98 %           | 29 on 9 of 240 pins |
+-----------+--------------+--------------------+------------------+---------------------+

--------------
5. Clock trees
--------------

Each level is read alone with its clock ports as the tree's source. The
latency is the late rising arrival at the clock pins of the edge-triggered
registers, and the skew is the spread of these latencies, which bounds the
skew of any register pair. Macros, clock gates and the partitions are no
leaves. The trees are summarized in the following table
(``build/timing/clock/LEVEL_CORNER.txt``).

+-----------+--------+--------+-------------+----------------+-------+--------+-----------------+
| Level     | Clock  | Corner | Leaves      | Latency        | Mean  | Skew   | Max tree slew   |
+===========+========+========+=============+================+=======+========+=================+
| eq_branch | eq_clk | slow   | 2,839       | 1.696 to 1.772 | 1.728 | 0.076  | 0.112           |
+-----------+--------+--------+-------------+----------------+-------+--------+-----------------+
| eq_branch | eq_clk | fast   | 2,839       | 0.745 to 0.786 | 0.771 | 0.041  | 0.075           |
+-----------+--------+--------+-------------+----------------+-------+--------+-----------------+
| vesoul_eq | eq_clk | slow   | 5,199       | 4.685 to 5.307 | 4.974 | 0.622  | 0.267           |
+-----------+--------+--------+-------------+----------------+-------+--------+-----------------+
| vesoul_eq | eq_clk | fast   | 5,199       | 2.003 to 2.260 | 2.144 | 0.257  | 0.115           |
+-----------+--------+--------+-------------+----------------+-------+--------+-----------------+
| vesoul_eq | pclk   | slow   | 135         | 0.922 to 0.930 | 0.927 | 0.008  | 0.082           |
+-----------+--------+--------+-------------+----------------+-------+--------+-----------------+
| vesoul_eq | pclk   | fast   | 135         | 0.407 to 0.413 | 0.410 | 0.006  | 0.037           |
+-----------+--------+--------+-------------+----------------+-------+--------+-----------------+

All figures are in ns. The constraints set no limit on clock-path slew, so
the largest slew at any pin of each tree is reported for information and
is not checked. The top's largest (0.267 ns at the slow corner) is at the
input of the buffer clkbuf_21_3_0_eq_clk.

The clock pins of the macros at the top arrive as given in the following
table, with the advance taken against the top's register mean.

+---------------+---------------+---------------+---------------+---------------+
| Clock pin     | Arrival, slow | Advance, slow | Arrival, fast | Advance, fast |
+===============+===============+===============+===============+===============+
| u_branch0     | 3.231 ns      | 1.743 ns      | 1.405 ns      | 0.738 ns      |
+---------------+---------------+---------------+---------------+---------------+
| u_branch1     | 3.386 ns      | 1.588 ns      | 1.477 ns      | 0.666 ns      |
+---------------+---------------+---------------+---------------+---------------+
| u_branch2     | 3.310 ns      | 1.664 ns      | 1.444 ns      | 0.699 ns      |
+---------------+---------------+---------------+---------------+---------------+
| u_branch3     | 3.335 ns      | 1.639 ns      | 1.454 ns      | 0.689 ns      |
+---------------+---------------+---------------+---------------+---------------+
| u_fact_even   | 4.051 ns      | 0.923 ns      | 1.743 ns      | 0.401 ns      |
+---------------+---------------+---------------+---------------+---------------+
| u_fact_odd    | 4.052 ns      | 0.922 ns      | 1.743 ns      | 0.400 ns      |
+---------------+---------------+---------------+---------------+---------------+
| u_vec_even    | 3.912 ns      | 1.062 ns      | 1.693 ns      | 0.451 ns      |
+---------------+---------------+---------------+---------------+---------------+
| u_vec_odd     | 4.074 ns      | 0.900 ns      | 1.750 ns      | 0.394 ns      |
+---------------+---------------+---------------+---------------+---------------+

-----------------
6. Failing inputs
-----------------

Each check was run once on a bad input, as given in the following table.
The changed constraints are copies in ``build/timing/demo``, made with
``sed 's/func 8.474  flow/func 7.600  flow/'`` (period),
``grep -v '\$dm_outputs$'`` (output delays) and
``sed 's/-hold  0.05/-hold  0.30/'`` (hold uncertainty).

+-------------------------------------------------+----------------------------------------------+
| Command                                         | Result                                       |
+=================================================+==============================================+
| ``make flat-timing                              | func, slow: setup WNS -0.893 ns, TNS         |
| TOP_TIMING_SDC=build/timing/demo/               | -101.341 ns, exit 2                          |
| vesoul_eq_tight.sdc`` (eq_clk at 7.6 ns)        |                                              |
+-------------------------------------------------+----------------------------------------------+
| ``make flat-timing                              | every run: "46 unconstrained endpoints,      |
| TOP_TIMING_SDC=build/timing/demo/               | first dm_carrier[0]", exit 2                 |
| vesoul_eq_open.sdc`` (no dm output delays)      |                                              |
+-------------------------------------------------+----------------------------------------------+
| ``make flat-timing                              | "flat_timing.tcl: build/timing/demo/         |
| TOP_FINAL_NETLIST=build/timing/demo/missing.v`` | missing.v is missing", exit 2                |
+-------------------------------------------------+----------------------------------------------+
| ``make sram-hold                                | eq_branch: A_DIN -0.034 ns (slow),           |
| BRANCH_TIMING_SDC=build/timing/demo/            | -0.152 ns (fast), A_ADDR -0.024 ns (fast),   |
| eq_branch_hold.sdc`` (hold uncertainty 0.30 ns) | exit 2                                       |
+-------------------------------------------------+----------------------------------------------+
| ``make clock-report                             | "clock_report.tcl: build/timing/demo/        |
| TIMING_VIEWS=build/timing/demo/noviews``        | noviews/eq_branch_slow.lib is missing",      |
|                                                 | exit 2                                       |
+-------------------------------------------------+----------------------------------------------+

The flat check also failed once on a real input. The earlier top layout
(its DEF of 01:50, read with
``TOP_FINAL_LAYOUT=build/pnr/vesoul_eq/routed.def``) named 12 scan-out nets
differently in its DEF and in its netlist, so their parasitics were never
read::

    Result: FAIL
      12 driven nets without parasitics, first output906/X

The port buffers now keep the port names on the port nets, and the final
layout passes this test.

--------------
7. Not checked
--------------

Both corners are extracted with the platform's one set of RC rules, at
nominal, whereas sign-off takes max RC at the slow corner and min RC at
the fast one. The antenna diodes are not in the routed netlists, so the
flat runs lack their pin load, which the per-level runs include. Clock-path
slew is reported and not judged, and the skew is a spread of latencies
without reconvergence credit. The typical corner, crosstalk and the
partition view's own min insertion delay are not checked. The comparison
in section 3 has no limit of its own and is judged through the boundary
slack. The failing crossing path of section 2 is open.
