============================================
Top-level rebuild from the committed scripts
============================================

-------------
1. Run
-------------

The top level was rebuilt with ``make pnr-top-final`` from the committed
scripts, on the partition rebuilt with ``make pnr-branch-views``. The
partition came out as before (0.70 % hold buffers, SRAM clock advance
1.08 to 1.24 ns at the slow corner). Three faults stood between the top's
scripts and a routed top, and each was fixed in a commit of its own
before the next run.

The runs are listed in the following table. Figures are the flow's own
final report in its layout mode, with the scan enable free.

+----------------------------------+-------------+--------------+--------------+
| Run                              | Stops at    | Setup slow   | Hold fast    |
+==================================+=============+==============+==============+
| scripts as at commit ``66c6a90`` | detailed    | n/a          | n/a          |
|                                  | route       |              |              |
+----------------------------------+-------------+--------------+--------------+
| notch halo                       | GDS         | -0.903 ns    | +0.029 ns    |
+----------------------------------+-------------+--------------+--------------+
| notch halo, tree cells named     | GDS         | +0.350 ns    | +0.071 ns    |
+----------------------------------+-------------+--------------+--------------+
| the above, pclk scan ports timed | GDS         | +0.307 ns    | +0.046 ns    |
| against pclk (``bf91531``)       |             |              |              |
+----------------------------------+-------------+--------------+--------------+

----------------------------------
2. Pins without an access point
----------------------------------

Detailed routing stopped at once on a pin without an access point::

    [ERROR DRT-0073] No access point for rebuffer1094/A (sg13g2_inv_1).
    1 pins have none (sg13g2_inv_1/A N: 1).

The cell stood in the row right under the notch (y = 1,844.64 um, the
notch starts at 1,849.28 um), with no neighbour within 3 um and no supply
via near it. Moved in a scratch copy of the database, the same cell routed
one row lower, one strap width to the left and one to the right, and did
not where it stood. A first fix kept cells off the ends of the TopMetal1
straps in that row, and the next run stopped on two other cells of the
same row (``_50309_/A``, ``rebuffer2296/A``), neither near a strap end.
That fix was taken back. The cause lies in how the router treats the
row under the notch's blockage, and was not traced further. A placement
halo of 4 um (``NOTCH_HALO``) now runs along both inner edges of the
notch, so the row under the notch holds no cell. It costs about
9,000 um2 of the top's area. The top then routed with no violation.

------------------------
3. Tree of the top
------------------------

With the halo the top routed, but the tree builder had kept to one
family of buffers and said so::

    [INFO CTS-0934] Sign-off wants the ways from a clock to its registers
    alike, so the tree keeps to the families of sg13g2_buf_1.
    [WARNING CTS-0946] These families add 30 % to the latency of the tree.

The registers' latency rose from 3.17 to 3.64 ns (run of commit
``8e8f579``) to 4.69 to 5.31 ns at the slow corner. Paths from ports
whose input delays follow the tree then missed. The same tree built in a
scratch session from the placed database did not restrict itself, so the
trigger was not found. The top's settings now name the tree's cells
(``CTS_BUF_LIST``: buffers and inverters of drive 2 to 16). The latency is
3.19 to 3.66 ns at the slow corner and 1.45 to 1.62 ns at the fast corner
again, with 1,617 buffers on ``eq_clk``.

---------------------------
4. Ports of the pclk chain
---------------------------

The project's flat timing found one setup miss in the func mode at the
slow corner on the 5 ns tree::

    scan_in[3] -> u_reset.u_pclk_rst_sync.stage1/SCD   slack -0.368 ns

``scan_in[3]`` feeds the top's pclk chain, but it was timed against
``eq_clk`` as well as ``pclk``. Its ``eq_clk`` input delay follows the
tree, so the tree's latency counted against the one-period bound of the
crossing to ``pclk``. The pclk chain's ports are now timed against
``pclk`` alone.

----------------------------
5. Scan output net names
----------------------------

