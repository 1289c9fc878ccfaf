.. --------------------------------------------------------------
.. integration.rst    Notes for chip integration of the block
.. --------------------------------------------------------------

===========================
Vesoul-EQ Integration Notes
===========================

----------
1. Outline
----------

1.1 Outline and Notch
~~~~~~~~~~~~~~~~~~~~~

The block is an L-shaped hard macro in a bounding box of 4,190.88 x 4,505.76 um
(18,883,099 um2, against the specification's goal of 18,884,000 um2) with its
origin at the lower left corner. The upper-right notch (x > 1,820.48 um and
y > 1,849.28 um, 2,370.40 x 2,656.48 um) is left to the demapper and FEC
block, and the L covers 12,586,179 um2 (run record Hand-off Views and Check,
section 1). The notch carries placement and routing blockages on every layer
inside the block, and the LEF abstract marks the L with OVERLAP shapes, so the
chip floorplan may place another block in the notch. The derivation of the
outline is in section 12 of the specification.

Signals use Metal1 to Metal5 inside the partitions and up to TopMetal1 at the
top. TopMetal2 belongs to the chip, and the block has no TopMetal2 shapes.

1.2 Signal Pins
~~~~~~~~~~~~~~~

The block has 293 signal pins, 114 on the bottom edge, 132 on the left edge
and 47 inside the box just below the notch's lower edge. Their groups are
given in the following table, with the pin centres as placed in the routed
top of commit 3536fd3, which Release 2.0 keeps. Within a group the pins run
in the order listed, west to east along the bottom edge and below the notch
and south to north along the left edge, and each bus starts with bit 0.

+--------------------------------------------+-------+--------------+--------+---------------------------------+
| Pins                                       | Count | Edge         | Layer  | Centres (um)                    |
+============================================+=======+==============+========+=================================+
| ``fft3_valid``, ``fft3_first``,            | 28    | bottom       | Metal2 | x = 120.48 to 677.28, y = 0.36  |
| ``fft3_symbol``, ``fft3_data``             |       |              |        |                                 |
+--------------------------------------------+-------+--------------+--------+---------------------------------+
| ``fft2_*``, as stream 3                    | 28    | bottom       | Metal2 | x = 697.92 to 1,254.24          |
+--------------------------------------------+-------+--------------+--------+---------------------------------+
| ``eq_clk``, ``eq_rst_n``                   | 2     | bottom       | Metal2 | x = 1,274.88 and 1,295.52       |
+--------------------------------------------+-------+--------------+--------+---------------------------------+
| ``fft1_*``, as stream 3                    | 28    | bottom       | Metal2 | x = 1,316.16 to 1,872.48        |
+--------------------------------------------+-------+--------------+--------+---------------------------------+
| ``fft0_*``, as stream 3                    | 28    | bottom       | Metal2 | x = 1,893.12 to 2,449.92        |
+--------------------------------------------+-------+--------------+--------+---------------------------------+
| ``dm_valid``, ``dm_ready``, ``dm_last``,   | 47    | below the    | Metal2 | x = 1,855.27 to 2,535.61,       |
| ``dm_symbol``, ``dm_carrier``, ``dm_rel``, |       | notch        |        | y = 1,847.28                    |
| ``dm_q``, ``dm_i``                         |       |              |        |                                 |
+--------------------------------------------+-------+--------------+--------+---------------------------------+
| ``pclk``, ``presetn``                      | 2     | left         | Metal3 | y = 115.08 and 130.20, x = 0.36 |
+--------------------------------------------+-------+--------------+--------+---------------------------------+
| ``apb_psel``, ``apb_penable``,             | 88    | left         | Metal3 | y = 145.32 to 1,462.44          |
| ``apb_pwrite``, ``apb_pready``,            |       |              |        |                                 |
| ``apb_pslverr``, ``apb_pprot``,            |       |              |        |                                 |
| ``apb_pstrb``, ``apb_paddr``,              |       |              |        |                                 |
| ``apb_pwdata``, ``apb_prdata``             |       |              |        |                                 |
+--------------------------------------------+-------+--------------+--------+---------------------------------+
| ``scan_en``, ``scan_mode``                 | 2     | left         | Metal3 | y = 1,635.90 and 1,659.42       |
+--------------------------------------------+-------+--------------+--------+---------------------------------+
| ``scan_in[19:0]``                          | 20    | left         | Metal3 | y = 1,683.36 to 2,136.12        |
+--------------------------------------------+-------+--------------+--------+---------------------------------+
| ``scan_out[19:0]``                         | 20    | left         | Metal3 | y = 2,160.06 to 2,612.82        |
+--------------------------------------------+-------+--------------+--------+---------------------------------+

The pins are spaced 20.64 um on the bottom edge, 15.12 um or more on the left
edge and about 14.8 um below the notch. The streams of the left arm (2 and 3)
enter at the west end of the bottom edge and those of the bottom arm (0 and 1)
at the east end. The demapper pins lie inside the box, within 2 um below the
notch and clear of its blockage, and their Metal2 openings are free of metal
in the GDS (run record Hand-off Views and Check, section 1). Every left-edge
pin lies below the left arm.

--------------
2. Supply Pins
--------------

2.1 Pins and Chip Grid
~~~~~~~~~~~~~~~~~~~~~~

The supply nets are VDD and VSS. The block's supply pins are its vertical
TopMetal1 straps, 2.2 um wide, which run over the whole height of each arm of
the L. VDD straps lie at x = 16.44 + 75.6n um and VSS straps at
x = 54.24 + 75.6n um, on one global pitch of 75.6 um that the partitions
share, mirrored partitions included. The LEF abstract holds 56 VDD and 55 VSS
straps. On the Release 2.2 top all 172 supply pins of the four partitions lie
under a top strap of their net.

The chip's horizontal TopMetal2 straps feed the block where they cross its
TopMetal1 straps of the same net, through a TopVia2 array at every such
crossing. The block needs a TopMetal2 strap of each net at least every 200 um
over the whole L, with VDD and VSS alternating. The sign-off's IR analysis of
the top takes such a grid, VDD at y = 50 + 200n um and VSS at
y = 150 + 200n um in block coordinates, which gives 840 VDD and 807 VSS feed
points. The feed points are derived from the routed top by the project's
feed-point script with a pitch of 200 um, and ``make signoff`` compares them
with the committed set.

2.2 Static IR Drop
~~~~~~~~~~~~~~~~~~

The static IR drop limit of 3% per rail is shared as 2.0% inside the
partitions, measured from their TopMetal1 pins, and 1.0% at the top, measured
from the chip's feed points. The drops measured by the whole sign-offs of
Release 2.2, at the typical corner and with its power, are given in the
following table.

===========  ==========  ==================  ==================  ========================================
Level        Limit       VDD                 VSS                 Fed from
===========  ==========  ==================  ==================  ========================================
eq_branch    2.0%        0.052% (0.63 mV)    0.053% (0.63 mV)    its 22 VDD and 21 VSS TopMetal1 pins
vesoul_eq    1.0%        0.083% (1.00 mV)    0.055% (0.66 mV)    840 VDD and 807 VSS feed points
===========  ==========  ==================  ==================  ========================================

The top's figure is an estimate, because the partitions count in it with the
power of their own run. The top's worst VDD point lies at about
(1,644, 2,884) um, in the left arm beside the corridor, and its worst VSS
point near the bottom edge at about x = 1,273 um.

The drop along the TopMetal1 straps between feed points is small at this
pitch. Each VDD strap collects the current of a 75.6 um column. The block
draws about 68 mA at the typical corner (81.40 mW at 1.20 V) and about
80 mA at the fast corner (105.72 mW at 1.32 V, section 6), or 6.4 mA/mm2
over the L. A strap of 0.021 ohm/sq and 2.2 um (0.0095 ohm/um) fed every
200 um then drops at most
4.8e-7 A/um x 0.0095 ohm/um x 200^2 um^2 / 8 = 0.02 mV, against the 10.8 mV
budget of the top. The rest of the budget is left for the top's own rails
and straps below TopMetal1. Scaled by the current of the fast corner, the
measured drops become about 0.74 mV in the partition and 1.18 mV at the
top (estimates, no IR run was made at that corner).

--------------------------------
3. Timing Views and Port Budgets
--------------------------------

3.1 Corners and Slack
~~~~~~~~~~~~~~~~~~~~~

The block is handed over with its GDS, the LEF abstract, Liberty timing
models, the netlists, SPEF and stand-alone SDC files, at three corners and in
the modes ``func`` and ``shift`` (section 5). The corners are given in the
following table. The sign-off extracts with one nominal set of RC rules and
takes the capacitance times 1.12 at the slow corner and times 0.88 at the fast
one.

=======  ===================  ===================  =========================
Corner   Standard cells       SRAMs                Sign-off parasitics
=======  ===================  ===================  =========================
slow     1.08 V, 125 C        1.08 V, 125 C        capacitance x 1.12
typ      1.20 V, 25 C         1.20 V, 25 C         nominal
fast     1.32 V, -40 C        1.32 V, -55 C        capacitance x 0.88
=======  ===================  ===================  =========================

The clocks carry 5% OCV derates, 250 ps of setup uncertainty and 50 ps of
hold uncertainty. The worst slack of the routed block in ``func`` is given in
the following table. The slow and fast figures come from flat timing of the
top with every partition copy on its own netlist and parasitics, and the
typical ones from the check of the hand-off SDC files, which times the top
with the partitions by their views. Both use nominal parasitics, and the
figures are those of the release run (run record Release 2.2, section 1).

=======  ================  ================  ========================  ========================
Corner   Setup WNS         Hold WNS          Worst boundary setup      Worst boundary hold
=======  ================  ================  ========================  ========================
slow     +0.254 ns         +0.146 ns         +1.585 ns                 +0.661 ns
typ      +1.705 ns         +0.109 ns         not reported              not reported
fast     +2.516 ns         +0.051 ns         +3.455 ns                 +0.212 ns
=======  ================  ================  ========================  ========================

The sign-off's slack check on the Release 2.2 layouts gives a setup slack of
+0.695 ns in the partition and +0.509 ns at the top, and a hold slack of
+0.115 ns and +0.076 ns, the worst over modes and corners, with the top
timing the partitions by their views. The partition's hold figure is the
same in both modes at the fast corner. In ``shift`` the sign-off's setup
slack is +9.90 ns in the partition and +20.45 ns at the top (run record
Release 2.2, section 1). The flat hold slack of +0.051 ns at the fast
corner is at the scan data input of the partition link register
``gen_link[3].symbol_p[0]``.

Hold repair placed 981 buffers in the partition (7,510 um2, 1.78% of its
cell area) and 4,659 at the top (34,737 um2, 4.49%), against 1.83% and
2.25% in Release 2.1, 3.42% at the top of Release 2.0 and 1.09% and 4.23%
in Release 1.2. The top's share doubled with the wider spread of its
registers' clock arrivals (section 4.1). The specification allows 10%.

3.2 Port Budgets
~~~~~~~~~~~~~~~~

The block was closed to the external delays of its SDC, which the sign-off
holds to the specification's port limits. They are given in the following
table. Every delay counts from the mean clock arrival at the block's own
registers of that clock, so the chip's share of a path is the rest of the
period, counted from the same point, less its own uncertainty. Every input is
driven by sg13g2_buf_4 and every output is loaded with 10 fF.

+-------------------------------------------+--------+-----------------------+-----------------------+
| Ports                                     | Clock  | Input delay,          | Output delay,         |
|                                           |        | max and min           | max and min           |
+===========================================+========+=======================+=======================+
| ``fftB_valid``, ``fftB_first``,           | eq_clk | 4.2 ns, 0             |                       |
| ``fftB_symbol``, ``fftB_data``            |        |                       |                       |
+-------------------------------------------+--------+-----------------------+-----------------------+
| ``dm_ready``                              | eq_clk | 3.0 ns, 0             |                       |
+-------------------------------------------+--------+-----------------------+-----------------------+
| ``dm_valid``, ``dm_i``, ``dm_q``,         | eq_clk |                       | 3.0 ns, 0             |
| ``dm_rel``, ``dm_carrier``,               |        |                       |                       |
| ``dm_symbol``, ``dm_last``                |        |                       |                       |
+-------------------------------------------+--------+-----------------------+-----------------------+
| ``apb_psel``, ``apb_penable``,            | pclk   | 9.0 ns, 0             |                       |
| ``apb_pwrite``, ``apb_paddr``,            |        |                       |                       |
| ``apb_pwdata``, ``apb_pstrb``,            |        |                       |                       |
| ``apb_pprot``                             |        |                       |                       |
+-------------------------------------------+--------+-----------------------+-----------------------+
| ``apb_pready``, ``apb_prdata``,           | pclk   |                       | 9.0 ns, 0             |
| ``apb_pslverr``                           |        |                       |                       |
+-------------------------------------------+--------+-----------------------+-----------------------+
| ``scan_en``, ``scan_mode``, ``scan_in``   | eq_clk | 40% of the period,    | 40% of the period,    |
| and ``scan_out`` but bit 3                |        | 3.39 ns in ``func``,  | as the inputs         |
|                                           |        | 16 ns in ``shift``, 0 |                       |
+-------------------------------------------+--------+-----------------------+-----------------------+
| ``scan_in[3]``, ``scan_out[3]``           | pclk   | 40% of the period,    | 40% of the period,    |
|                                           |        | 8 ns in ``func``,     | as the input          |
|                                           |        | 16 ns in ``shift``, 0 |                       |
+-------------------------------------------+--------+-----------------------+-----------------------+

In ``shift`` the functional ports keep their ``func`` delays against the
40 ns clocks. ``eq_rst_n`` and ``presetn`` have no external delay. Inside the
block each is bounded to one ``eq_clk`` period (8.474 ns) from its pin to
every clear pin and to the first flop of its ``pclk`` synchronizer, without
clock latency and without a hold check. Paths between ``eq_clk`` and
``pclk`` are bounded in the same way and never leave the block.

----------------------------
4. Clocks, Resets and Scan
----------------------------

4.1 Clocks
~~~~~~~~~~

``eq_clk`` (118 MHz in ``func``) and ``pclk`` (50 MHz) are asynchronous to each
other, and the block synchronizes every crossing inside. In ``shift`` both run
at 25 MHz (40 ns). The clock trees of the routed block are given in the
following table, as the late rising arrival at the clock pins of the
edge-triggered registers. The top's registers count from the block's clock
pin and the partition's from the partition's own clock pin. The spread is
the range of these arrivals, without credit for shared clock paths. The
rows are those of the Release 2.2 layouts (run record Release 2.2,
section 1).

+-----------+--------+------------------------------+-----------------+-----------+----------+
| Clock     | Corner | Registers                    | Insertion delay | Mean      | Spread   |
+===========+========+==============================+=================+===========+==========+
| eq_clk    | slow   | 5,294 of the top             | 3.062 to        | 3.263 ns  | 0.435 ns |
|           |        |                              | 3.498 ns        |           |          |
+-----------+--------+------------------------------+-----------------+-----------+----------+
| eq_clk    | slow   | 2,847 in a partition, from   | 2.128 to        | 2.220 ns  | 0.329 ns |
|           |        | its clock pin                | 2.457 ns        |           |          |
+-----------+--------+------------------------------+-----------------+-----------+----------+
| eq_clk    | fast   | 5,294 of the top             | 1.419 to        | 1.505 ns  | 0.165 ns |
|           |        |                              | 1.584 ns        |           |          |
+-----------+--------+------------------------------+-----------------+-----------+----------+
| eq_clk    | fast   | 2,847 in a partition, from   | 0.906 to        | 0.961 ns  | 0.135 ns |
|           |        | its clock pin                | 1.040 ns        |           |          |
+-----------+--------+------------------------------+-----------------+-----------+----------+
| pclk      | slow   | 141 of the top               | 0.596 to        | 0.610 ns  | 0.029 ns |
|           |        |                              | 0.625 ns        |           |          |
+-----------+--------+------------------------------+-----------------+-----------+----------+
| pclk      | fast   | 141 of the top               | 0.284 to        | 0.289 ns  | 0.013 ns |
|           |        |                              | 0.297 ns        |           |          |
+-----------+--------+------------------------------+-----------------+-----------+----------+

The top's tree starts each partition's clock pin 2.263 to 2.306 ns ahead of
the mean of the top's registers at the slow corner and 0.979 to 0.987 ns
ahead at the fast corner. The partition's registers are therefore clocked
0.043 to 0.086 ns (slow) and 0.018 to 0.026 ns (fast) before that mean. The
top's sign-off gives a clock skew of 0.489 ns, a port skew of 0.173 ns and a
clock slew of 60.9 ps. The top's tree of Release 2.2 is two levels deeper
than that of Release 2.1 (8 to 26 levels), and its register spread at the
slow corner grew from 0.272 ns to 0.435 ns. The clock gates hang in the trees as section 16.7 of
the specification gives, so that each gate's registers land near the
registers' mean. The typical corner is not reported. The Liberty
models carry the insertion delay in their arcs, and the chip's clock tree
balances the block's clock pins against the chip flops that talk to it.

4.2 Clock Gating
~~~~~~~~~~~~~~~~

Release 2.0 gates the registers of ``eq_clk`` at the grain of their loads
(specification, section 16). Each partition has 28 gates and the top 70, all
sg13g2_slgcp_1, and 94.9% of the partition's flops and 87.1% of the top's
sit behind a gate. A gate holds its registers' clock off in the cycles
between their loads, and every register keeps its own load condition, so no
port behaves differently in ``func``. The 16 entries of the output FIFO are
the exception, because they load only through their gates. With
``scan_en`` = 1 all gates are open and the ``dm_`` outputs while
``dm_valid`` is low are not defined. The ``pclk`` domain, the
synchronizers, the crossing words and the reset stages are not gated.

The test enable of every gate is ``scan_en``, which opens every gate in
``shift``, so the chains shift on every clock edge. Each gate is also held
open while its region is in reset and for one cycle after it, so that every
gated register sees clock edges during its reset. The gates' enables are
timed inside the block. The clock latencies of section 4.1 and the arcs of
the timing views include the latency of the gated branches, so the chip
times the block by its views as before and needs no gating check of its
own.

4.3 Resets
~~~~~~~~~~

``eq_rst_n`` and ``presetn`` are asynchronous, active low and synchronized
inside the block, so the chip may assert and release them at any time and
independently, provided that ``pclk`` runs while either is asserted. In the
``eq_clk`` domain ``eq_rst_n`` acts at once. In the ``pclk`` domain both act
on the 2nd or 3rd ``pclk`` edge after they fall (edge R, specification,
section 10.1), so a pulse must stay low for more than one ``pclk`` period plus
a setup and hold window of under 1 ns. Their minimum assertion lengths are
given in the following table (specification, section 10.3). A four-state
simulation of both routed levels of Release 2.2 from an unknown start, with
these lengths, gave no x or z on any control output (run record
Release 2.2, section 1).

============  ============================  ==========================================
Reset         Minimum assertion             Released regions run from
============  ============================  ==========================================
``eq_rst_n``  8 ``eq_clk`` cycles, 67.8 ns  5th ``eq_clk`` edge after the release
``presetn``   4 ``pclk`` cycles, 80 ns      3rd ``pclk`` edge after the release
============  ============================  ==========================================

``pclk`` must run for the whole minimum length of either reset, also at
power-up, and ``eq_clk`` may stop during a reset. Both must run after a
release. If ``pclk`` does not run through an ``eq_rst_n`` pulse, the
``eq_clk`` side is cleared alone, and cfg_ok can stay 0 until CTRL or NOISE
is written (specification, section 10.3). A reset of one domain alone leaves
the block in a defined state, as given in section 10.2 of the
specification. In the timing models both pins reach the first stage of a
synchronizer in the ``pclk`` domain through a data pin, and ``eq_rst_n`` also
reaches the clear pins of the ``eq_clk`` synchronizer.

4.4 Scan
~~~~~~~~

``scan_en`` and ``scan_mode`` are static in each mode, both 0 in ``func`` and
both 1 in ``shift``. The block has 20 scan chains on ``scan_in[19:0]`` and
``scan_out[19:0]``, which shift at 25 MHz with every clock gate open. The
chains of the Release 2.2 layouts are given in the following table.

==========================  ==========================  =======  ==========================
Chains                      Ports                       Clock    Flops per chain
==========================  ==========================  =======  ==========================
top 0 to 2                  bits 0 to 2                 eq_clk   1,764, 1,765 and 1,765
top 3                       bit 3                       pclk     141
partition ``u_branchb``     bits 4b + 4 to 4b + 7       eq_clk   711 in one, 712 in the
                                                                 other three
==========================  ==========================  =======  ==========================

Each of the top's chains starts behind a buffer at its ``scan_in`` port, and
a partition's chains run from the top's pins to the partition's pins with no
top flop between them. The chains hold no inverter. A shift simulation of all
20 chains of the routed netlists of Release 2.2 passed, with the patterns
0011 and all ones with zeros in the reset stages (run record Release 2.2,
section 1). The lengths of the earlier releases are
given in section 9. The chip's scan patterns must be built for the chain
lengths of the layout that it takes.

-----------------
5. Hand-off Views
-----------------

The hand-off views are written by ``make views`` into ``build/views``
from the final routed layouts of both levels, and ``make check-views``
reads every one of them back in the router's timer. The GDS and the LEF's
openings are checked as they are written, and the rest by the check. The
files, how each is made and what it is checked against are given in the
following table, with CORNER one of ``slow``, ``typ`` and ``fast`` and
MODE one of ``func`` and ``shift``.

+--------------------------------+---------------------------------------------+---------------------------------------------+
| File                           | Made from                                   | Checked against                             |
+================================+=============================================+=============================================+
| ``vesoul_eq.gds``              | the top's merged stream from the layout     | each cell of the partition's own GDS and of |
|                                | flow, with the four partitions and all 20   | the kit's SRAM GDS, and the count of each   |
|                                | SRAMs in it, written without time stamps    | macro placed (4, 18 and 2)                  |
+--------------------------------+---------------------------------------------+---------------------------------------------+
| ``vesoul_eq.lef``              | the router's abstract of the top, cut to    | the netlist's 293 ports, each pin on the    |
|                                | the L by an OVERLAP outline, Metal1 to      | left or bottom edge or within 2 um below    |
|                                | TopMetal1 blocked over the L alone, the     | the notch, on Metal2 or Metal3, the notch   |
|                                | TopMetal1 straps of top and partitions as   | open on every layer, and the Metal2         |
|                                | the VDD and VSS pins                        | openings free of metal in the GDS           |
+--------------------------------+---------------------------------------------+---------------------------------------------+
| ``vesoul_eq_CORNER.lib``       | the flat netlists and parasitics in mode    | flat timing of the routed top at the slow   |
|                                | ``func``, one corner a session, with that   | and fast corners, every setup, hold and     |
|                                | corner's SDC less its driving cells         | clock-to-output arc within 20 ps            |
+--------------------------------+---------------------------------------------+---------------------------------------------+
| ``vesoul_eq.v``,               | the routed netlists of the top and of the   | linked on the kit's cells, with the ports   |
| ``eq_branch.v``                | partition, as written by the layout flow    | equal to the LEF and Liberty pins           |
+--------------------------------+---------------------------------------------+---------------------------------------------+
| ``vesoul_eq_CORNER.spef``      | extraction of the top's final layout        | read with every loaded net annotated        |
+--------------------------------+---------------------------------------------+---------------------------------------------+
| ``vesoul_eq_MODE_CORNER.sdc``  | the committed SDC, evaluated in the timer   | the slack of every port and the worst and   |
|                                | on the routed top at that corner, as        | total slack under the committed SDC, within |
|                                | sign-off times it, and written by           | 10 ps                                       |
|                                | ``write_sdc``                               |                                             |
+--------------------------------+---------------------------------------------+---------------------------------------------+
| ``eq_branch.gds``, ``.lef``,   | the partition's routed GDS and netlist and  | read back, the Liberty pins against the     |
| ``.v``, ``_CORNER.lib``,       | the views that the top was routed on, as    | partition's netlist, the parasitics in the  |
| ``_CORNER.spef``               | they stand                                  | flat timing of the top                      |
+--------------------------------+---------------------------------------------+---------------------------------------------+
| ``eq_branch_MODE_CORNER.sdc``  | the partition's committed SDC, evaluated    | the slack of every port under the committed |
|                                | on its routed layout as for the top         | SDC, within 10 ps                           |
+--------------------------------+---------------------------------------------+---------------------------------------------+

The SDC files stand alone. The port budgets of the committed SDC count
from the mean clock arrival at the registers, and the timer replaces that
by the register nearest the mean, whose clock pin is named in each
``set_input_delay`` and ``set_output_delay`` as its reference pin. The
register differs from corner to corner, and an output's slack is credited
with the clock path that it shares with that register, so each corner has
an SDC of its own. The reference pins lie inside the block, so these SDC
files apply to the netlist with its parasitics and not to the Liberty
model.

The model's input checks hold the block's 5% OCV derates, and its
clock-to-output arcs hold none. The chip must therefore time the model
with derates of 0.95 (early) and 1.05 (late) on cells and nets, which
then apply to the clock-to-output arcs alone, and add its own clock
uncertainty. The model's arcs include the block's clock insertion delay.
It is written with no driving cell on the inputs, because the writer
counts a driving cell into every arc, and the port loads and budgets of
the SDC do not enter it. ``apb_pready`` is a constant and has no arc.
``scan_en`` and ``scan_mode`` have no arc in ``func``, and the setup arcs
of ``eq_rst_n`` and ``presetn`` are the recovery checks of the reset
synchronizers, which the check does not compare. Scan shift is timed on
the netlist with the ``shift`` SDC.

The 20 ps limit is under half of the 50 ps hold uncertainty, so a model
error within it cannot use up the hold margin that the chip sets. On the
views of Release 2.2 the worst difference is 9.6 ps, on the clock-to-output arc of ``dm_i[9]``
at the slow corner (run record
Release 2.2, section 1). On the views of Release 2.1 it was 12.3 ps, on
the views of Release 2.0 9.0 ps, on the first layouts of Release 2.0
11.5 ps, on those of Release 1.2
16.1 ps, and on those of Release 1.0 15.0 ps,
on the setup check of ``apb_paddr[8]``.
The three parasitic files hold the same resistances and capacitances,
because the extraction has one rules file for all corners.

--------
6. Power
--------

The sign-off gives the power at the typical corner only, with the activity of
the testbench's workload test (``+test=workload``, five output symbols of
853 carriers at 118 MHz). The project's power script gives the slow and fast
corners from the same activity, read onto the routed netlists with their
extracted parasitics and the corner's cell and SRAM libraries in ``func``
(run record Release 1.0, section 5). The top is analysed flat,
with every partition copy on the partition's netlist, parasitics and
activity. The figures of Release 2.2 are those of its release run (run
record Release 2.2, section 3), and those of Release 1.2 are given for
comparison in the following table.

