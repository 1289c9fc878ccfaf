.. --------------------------------------------------------------
.. route_branch.rst    Clock tree and routing runs of eq_branch
.. --------------------------------------------------------------

================================
eq_branch Clock Tree and Routing
================================

The placed partition was taken through clock tree, global route, detailed
route, fill and GDS with ``make pnr-branch-cts``, ``pnr-branch-grt``,
``pnr-branch-route`` and ``pnr-branch-final``, and its LEF and one Liberty
per corner were written with ``make pnr-branch-views``. The flow loads the
slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners together, with 5% OCV
and the flow mode of the constraints (scan enable free). Its figures use
placement parasitics after the tree, global-route parasitics at global
route and its own extraction at the end (``6_summary.rpt``). Sign-off
extracts again, at max RC for the slow corner and min RC for the fast one,
and times each mode and corner alone.

--------------
1. Final state
--------------

The routed partition is summarized in the following table.

+-----------------------------------+------------------------------------------+
| Item                              | Figure                                   |
+===================================+==========================================+
| Setup WNS / TNS, slow             | +0.319 ns / 0 ns                         |
+-----------------------------------+------------------------------------------+
| Setup WNS / TNS, fast             | +1.934 ns / 0 ns                         |
+-----------------------------------+------------------------------------------+
| Hold WNS, slow / fast             | +0.216 ns / +0.094 ns                    |
+-----------------------------------+------------------------------------------+
| Logic cells (no fill, antenna     | 27,851 cells, 413,471 um2                |
| cells or SRAMs)                   |                                          |
+-----------------------------------+------------------------------------------+
| Hold buffers                      | 383 cells, 2,907 um2 (0.70 % of the cell |
|                                   | area, limit 10 %)                        |
+-----------------------------------+------------------------------------------+
| Clock tree                        | 532 buffers, 16 to 19 levels             |
+-----------------------------------+------------------------------------------+
| Register clock latency, slow      | 1.696 to 1.772 ns, spread 0.076 ns       |
+-----------------------------------+------------------------------------------+
| Register clock latency, fast      | 0.745 to 0.786 ns, spread 0.041 ns       |
+-----------------------------------+------------------------------------------+
| SRAM clock advance, slow / fast   | 1.081 to 1.243 ns / 0.470 to 0.532 ns    |
+-----------------------------------+------------------------------------------+
| Global-route overflow             | 0 (Metal2 36 %, Metal3 31 % used)        |
+-----------------------------------+------------------------------------------+
| Detailed-route violations         | 0                                        |
+-----------------------------------+------------------------------------------+
| Antenna diodes                    | 82, one at each input pin                |
+-----------------------------------+------------------------------------------+
| Fill cells                        | 35,204 (sg13g2_fill_1 to _8, no decap)   |
+-----------------------------------+------------------------------------------+

These are the flow's figures. Its setup slack reads lower than sign-off's
(+0.686 ns, section 5), because the flow times the scan enable paths at the
functional period, while sign-off holds the enable low in func and times
shift at 40 ns.

---------------
2. SRAM clock
---------------

With ideal clocks the SRAM inputs missed hold by up to 0.56 ns at the slow
corner (A_DIN hold 0.94 ns against a data arrival of 0.38 ns) and 0.06 ns at
the fast one. The cell list has no delay cells, so the SRAM clock pins must
be clocked early instead. Before the tree is built they are taken off the
clock net, and the tree is balanced for its 2,839 other sinks alone. After it,
each SRAM gets an sg13g2_buf_8 of its own, 25 um in front of its clock pin,
fed from an ungated net of the tree that is behind an even count of
inverters and has room under the fanout limit of 8. The aim is 1.0 ns ahead
of the mean register latency at the slow corner and 0.5 ns at the fast one.

The first run fed all four buffers from the tree's first net. The second
ranked the taps by their own arrival plus an estimate of the buffer and its
wire, and picked a late tap near the west SRAMs, where the trunk arrives
late. The third, which is kept, tries the eight best-ranked taps for each
SRAM and keeps the one whose measured advance comes nearest at both
corners. The runs are compared in the following table, with hold taken
after the tree and before repair, at a hold margin of 0.1 ns.

+--------------------------------+---------------+---------------+---------------+
| Figure                         | First net     | Estimated tap | Measured tap  |
+================================+===============+===============+===============+
| Advance, slow (ns)             | 0.96 to 1.13  | 0.72 to 1.17  | 0.91 to 1.06  |
+--------------------------------+---------------+---------------+---------------+
| Advance, fast (ns)             | 0.36 to 0.50  | 0.33 to 0.55  | 0.39 to 0.45  |
+--------------------------------+---------------+---------------+---------------+
| Worst SRAM input hold, slow    | +0.18 ns      | -0.05 ns (42) | +0.22 ns      |
+--------------------------------+---------------+---------------+---------------+
| Worst SRAM input hold, fast    | +0.03 ns      | -0.01 ns (3)  | +0.09 ns      |
+--------------------------------+---------------+---------------+---------------+
| Hold buffers after the tree    | 387, 2,999 um2| 506, 3,770 um2| 320, 2,449 um2|
+--------------------------------+---------------+---------------+---------------+

