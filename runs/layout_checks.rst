.. --------------------------------------------------------------
.. layout_checks.rst    Channel, hold, cell and strap checks, routed
.. --------------------------------------------------------------

===============================
Checks of the Routed Layouts
===============================

The final DEF and netlist of each level are held to the floorplan and
cell targets that the sign-off does not measure: the channel widths
between the top's partitions, the share of hold buffers in the cell area,
the approved cell list, the partition supply pins under the top's straps
and the starting utilization. ``make layout-checks`` runs all of them in
about 26 s and prints one verdict for each check and level. Every check
reads the DEF over the kit's LEFs and the partition's abstract through
the router's OpenROAD commands, except the cell audit, which is plain
Tcl.

--------------------
1. Checks and inputs
--------------------

The make targets and what each one fails on are listed in the following
table. A check also fails on a missing input and when its script stops.

+--------------------+-------------------------------+-----------------------------------------+
| Target             | Script                        | Fails on                                |
+====================+===============================+=========================================+
| check-channels     | ``scripts/channel_width.tcl`` | a channel wider than 30 um, fewer than  |
|                    |                               | two partition pairs facing each other,  |
|                    |                               | no notch                                |
+--------------------+-------------------------------+-----------------------------------------+
| check-hold-branch, | ``scripts/hold_share.tcl``    | hold buffers at 10 % of the cell area   |
| check-hold-top     |                               | or more, a cell named as a hold buffer  |
|                    |                               | that is not a buffer                    |
+--------------------+-------------------------------+-----------------------------------------+
| audit-final        | ``scripts/cell_audit.tcl``    | an instance off the approved list other |
|                    |                               | than an SRAM or, at the top, eq_branch  |
+--------------------+-------------------------------+-----------------------------------------+
| check-final-branch,| ``scripts/check_routed.tcl``  | starting utilization above 52 % in the  |
| check-final-top    |                               | partition, a partition supply pin       |
|                    |                               | without a top strap of its net          |
+--------------------+-------------------------------+-----------------------------------------+

The figures below come from the following inputs, all under ``build/``.
They are the final layouts of both levels and their synthesized netlists,
written on 2026-12-24, and the approved list of the day before. The top's
layout is that of 05:56, which added the scan port buffers and kept the
synthesized netlist, and the partition's is unchanged.

+----------------------------------------+---------+
| File                                   | Written |
+========================================+=========+
| ``pnr/eq_branch/routed.def``, ``.v``   | 04:34   |
+----------------------------------------+---------+
| ``pnr/eq_branch/views/eq_branch.lef``  | 04:34   |
+----------------------------------------+---------+
| ``pnr/vesoul_eq/routed.def``, ``.v``   | 05:56   |
+----------------------------------------+---------+
| ``synth/eq_branch/eq_branch.v``        | 04:32   |
+----------------------------------------+---------+
| ``synth/vesoul_eq/vesoul_eq.v``        | 04:40   |
+----------------------------------------+---------+
| ``cells/approved_cells.txt``           | 22:29   |
+----------------------------------------+---------+

The summary of ``make layout-checks`` on these inputs reads::

    channels       pass  3 channels, 2 between partitions, widest 30.00 um (u_branch1 to notch), limit 30.00 um
    hold_branch    pass  eq_branch: 604 hold buffers, 4489 of 413661 um2, 1.09 % (limit 10.0 %)
    hold_top       pass  vesoul_eq: 3378 hold buffers, 25487 of 750615 um2, 3.40 % (limit 10.0 %)
    cell_audit     pass  Cell audit passed: every instance is approved
    routed_branch  pass  eq_branch: starting utilization 50.3 %
    routed_top     pass  vesoul_eq: starting utilization 10.9 %, 172 of 172 partition supply pins under straps

-----------
2. Channels
-----------

Partitions, SRAMs and the notch are taken by their outlines. The notch is
the largest blockage over the upper right of the box. Two objects face
each other where their outlines overlap along one axis with a gap along
the other that no third object enters. A gap between two partitions is
always a channel. A gap between a partition and an SRAM or the notch is a
channel when it is narrower than the pin corridor (200 um), because the
corridor is the narrowest gap that the floorplan keeps for placement.

The facing gaps of the routed top are given in the following table.

