.. --------------------------------------------------------------
.. scan_and_reset_sim.rst    Scan shift and reset simulation runs
.. --------------------------------------------------------------

=================================
Scan Shift and Reset Simulations
=================================

Two simulations check the routed netlists and the RTL beyond what timing and
equivalence cover. ``make scan-shift`` shifts patterns through every scan
chain of both routed levels, and ``make reset-x`` checks that the control
outputs are never x or z after minimum resets, in a four-state run from an
unknown start. Both are defined in ``mk/sim_checks.mk``, and the simulator's
command lines are given in ``tools/``.

The runs used the final routed netlists listed in the following table,
as the layout runs had written them. The top's netlist is that of its last
layout run, which added the scan port buffers, and the partition's is
unchanged.

=====================================  =========  ====================
Netlist                                Size       Written
=====================================  =========  ====================
``build/pnr/eq_branch/routed.v``       3,188,097  2026-12-24 04:34:22
``build/pnr/vesoul_eq/routed.v``       5,607,689  2026-12-24 05:56:33
=====================================  =========  ====================

-------------
1. Scan shift
-------------

1.1 Method
~~~~~~~~~~

``scripts/scan_patterns.py`` follows each ``scan_out`` bit back to its
``scan_in`` bit through buffers, inverters and, at the top, the partition
instances, whose routed netlist is read with the top's. Every scan flop
must lie on exactly one chain, every SCE pin must come from ``scan_en``, and
a chain must have a single clock. The traced chains are compared with the
layout's chain table (chain, clock, length, first and last flop) of each
level. A table written after the netlist belongs to a layout run still in
progress and is reported but not compared.

Two patterns are written for every chain. The first leaves 0011 repeating
along the chain. The second leaves 1 in every flop except the reset-stage
flops, which hold 0. Each is framed by a 32-bit marker on either side, so a
chain of the wrong length cannot pass. ``tb/scan_shift_tb.sv`` runs the netlist
with the kit's cell and SRAM models, without timing, from an all-x state.
Both clocks run at 40 ns, ``scan_mode`` and ``scan_en`` are 1, and
``eq_rst_n`` and ``presetn`` stay high. After a chain's length in shifts, its
``scan_out`` is compared in every shift with the bit shifted in that many
shifts earlier, for the length of the chain plus both markers. A mismatch or
an x fails the run.

1.2 Chains
~~~~~~~~~~

The traced chains are given in the following table. Both layout tables
matched the traced chains.

=========  ======================  =======  ==========  ====================
Level      Chains                  Clock    Flops       Bits compared a run
=========  ======================  =======  ==========  ====================
eq_branch  0 to 3                  eq_clk   710 each    774 each
vesoul_eq  0 to 2                  eq_clk   1,742 each  1,806 each
vesoul_eq  3                       pclk     135         199
vesoul_eq  4b + 4 to 4b + 7        eq_clk   710 each    774 each
           (branch b)
=========  ======================  =======  ==========  ====================

Each of the top's own chains (0 to 3) starts with a port buffer in front of
its first flop, placed by the stitch as ``scan_in_buffer_N`` and kept under
that name on chains 0 and 1, while the repair replaced it by
``load_slew8440`` on chain 2 and ``rebuffer9223`` on chain 3. A branch's
chains keep their partition lengths at the top, with no top flop between
the pins and the partition. The chains hold no inverter, and each
flop's state is its ``scan_in`` bit.

1.3 Reset-stage flops
~~~~~~~~~~~~~~~~~~~~~

The second pattern parks a 0 in the 16 flops of the following table, the
synchronizers and stages of ``eq_reset`` and each partition's own stage.
Position 1 is the flop next to ``scan_in``.

