.. --------------------------------------------------------------
.. integration.rst    Notes for chip integration of the block
.. --------------------------------------------------------------

===========================
Vesoul-EQ Integration Notes
===========================

----------
1. Outline
----------

The block is an L-shaped hard macro in a bounding box of 4,190.88 x 4,505.76 um
with its origin at the lower left corner. The upper-right notch
(x > 1,820.48 um and y > 1,849.28 um, 2,370.40 x 2,656.48 um) is left to the
demapper and FEC block, and the L covers 12,586,200 um2. The notch carries
placement and routing blockages on every layer inside the block, and the LEF
abstract marks the L with OVERLAP shapes, so the chip floorplan may place
another block in the notch. The derivation of the outline is in section 12 of
the specification.

The pins are placed by interface, as given in the following table.

+------------------------------------------+----------------------------------------------------+
| Pins                                     | Edge                                               |
+==========================================+====================================================+
| ``fft3_*``, ``fft2_*``, ``eq_clk``,      | bottom edge, in this order from west to east, over |
| ``eq_rst_n``, ``fft1_*``, ``fft0_*``     | x = 100 to 2,470.40 um                             |
+------------------------------------------+----------------------------------------------------+
| ``dm_*``                                 | just below the lower edge of the notch (y =        |
|                                          | 1,849.28 um), over x = 1,840.48 to 2,550.40 um     |
+------------------------------------------+----------------------------------------------------+
| ``pclk``, ``presetn``, ``apb_*``         | left edge, lower part, below the left arm          |
+------------------------------------------+----------------------------------------------------+
| ``scan_en``, ``scan_mode``, ``scan_in``, | left edge, above the APB pins and below the left   |
| ``scan_out``                             | arm                                                |
+------------------------------------------+----------------------------------------------------+

The streams of the left arm (2 and 3) enter at the west end of the bottom edge
and those of the bottom arm (0 and 1) at the east end. The demapper pins lie
inside the box, just below the notch's lower edge and clear of its blockage,
on Metal2. The bottom-edge pins are on Metal2 and the left-edge pins on Metal3.

Signals use Metal1 to Metal5 inside the partitions and up to TopMetal1 at the
top. TopMetal2 belongs to the chip.

--------------
2. Supply Pins
--------------

The supply nets are VDD and VSS. The block's supply pins are its vertical
TopMetal1 straps, 2.2 um wide, which run over the whole height of each arm of
the L. VDD straps lie at x = 16.44 + 75.6n um and VSS straps at
x = 54.24 + 75.6n um, on one global pitch of 75.6 um that the partitions
share, mirrored partitions included. The block has no TopMetal2 shapes.

The chip's horizontal TopMetal2 straps feed the block where they cross its
TopMetal1 straps of the same net. The block needs TopMetal2 straps of each net
at a pitch of at most 200 um over the whole L, with VDD and VSS alternating,
and a TopVia2 array at every crossing of equal nets. The static IR drop limit
of 3% per rail is shared as 2.0% inside the partitions and 1.0% at the top,
measured from these feed points.

The drop along the TopMetal1 straps between feed points is small at this
pitch. Each VDD strap collects the current of a 75.6 um column. With an assumed
block current of 100 mA over the L (7.9 mA/mm2, an assumption until the power
run gives a figure), a strap of 0.021 ohm/sq and 2.2 um (0.0095 ohm/um) fed
every 200 um drops at most 6.0e-7 A/um x 0.0095 ohm/um x 200^2 um^2 / 8 =
0.03 mV, against the 10.8 mV budget of the top. The rest of the budget is left
for the top's own rails and straps below TopMetal1. The top's IR analysis uses
these feed points. In the whole sign-off of the final top it gave 0.090 % on
VDD and 0.106 % on VSS (1.27 mV), with the partitions counted at the power of
their own run, so the figure is an estimate.

---------------
3. Timing Views
---------------

The block is handed over with its GDS, the LEF abstract, a Liberty timing
model, the netlist, SPEF and the SDC, for the slow corner (1.08 V, 125 C) and
the fast corner, in the modes ``func`` and ``shift``. The Liberty model of the
L-shaped block gives the boundary timing of every port against its clock. The
port budgets that the block was closed to are given in section 1 of the
interface description, and the chip's paths to and from the block must stay
within the rest of each period. The SRAM figures inside the block come from
the kit's Liberty models of the macros.

--------------------
4. Clocks and Resets
--------------------

``eq_clk`` (118 MHz in ``func``) and ``pclk`` (50 MHz) are asynchronous to each
other, and the block synchronizes every crossing inside. In ``shift`` both run
at 25 MHz. The clock insertion delay of the block to its register leaves is
stated in the Liberty model, and the chip's clock tree balances the block's
clock pins against the chip flops that talk to it.

``eq_rst_n`` and ``presetn`` are asynchronous, active low and synchronized
inside the block, so the chip may assert and release them at any time and
independently. Their minimum assertion lengths are given in section 10.3 of
the specification, and both clocks must run after a release. A reset of one
domain alone leaves the block in a defined state, as given in section 10.2 of
the specification.

``scan_en`` and ``scan_mode`` are static in each mode, both 0 in ``func`` and
both 1 in ``shift``. The block has 20 scan chains, four of its own and four
per partition, on ``scan_in[19:0]`` and ``scan_out[19:0]``. Chain 3 of the top
runs on ``pclk`` and every other chain on ``eq_clk``.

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
error within it cannot use up the hold margin that the chip sets. The
worst difference found is 11.1 ps, on a setup check of ``apb_paddr``.
The three parasitic files hold the same resistances and capacitances,
because the extraction has one rules file for all corners.
