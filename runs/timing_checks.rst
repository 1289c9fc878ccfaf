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
The extraction of both levels at both corners takes about 12 s, the four
flat sessions about 26 s, and each of the other targets under 20 s.

The figures below come from the following inputs, the final layouts of
both levels, all written on 2026-12-24. The top's layout is that of 05:56,
which added the scan port buffers, and the partition's is unchanged.

+-----------------------------------------------+-------------+
| File under ``build/pnr``                      | Written     |
+===============================================+=============+
| ``eq_branch/results/.../6_final.odb``         | 04:34       |
+-----------------------------------------------+-------------+
| ``eq_branch/routed.v``                        | 04:34       |
+-----------------------------------------------+-------------+
| ``eq_branch/views/eq_branch_{slow,fast}.lib`` | 04:34       |
+-----------------------------------------------+-------------+
| ``vesoul_eq/results/.../6_final.odb``         | 05:55       |
+-----------------------------------------------+-------------+
| ``vesoul_eq/routed.v``                        | 05:56       |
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
| func  | slow   | +0.271 ns  | 0         | +0.211 ns | +1.157 ns  | +0.676 ns | pass   |
+-------+--------+------------+-----------+-----------+------------+-----------+--------+
| shift | slow   | +20.072 ns | 0         | +0.211 ns | +20.072 ns | +0.675 ns | pass   |
+-------+--------+------------+-----------+-----------+------------+-----------+--------+
| func  | fast   | +2.929 ns  | 0         | +0.054 ns | +3.246 ns  | +0.236 ns | pass   |
+-------+--------+------------+-----------+-----------+------------+-----------+--------+
| shift | fast   | +22.162 ns | 0         | +0.054 ns | +22.162 ns | +0.236 ns | pass   |
+-------+--------+------------+-----------+-----------+------------+-----------+--------+

Every endpoint is constrained and every loaded net is annotated. The 21
input ports that drive nothing (apb_pprot, apb_pstrb[3:2] and
apb_pwdata[31:16]) are listed apart and are not counted as unconstrained.

The worst setup path in func at the slow corner runs from
``u_ldl.l1_im[1]`` to ``u_ldl.wr_im[31]`` (+0.271 ns). The worst hold path
at both corners runs from ``gen_link[2].gram_data_p[45]`` to
``gen_link[2].gram_data_q[45]``, the two top stages of a Gram bit of
branch 2 (+0.211 ns slow, +0.054 ns fast). The group of the crossing bounds
meets with +6.671 ns at the slow corner.

The first run of this check, on the top layout of 03:32, failed in func at
the slow corner on one endpoint of the crossing bounds, reported as
follows::

    Startpoint: scan_in[3] (input port clocked by eq_clk)
    Endpoint: u_reset.u_pclk_rst_sync.stage1$_DFF_PN0_
                         3.390    8.468 v input external delay
                         8.474    8.474   max_delay
                        -0.362    8.112   library setup time
                                 -0.368   slack (VIOLATED)

``scan_in[3]`` feeds chain 3, which shifts on pclk, but the constraints
gave it an eq_clk input delay as well. That delay is referenced to the
register mean of the eq_clk tree, whose latency (5.08 ns on that layout)
was counted in the data arrival, while the bound of one eq_clk period from
eq_clk to pclk ignores clock latency. The constraints now time the ports
of the pclk chain (``scan_in[3]``, ``scan_out[3]``) against pclk alone
(commit bf91531), and the top was rebuilt at 04:43. It was rebuilt once
more at 05:56 with a port buffer in front of the first flop of each of its
chains. On the final top the port reaches the chain's first flop, now
``u_cdc.u_acknowledge_sync.stage2``, through the buffer ``rebuffer9223`` on
an ordinary pclk path, and no scan port is left among the crossing bounds.
The figures before and after are given in the following table, all in
func at the slow corner.

+------------------------------------------+-----------------+------------------+------------------+
| Figure                                   | Top of 03:32    | Top of 04:43     | Top of 05:56     |
+==========================================+=================+==================+==================+
| Setup WNS                                | -0.368 ns       | +0.265 ns        | +0.271 ns        |
+------------------------------------------+-----------------+------------------+------------------+
| Setup TNS                                | -0.368 ns       | 0                | 0                |
+------------------------------------------+-----------------+------------------+------------------+
| Worst crossing bound                     | -0.368 ns       | +6.483 ns        | +6.671 ns        |
+------------------------------------------+-----------------+------------------+------------------+
| Setup from ``scan_in[3]`` to chain 3     | -0.368 ns       | above +7.07 ns   | above +6.96 ns   |
+------------------------------------------+-----------------+------------------+------------------+

The later setup figures are bounds, because the path is not among the 20
worst pclk endpoints that the report lists, the last of which has
+7.07 ns on the top of 04:43 and +6.96 ns on the final top. In shift at
the slow corner the same path is the worst pclk endpoint of the final top,
with +22.69 ns of setup (+23.12 ns at 04:43). Its hold slack in func was
+0.235 ns at 04:43. On the final top it is not among the 20 worst pclk
hold endpoints either, which end at +0.41 ns at the slow corner and
+0.15 ns at the fast one.