========  ===========================  =======  ==============  =================  ==============
Corner    Source                       Release  ``eq_branch``   Top's own logic    Block
                                                                and SRAMs
========  ===========================  =======  ==============  =================  ==============
slow      power script, estimate       2.2      14.13 mW        12.36 mW           68.87 mW
typ       sign-off's power check       2.2      16.61 mW        14.96 mW           81.40 mW
fast      power script, estimate       2.2      21.67 mW        19.06 mW           105.72 mW
slow      power script, estimate       1.2      21.3 mW         26.6 mW            111.8 mW
typ       whole sign-offs              1.2      25.5 mW         32.5 mW            134.5 mW
typ       power script, comparison     1.2      26.2 mW         33.0 mW            137.7 mW
fast      power script, estimate       1.2      32.9 mW         41.1 mW            172.8 mW
========  ===========================  =======  ==============  =================  ==============

The sign-off's block figure is an estimate, because each partition counts in
it with the power of its own run, 16.61 mW in Release 2.2. Of that figure
7.47 mW is taken by sequential cells, 3.09 mW by the clock network and its
gates, 5.55 mW by combinational logic and 0.50 mW by the SRAMs. The clock gating of
section 4.2 cut the partition's power by 35% and the block's by 39% against
Release 1.2 at the typical corner, and the block's by 38% at the slow and
fast corners. The top's shallower clock tree of Release 2.1 took its own
cells from 15.64 mW to 14.32 mW and the block from 81.97 mW to 80.64 mW,
and the deeper tree and twice the hold buffers of Release 2.2 brought them
to 14.96 mW and 81.40 mW.