+-----------+---------------------+-----------+-----------+---------+
| Object    | Faces               | Width     | Length    | Kind    |
+===========+=====================+===========+===========+=========+
| u_branch0 | u_branch1           | 20.00 um  | 1620.48 um| channel |
+-----------+---------------------+-----------+-----------+---------+
| u_branch2 | u_branch3           | 20.00 um  | 1620.48 um| channel |
+-----------+---------------------+-----------+-----------+---------+
| u_branch1 | notch               | 30.00 um  | 1620.48 um| channel |
+-----------+---------------------+-----------+-----------+---------+
| u_branch2 | notch               | 200.00 um | 899.64 um | region  |
+-----------+---------------------+-----------+-----------+---------+
| u_branch3 | notch               | 200.00 um | 899.64 um | region  |
+-----------+---------------------+-----------+-----------+---------+
| u_branch2 | u_fact_even.u_macro | 495.86 um | 784.48 um | region  |
+-----------+---------------------+-----------+-----------+---------+
| u_branch2 | u_vec_even.u_macro  | 495.86 um | 416.64 um | region  |
+-----------+---------------------+-----------+-----------+---------+
| u_branch1 | u_vec_odd.u_macro   | 1099.92 um| 191.34 um | region  |
+-----------+---------------------+-----------+-----------+---------+

The widest channel is the 30 um channel under the notch, which meets the
limit with no margin. Gaps between SRAMs (20 um between each factor and
vector memory) belong to no partition and are not checked.

----------------
3. Hold buffers
----------------

The repair names every buffer that it adds for hold ``hold`` and a serial
number (``hold5161``), and no instance of either synthesized netlist or of
the project's hooks is named so. The count was held against the repair's
own log. In the partition the repair added 2 and 448 buffers after the
clock tree and 154 at global route, 604 in all, which is the DEF's count.
At the top it added 46 in placement, 27 and 1,370 in the clock-tree stage
and 1,972 at global route, 3,415 in all. Later setup repairs removed 37
of the 46 from placement, whose serial numbers are missing from the final
DEF, so 3,378 remain. The cell area leaves out macros, fill and antenna
cells and keeps tie cells, as the flow's own summary does.

The hold buffers of each level are given in the following table.

+-----------+---------+--------------------------+-----------+------------+-------+
| Level     | Buffers | Cells                    | Area      | Cell area  | Share |
+===========+=========+==========================+===========+============+=======+
| eq_branch | 604     | buf_1 546, buf_2 58      | 4,489 um2 | 413,661 um2| 1.09 %|
+-----------+---------+--------------------------+-----------+------------+-------+
| vesoul_eq | 3,378   | buf_1 2,951, buf_2 391,  | 25,487 um2| 750,615 um2| 3.40 %|
|           |         | buf_4 36                 |           |            |       |
+-----------+---------+--------------------------+-----------+------------+-------+

--------------
4. Cell audit
--------------

``make audit-final`` audits both routed netlists and both final DEFs.
The netlists leave out fill and antenna cells, so only the DEFs show
those. The kit has no tap cells. The DEF reader of the audit took a lazy
regular expression over the whole component section, which did not end
within 30 minutes on the partition's DEF. It now cuts the section out by
position and reads it a statement at a time, and the four final files
take about 16 s.

The instances read from each file are given in the following table.

+---------------------------+-----------+---------+---------+------+--------+
| File                      | Instances | Fill    | Antenna | Tie  | Macros |
+===========================+===========+=========+=========+======+========+
| eq_branch/routed.v        | 27,722    | 0       | 0       | 863  | 4      |
+---------------------------+-----------+---------+---------+------+--------+
| eq_branch/routed.def      | 62,283    | 34,479  | 82      | 863  | 4      |
+---------------------------+-----------+---------+---------+------+--------+
| vesoul_eq/routed.v        | 49,183    | 0       | 0       | 684  | 8      |
+---------------------------+-----------+---------+---------+------+--------+
| vesoul_eq/routed.def      | 440,517   | 390,524 | 810     | 684  | 8      |
+---------------------------+-----------+---------+---------+------+--------+

Every instance is on the list but for the 16 SRAMs and the four
partitions. The fill cells (sg13g2_fill_1 to sg13g2_fill_8) and the
antenna cell sg13g2_antennanp are on it, and no decoupling cell is placed.

-----------------------------------
5. Utilization and strap match
-----------------------------------

The flow deletes the routing obstructions before it writes the final DEF,
so the notch rule of the floorplan check cannot run there. That check's
other rules passed on both final DEFs, and ``scripts/check_routed.tcl``
repeats the two that this record needs. The starting utilization is the
synthesized netlist's cell area, flops counted as scan flops, over the
core less the SRAM outlines and keep-outs. At the top it covers the L
area less the partitions and SRAMs and is shown for information only.
The strap match runs the same script as the floorplan check, which now
sources it.

