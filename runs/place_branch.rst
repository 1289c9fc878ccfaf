.. --------------------------------------------------------------
.. place_branch.rst    Placement runs of partition eq_branch
.. --------------------------------------------------------------

=============================
eq_branch Floorplan and Place
=============================

The partition was taken from the synthesized netlist through floorplan,
scan swap, power grid, global placement, chain stitching, design repair and
detailed placement with ``make pnr-branch-place``. Figures are at the slow
corner (1.08 V, 125 C) with 5% OCV, 0.25 ns setup uncertainty, ideal clocks
and placement parasitics, in the flow's mode (scan enable free) unless a mode
is named. Timing of the func and shift modes comes from ``make
pnr-branch-timing``, the floorplan and scan rules from ``make
pnr-branch-check``.

--------------
1. Final state
--------------

The placed partition, at the design point of two complex multipliers, is
summarized in the following table.

+-----------------------------------+------------------------------------------+
| Item                              | Figure                                   |
+===================================+==========================================+
| Outline                           | 1,620.48 x 899.64 um, 236 rows           |
+-----------------------------------+------------------------------------------+
| Logic band                        | y = 215.12 to 684.52 um                  |
+-----------------------------------+------------------------------------------+
| Synthesized cells                 | 23,856 (4 SRAMs)                         |
+-----------------------------------+------------------------------------------+
| Placed instances                  | 26,710                                   |
+-----------------------------------+------------------------------------------+
| Cell area, flops as scan flops    | 382,341 um2                              |
+-----------------------------------+------------------------------------------+
| Placed cell area                  | 400,959 um2                              |
+-----------------------------------+------------------------------------------+
| Starting utilization (limit 52 %) | 50.4 % of 757,950 um2                    |
+-----------------------------------+------------------------------------------+
| Placed utilization                | 52.9 %                                   |
+-----------------------------------+------------------------------------------+
| Setup WNS / TNS, func             | +0.601 ns / 0 ns                         |
+-----------------------------------+------------------------------------------+
| Setup WNS / TNS, shift            | +10.240 ns / 0 ns                        |
+-----------------------------------+------------------------------------------+
| Hold WNS (before the clock tree)  | -0.607 ns, SRAM inputs                   |
+-----------------------------------+------------------------------------------+
| Scan                              | 2,839 flops swapped, 4 chains of 709 to  |
|                                   | 710 flops, scan_en tree to 2,840 pins    |
+-----------------------------------+------------------------------------------+

The worst func endpoints go back to the RTL. They are the pilot value in
channel estimation, the multiplier's accumulator and the SRAM read
registers, whose 6.8 ns clock-to-output (with load) leaves 0.67 ns::

    u_chest.pilot_re[11]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)    7.85    7.25    0.60 (MET)
    u_mac.g_lane[0].u_cmul.acc_im[33]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)    7.88    7.24    0.64 (MET)
    u_chest.pilot_re[10]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)    7.85    7.18    0.67 (MET)
    u_chan.rdata[33]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)    7.89    7.22    0.67 (MET)

-------------------
2. Outline and grid
-------------------

The plan's first cut of 1,620.48 x 778.68 um gave 77.1 % starting
utilization on the first netlist (433,585 um2, three multipliers), and the
utilization script failed as it should. The band was then sized from the
netlist, sized again twice as the RTL grew, and once more for two
multipliers. The runs are listed in the following table.

+--------+-------------------+----------------+-------------+-----------+
| Run    | Outline (um)      | Cell area (um2)| Utilization | Result    |
+========+===================+================+=============+===========+
| 1      | 1,620.48 x 778.68 | 433,585        | 77.1 %      | fail      |
+--------+-------------------+----------------+-------------+-----------+
| 2      | 1,620.48 x 956.34 | 433,585        | 51.0 %      | pass      |
+--------+-------------------+----------------+-------------+-----------+
| 3      | 1,620.48 x 956.34 | 448,772        | 52.8 %      | fail      |
+--------+-------------------+----------------+-------------+-----------+
| 4      | 1,620.48 x 982.80 | 465,370        | 52.2 %      | fail      |
+--------+-------------------+----------------+-------------+-----------+
| 5      | 1,620.48 x 1005.48| 465,370        | 50.1 %      | pass      |
+--------+-------------------+----------------+-------------+-----------+
| 6      | 1,620.48 x 1005.48| 382,341        | 41.2 %      | pass      |
+--------+-------------------+----------------+-------------+-----------+
| 7      | 1,620.48 x 899.64 | 382,341        | 50.4 %      | pass      |
+--------+-------------------+----------------+-------------+-----------+

The first grid had three TopMetal1 straps that did not lie on the 75.6 um
pitch (x = 795.4, 802.0 and 1,595.7 um). The grid generator had added them to
feed the rows left in the gaps between and beside the SRAMs, and a mirrored
copy would have put them over the top's straps of the other net. The rows in
the SRAM rows and keep-outs are now removed, and the straps stand at
VDD x = 16.44 + k x 75.6 um and VSS half a pitch on, symmetric about the
partition's centre line. check_power_grid finds each net in one piece.

The floorplan check was also run once on a copy of the placed DEF with
u_slope.u_macro turned to R0, and failed as it should::

    FAIL  sram_pins: u_slope.u_macro faces the die edge
    check_floorplan: 1 failed

------------------
3. Register reach
------------------

With placement alone, the port registers were drawn up to 1,500 um from
their pins toward their loads, and the SRAM read registers up to 500 um from
their macros. Both are now held by regions: a 100 um square at each pin, and a
40 um strip beyond each SRAM's keep-out. The effect, measured on the
three-multiplier netlist of run 5, is shown in the following table. At two
multipliers the farthest port register lies 135 um from its pin.

+-------------------------------------+----------+----------+
| Figure                              | Before   | After    |
+=====================================+==========+==========+
| Farthest port register from its pin | 1,500 um | 153 um   |
+-------------------------------------+----------+----------+
| Worst func setup slack              | 0.494 ns | 0.725 ns |
+-------------------------------------+----------+----------+

------------------------
4. Open and not checked
------------------------

In runs.csv, the area of a placement row counts every placed instance with
the SRAMs (at the top also the partitions' outlines), and the overflow is
that of the trial global route.

A trial global route of the placed partition with the flow's layer
adjustments had no overflow (Metal2 39 %, Metal3 35 % used), its tightest
spot at 84 % of what detailed routing can fill. The early sign-off of the
placed DEF passes (SIGNOFF PARTIAL, 20 of 20 sdc items, 17,814 timed
endpoints), and the equivalence check proves the netlist after global
placement, chains stitched, equal to the RTL with scan_en held at 0.

Hold is not repaired before the clock tree. The -0.61 ns falls on SRAM inputs
(A_DIN and A_ADDR hold of 0.89 ns at the slow corner) and is for the tree's
early SRAM clock to cover. Routing, IR drop and antennas were not run. The
SRAM timing is that of the kit's views.