The slow and fast figures are estimates as well. They rest on nominal
parasitics, where the sign-off takes 1.12 and 0.88 times the capacitance at
these corners, and on an activity from the typical-corner workload run. On
Release 1.2 the script gave 2.8% more than the sign-off at the typical
corner in the partition and 2.4% more for the block. The internal power
agreed, and the difference was switching power on the parasitics of the
project's own extraction. The release runs of Releases 2.0 to 2.2 did not
repeat this comparison. In Release 2.2 the SRAMs take about 3% of the partition's
power at every corner (0.41 mW at the slow corner, 0.70 mW at the fast
one), and the block's leakage is 0.19 mW at the slow corner and less at the
others. The activity comes from a simulation without cell delays, so glitch
power is left out at every corner.

The power is measured by ``make power-corners``, which writes its reports to
``build/h_power`` (``POWER_CORNERS`` and ``POWER_LEVELS`` select the runs, and
``typ`` repeats the comparison with the sign-off).

---------------------
7. Approved Cell List
---------------------

Every standard cell of the block comes from the approved list, which keeps
only the cells with fab yield data. The list is built from the installed
library at build time, and the rules and the removed cells are given in
section 15 of the specification. It removes the cells with four-high series
stacks, the four-input multiplexer, the tristate and bus-hold cells, the delay
cells and the smallest drive of each flop and latch family, and keeps 56 of
the kit's 84 cells. The clock gates, the fillers, the tie cells and the
antenna diode stay.