The worst boundary paths in func are given in the following table.

+-------------------+--------+----------------------------------------------------+-----------+
| Direction         | Corner | Path                                               | Slack     |
+===================+========+====================================================+===========+
| Into, setup       | slow   | scan_in[18] to a scan flop of u_branch3            | +1.640 ns |
+-------------------+--------+----------------------------------------------------+-----------+
| Into, hold        | slow   | gen_link[3].fft_data_p[14] to u_branch3            | +0.676 ns |
+-------------------+--------+----------------------------------------------------+-----------+
| Out of, setup     | slow   | u_branch3 to scan_out[18]                          | +1.157 ns |
+-------------------+--------+----------------------------------------------------+-----------+
| Out of, hold      | slow   | u_branch1/gram_data[56] to gen_link[1].gram_data_p | +0.697 ns |
+-------------------+--------+----------------------------------------------------+-----------+
| Into, setup       | fast   | scan_in[18] to a scan flop of u_branch3            | +3.461 ns |
+-------------------+--------+----------------------------------------------------+-----------+
| Into, hold        | fast   | gen_link[3].fft_data_p[14] to u_branch3            | +0.246 ns |
+-------------------+--------+----------------------------------------------------+-----------+
| Out of, setup     | fast   | u_branch3 to scan_out[18]                          | +3.246 ns |
+-------------------+--------+----------------------------------------------------+-----------+
| Out of, hold      | fast   | u_branch1/gram_data[56] to gen_link[1].gram_data_p | +0.236 ns |
+-------------------+--------+----------------------------------------------------+-----------+

-----------------------------------
3. Partition clock against its view
-----------------------------------

At the top each partition's clock pin leads the top's registers by the
insertion delay that the partition's view gives. The flat run checks this
by adding the view's late insertion delay, at the slew seen at the pin, to
the pin's arrival, and comparing the sum with the registers inside the
copy. The following table gives late rising arrivals in ns, with the
top's register mean at 3.595 ns (slow) and 1.600 ns (fast).

+-----------+--------+---------+-----------+-----------+------------+-----------------+
| Partition | Corner | Pin     | View      | Predicted | Flat leaf  | Flat leaf mean  |
|           |        |         | insertion |           | mean       | less top mean   |
+===========+========+=========+===========+===========+============+=================+
| u_branch0 | slow   | 1.713   | 1.934     | 3.647     | 3.618      | +0.022          |
+-----------+--------+---------+-----------+-----------+------------+-----------------+
| u_branch1 | slow   | 1.691   | 1.936     | 3.627     | 3.597      | +0.002          |
+-----------+--------+---------+-----------+-----------+------------+-----------------+
| u_branch2 | slow   | 1.651   | 1.938     | 3.589     | 3.560      | -0.035          |
+-----------+--------+---------+-----------+-----------+------------+-----------------+
| u_branch3 | slow   | 1.659   | 1.934     | 3.592     | 3.563      | -0.033          |
+-----------+--------+---------+-----------+-----------+------------+-----------------+
| u_branch0 | fast   | 0.806   | 0.815     | 1.620     | 1.641      | +0.041          |
+-----------+--------+---------+-----------+-----------+------------+-----------------+
| u_branch1 | fast   | 0.793   | 0.815     | 1.609     | 1.630      | +0.030          |
+-----------+--------+---------+-----------+-----------+------------+-----------------+
| u_branch2 | fast   | 0.795   | 0.816     | 1.611     | 1.632      | +0.033          |
+-----------+--------+---------+-----------+-----------+------------+-----------------+
| u_branch3 | fast   | 0.796   | 0.815     | 1.611     | 1.631      | +0.032          |
+-----------+--------+---------+-----------+-----------+------------+-----------------+

The registers in every copy are 0.029 to 0.030 ns earlier than the view
predicts at the slow corner and 0.020 to 0.021 ns later at the fast one.
The copies lie within 0.041 ns of the top's mean, well inside the top's own
spread of 0.67 ns (slow), and the boundary hold of section 2 stays at
+0.236 ns or more.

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
| eq_branch | slow   | +0.244 ns | +0.488 ns | +0.990 ns     | 1.102 to 1.213 ns |
+-----------+--------+-----------+-----------+---------------+-------------------+
| eq_branch | fast   | +0.114 ns | +0.201 ns | +0.390 ns     | 0.474 to 0.533 ns |
+-----------+--------+-----------+-----------+---------------+-------------------+
| vesoul_eq | slow   | +0.354 ns | +0.500 ns | +1.260 ns     | 0.940 to 1.135 ns |
+-----------+--------+-----------+-----------+---------------+-------------------+
| vesoul_eq | fast   | +0.138 ns | +0.194 ns | +0.484 ns     | 0.408 to 0.488 ns |
+-----------+--------+-----------+-----------+---------------+-------------------+

