.. --------------------------------------------------------------
.. route_top.rst    Clock tree and routing runs of vesoul_eq
.. --------------------------------------------------------------

================================
vesoul_eq Clock Tree and Routing
================================

The top was placed again on the routed views of eq_branch (LEF and one
Liberty per corner, from the routed partition) and taken through clock tree,
global route, detailed route, fill and GDS with ``make pnr-top-place``,
``pnr-top-cts``, ``pnr-top-grt``, ``pnr-top-route`` and ``pnr-top-final``.
The GDS holds the four partitions from the partition's own routed GDS. A
run of these targets from the synthesized netlist took 4 min 12 s on four
threads and gave the same figures again.
Figures are from the flow's own timing with two corners loaded, 5% OCV and
the flow mode of the constraints (scan enable free), with placement
parasitics after the tree, global-route parasitics at global route and
extracted parasitics at the end. Paths inside the partitions are timed only
through their views.

--------------
1. Final state
--------------

The routed top is summarized in the following table.

+-----------------------------------+------------------------------------------+
| Item                              | Figure                                   |
+===================================+==========================================+
| Setup WNS / TNS, slow             | +0.445 ns / 0 ns                         |
+-----------------------------------+------------------------------------------+
| Hold WNS, slow                    | +0.257 ns                                |
+-----------------------------------+------------------------------------------+
| Setup WNS / TNS, fast             | +2.908 ns / 0 ns                         |
+-----------------------------------+------------------------------------------+
| Hold WNS, fast                    | +0.069 ns                                |
+-----------------------------------+------------------------------------------+
| Detailed-route violations         | 0                                        |
+-----------------------------------+------------------------------------------+
| Global-route overflow (final)     | 16 gcell edges, 16 tracks, all with free |
|                                   | tracks                                   |
+-----------------------------------+------------------------------------------+
| Logic cells (no fill, antenna     | 50,320 cells, 769,064 um2                |
| cells or macros)                  |                                          |
+-----------------------------------+------------------------------------------+
| Hold buffers                      | 4,587 cells, 34,764 um2 (4.52 % of the   |
|                                   | cell area, limit 10 %)                   |
+-----------------------------------+------------------------------------------+
| Antenna cells                     | 806                                      |
+-----------------------------------+------------------------------------------+
| Instances with macros, no fill    | 51,134, 7,064,491 um2                    |
+-----------------------------------+------------------------------------------+
| Register clock latency, slow      | 3.170 to 3.641 ns (spread 0.471 ns)      |
+-----------------------------------+------------------------------------------+
| Register clock latency, fast      | 1.399 to 1.610 ns (spread 0.211 ns)      |
+-----------------------------------+------------------------------------------+

Every cell of the routed netlist is on the approved list. The summary
(``6_summary.rpt``) reads::

    slow  setup WNS   0.445 ns  TNS    0.000 ns  hold WNS   0.257 ns  TNS    0.000 ns
    fast  setup WNS   2.908 ns  TNS    0.000 ns  hold WNS   0.069 ns  TNS    0.000 ns
    slow  register latency 3.170 to 3.641 ns, mean 3.417 ns, spread 0.471 ns
    fast  register latency 1.399 to 1.610 ns, mean 1.515 ns, spread 0.211 ns
    cells 50320, 769064 um2; hold buffers 4587, 34764 um2 (4.52 % of cell area); antenna cells 806

--------------
2. Clock tree
--------------

The tree is built with clusters of 8 sinks and 160 um between buffers. The
partitions stay on it as sinks, and the tree builder balances each one's
clock pin against the insertion delay in its timing view, so the pin leads
the top's registers by the partition's own latency. The four SRAMs of the
solver leave the tree while it is built and are then hung on an early,
ungated tap, each behind a buffer of its own, aimed at 1.0 ns ahead of the
registers' mean at the slow corner and 0.5 ns at the fast one. That covers
their input hold without delay cells. The tree reached a latency of 2.00 to
3.68 ns at the slow corner, of which 1.68 ns of skew is the planned advance of
the partition pins. It has 1,617 buffers on eq_clk and 28 on pclk. Across the corridor and
the channels, where rows lie far apart, buffers stand up to 261 um apart
instead of the 160 um asked for.