The list and the audit run on any netlist or DEF as given in the following
table. The audit reads every instance of a Verilog netlist and every
component of a DEF, and exits 0 when each one is approved or allowed, 1 when
some are not (each is listed), and 2 when it cannot run.

+--------------------------------------------+-------------------------------------------------------+
| Command                                    | Does                                                  |
+============================================+=======================================================+
| ``make cells``                             | builds ``build/cells/approved_cells.txt`` and         |
|                                            | ``dont_use_cells.txt`` (each removed cell and its     |
|                                            | reason) from the slow-corner Liberty and the CDL      |
+--------------------------------------------+-------------------------------------------------------+
| ``tclsh scripts/cell_list.tcl OUT_DIR      | the same for another library, and fails when a        |
| [-liberty FILE] [-cdl FILE]                | required cell is not approved                         |
| [-require CELL,...]``                      |                                                       |
+--------------------------------------------+-------------------------------------------------------+
| ``make audit``                             | audits the synthesized netlists of both levels and    |
|                                            | the placed partition                                  |
+--------------------------------------------+-------------------------------------------------------+
| ``make audit-final``                       | audits the routed netlists and DEFs of both levels    |
|                                            | (``BRANCH_FINAL_NETLIST``, ``BRANCH_FINAL_DEF``,      |
|                                            | ``TOP_FINAL_NETLIST``, ``TOP_FINAL_DEF`` select       |
|                                            | other files)                                          |
+--------------------------------------------+-------------------------------------------------------+
| ``tclsh scripts/cell_audit.tcl -approved   | audits any Verilog netlist or DEF, the patterns of    |
| FILE [-allow PATTERN,...] DESIGN ...``     | ``-allow`` naming masters that are not standard cells |
|                                            | (``'RM_IHPSG13_*,eq_branch'`` for this block)         |
+--------------------------------------------+-------------------------------------------------------+