The advance is the mean late arrival at the register clock pins less the
late arrival at each SRAM clock pin. In the partition the worst A_DIN path
runs from u_chest.chan_wdata[20] to u_chan, with a required time of
1.717 ns against an SRAM clock at 0.780 ns, so the SRAM asks for 0.94 ns
of hold there. At the top the worst A_DIN path runs from
u_ldl.fact_wdata[27] to u_fact_odd (fact_wdata[39] at the fast corner).

The hold buffers are the cells that repair names holdN. In both final DEFs
every cell whose name holds "hold" and whose type is a buffer is one of
them. Their share of the cell area (without fill, antenna cells and macros)
is given in the following table.

+-----------+--------------+--------------------+------------------+---------------------+
| Level     | Hold buffers | Area               | Share of cells   | In front of SRAMs   |
+===========+==============+====================+==================+=====================+
| eq_branch | 604          | 4,489 um2          | 1.09 %           | 37 on 37 of 272     |
|           |              |                    |                  | pins                |
+-----------+--------------+--------------------+------------------+---------------------+
| vesoul_eq | 3,378        | 25,487 um2         | 3.40 %           | 9 on 5 of 240       |
|           |              |                    |                  | pins                |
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
| eq_branch | eq_clk | slow   | 2,840       | 1.871 to 2.061 | 1.934 | 0.190  | 0.178           |
+-----------+--------+--------+-------------+----------------+-------+--------+-----------------+
| eq_branch | eq_clk | fast   | 2,840       | 0.822 to 0.869 | 0.847 | 0.046  | 0.079           |
+-----------+--------+--------+-------------+----------------+-------+--------+-----------------+
| vesoul_eq | eq_clk | slow   | 5,226       | 3.307 to 3.980 | 3.595 | 0.672  | 0.278           |
+-----------+--------+--------+-------------+----------------+-------+--------+-----------------+
| vesoul_eq | eq_clk | fast   | 5,226       | 1.457 to 1.738 | 1.600 | 0.281  | 0.133           |
+-----------+--------+--------+-------------+----------------+-------+--------+-----------------+
| vesoul_eq | pclk   | slow   | 135         | 0.950 to 0.972 | 0.966 | 0.022  | 0.069           |
+-----------+--------+--------+-------------+----------------+-------+--------+-----------------+
| vesoul_eq | pclk   | fast   | 135         | 0.413 to 0.424 | 0.420 | 0.010  | 0.031           |
+-----------+--------+--------+-------------+----------------+-------+--------+-----------------+

All figures are in ns. The constraints set no limit on clock-path slew, so
the largest slew at any pin of each tree is reported for information and
is not checked. The top's largest (0.278 ns at the slow corner) is at the
input of the buffer clkbuf_leaf_35__00714_.

The clock pins of the macros at the top arrive as given in the following
table, with the advance taken against the top's register mean.

+---------------+---------------+---------------+---------------+---------------+
| Clock pin     | Arrival, slow | Advance, slow | Arrival, fast | Advance, fast |
+===============+===============+===============+===============+===============+
| u_branch0     | 1.718 ns      | 1.877 ns      | 0.809 ns      | 0.791 ns      |
+---------------+---------------+---------------+---------------+---------------+
| u_branch1     | 1.696 ns      | 1.900 ns      | 0.797 ns      | 0.803 ns      |
+---------------+---------------+---------------+---------------+---------------+
| u_branch2     | 1.656 ns      | 1.939 ns      | 0.799 ns      | 0.801 ns      |
+---------------+---------------+---------------+---------------+---------------+
| u_branch3     | 1.663 ns      | 1.932 ns      | 0.799 ns      | 0.800 ns      |
+---------------+---------------+---------------+---------------+---------------+
| u_fact_even   | 2.656 ns      | 0.940 ns      | 1.192 ns      | 0.408 ns      |
+---------------+---------------+---------------+---------------+---------------+
| u_fact_odd    | 2.654 ns      | 0.941 ns      | 1.190 ns      | 0.410 ns      |
+---------------+---------------+---------------+---------------+---------------+
| u_vec_even    | 2.599 ns      | 0.996 ns      | 1.166 ns      | 0.433 ns      |
+---------------+---------------+---------------+---------------+---------------+
| u_vec_odd     | 2.460 ns      | 1.135 ns      | 1.112 ns      | 0.488 ns      |
+---------------+---------------+---------------+---------------+---------------+

-----------------
6. Failing inputs
-----------------

Each check was run once on a bad input, as given in the following table.
These runs were made on 2026-12-24 between 03:35 and 03:36, on the
previous layouts (partition of 03:22, top of 03:32), and were not repeated
on the final ones. The changed constraints are copies in
``build/timing/demo``, made with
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
slack. The setup and hold slack from ``scan_in[3]`` in func are only
bounded by the lists of worst endpoints.
