..
   --------------------------------------------------------------
   synthesis.rst    First full synthesis and the multiplier count
   --------------------------------------------------------------

First full synthesis
====================

1. Run
------

Both levels were synthesized from commit ``c771fa4``, the first whose
testbench passes at both levels, to the approved cell list at the slow
corner (1.08 V, 125 C) with the func constraints. The partition was
built alone, once for each multiplier count (``make synth-branch
BRANCH_PARAMETERS=MULTIPLIERS=N BRANCH_SYNTH=build/synth/eq_branch_mN``),
and the top with the partition as a black box timed by the slow view of
the placed partition at M = 3 (``make synth-top``). The files of the
tools and their versions are given in ``tools/README.rst``.

2. Cell counts
--------------

Logic cells leave out buffers, tie cells and macros. All cells count
every instance, the four SRAMs of a partition included, and at the top
the four partitions and four SRAMs as eight instances. The counts are
given in the following table.

=========  ===  ===========  =========  =========  ===============  ========
Level      M    Logic cells  All cells  Registers  Area (um2)       Estimate
=========  ===  ===========  =========  =========  ===============  ========
eq_branch  2    22,664       23,854     2,839      941,920          17,000
eq_branch  3    29,067       30,380     3,207      1,019,054        17,000
eq_branch  4    35,470       36,917     3,575      1,096,980        17,000
vesoul_eq  3    37,319       38,701     5,334      5,493,430        14,000
=========  ===  ===========  =========  =========  ===============  ========

The areas hold the macros. The standard cells of a partition take
341,510 um2 at M = 2 and 418,644 um2 at M = 3, and those of the top
582,910 um2.

Two multipliers come nearest the estimate of 17,000 cells per
partition, 33% over it, against 71% at three and 109% at four. Each
multiplier adds about 6,500 cells, so no count reaches the estimate,
and the rest of the excess lies in the partition's fixed datapath.
At M = 2 the cancellation passes take five cycles a carrier, and the
symbol still fits its period (853 x 16 cycles and the pass fill against
14,868). ``EQ_MULTIPLIERS`` = 2 is recommended.

The top holds 37,319 logic cells against its estimate of 14,000, 2.7
times as many. The registers of the solver and the output are its
largest groups: 1,137 in ``u_subst``, 1,071 in ``u_out`` (the output
FIFO in flops), 923 in ``u_ldl`` and 304 in each partition link.

3. Slack
--------

Synthesis times the netlist with ideal clocks and wires estimated from
the fanout. On this estimate both levels miss the clock, as the
following table shows. The synthesis tool's own estimate of the layout puts
all three within the clock by 0.07 to 0.17 ns, and a timing of the
same top netlist in OpenSTA without wires leaves the eq_clk group 1.02
ns of slack. Placement will decide between them.

=========  ===  =========  ==========  ==========================================
Level      M    WNS (ns)   TNS (ns)    Worst path
=========  ===  =========  ==========  ==========================================
eq_branch  2    -1.026     -85.5       ``u_cmul.x2`` to product ``p2``
eq_branch  3    -1.054     -132.3      ``u_cmul.x1`` to product ``p1``, 34 cells
vesoul_eq  3    -2.271     -606.6      ``u_ldl.phase`` to ``t1_term``, 35 cells
=========  ===  =========  ==========  ==========================================

The long paths are given below for the RTL. Each runs through more
than the 25 to 30 simple cells that one stage may hold.

- ``br_cmul``: the operand select (``x1`` to ``x4``, and ``norm_q`` in
  norm mode) reaches the 16 x 16 products ``p1`` to ``p4`` in the same
  stage. Registering the selected operands leaves the product alone in
  its stage.
- ``br_band``: from ``stage[1]`` to ``next_h`` and ``next_b`` the
  interpolation weights and the multiplication by 2731 share one stage
  (-0.97 ns at M = 3, -0.88 ns at M = 2).
- ``eq_ldl``: from ``phase`` to ``t1_term`` and ``t2_term`` (-2.27 ns),
  a phase decode in front of a product.
- ``eq_out``: from ``a_abs_im`` to ``b_dist_im`` (-2.25 ns), the
  reliability distance.
- ``eq_subst``: from ``r_exp`` to ``mac_acc_im`` (-2.21 ns), a shift by
  the reciprocal's exponent in front of the accumulation.
- ``eq_recip``: from ``seed_y`` to ``newton_f`` and from ``newton_f`` to
  ``out_y`` (-2.16 ns), each Newton-Raphson product with its
  correction term.

Some lines of the reports follow::

    Endpoint u_ldl.t1_term[17]$_DFFE_PP0P_/D, slack -2.2713
    Startpoint u_ldl.phase[3]$_DFFE_PP0P_/CLK, rising edge of eq_clk
               10.2432   arrival at u_ldl.t1_term[17]$_DFFE_PP0P_/D (sg13g2_dfrbpq_2)
                7.9719   required

The tool's layout estimate for the partition at M = 3 (30,380 cells,
3,207 registers) met the clock with 0.17 ns to spare. Its log lines are
kept under tools/.

4. Open points
--------------

The reset nets of both levels are left unbuffered by synthesis, so
their recovery paths show large misses in an unplaced timing. The
layout builds their trees. Hold is not timed in synthesis. Synthesis warns of a part-select past
the end of a word in ``br_cancel.v`` (``y_re[12*column +: 12]`` with
``column`` = 3), which is x in the RTL.

5. Build at two multipliers
---------------------------

``rtl/eq_config.vh`` was then set to two multipliers, and both levels
were synthesized again from commit ``6637e5e`` (``make synth``), the top
against the views of the partition placed at M = 2. The partition's
count agrees with the trial within 0.5%. The figures are given in the
following table.

=========  ===========  =========  =========  =========  ========
Level      Logic cells  All cells  Registers  WNS (ns)   TNS (ns)
=========  ===========  =========  =========  =========  ========
eq_branch  22,782       23,856     2,839      -1.040     -81.4
vesoul_eq  37,236       38,633     5,334      -2.739     -556.8
=========  ===========  =========  =========  =========  ========

The partition's worst path is still a product of ``br_cmul`` (``x1``
to ``p1``). At the top the shift in front of the accumulation in
``eq_subst`` now leads (``r_exp`` to ``mac_acc_im``, -2.74 ns), then the
Newton-Raphson output product of ``eq_recip`` (-2.08 ns) and the
reliability distance of ``eq_out`` (``c_dist`` to ``d_high``, -2.07 ns).
The synthesis tool's layout estimate puts both levels within the clock, by 0.17
and 0.20 ns.