The routed netlists hold no fill or antenna cells, so the DEFs must be
audited as well. On the routed netlists and DEFs of both levels of
Release 2.2 the audit reads 582,584 instances and finds no unapproved one,
fill, antenna and tie cells included (run record Release 2.2, section 1).
The instances that the audit allows are the 16 SRAMs of the partitions, the
top's four SRAMs and the four partitions.

-----------------------------------
8. Items the Sign-off Did Not Check
-----------------------------------

In Release 2.2, as in every earlier release, the sign-off of ``vesoul_eq``
is OPEN, because its mutant check catches 24 of 30 mutants against a bar of
85%, and the block as a whole is not signed off. Its control mutants, 16 of
20, pass their bar, and the six survivors stand with their arguments in the
sign-off's pending list. The partition's sign-off passes, with 30 of 30
mutants and 19 of 20 control mutants caught, also under the release bars.
DRC finds no marker and LVS matches at both levels (run record Release 2.2,
sections 2 and 3). The items that the whole sign-offs and the project's
own checks left out are given in the following table.

+-------------------------------+----------------------------------------------------------+
| Item                          | Not checked                                              |
+===============================+==========================================================+
| DRC                           | Density, at both levels. Both levels take the kit's      |
|                               | SRAMs as black boxes, and the top the partitions too.    |
+-------------------------------+----------------------------------------------------------+
| LVS                           | Both levels take the kit's SRAMs as black boxes, and the |
|                               | top the partitions too, which pass their own sign-off.   |
+-------------------------------+----------------------------------------------------------+
| Timing at the top             | The sign-off times the partitions by their Liberty       |
|                               | views. Flat timing covers the slow and fast corners,     |
|                               | not the typical one, and not crosstalk.                  |
+-------------------------------+----------------------------------------------------------+
| Parasitics                    | The kit's RC rules are nominal only. The slow and fast   |
|                               | corners scale the capacitance by 1.12 and 0.88.          |
+-------------------------------+----------------------------------------------------------+
| Power                         | Glitch power, because the activity comes from a run      |
|                               | without cell delays. The top's power counts each         |
|                               | partition at its own run's power.                        |
+-------------------------------+----------------------------------------------------------+
| IR drop                       | Static only, with ideal supplies at the feed points, at  |
|                               | the typical corner. The top's drop rests on the          |
|                               | partitions' own power.                                   |
+-------------------------------+----------------------------------------------------------+
| Routing                       | Some LEF58_ENCLOSURE rules of the LEF, and the spacing   |
|                               | of nets with a non-default rule, which are held to the   |
|                               | LEF's spacing.                                           |
+-------------------------------+----------------------------------------------------------+
| Equivalence                   | Only with ``scan_en`` = 0 and without ``scan_out``. At   |
|                               | the RTL of Release 2.2, 721 of the top's 17,593 and 342  |
|                               | of the partition's 9,792 compare points rest on 20,000   |
|                               | random cycles and are not proved.                        |
+-------------------------------+----------------------------------------------------------+
| Clock crossings               | Structure only. Gray coding, pulse widths and data       |
|                               | stability are left to the testbench, and the ``shift``   |
|                               | mode is not searched.                                    |
+-------------------------------+----------------------------------------------------------+
| Scan                          | Shift timing is left to the sign-off's ``shift`` mode.   |
|                               | Capture, test patterns and fault coverage are not        |
|                               | checked.                                                 |
+-------------------------------+----------------------------------------------------------+
| Hand-off views                | DRC and LVS of the hand-off GDS, the LEF in a chip       |
|                               | floorplan, the typical model against flat timing, and    |
|                               | the models at other input slews and output loads (run    |
|                               | record Hand-off Views and Check, section 5).             |
+-------------------------------+----------------------------------------------------------+