The advances after routing, against the mean latency of the top's registers,
are given in the following table. The partition's view gives an insertion
delay of about 1.61 ns at the slow corner and 0.72 ns at the fast one for a
sharp clock edge, rising with the slew.

+-----------------------+----------------+----------------+
| Clock pin             | Advance, slow  | Advance, fast  |
+=======================+================+================+
| u_branch0             | 1.622 ns       | 0.689 ns       |
+-----------------------+----------------+----------------+
| u_branch1             | 1.507 ns       | 0.639 ns       |
+-----------------------+----------------+----------------+
| u_branch2             | 1.576 ns       | 0.653 ns       |
+-----------------------+----------------+----------------+
| u_branch3             | 1.651 ns       | 0.682 ns       |
+-----------------------+----------------+----------------+
| u_fact_even           | 0.960 ns       | 0.402 ns       |
+-----------------------+----------------+----------------+
| u_fact_odd            | 1.090 ns       | 0.480 ns       |
+-----------------------+----------------+----------------+
| u_vec_even            | 0.930 ns       | 0.391 ns       |
+-----------------------+----------------+----------------+
| u_vec_odd             | 0.983 ns       | 0.427 ns       |
+-----------------------+----------------+----------------+

The partition pins came out up to 0.15 ns later than the views ask for
once the wires were extracted (they were 1.60 to 1.66 ns ahead after the
tree), which takes hold margin from the partition inputs. Hold repair after
the tree added 1,501 buffers and global route another 3,029. Most of them
sit on the gram buses: 941 in front of the port registers behind the
partitions' gram outputs and 500 in front of the second stage at the solver.
The partition's clock and the top's split near the root, so OCV on 3.4 ns of
tree leaves little common path there. The rest pad scan shift paths (about
1,590 in front of scan data pins), the branch input registers (about 490)
and the solver SRAMs' data inputs (134).

The setup repair after the tree left four paths failing by up to 0.139 ns
(TNS -0.254 ns), all from the scan_en port to the partitions' scan_en pins.
They are timed only in the flow mode at the functional period. In the
functional mode scan_en is held low and in shift the period is 40 ns, so
they were left to global route, which met them.

---------------------------------
3. Congestion at the inner corner
---------------------------------

The trial global route of the earlier placement overflowed 39 gcell edges
at the inner corner, at 104 % of what detailed routing can fill. The
congested edges lie in one column just east of the notch edge (x = 1,821 um,
y = 1,785 to 1,850 um) and one row under the notch (y = 1,843 to 1,850 um,
x = 1,700 to 1,821 um). The nets through them are local nets of the pivot
loop and the sums (u_ldl, u_sum and their unnamed logic), whose registers
straddle the corner (u_ldl from x = 1,359 to 1,973 um and y = 1,397 to
2,262 um). Above the notch edge no layer is free, so every net between the
corridor and the band under the notch turns within a few gcells. The clock
tree takes about 8 % of the nets there, and the tree and hold repair put
only 75 cells into a 300 um square round the corner, against 2,068 that were
there after placement.

With the routed views the top was synthesized and placed again, and the same
trial route found 3 edges over by 4 tracks (tightest gcell 97 %). The run
with the tree, the antenna cells and the global route's own repairs ends at
16 edges, all with free tracks, and the tightest gcell (110 %) lies in front
of the south SRAM pair, not at the corner.

A trial that gave every cell within 150 um of the corner a free site on
each side (2,140 cells) made it worse, 43 edges over by 54 tracks at first
and 39 in the end, since the padding pushed the cluster further into the
corner rows. It was taken out. The cause is the placement of the pivot loop
across the corner. A region for u_ldl and u_sum on the corridor side, in the
placement stage, would remove it. Detailed routing reached no violation over
the whole block in its third pass (425, 7, then 0), so the corner was left
as it is.

--------------------
4. Supply pin shapes
--------------------