=======  =========  ==================================================
Chain    Position   Flop
=======  =========  ==================================================
0        629, 631   ``u_reset.u_eq_rst_sync.stage1``, ``stage2``
0        634        ``u_reset.branch_stage[0]``
0        1268       ``u_reset.top_stage1``
1        167, 168   ``u_reset.branch_stage[3]``, ``branch_stage[2]``
1        175        ``u_reset.branch_stage[1]``
1        185        ``u_reset.top_stage2``
3        32, 34     ``u_reset.u_pclk_rst_sync.stage2``, ``stage1``
3        69, 70     ``u_reset.u_pclk_eq_rst_sync.stage1``, ``stage2``
4b + 6   448        ``u_branchb.reset_stage`` (chain 2 of the partition
                    alone, same position)
=======  =========  ==================================================

Because the zeros pass through every flop on their way in and every other
flop holds 1, a bypass that let a stage flop reach a reset pin would clear
bits that come out afterwards.

1.4 Results
~~~~~~~~~~~

All four runs passed on the final netlists, as given in the following
table. The run times are wall-clock times of the simulator, compilation
included.

=========  =======  ======  =============  ==========  ========
Level      Pattern  Chains  Bits compared  Mismatches  Run time
=========  =======  ======  =============  ==========  ========
eq_branch  0011     4       3,096          0           1.9 s
eq_branch  reset    4       3,096          0           1.9 s
vesoul_eq  0011     20      18,001         0           4.7 s
vesoul_eq  reset    20      18,001         0           5.3 s
=========  =======  ======  =============  ==========  ========

--------------------
2. Reset to known
--------------------

2.1 Control outputs
~~~~~~~~~~~~~~~~~~~

The outputs checked in every cycle are given in the following table. The
data ports of the output stream and the Gram beat are checked only while
their valid is 1. Neither valid rises in this run, because no input is
given. ``scan_out`` is not checked.

=========  =================================================  ============================
Level      Checked in every cycle                             Checked while valid is 1
=========  =================================================  ============================
vesoul_eq  ``dm_valid``, ``dm_last`` (``eq_clk``)             ``dm_symbol``, ``dm_carrier``,
           ``apb_pready``, ``apb_pslverr``, ``apb_prdata``    ``dm_i``, ``dm_q``, ``dm_rel``
           (``pclk``)
eq_branch  ``gram_valid``, ``stat_warm``, ``stat_busy``       ``gram_data``
=========  =================================================  ============================

The partition has no handshake output for its pass commands, since
``seq_start`` is not acknowledged.

2.2 Method
~~~~~~~~~~

``tb/reset_x_tb.sv`` starts with every register at x and both resets high.
After three cycles ``eq_rst_n`` is held low for 8 ``eq_clk`` cycles
(67.8 ns) and ``presetn`` for 4 ``pclk`` cycles (80 ns), the minimum lengths
of the specification, with ``eq_clk`` at 8.474 ns and ``pclk`` at 20 ns. The
inputs stay idle, with every valid low, ``dm_ready`` high and both scan pins
low. The outputs are sampled in the middle of every cycle of their clock
from the release of their reset, 200 ``eq_clk`` cycles and 183 ``pclk``
cycles in all. The checks start at the release and not a few cycles later
because the regions stay held for four more edges, and a register that has
only lost its reset is x there. Fourteen APB reads are made, of every mapped
register and of the unmapped 0x020, twice. The reads returned ID 0x56450001,
NOISE 0x10, STATUS 0x20 (cfg_ok) and 0 elsewhere, with ``apb_pslverr`` set
only for 0x020.

The same testbench runs on the RTL of each level and on the routed netlists
with the kit's cell models, without timing.

2.3 Results
~~~~~~~~~~~

All four runs passed, as given in the following table.

=========  ====================================  ================  ========
Level      Design                                X or z samples    Run time
=========  ====================================  ================  ========
eq_branch  RTL                                   0 of 200          0.1 s
vesoul_eq  RTL                                   0 of 383          0.2 s
eq_branch  routed netlist                        0 of 200          0.8 s
vesoul_eq  routed netlists of top and partition  0 of 383          1.7 s
=========  ====================================  ================  ========

--------------------------
3. Failing inputs
--------------------------

Each check was run once on a changed copy in ``build/sim/bad`` and failed, as
given in the following table. These runs were made on 2026-12-24 between
03:34 and 03:35, on copies of the previous netlists (partition of 03:22, top
of 03:33), and were not repeated on the final ones.