The buffers at the scan output ports left each port's name on the net in
front of the buffer, and the sign-off's structure and equivalence checks
took that net for the port. The chain's end net is now renamed
(``scan_chain_end_N``) before the port moves to the buffer's output. The
change applies at both levels and changes no geometry.

--------------------------------
6. Layout before the RTL change
--------------------------------

The top of commit ``bf91531`` (``make pnr-top-final``) is summarized in
the following table.

+-------------------------------------+-------------------------------------+
| Item                                | Value                               |
+=====================================+=====================================+
| Global-route overflow               | 74 tracks on 57 gcell edges, no     |
|                                     | edge short of tracks                |
+-------------------------------------+-------------------------------------+
| Router violations                   | 0 (12 s of detailed routing)        |
+-------------------------------------+-------------------------------------+
| Antenna violations                  | 0 nets, 0 pins                      |
+-------------------------------------+-------------------------------------+
| Logic cells (no fill, antenna cells | 48,107 cells, 748,747 um2           |
| or macros)                          |                                     |
+-------------------------------------+-------------------------------------+
| Hold buffers                        | 2,767 cells, 20,791 um2 (2.78 %)    |
+-------------------------------------+-------------------------------------+
| Register latency, slow              | 3.193 to 3.664 ns, spread 0.471 ns  |
+-------------------------------------+-------------------------------------+
| Register latency, fast              | 1.447 to 1.621 ns, spread 0.174 ns  |
+-------------------------------------+-------------------------------------+
| Partition clock advance, slow       | 1.643 to 1.684 ns                   |
+-------------------------------------+-------------------------------------+
| SRAM clock advance, slow            | 0.805 to 0.982 ns                   |
+-------------------------------------+-------------------------------------+

``u_vec_odd`` is clocked 0.805 ns ahead at the slow corner and 0.357 ns at
the fast one, less than the 1.0 and 0.5 ns aimed at. Its input hold is
judged by the sign-off and by the project's SRAM hold check.

------------------------------------
7. Clock gates open during reset
------------------------------------

The first whole sign-off of the top (on the layout of section 6) failed
its gate-level simulation: from random start states, seeds 1 and 3 gave no
output beat in seven of nine tests, at both the synthesized and the final
netlist::

    FAIL  gatesim      4 of 18 items passed
        fail synth/test=workload: fails from seed1, seed3: BENCH FAIL: 8 error(s),
        first: [workload] only 0 of 4265 dm_ beats by cycle 243466

The RTL failed the same way from seed 7. A probe of that run showed the
sequencer waiting in pass S for its 853rd Gram beat, because partition 2
issued its beats one cadence ahead of the others and the top only counts
beats that arrive from all four in the same cycle. The fetch stage
register of that partition's channel estimator stood at ``100001`` from
its start state through the whole reset. It sits behind the partition's
clock gate, which was closed during reset, and the simulator applies an
asynchronous reset only at an edge of the reset net or of the clock. The
reset net of that partition started low, so neither came.

The clock-gate wrapper now holds its gate open while its region is in
reset and for one cycle after it (commit ``df52535``), so that every gated
register sees clock edges while its reset is asserted. The RTL testbench
then passed all nine tests from random starts with seed 7, and ``qpsk``
with seeds 1 to 8. Both levels were synthesized and routed again.

The final layouts (``make pnr-branch-views`` and ``make pnr-top-final`` at
commit ``df52535``) are compared with the layouts before the change in the
following table. Figures are the flow's own final reports.