The DRC, LVS, equivalence, crossing, routing, power and IR items are the
notes of the whole sign-off runs of both levels. The flat-timing and scan
items come from the run records Timing Checks of the Routed Levels
(section 7) and Scan Shift and Reset Simulations (section 4).

------------------
9. Release History
------------------

The figures of sections 1 to 8 are those of the Release 2.2 layouts, as its
release run measured them, where no other release is named. Releases 1.1
and 1.2 were functional ECOs on the routed top of the release before them,
with the partitions of Release 1.0, and their hand-off views were written
from the ECO databases with the same files and checks as in section 5.
Their sign-off slack, flat timing and IR drop are those of Release 1.0,
because no worst path runs through either change, and the figures named as
those of Release 1.2 were measured on the Release 1.0 layouts where the run
records give no other.

Release 2.0 adds fine-grained clock gating (section 4.2) to the sources of
Release 1.2, which hold the counter clear of Release 1.1 (specification,
section 7.4) and the reset repair of Release 1.2 (specification, sections
10.4 to 10.7). Both levels were laid out again from synthesis on the same
floorplan, pins, SRAM places, supply grid and chain plan. Release 2.1
counts the symbol periods of a stream outage (specification, section 8.1)
and lays the top out again from synthesis with a shallower clock tree,
with the partition of Release 2.0. Release 2.2 keeps the channel history
from being paired across a run of dropped symbols (specification, sections
8.1 and 8.2) and lays both levels out again from synthesis with the
settings of Release 2.1. Ports, pins, outline, supply pins, clocks, modes
and every port budget are the same in all six releases. The differences
that the chip sees are given in the following table (run records Counter
Clear ECO on the Routed Top, Reset-Domain Crossing ECO, Release 1.1,
Release 1.2, Release 2.0, Power Recovery of Release 2.0, Release 2.1, Top
Clock Tree of Release 2.1, Release 2.2 and Drop Wrap).

