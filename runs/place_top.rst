.. --------------------------------------------------------------
.. place_top.rst    Placement runs of the top level vesoul_eq
.. --------------------------------------------------------------

=============================
vesoul_eq Floorplan and Place
=============================

The top was taken from its synthesized netlist through the L floorplan, scan
swap, power grid, global placement, chain stitching, design repair, a setup
pass and detailed placement with ``make pnr-top-place``. The four partitions
stand in as the placed-stage abstract of eq_branch (LEF and one Liberty view
per corner, each written in a session of its own by ``make
pnr-branch-abstract``), so paths inside them are not part of these figures,
which are estimates. Figures are at the slow corner with 5% OCV, 0.25 ns setup
uncertainty, ideal clocks and placement parasitics.

--------------
1. Final state
--------------

The placed top, at the design point of two complex multipliers, is
summarized in the following table.

+-----------------------------------+------------------------------------------+
| Item                              | Figure                                   |
+===================================+==========================================+
| Box                               | 4,190.88 x 4,505.76 um                   |
+-----------------------------------+------------------------------------------+
| Notch                             | x > 1,820.48, y > 1,849.28 um (33.3 %)   |
+-----------------------------------+------------------------------------------+
| Partitions                        | u_branch3, u_branch2 R0 at x = 0;        |
|                                   | u_branch1, u_branch0 MY at x = 2,570.40  |
+-----------------------------------+------------------------------------------+
| Solver SRAMs                      | x = 249.36 to 1,470.48 um, facing the    |
|                                   | band y = 1,699.28 to 1,999.28 um         |
+-----------------------------------+------------------------------------------+
| Synthesized cells                 | 38,633 (4 SRAMs, 4 partitions)           |
+-----------------------------------+------------------------------------------+
| Placed instances                  | 43,894                                   |
+-----------------------------------+------------------------------------------+
| Cell area, flops as scan flops    | 659,179 um2                              |
+-----------------------------------+------------------------------------------+
| Placed cell area                  | 697,056 um2 (11.5 % of the free L)       |
+-----------------------------------+------------------------------------------+
| Setup WNS / TNS, func             | +0.324 ns / 0 ns                         |
+-----------------------------------+------------------------------------------+
| Setup WNS / TNS, shift            | +19.385 ns / 0 ns                        |
+-----------------------------------+------------------------------------------+
| Hold WNS (before the clock tree)  | -0.160 ns                                |
+-----------------------------------+------------------------------------------+
| Scan                              | 5,334 flops, 3 eq_clk chains of 1,733    |
|                                   | and one pclk chain of 135                |
+-----------------------------------+------------------------------------------+

The box follows from the partition. The left arm is the partition and its
200 um pin corridor wide (x_n = 1,820.48 um), the bottom arm two partitions,
their 20 um gap and the 30 um channel high (y_n = 1,849.28 um), and the
mirrored pair stands 34 TopMetal1 pitches (2,570.40 um) from the left arm, so
W = 4,190.88 um. The notch takes one third of the box when

    (W - x_n) (H - y_n) = W H / 3,   H = 4,503.2 um,

rounded up to 1,192 rows (4,505.76 um).

The worst func endpoints, which go back to the RTL, are in the pivot loop of
the solver::

    u_ldl.ux_im[29]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)    7.86    7.54    0.32 (MET)
    u_ldl.wq_im[30]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)    7.86    7.52    0.34 (MET)
    u_ldl.wr_im[29]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)    7.85    7.51    0.34 (MET)

------------------
2. Grid and pins
------------------

The grid generator stopped every TopMetal1 strap at the partitions, which it
took for obstructions, and left each partition's supply pins cut off from the
top (check_power_grid: 4 parts of VDD and 4 of VSS with 0 cells and 4 block
pins). The straps are now drawn on across each partition and its gaps after
the grid is built, over the partition pins of the same net, and the floorplan
check matches all 172 partition pins to a top strap. The rails that end on the
die edge had also come out as 758 Metal1 supply pin shapes; the block's supply
pins are now its TopMetal1 straps only. Edge pins were first centred on the
die edge, half outside it; they are now forced onto the edge, and the
demapper pins lie 1 um below the notch's blockages.

------------------
3. Register reach
------------------

Placement alone drew the branch input registers up to 600 um inland, the
partition port registers up to 1,300 um from their pins, and the SRAM read
registers away from their macros. Regions now hold them: a 60 um strip along
the bottom edge for the input registers, a 100 um square at each partition
pin, and a 40 um strip in front of each SRAM. The port regions stretched the
reset net to the far port registers of u_branch3, which the design repair
buffered as a chain of small buffers and which then missed recovery by
1.46 ns. A setup pass after the design repair sizes that net. The effect is
shown in the following table, from the three-multiplier runs; at two
multipliers the farthest port register lies 176 um from its pin.

+---------------------------------------+----------+----------+
| Figure                                | Before   | After    |
+=======================================+==========+==========+
| Farthest port register from its pin   | 1,301 um | 177 um   |
+---------------------------------------+----------+----------+
| Highest input register above the edge | 600 um   | 52 um    |
+---------------------------------------+----------+----------+
| Recovery slack at gen_link[3]         | -1.46 ns | met      |
+---------------------------------------+----------+----------+
| Worst func setup slack                | 0.044 ns | 0.282 ns |
+---------------------------------------+----------+----------+

------------------------
4. Open and not checked
------------------------

In runs.csv, the area of a placement row counts every placed instance with
the SRAMs (at the top also the partitions' outlines), and the overflow is
that of the trial global route.

Hold is not repaired before the clock tree. Paths inside the partitions are
timed only through their abstract, and the abstract is of the placed
partition, not the routed one. Routing, IR drop and antennas were not run.
The early sign-off of the placed DEF passes (SIGNOFF PARTIAL, 21 of 21 sdc
items, 33,336 timed endpoints) now that the partition's views are named as a
macro in the sign-off configuration.

A trial global route of the placed top with the flow's layer adjustments
found the corridor's neck too narrow. The buses of both left-arm partitions
pass the east end of the SRAM pairs there, and 842 Metal2 edges overflowed
around (1,650, 2,100) um with the pairs 20 um from the corridor. With the
pairs 150 um back, 39 edges overflow, spread over the inner corner and the
south pair; the tightest gcell is at 104 % of what detailed routing can fill.
That is left to the router's own passes.
