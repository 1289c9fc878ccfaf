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