+----------------------------------+---------------+---------------+---------------+---------------+
| Item                             | eq_branch     | eq_branch     | vesoul_eq     | vesoul_eq     |
|                                  | before        | final         | before        | final         |
+==================================+===============+===============+===============+===============+
| Setup slow, layout mode          | +0.319 ns     | +0.555 ns     | +0.307 ns     | +0.232 ns     |
+----------------------------------+---------------+---------------+---------------+---------------+
| Hold fast, layout mode           | +0.094 ns     | +0.082 ns     | +0.046 ns     | +0.027 ns     |
+----------------------------------+---------------+---------------+---------------+---------------+
| Logic cells                      | 27,851        | 27,718        | 48,107        | 49,095        |
+----------------------------------+---------------+---------------+---------------+---------------+
| Cell area (um2)                  | 413,471       | 413,661       | 748,747       | 756,946       |
+----------------------------------+---------------+---------------+---------------+---------------+
| Hold buffers (share of area)     | 383 (0.70 %)  | 604 (1.09 %)  | 2,767 (2.78%) | 2,472 (2.47%) |
+----------------------------------+---------------+---------------+---------------+---------------+
| Register latency, slow           | 1.70-1.77 ns  | 1.87-2.06 ns  | 3.19-3.66 ns  | 3.42-3.95 ns  |
+----------------------------------+---------------+---------------+---------------+---------------+
| SRAM clock advance, slow         | 1.08-1.24 ns  | 1.10-1.21 ns  | 0.81-0.98 ns  | 0.88-0.92 ns  |
+----------------------------------+---------------+---------------+---------------+---------------+
| Router violations                | 0             | 0             | 0             | 0             |
+----------------------------------+---------------+---------------+---------------+---------------+

The top's global route of the final layout ends with an overflow of 65
tracks on 46 gcell edges, none short of tracks, and the routed top's feed
points are those committed in ``signoff/vesoul_eq.feed.toml``.

----------------------------------
8. Port buffers of the scan inputs
----------------------------------

The whole sign-off of the top on the layout of section 7 failed one
electrical rule::

    FAIL  electrical   18 of 19 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]

The stitch connects each ``scan_in`` port straight to its chain's first
flop, and the timing repairs buffered every other port because of its
wire length. After the RTL change the pclk chain began at a flop next to
its pin. The stitch now puts a buffer (``scan_in_buffer_N``) in front of
each chain's first flop where the level's settings name a cell for it
(``SCAN_IN_BUFFER``), and the top's do. The partition's settings name
none, so the partition is unchanged. On chains 2 and 3 the later repairs
replaced that buffer by one of their own (``load_slew8440`` and
``rebuffer9223``), so every top chain still starts behind one buffer, but
not always under the stitch's name.

The final top (``make pnr-top-final`` at commit ``3536fd3``) is compared
with the top of section 7 in the following table.

+----------------------------------+-------------------+-------------------+
| Item                             | Section 7         | Final             |
+==================================+===================+===================+
| Setup slow, layout mode          | +0.232 ns         | +0.271 ns         |
+----------------------------------+-------------------+-------------------+
| Hold fast, layout mode           | +0.027 ns         | +0.054 ns         |
+----------------------------------+-------------------+-------------------+
| Logic cells, area                | 49,095, 756,946   | 49,175, 750,615   |
|                                  | um2               | um2               |
+----------------------------------+-------------------+-------------------+
| Hold buffers (share of area)     | 2,472 (2.47 %)    | 3,378 (3.40 %)    |
+----------------------------------+-------------------+-------------------+
| Register latency, slow           | 3.42 to 3.95 ns   | 3.31 to 3.98 ns   |
+----------------------------------+-------------------+-------------------+
| Partition clock advance, slow    | 1.79 to 1.92 ns   | 1.88 to 1.94 ns   |
+----------------------------------+-------------------+-------------------+
| SRAM clock advance, slow         | 0.88 to 0.92 ns   | 0.94 to 1.14 ns   |
+----------------------------------+-------------------+-------------------+
| Global-route overflow            | 65 tracks on 46   | 43 tracks on 27   |
|                                  | edges             | edges             |
+----------------------------------+-------------------+-------------------+
| Router violations                | 0                 | 0                 |
+----------------------------------+-------------------+-------------------+

With four more cells the placement of the top came out different, and
the hold repair placed 906 more buffers. The cause of the larger count
was not traced. The feed points of the routed top are still those
committed.