The first detailed route ended with 34 violations, all on TopMetal1 supply
pins of the block. Each pin shape reached 0.22 um past the strap drawn under
it, below the die edge, at the die top or at the notch edge, where the
straps are cut back. The pins would fail a check that takes the ports away.
Before global routing each supply pin shape is now cut back to the extent of
its strap (68 shapes).

The effect of the fix is shown in the following table.

+----------------------------------+----------+----------+
| Figure                           | Before   | After    |
+==================================+==========+==========+
| Detailed-route violations        | 34       | 0        |
+----------------------------------+----------+----------+
| Supply pin shapes off their metal| 34       | 0        |
+----------------------------------+----------+----------+
| Signal, metal and pin faults     | 0        | 0        |
+----------------------------------+----------+----------+

-------------------------
5. Antennas and the GDS
-------------------------

The partition's abstract has no antenna areas. Before global routing an
antenna cell is placed beside each of the 324 partition inputs and beside
each of the 480 top gates that a partition drives, and detailed placement
legalizes them. The antenna repair after global route and the router's own
repair then found no net over the limit. In the GDS every signal pin of the
top and of the partitions lies on its layer's pin datatype (2) with drawn
metal under it, so no copy to another datatype was needed.

The kit's antenna deck, made stricter so that a driver joined only on a
higher metal does not count as protection, was run on the merged GDS with
the partitions' contents (296 million polygons, 38 minutes). It reported no
violation.

------------------
6. Sign-off slack
------------------

The slack and electrical groups of the sign-off were run on the routed
layout, with ``def`` and ``gds`` under ``[files]`` pointing at
``build/pnr/vesoul_eq/routed.def`` and ``routed.gds`` and the partition's
``gds`` at ``build/pnr/eq_branch/routed.gds``, which the configuration does
not name yet. Both passed (45 of 45 and 19 of 19 items) in the func and shift
modes at both corners on extracted parasitics, with the partitions timed by
their views::

    PASS  electrical   19 of 19 items passed, 243 s
    PASS  slack        45 of 45 items passed, 244 s
    figures: period_ns=8.474 setup_slack_ns=0.74252 hold_slack_ns=0.09132

------------------------
7. Open and not checked
------------------------

The partition views are of the routed partition. Paths inside the
partitions are timed through them only, and flat timing was not run. Of the
sign-off only the slack and electrical groups were run, and DRC, LVS and
IR drop were not run on the top's GDS. The layout was not checked for
equivalence with the RTL. The corner's congestion is left to a placement
region for the pivot loop, which was not tried. The register skew of the
top (0.471 ns at the slow corner) is larger than the partition's and was not
bounded in the tree.

-------------------------------
8. Structure of the routed top
-------------------------------

The placement, macros, grid, routing, antenna, structure, crossings and
equivalence groups of the sign-off were run on the routed top
(``--only placement,macros,grid,routing,antenna,structure,crossings,equiv``,
commit ``a33e786``). Six passed, and structure and equiv failed::

    FAIL  structure    5 of 7 items passed
        fail loop: 12 combinational loops not listed: (output906), (output907), ...
        fail drivers: 12 nets with drivers that can fight: scan_out[10], scan_out[11], ...
    FAIL  equiv        6 of 7 items passed
        fail loops: only in the final netlist: the loop through scan_out[4], ...

The buffers that the clock-tree stage puts at the scan output ports move
each port onto a new net and leave the port's name on the net in front of
the buffer (``scan_out[10]`` from ``output906`` to ``scan_out_buffer_10``).
The trace goes by name and takes that net for the port. A rename of those
nets was added to the clock-tree hook and the top was rebuilt with
``make pnr-top-final``. Detailed routing then stopped on a pin without
access (DRT-0073 at ``rebuffer1094/A``). The rename was taken out and the
rebuild repeated from the committed scripts (commit ``ec9a197``), and it
stopped on the same pin, so the stop does not come from the rename. The
committed flow therefore does not rebuild the routed top of section 1 at
this commit: that layout was made at commit ``8e8f579``, and the partition
and shared hooks changed after it. The cause was not traced. Both checks
stand in ``signoff/pending``, and the rebuild is the first open item of the
top.