The fast corner's advance stays near 0.43 of the slow one, close to the
ratio of the tree's own latencies (0.762 against 1.618 ns), so the two aims
cannot both be met exactly. Extracted wires add about 0.17 ns at the slow corner, and
``6_summary.rpt`` of the final layout reads::

    u_chan.u_macro   SRAM clock advance 1.081 ns slow, 0.470 ns fast
    u_rx0.u_macro    SRAM clock advance 1.089 ns slow, 0.480 ns fast
    u_rx1.u_macro    SRAM clock advance 1.087 ns slow, 0.478 ns fast
    u_slope.u_macro  SRAM clock advance 1.243 ns slow, 0.532 ns fast

The advance takes the same time from the setup of the SRAM inputs, whose
least slack is 4.46 ns (A_REN at the slow corner), and gives it to the read
path into the read registers, whose slack rose from 0.67 ns placed to
1.50 ns.

------------
3. Routing
------------

Global route took the layer adjustments of 0.65 on Metal2, 0.50 on Metal3
and 0.15 on Metal4 and Metal5, and ended with no overflow after two rounds.
It was judged before detailed routing from ``5_grt_judge.rpt``::

    slow  setup WNS 0.356 ns  TNS 0.000 ns  hold WNS 0.233 ns
    fast  setup WNS 1.915 ns  TNS 0.000 ns  hold WNS 0.100 ns

Antenna repair at global route found nothing. Detailed routing started
from 148 violations and cleared them within five rounds. It then cured the
48 antenna faults that it found with metal alone, so the only diodes are
the 82 at the input pins. The rows were then filled with
plain fill cells. The GDS was checked for pin shapes that lie on the pin
datatype alone: every Metal3 and TopMetal1 pin shape is covered by drawn
metal, so the GDS needs no change for the top.

----------------------
4. Scan output buffers
----------------------

A first sign-off of timing and layout failed one item::

    FAIL  electrical   18 of 19 items passed
        fail port_buffers: 4 ports meet logic with no buffer or pad between:
        scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The port buffers are added while scan_out is still tied low, and the chains
are stitched later, so each scan_out pin was driven by its chain's last
flop. Each pin now gets an sg13g2_buf_1 of its own after the tree, and the
flop keeps its other loads. The item passed in the next run.

-----------
5. Sign-off
-----------

The first whole sign-off (``signoff run signoff/eq_branch.toml -j 8``)
took 28 minutes, and every check passed but ``record``::

    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for eq_branch: run once with --record, and commit it

It was run again on the same layout with ``--record``, which wrote the
partition's figures to ``runs/signoff.csv`` and ended in ``SIGNOFF PASS
eq_branch: 28 passed`` after 26 minutes. The streamed GDS carries the time
at which it was written, so a rerun of the unchanged layout gave another
checksum, to which the top's sign-off ties this report. The GDS is now
copied without time stamps, and two copies of the same layout are equal
byte for byte. The third run, on that file, ended in ``SIGNOFF PASS
eq_branch: 29 passed`` with ``record`` among them, after 32 minutes. Its
figures by mode and corner, the same as the second run's, are given in the
following table, and an excerpt of its report is kept in
``signoff_eq_branch.txt``.

+-----------------------------+-----------+-----------+-----------+
| Figure                      | Slow      | Typical   | Fast      |
+=============================+===========+===========+===========+
| Setup slack, func           | +0.686 ns | +2.219 ns | +2.565 ns |
+-----------------------------+-----------+-----------+-----------+
| Hold slack, func            | +0.331 ns | +0.201 ns | +0.130 ns |
+-----------------------------+-----------+-----------+-----------+
| Setup slack, shift          | +10.011 ns| +12.246 ns| +13.515 ns|
+-----------------------------+-----------+-----------+-----------+
| Hold slack, shift           | +0.331 ns | +0.201 ns | +0.130 ns |
+-----------------------------+-----------+-----------+-----------+

The other main figures were a clock latency of 1.693 ns, clock skew of
0.101 ns, port skew of 0.067 ns, a clock slew of 70 ps, 25.5 mW, a static
drop of 0.87 mV (0.07 %, limit 2.0 %), 1,323,132 um of wire and 203,786
vias. Routing found no marker, DRC found none (extra rules included,
density not checked), and LVS matched with the SRAMs as black boxes.

---------
6. Views
---------

The views are written from the final database and its SDC without the
``set_driving_cell`` lines, one corner a session, into
``build/pnr/eq_branch/views`` under the names that the top reads
(``eq_branch.lef``, ``eq_branch_slow.lib``, ``eq_branch_fast.lib`` and
``eq_branch_typ.lib``). The LEF blocks Metal1 to Metal5 over the whole
outline and has 201 signal pins and the two TopMetal1 supply pins. Each
corner keeps its own clock-to-output, as the first delay of ``gram_data[0]``
shows (2.114 ns slow, 0.907 ns fast).

-----------------------
7. Open and not checked
-----------------------

Metal fill was not added, and the density rules were not checked. The IR
drop was judged with the supplies fed over all 43 TopMetal1 pin shapes,
not at the top's feed points. The views are written with the flow's
nominal extraction rules, while sign-off scales them by 1.12 and 0.88. The
SRAMs are timed and checked only through the kit's views.
