..
   --------------------------------------------------------------
   top_clock_tree.rst    Top clock tree after the outage count
   --------------------------------------------------------------

Top Clock Tree of Release 2.1
=============================

1. Runs
-------

The outage count of Release 2.1 adds 19 flops and a few gates to
``eq_seq`` (run record Outage Count). The partition's sources did not
change, and its routed DEF came out byte for byte equal to that of
Release 2.0. The top was laid out again from synthesis on the same
floorplan, and its first layout came out far worse than that of Release
2.0, although only the admission logic had changed. Four layouts were
made in the working checkout, each from the one before with one change,
and judged on the flow's summary and on partial sign-off runs of the
slack, clocks, electrical and power checks. The layout of Release 2.0
was made again from commit ``f1deca6`` on this machine for the first
column, and its flow reports equal those of the release.

=================================  ===========  ===========  ===========  ===========  ===========
Figure (slow corner unless noted)  Release 2.0  New RTL,     Builder's    One SRAM     Buffers at
                                                160 um       distance     a net        the taps
=================================  ===========  ===========  ===========  ===========  ===========
Tree cells of ``eq_clk``           1,931        2,313        1,185        1,185        1,185
Levels of the tree                 21 to 40     34 to 55     8 to 24      8 to 24      8 to 24
Register latency, mean             3.773 ns     4.540 ns     3.269 ns     3.329 ns     3.174 ns
Register spread                    0.445 ns     0.553 ns     0.549 ns     0.538 ns     0.272 ns
Register spread, fast              0.192 ns     0.231 ns     0.277 ns     0.240 ns     0.115 ns
Spread before and after the taps   0.252,       0.141,       0.122,       0.122,       0.122,
                                   0.260 ns     not read     0.464 ns     0.398 ns     0.155 ns
Gates' registers from the mean     -0.068 to    not read     -0.190 to    -0.235 to    -0.043 to
                                   +0.132 ns                 +0.173 ns    +0.114 ns    +0.057 ns
Hold buffers, share of area        3.42%        6.51%        2.51%        2.56%        2.25%
Cells                              51,148       54,408       48,496       48,710       48,402
SRAM advance, slow                 0.802 to     0.877 to     0.872 to     0.750 to     0.698 to
                                   0.995 ns     1.043 ns     1.159 ns     1.234 ns     1.136 ns
Sign-off setup slack               +0.345 ns    +0.564 ns    +0.569 ns    not run      +0.592 ns
Sign-off hold slack (fast)         +0.111 ns    +0.105 ns    +0.070 ns    not run      +0.101 ns
Sign-off clock skew                0.416 ns     0.589 ns     0.599 ns     not run      0.307 ns
Power of the top's own cells       15.64 mW     17.08 mW     14.22 mW     not run      14.32 mW
Flat timing, hold at fast corner   +0.034 ns    not run      +0.043 ns    not run      +0.079 ns
=================================  ===========  ===========  ===========  ===========  ===========

The Release 2.0 column takes its sign-off and flat-timing figures from
the release run of commit ``2ca394d``. The gates' offsets are the flow's
figures after repair, on placement parasitics. The run table's rows of
these layouts hold the flow's own slack, whose worst setup path runs from
the ``scan_en`` port into ``pclk`` registers, a path that the sign-off's
modes hold constant by case analysis (-0.307 ns on the layout with the
160 um limit).

2. Cause and Fix
----------------

The tree builder had been asked for at most 160 um between tree cells.
On the Release 2.0 layout it warned that it did not keep that distance
(``CTS-0945``, cells up to 261 um apart) and built 21 to 40 levels. With
the new netlist it kept the distance, for ``pclk`` too, and built 34 to
55 levels: every register 0.77 ns later, twice the hold buffers and 1.4 mW
more in the top's own cells. The distance lay at the edge of what the
builder keeps across the partitions, so the limit was removed and the
builder chooses the distance itself. Its tree has 8 to 24 levels and a
register spread of 0.122 ns before the SRAM taps.

The SRAM taps then spread the registers to 0.464 ns. The SRAM clock
buffer stood in front of the SRAM pin, so the long wire from the tap
hung on a tree net, and in the shallow tree such a net feeds hundreds of
registers. Three SRAMs had also chosen the same net. Giving each SRAM a
net of its own helped little (0.398 ns). With the buffer placed at the
tap net's driver, the tree net sees only the buffer's input and the
buffer drives the long wire, and the spread after the taps is 0.155 ns.
The gates' balance then holds every gate's registers within -0.043 to
+0.057 ns of the mean, and the routed spread is 0.272 ns against 0.445
ns in Release 2.0. The partition keeps its buffers in front of its SRAM
pins, because its layout was not to change.

3. Caveats
----------

The SRAM clock advance at the top is 0.698 to 1.136 ns at the slow
corner and 0.285 to 0.488 ns at the fast corner, short of the aimed 1.0 ns
at ``u_fact_even``, ``u_fact_odd`` and ``u_vec_even`` and of the aimed 0.5
ns at all four. Hold
repair placed 102 buffers in front of 37 of the 240 timed SRAM inputs,
and the SRAM hold check passes with an A_DIN hold slack of +0.110 ns at
the fast corner (+0.146 ns in Release 2.0). The layouts with one SRAM a
net and without it were not signed off, and only the chosen layout went
to the whole sign-off (run record Release 2.1).