+--------------------------------------+-------------------------------------------+
| Changed input                        | Outcome                                   |
+======================================+===========================================+
| Partition netlist, SCD of            | The trace failed before simulation,       |
| ``u_chest.ahead_h_re[9]`` moved to   | with one flop on no chain.                |
| ``u_chest.ahead_s_re[6]``, so that   |                                           |
| ``u_chest.lead_h_re[11]`` is skipped |                                           |
+--------------------------------------+-------------------------------------------+
| Partition netlist, scan-mode input   | Pattern 0011 failed with 1,533            |
| of the reset bypass multiplexer      | mismatches on all four chains.            |
| taken from ``reset_stage``           |                                           |
+--------------------------------------+-------------------------------------------+
| Top netlist, scan-mode input of the  | Pattern 0011 failed with 1,787            |
| stage reset multiplexer taken from   | mismatches on chains 0 and 1, which hold  |
| ``u_reset.u_eq_rst_sync.stage2``     | the stage flops, and on no other.         |
+--------------------------------------+-------------------------------------------+
| Partition netlist missing            | Stopped before the trace.                 |
+--------------------------------------+-------------------------------------------+
| Top RTL, reset of ``dm_valid``       | 200 of 200 ``eq_clk`` samples x. The      |
| removed in ``eq_out.v``              | x reaches the FIFO count through the      |
|                                      | accepted beat and never clears.           |
+--------------------------------------+-------------------------------------------+
| Partition RTL, reset of ``busy``     | 198 of 200 samples x on ``stat_busy``.    |
| removed in ``br_ctrl.v``             |                                           |
+--------------------------------------+-------------------------------------------+
| Partition RTL, reset of the          | 2 samples x, in the cycles in which the   |
| ``stat_busy`` port register removed  | partition's stage still holds it.         |
| in ``eq_branch.v``                   |                                           |
+--------------------------------------+-------------------------------------------+

The commands were the checks themselves with the input replaced, for example
the following.

.. code-block:: text

   make scan-shift-branch SCAN_BRANCH_NETLIST=build/sim/bad/eq_branch_si_moved.v \
        SIM_DIR=build/sim/bad/branch_si_moved
   scan_patterns.py: 1 scan flops are on no chain and 0 on more than one:
     u_chest.lead_h_re[11]$_DFFE_PP0P_

   make scan-shift-branch SCAN_BRANCH_NETLIST=build/sim/bad/eq_branch_bypass_broken.v \
        SIM_DIR=build/sim/bad/branch_bypass_broken
   scan: 0011 pattern, scan_out[0] after 709 shifts is 0, expected 1, marker bit
   FATAL: tb/scan_shift_tb.sv:241: scan: 0011 pattern FAILED, 1533 mismatches

   make reset-x-top RESET_X_RTL=build/sim/bad/rtl_dm_valid SIM_DIR=build/sim/bad/reset_dm_valid
   reset_x: at 93.214 ns, {dm_valid, dm_last} = x0 in the eq_clk cycle
   FATAL: tb/reset_x_tb.sv:249: reset_x: FAILED, 200 samples with x or z

A moved SI that still forms a whole chain is traced as it is, so the
simulation alone cannot see it. It is found by the comparison with the
layout's chain table, which is skipped while that table is newer than the
netlist.

--------------
4. Not checked
--------------

The following items were not checked by these runs.

* Shift timing. The netlists run without delays, so hold and setup in shift
  are left to sign-off's shift mode.
* Capture (``scan_mode`` = 1, ``scan_en`` = 0), test patterns and coverage.
* A reset asserted during shift.
* Reset with the clocks stopped, and APB reads before the ``eq_clk`` side is
  ready. Every read came after ``eq_ready`` had risen.
* Outputs under traffic. With idle inputs ``dm_valid`` and ``gram_valid``
  stay low, so the data ports were never checked, and internal nodes are
  not checked at all.
* The partition alone has its own stage flop only, so it is released one
  edge after its pin, not four.