+----------------------------+---------------------+---------------------+---------------------+---------------------+---------------------+---------------------+
| Item                       | Release 1.0         | Release 1.1         | Release 1.2         | Release 2.0         | Release 2.1         | Release 2.2         |
+============================+=====================+=====================+=====================+=====================+=====================+=====================+
| Record commit              | fa0d5c8             | b853479             | 4405c56             | 2ca394d             | 8c8b6e0             | 398c87a             |
+----------------------------+---------------------+---------------------+---------------------+---------------------+---------------------+---------------------+
| DROPS, SYMBOLS             | read-only           | cleared by a write  | as Release 1.1      | as Release 1.1      | as Release 1.1      | as Release 1.1      |
|                            |                     | with strobe bit 0   |                     |                     |                     |                     |
+----------------------------+---------------------+---------------------+---------------------+---------------------+---------------------+---------------------+
| ``presetn`` fall to        | at once             | at once             | just after edge R,  | as Release 1.2      | as Release 1.2      | as Release 1.2      |
| register file reset        |                     |                     | the 2nd or 3rd      |                     |                     |                     |
|                            |                     |                     | ``pclk`` edge       |                     |                     |                     |
+----------------------------+---------------------+---------------------+---------------------+---------------------+---------------------+---------------------+
| ``eq_rst_n`` fall to       | at once             | at once             | from edge R         | as Release 1.2      | as Release 1.2      | as Release 1.2      |
| refusal of ``eq_clk``      |                     |                     |                     |                     |                     |                     |
| registers                  |                     |                     |                     |                     |                     |                     |
+----------------------------+---------------------+---------------------+---------------------+---------------------+---------------------+---------------------+
| ``pclk`` during a reset    | may stop            | may stop            | must run for the    | as Release 1.2      | as Release 1.2      | as Release 1.2      |
|                            |                     |                     | minimum length      |                     |                     |                     |
+----------------------------+---------------------+---------------------+---------------------+---------------------+---------------------+---------------------+
| Clear accepted just before | can be lost         | can be lost         | kept and sent       | as Release 1.2      | as Release 1.2      | as Release 1.2      |
| ``presetn``                |                     |                     |                     |                     |                     |                     |
+----------------------------+---------------------+---------------------+---------------------+---------------------+---------------------+---------------------+
| Symbol periods without a   | not counted         | not counted         | not counted         | not counted         | counted, up to      | as Release 2.1      |
| symbol                     |                     |                     |                     |                     | eight               |                     |
+----------------------------+---------------------+---------------------+---------------------+---------------------+---------------------+---------------------+
| Dropped symbols in a row,  | every one, with the | as Release 1.0      | as Release 1.0      | as Release 1.0      | as Release 1.0      | up to eight after   |
| as the channel history     | gap taken modulo    |                     |                     |                     |                     | the last admitted   |
| counts them                | 256                 |                     |                     |                     |                     | symbol, ages held   |
|                            |                     |                     |                     |                     |                     | at 7                |
+----------------------------+---------------------+---------------------+---------------------+---------------------+---------------------+---------------------+
| Scan chains of the top     | 1,742, 1,742, 1,742 | 1,743, 1,743, 1,742 | as Release 1.1      | 1,757 each          | 1,763, 1,763, 1,764 | 1,764, 1,765, 1,765 |
|                            | (eq_clk), 135       | (eq_clk), 141       |                     | (eq_clk), 141       | (eq_clk), 141       | (eq_clk), 141       |
|                            | (pclk)              | (pclk)              |                     | (pclk)              | (pclk)              | (pclk)              |
+----------------------------+---------------------+---------------------+---------------------+---------------------+---------------------+---------------------+
| Scan chains of a partition | 710 each            | 710 each            | 710 each            | 717, 718, 718, 718  | as Release 2.0      | 711, 712, 712, 712  |
+----------------------------+---------------------+---------------------+---------------------+---------------------+---------------------+---------------------+
| Clock latency of the top's | 3.720 to 4.150 ns   | as Release 1.0      | as Release 1.0      | 3.579 to 4.024 ns   | 3.043 to 3.315 ns   | 3.062 to 3.498 ns   |
| registers, slow            |                     |                     |                     |                     |                     |                     |
+----------------------------+---------------------+---------------------+---------------------+---------------------+---------------------+---------------------+
| Top cells, placed          | 50,356              | 50,520              | 50,523              | 51,148              | 48,402              | 51,069              |
+----------------------------+---------------------+---------------------+---------------------+---------------------+---------------------+---------------------+
| Power, typical corner      | 134.52 mW           | 134.55 mW           | 134.55 mW           | 81.97 mW            | 80.64 mW            | 81.40 mW            |
+----------------------------+---------------------+---------------------+---------------------+---------------------+---------------------+---------------------+
| Power, slow and fast       | 111.8 mW, 172.8 mW  | not run             | 111.8 mW, 172.8 mW  | 69.3 mW, 106.5 mW   | 68.3 mW, 104.8 mW   | 68.9 mW, 105.7 mW   |
| corners (estimates)        |                     |                     |                     |                     |                     |                     |
+----------------------------+---------------------+---------------------+---------------------+---------------------+---------------------+---------------------+
| Model against flat timing  | within 15.0 ps      | within 16.2 ps      | within 16.1 ps      | within 9.0 ps       | within 12.3 ps      | within 9.6 ps       |
+----------------------------+---------------------+---------------------+---------------------+---------------------+---------------------+---------------------+

Release 2.0 draws 39% less power than Release 1.2 at the typical corner
and 38% less at the slow and fast corners. Release 2.1 sends no symbol
whose channel history spans a stream outage, and Release 2.2 none whose
history spans a run of drops. The clock latencies, slack and hold-buffer
shares of Release 2.2 differ from those of Release 2.1 as sections 3 and 4
give. The chip must take its new timing views and chain lengths.