The figures are given in the following table.

+-----------+--------+-------------+-------------+-------------+----------------+
| Level     | Cells  | Cell area   | Free area   | Utilization | Supply pins    |
|           |        | (scan)      |             |             | under straps   |
+===========+========+=============+=============+=============+================+
| eq_branch | 23,730 | 381,407 um2 | 757,950 um2 | 50.3 %      |                |
+-----------+--------+-------------+-------------+-------------+----------------+
| vesoul_eq | 38,682 | 660,953 um2 | 6,051,428   | 10.9 %      | 172 of 172     |
|           |        |             | um2         |             |                |
+-----------+--------+-------------+-------------+-------------+----------------+

------------------------------
6. Failures on bad inputs
------------------------------

Each check was run once on a faulty copy of a layout in
``build/layout_checks/bad``. These runs were made on 2026-12-24 at about
04:00, on copies of the previous layouts (partition of 03:22, top of 03:46),
and were not repeated on the final ones. The copies were made as follows.

+--------------------+------------------------------------------------------------+
| File               | Made from the previous layout by                           |
+====================+============================================================+
| top_moved.def      | u_branch2 placed 20 um lower, at y = 2666.48 um            |
+--------------------+------------------------------------------------------------+
| top_apart.def      | u_branch3 placed at x = 1700 um, off u_branch2's column    |
+--------------------+------------------------------------------------------------+
| branch_hold.def    | the partition's database repaired again for hold at        |
|                    | the fast corner with a 0.5 ns margin, ``repair_timing      |
|                    | -hold -hold_margin 0.5``, which added 12,622 buffers       |
+--------------------+------------------------------------------------------------+
| branch_delay.def,  | hold5161 given the master sg13g2_dlygate4sd3_1, a delay    |
| branch_delay.v     | cell that the list removes                                 |
+--------------------+------------------------------------------------------------+
| top_offset.def     | u_branch1 placed 20 um to the west, at x = 2550.4 um       |
+--------------------+------------------------------------------------------------+

The DEF copies were edited with ``sed`` on the component line. The hold
copy was written by ``write_def`` after the repair, with the approved list
as the only cells the repair could use.

The results are given in the following table. Each run exited 2 from
make, the check's script having exited 1.

+--------------------------------------------+--------------------------------------------+
| Command                                    | Result                                     |
+============================================+============================================+
| ``make check-channels                      | u_branch2 to u_branch3 40.00 um wide, fail |
| TOP_FINAL_DEF=.../top_moved.def``          |                                            |
+--------------------------------------------+--------------------------------------------+
| ``make check-channels                      | 1 partition pair faces another, plan 2,    |
| TOP_FINAL_DEF=.../top_apart.def``          | fail                                       |
+--------------------------------------------+--------------------------------------------+
| ``make check-hold-branch                   | 13,005 hold buffers, 107,077 of            |
| BRANCH_FINAL_DEF=.../branch_hold.def``     | 517,641 um2, 20.69 %, fail                 |
+--------------------------------------------+--------------------------------------------+
| ``make audit-final                         | 2 instances outside the list (hold5161 in  |
| BRANCH_FINAL_DEF=.../branch_delay.def      | the netlist and in the DEF), fail          |
| BRANCH_FINAL_NETLIST=.../branch_delay.v``  |                                            |
+--------------------------------------------+--------------------------------------------+
| ``make check-final-top                     | 43 of 172 partition supply pins without a  |
| TOP_FINAL_DEF=.../top_offset.def``         | strap (all of u_branch1's), fail           |
+--------------------------------------------+--------------------------------------------+

``make layout-checks`` with the hold and offset copies in place of the
final DEFs printed FAIL on hold_branch and routed_top, pass on the other
four, and exited 2. The floorplan check gave the same 43 pin failures on
top_offset.def before and after its strap match moved into a script of
its own, and the same lines on the top's placed DEF. Before the move it
also printed a pass line for the 129 pins that matched, which is now a
failure line for the 43 that did not.

--------------
7. Not checked
--------------

The starting utilization was not seen to fail on a routed layout, because
no larger netlist of the present outline exists. The notch was not checked
on the routed top for wires over it, only for its placement blockage,
which the channel check needs. The port-register distance of the floorplan
check counts fewer registers on a routed layout (9 on the final routed
partition against 189 on its global placement), because it follows at most
one buffer between a pin and its register and the hold buffers add more.
The checks are not part of the CI run, which stops at global placement.
