.. --------------------------------------------------------------
.. spec.rst    Vesoul-EQ specification, floorplan and clocking
.. --------------------------------------------------------------

=======================
Vesoul-EQ Specification
=======================

---------
1. Design
---------

Vesoul-EQ is the Doppler ICI cancellation equalizer of a four-branch COFDM
diversity receiver. Rotor and airframe motion make the channel vary within one
symbol, and each carrier leaks into its neighbours. The equalizer estimates the
channel and its linear slope in each branch, models the leakage as a
tridiagonal band per branch, solves the combined banded system of the four
branches and then cancels the leakage in two further passes before the last
combining. It is built on IHP SG13G2 with the approved cell list and runs at
118 MHz.

The block is a hard macro of two levels. The top level ``vesoul_eq`` contains
four identical instances ``u_branch0`` to ``u_branch3`` of the hardened
partition ``eq_branch``, the solver, four SRAMs, the APB4 register file and the
clock-domain crossings. The four branches run in lockstep from the same pass
commands.

The main figures of the design are given in the following table.

=============================  =============================================
Item                           Value
=============================  =============================================
FFT size                       1k, 853 active carriers (k = 0 to 852)
Constellations                 QPSK, 16-QAM
Symbol period                  126 us, 14,868 cycles of ``eq_clk``
Equalizer clock ``eq_clk``     118 MHz (8.474 ns)
APB clock ``pclk``             50 MHz (20 ns), asynchronous to ``eq_clk``
Scan shift clock               25 MHz (40 ns) on both clock ports
Branches                       4 partitions ``eq_branch``, identical
SRAMs                          20 (16 in the partitions, 4 at the top)
Complex multipliers M          2 per branch (2 to 4 accepted)
Cell estimate                  17,000 per partition, 14,000 top, 82,000 total
Planned size at M = 2          22,700 logic cells per partition, 36,900 top,
                               127,800 total (section 2.1)
=============================  =============================================

Each branch writes the carriers of an arriving symbol into one of its two
receive buffers while the symbol in the other buffer is processed. The top
admits a symbol for all four branches together at arrival, or drops it in all
four (section 7). An admitted symbol is processed in three passes over the 853
carriers. Pass S estimates the channel and slope from the scattered pilots,
forms the band and its Gram terms in the branches, and factorizes and
forward-substitutes the summed system at the top. Pass C1 back-substitutes and
maps the result to soft symbols, which the branches use to cancel the leakage
before combining. Pass C2 repeats the cancellation with the improved soft
symbols and sends the combined result with its reliability to the demapper.

----------------------
2. Three-Pass Schedule
----------------------

2.1 Passes
~~~~~~~~~~

The passes are listed in the following table. C is the number of cycles per
carrier in the cancellation passes (``EQ_C_CYCLES``).

=====  ==========  ===============  ================================  ======================================
Pass   Order       Cycles/carrier   Branch work                       Top work
=====  ==========  ===============  ================================  ======================================
S      ascending   6                pilot update of channel and       sum of branches, noise term, LDL
                                    slope, band, Gram terms and       factorization, forward substitution
                                    matched filter
C1     descending  C                leakage cancellation with s0,     back substitution, soft symbols s0,
                                    combining terms                   combining divide, soft symbols s1
C2     ascending   C                as C1, with s1                    combining divide, reliability, output
=====  ==========  ===============  ================================  ======================================

C is 5 for M = 2, the build, and would be 4 for M = 3 or 4. It follows from
the product count per carrier. Pass S needs 8 complex products (the two norms
each take one norm-mode slot) and the cancellation passes need 10 (six leakage
products, three combining products and one norm-mode denominator). With M
multipliers there are 6M slots per carrier in pass S and CM slots in a
cancellation pass. At M = 2 pass S has 12 slots for 8 products, but 4 cycles
would give only 8 slots for 10 products, so the cancellation passes take 5
cycles (10 slots). At M = 3 they have 12 slots in 4 cycles and at M = 4 they
have 16, so a symbol takes the same cycles at M = 3 and M = 4.

M sets the size of the partition. The first full synthesis (run record First
full synthesis, section 2) gives the counts in the following table, with the
SRAMs counted as cells.

=====  ===========  =========  =========  ================
M      Logic cells  All cells  Registers  Standard cells
=====  ===========  =========  =========  ================
2      22,664       23,854     2,839      341,510 um2
3      29,067       30,380     3,207      418,644 um2
4      35,470       36,917     3,575      not reported
=====  ===========  =========  =========  ================

Each multiplier adds about 6,500 cells, and even M = 2 is 33% above the
estimate of 17,000 cells. The design is therefore built with M = 2
(``EQ_MULTIPLIERS`` = 2), where the cancellation passes take five cycles a
carrier and the symbol still fits its period (section 2.2). Figures for
M = 3 are kept where they were measured, for comparison.

The cell estimates of the customer's specification are therefore exceeded,
and the planned size is the one built at M = 2, given in the following
table. Logic cells leave out buffers, tie cells and macros, and the counts
are those of the synthesized netlists at the RTL freeze.

=================  ===========  ===========  =====================================
Level              Estimate     Planned      Cause of the excess
=================  ===========  ===========  =====================================
``eq_branch``      17,000       22,700       Two complex multipliers of about
                                             6,500 cells each at the minimum M,
                                             and 2,839 registers in the band
                                             window, the port registers and the
                                             pass control
``vesoul_eq``      14,000       36,900       The solver's multipliers and
                                             reciprocal, and about 5,300
                                             registers, most of them in the
                                             substitution, the factorization,
                                             the output FIFO (in flops) and the
                                             four partition links
Block, all levels  82,000       127,800      Four partitions and the top as above
=================  ===========  ===========  =====================================

The approved cell list adds to every count, because it has no four-input
multiplexer and no cells with four-high stacks, so wide gates are built from
two or three smaller cells. Placement, the clock tree and repair add buffers
that these counts leave out. The measured counts of the routed levels are
given in the README's results table.

The synthesized partition of Release 2.2 holds 23,898 cells and 2,847
flops. Its 22,742 logic cells are within 1% of the planned size, and four
of the other cells are the SRAMs. The synthesized top holds 39,681 cells
and 5,435 flops. After placement, the clock tree and repair the routed
partition holds 28,539 cells with 421,320 um2 of cell area and the top
51,069 cells with 773,755 um2 (layout flow summaries), and the top's
sign-off counts 778,153 um2 of cell area.

The branch round trip (pass command in, port registers, SRAM read, band
window, multipliers, port registers out and the two register stages at the
top) is paid once per pass. The loops of the solver all close inside the top,
and none runs through a branch.

2.2 Cycle Budget
~~~~~~~~~~~~~~~~

A symbol needs 853 x (6 + 2C) cycles of carrier work plus the fill of the three
passes. The fill of one pass is the round trip of about 30 cycles plus the gap
of at least 16 cycles that the top leaves between the last Gram beat of a pass
and the next pass command, so about 3 x 46 = 138 cycles were first allowed. The
testbench's workload run (``+test=workload``) reports ``symbol_cycles``, the
cycles from the start of pass S to the last output beat of that symbol with
``dm_ready`` held high. It measured 13,825 cycles at M = 2, which puts the fill
at 13,825 - 13,648 = 177 cycles, and 12,110 cycles (a fill of 168) in the
sign-off bench check at M = 3. The budget is derived in the following table
against the symbol period of 14,868 cycles.

==========================  ===========  ===========
Item (cycles)               M = 2        M = 3 or 4
==========================  ===========  ===========
Pass S, 853 x 6             5,118        5,118
Pass C1, 853 x C            4,265        3,412
Pass C2, 853 x C            4,265        3,412
Carrier work                13,648       11,942
Fill, measured              177          168
Processing time P0          13,825       12,110
Slack to 14,868             1,043        2,758
==========================  ===========  ===========

The specification's limit on ``symbol_cycles`` is 14,868 cycles.

--------
3. Units
--------

The units are listed in the following table. Each is one module file or a
small group of them.

==============  ======  ==============================================================
Unit            Level   Function
==============  ======  ==============================================================
``br_input``    branch  stream capture, two-carrier packing, receive-buffer selection
``br_chest``    branch  scattered pilots, channel and slope update, per-phase flags
``br_band``     branch  interpolation to all carriers, ICI band, five-column window
``br_mac``      branch  M time-shared complex multipliers and their product schedule
``br_cancel``   branch  leakage subtraction and combining terms
``br_ctrl``     branch  pass sequencing from the pass commands, branch status
``eq_sum``      top     four-branch adder tree, noise term
``eq_ldl``      top     pivot recursion, factor and forward-vector writes
``eq_recip``    top     reciprocal (normalize, seed table, two Newton-Raphson steps)
``eq_subst``    top     back substitution, soft mapper, pilot substitution, divide
``eq_out``      top     16-entry output FIFO, credit count, ``dm_`` stream
``eq_seq``      top     admission, buffer release, pass commands, drop status
``eq_apb``      top     APB4 register file in the ``pclk`` domain
``eq_cdc``      top     configuration and status handshakes, sticky bits, counters
``eq_reset``    top     reset synchronizers, reset stages, scan-mode bypass
wrappers        both    ``sram_512x64``, ``sram_512x48``, ``sram_512x32``,
                        ``clock_gate``, ``sync_2ff``
==============  ======  ==============================================================

----------------------------
4. Memories and Word Formats
----------------------------

Each memory is single-port and holds two carriers a word, or is banked into
even and odd carriers. The kit has no 512x48 macro. The channel and slope
memories therefore use the 512x64 macro with the upper 16 bits written as zero under a
constant bit mask. The memories are listed in the following table.

=====================================  ==========================  =======  ===================================
Instances                              Macro                       Used     Content
=====================================  ==========================  =======  ===================================
``u_chan`` (branch)                    RM_IHPSG13_1P_512x64_c2     512x48   channel H at pilot-grid points
``u_slope`` (branch)                   RM_IHPSG13_1P_512x64_c2     512x48   slope S at pilot-grid points
``u_rx0``, ``u_rx1`` (branch)          RM_IHPSG13_1P_512x64_c2     512x64   received carriers Y of one symbol
``u_fact_even``, ``u_fact_odd`` (top)  RM_IHPSG13_1P_512x64_c2     512x64   l1, l2 and r, even or odd carriers
``u_vec_even``, ``u_vec_odd`` (top)    RM_IHPSG13_1P_512x32_c2     512x32   w, then s1, even or odd carriers
=====================================  ==========================  =======  ===================================

The macro names carry the suffix ``_bm_bist``. There are 4 x 4 + 4 = 20
SRAMs. The 512x64 macro is 784.48 x 191.34 um and the 512x32 macro is
416.64 x 191.34 um. Read data is registered in the wrapper with no logic
between the macro output and the flop, because the clock-to-output time is
6.3 to 6.7 ns at the slow corner. The address is applied in cycle t and the
read data is valid at the wrapper output in cycle t + 2. A_DLY is tied high,
the BIST port is held inactive and A_BM is constant on all macros.

The word formats are given in the following table. I and Q (or re and im) are
two's complement.

=====================  ==========================================================
Memory                 Word
=====================  ==========================================================
``u_rx0``, ``u_rx1``   word j: carrier 2j in [31:0], carrier 2j+1 in [63:32],
                       each half {8'b0, I[11:0], Q[11:0]}
``u_chan``             grid point g = 3m, word m >> 1: even m in [23:0], odd m in
                       [47:24], each half {H.re[11:0], H.im[11:0]}
``u_slope``            as ``u_chan``, each half {S.re[11:0], S.im[11:0]}
``u_fact_*``           word k >> 1: [63:52] l1.re, [51:40] l1.im, [39:28] l2.re,
                       [27:16] l2.im, [15:0] r
``u_vec_*``            word k >> 1: [31:16] re, [15:0] im of w (pass S), then of
                       s1 (written in pass C1)
=====================  ==========================================================

The 853 carriers take 427 words of a receive buffer. The 285 grid points take
143 words of ``u_chan`` and ``u_slope``. The channel and slope memories are
never read at a grid point of a phase whose channel flag is clear (section 8),
so their power-up contents never reach the datapath.

-----------------
5. Number Formats
-----------------

5.1 Conventions
~~~~~~~~~~~~~~~

All values are integers in two's complement. Products and sums are exact
unless a saturation is written. The following operators are used.

=================  ============================================================
Operator           Meaning
=================  ============================================================
``rnd(v, n)``      (v + 2^(n-1)) >> n with an arithmetic shift, n >= 1
``v >> n``         arithmetic (floor) shift
``sat(v, w)``      clamp to [-2^(w-1), 2^(w-1) - 1]
``satu(v, w)``     clamp to [0, 2^w - 1]
``sh(v, s)``       v << s for s >= 0, v >> (-s) for s < 0
``x*y``            (x.re y.re - x.im y.im, x.re y.im + x.im y.re)
``conj(x)*y``      (x.re y.re + x.im y.im, x.re y.im - x.im y.re)
``|x|^2``          x.re^2 + x.im^2
=================  ============================================================

Operations on complex values act on each component. A value (H, E, Y or s) of
a carrier index outside 0 to 852 is zero, which makes the two guard carriers beyond
each band edge are taken as received zeros.

5.2 Formats
~~~~~~~~~~~

The formats of the values that pass between units are given in the following
table.

=======================  ==========  ===========  ==========================================
Value                    Width       1.0 =        Where
=======================  ==========  ===========  ==========================================
``fftB_data`` I, Q       12 + 12     512          branch input, receive buffers
Stored H                 12 + 12     512          ``u_chan``
Stored S                 12 + 12     2048         ``u_slope``, change per symbol period
H16, E16, Y16            16 + 16     2048         band values in the branch
G0, G1, G2, z            16 each     2^10         Gram beat, pass S
num, den                 16 each     2^10         Gram beat, passes C1 and C2
NOISE                    16, uns.    2^10         register, added to A0 and the divisor
A0, Dc                   19          2^10         summed diagonal plus noise
A1, A2, zt, nsum         18 + 18     2^10         summed off-diagonals, matched filter
l1, l2                   12 + 12     2^8          ``u_fact_*``
r                        16          see 5.4      ``u_fact_*``, {e[4:0], Y[14:4]}
w                        16 + 16     2^9          ``u_vec_*``, pass S
x0, x1, x2, s0, s1       16 + 16     2^13         back substitution, soft symbols
``soft_data``            16 + 16     2^13         soft beat to the branches
``dm_i``, ``dm_q``       12 each     512          output
``dm_rel``               8, uns.     see 5.5      output
=======================  ==========  ===========  ==========================================

5.3 Branch Arithmetic
~~~~~~~~~~~~~~~~~~~~~

The channel and slope update of pass S is given in section 8. The values at
the grid points are interpolated to carrier k with g0 = 3 floor(k/3),
g1 = g0 + 3 and d = k - g0 (for k = 852, d = 0 and g1 is not used)::

    H16[k] = rnd(((3 - d) Hg0 + d Hg1) * 2731, 11)
    B[k]   = rnd(((3 - d) Sg0 + d Sg1) * 2731, 16)
    E16[k] = j B[k] = (-B.im, B.re)
    Y16[k] = Y[k] * 4

The band of a branch has M[r,r] = H16[r], M[c+1,c] = E16[c] and
M[c-1,c] = -E16[c]. In these formulas H, E and Y stand for H16, E16 and Y16.
In pass S the branch sends, for carrier k, with products at 2^22 and each
result saturated to 16 bits::

    G0 = sat(rnd(|H_k|^2 + 2 |E_k|^2, 12), 16)
    G1 = sat(rnd(conj(-E_k) H_(k-1) + conj(H_k) E_(k-1), 12), 16)
    G2 = sat(rnd(conj(-E_k) E_(k-2), 12), 16)
    z  = sat(rnd(conj(-E_k) Y_(k-1) + conj(H_k) Y_k + conj(E_k) Y_(k+1), 12), 16)

In passes C1 and C2 the branch subtracts the leakage of the other carriers
from the three rows that carry carrier k and combines them. It uses
s(k-2), s(k-1), s(k+1) and s(k+2), never s(k). Residuals are at 2^24 and are
rounded to 16 bits at 2^11 before combining::

    e_(k-1) = Y_(k-1) 2^13 - E_(k-2) s_(k-2) - H_(k-1) s_(k-1)
    e_k     = Y_k 2^13     - E_(k-1) s_(k-1) + E_(k+1) s_(k+1)
    e_(k+1) = Y_(k+1) 2^13 - H_(k+1) s_(k+1) + E_(k+2) s_(k+2)
    f_j     = sat(rnd(e_j, 13), 16)                 (j = k-1, k, k+1)
    num     = sat(rnd(conj(-E_k) f_(k-1) + conj(H_k) f_k + conj(E_k) f_(k+1), 12), 16)
    den     = sat(rnd(|H_k|^2 + 2 |E_k|^2, 12), 16)

5.4 Solver Arithmetic
~~~~~~~~~~~~~~~~~~~~~

The top sums the four Gram beats of carrier k and adds the noise term. The
noise value is the NOISE register as sampled at the start of pass S::

    A0   = sum G0_b + noise     A1 = sum G1_b     A2 = sum G2_b     zt = sum z_b
    nsum = sum num_b            Dc = sum den_b + noise               (passes C1, C2)

The reciprocal returns an exponent e and a 16-bit mantissa Y with
1/D = Y / 2^(16+e), for 1 <= D < 2^18::

    e  = floor(log2 D)
    M  = sh(D, 15 - e)                               (2^15 <= M < 2^16)
    Y0 = SEED[M[14:9]],   SEED[i] = floor((2^24 + 129 + 2i) / (2 (129 + 2i)))
    t  = M Y0
    f  = ((2^31 - 1) - t) >> 9
    Y  = Y0 + rnd(Y0 f, 22)                          (32768 <= Y <= 65532)

The seed table runs from SEED[0] = 65028 to SEED[63] = 32897. The stored r is
{e[4:0], Y[14:4]}, and its 12-bit mantissa for use is Yr = 2048 + Y[14:4].

The pivot loop runs in ascending order with l1[-1] = 0 and Y = e = 0 for the
carriers -1 and -2, which makes the terms that use them zero::

    u1[k] = sat(rnd(A1[k] 2^8 - A2[k] conj(l1[k-1]), 8), 19)
    v[k]  = sat(sh(u1[k], 11 - e[k-1]), 16)
    l1[k] = sat(rnd(v[k] Y[k-1], 19), 12)
    P1[k] = satu(rnd(|u1[k]|^2, e[k-1] + 2), 16)
    T1[k] = rnd(P1[k] Y[k-1], 14)
    a[k]  = sat(sh(A2[k], 11 - e[k-2]), 16)
    l2[k] = sat(rnd(a[k] Y[k-2], 19), 12)
    P2[k] = satu(rnd(|A2[k]|^2, e[k-2] + 2), 16)
    T2[k] = rnd(P2[k] Y[k-2], 14)
    diff  = A0[k] - T2[k] - T1[k]
    d[k]  = max(diff, noise)
    (e[k], Y[k]) = recip(d[k])
    w[k]  = sat(rnd(zt[k] 2^7 - l2[k] w[k-2] - l1[k] w[k-1], 8), 16)

The loop from the subtraction through normalize, seed, the two Newton-Raphson
products and the T1 product back to the subtraction has exactly six stages,
and the next carrier's pivot is ready six cycles later. The multipliers in the
loop are at most 16 x 16 bits. The forward substitution is a two-cycle loop.

Pass C1 runs the back substitution in descending order with
x0[853] = x0[854] = 0 and the factors of carriers 853 and 854 zero. The soft
symbol sent to the branches is the mapped x0, or the pilot value on a pilot
carrier (section 6)::

    q[k]  = sat(rnd(w[k] Yr[k] 2^8, e[k] + 6), 18)
    x0[k] = sat(rnd(q[k] 2^8 - conj(l2[k+2]) x0[k+2] - conj(l1[k+1]) x0[k+1], 8), 16)
    s0[k] = pilot value or map(x0[k])

The back substitution carries x0, not s0, and is a three-cycle loop. The
combining divide of passes C1 and C2 uses the same reciprocal::

    (e, Y) = recip(Dc[k])
    x[k]   = sat(rnd(nsum[k] Y, e + 3), 16)

Pass C1 gives x1, which is mapped to s1 (or the pilot value) and written over
w. Pass C2 gives x2. The mapper decides each component c of x on its own.
QPSK gives +5793 for c >= 0 and -5793 otherwise. 16-QAM gives +7772 for
c >= 5182, +2591 for 0 <= c <= 5181, -2591 for -5181 <= c < 0 and -7772 for
c <= -5182. These are the levels 1/sqrt(2), 1/sqrt(10) and 3/sqrt(10) at
2^13.

5.5 Output Scaling and Reliability
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output values are ``dm_i = sat(rnd(x2.re, 4), 12)`` and
``dm_q = sat(rnd(x2.im, 4), 12)`` at 1.0 = 512. The reliability is the distance
of x2 to the nearest decision boundary, weighted by the combining divisor Dc
of pass C2 for that carrier. For each component c the distance is abs(c) for
QPSK and min(abs(c), abs(abs(c) - 5181)) for 16-QAM. The smaller of the two
component distances gives ``dm_rel = min((dist Dc) >> 16, 255)``.

5.6 Noise Floor, Clamp and Saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The regularized Gram matrix is positive definite only in exact arithmetic.
When the branch columns are proportional (a common fade on all four branches)
and the noise term is small, the rounding of G0, G1 and r can make the
computed pivot zero or negative, and the reciprocal would then corrupt every
later carrier of the symbol. Three measures keep the recursion bounded. The
subtraction clamps d[k] to at least the noise term, the NOISE register never
holds a value below its floor, and l1 and l2 saturate to 12 bits. The clamp
and the saturation each set a sticky status bit (``clamp`` and ``sat``). The
clamp is counted for each carrier with diff below the noise term. The
saturation is counted for l1[k] with k >= 1 and l2[k] with k >= 2 when the
16-bit shift of v or a, or the 12-bit result, clips. The noise term is also
added to the combining divisor, which keeps Dc at least 1 on a carrier where
every branch is zero.

The NOISE floor is 16 (1.0 = 2^10, that is 1/64 of a unit channel per
branch). It is the reset value of NOISE, and a write below it stores the
floor. The floor was chosen in the reference model by two criteria on extreme
channels: the computed pivot before the clamp does not fall below the noise
term, and l1 and l2 do not saturate. The full chain was scanned on a rank-one
channel (one two-path channel with equal path powers and a moving deep notch,
times 1, j, -1 and -j on the four branches, no noise) for 6 seeds at 160, 320
and 640 Hz, over the warm symbols. The totals of the 18 runs are given in the
following table (``python3 -m model.noise_floor --cases rank1 --seeds 1 2 3 4 5 6
--fd 160 320 640 --noise 1 2 4 8 16 32``).

=======  ====================  ==========  ===========  ===========  ===========
NOISE    Worst diff - NOISE    Clamped     Saturated    Max abs l1   Max abs l2
=======  ====================  ==========  ===========  ===========  ===========
1        -4647                 26          21           2048 (sat)   1024
2        -2                    3           1            2048 (sat)   146
4        -2                    1           0            1466         128
8        0                     0           0            1241         85
16       0                     0           0            949          49
32       0                     0           0            632          27
=======  ====================  ==========  ===========  ===========  ===========

At NOISE = 1 the computed pivot goes far below zero, which is the failure the
clamp exists for. From NOISE = 8 on neither the clamp nor the saturation acts,
and the floor of 16 keeps a factor of two over that, because the scan is a
sample and not a bound. With three dead branches and all-zero streams
(``python3 -m model.noise_floor``) no value from 1 to 256 clamps or saturates.
With all streams zero A = NOISE I and each pivot equals NOISE. At NOISE = 16
a further 462 runs (seeds 7 to 160, 320 to 1,500 Hz) never clamped, and l1
saturated only at 1,000 Hz and 1,500 Hz, beyond the tracking range of the
pilot estimate.

Exactly proportional two-carrier blocks cannot be reached through the band,
which never makes two adjacent columns proportional, but they bound the
rounding. Random blocks (28,400 per value) and blocks with the weaker carrier
near the noise term give the lowest computed pivots in the following table
(``python3 -m model.noise_floor --blocks`` and ``--blocks --focus``).

=======  ========================  ===========  ========================  ===========
NOISE    Random, lowest diff       Clamped      Focused, lowest diff      Clamped
=======  ========================  ===========  ========================  ===========
1        -60                       4990         -282                      1589
2        -2                        3517         2                         0
4        1                         2759         4                         0
8        5                         2181         8                         0
16       13                        1555         16                        0
32       29                        1110         32                        0
=======  ========================  ===========  ========================  ===========

The exact pivot of such a block lies between N and 2N for NOISE = N, and the
computed one is within about 3 LSB of it, so N >= 4 keeps the computed pivot
positive and the clamp brings it to at least N. The largest error comes from
the T1 product, because P1 keeps abs(u1)^2 only to 2^(e+2). The clamp is
therefore needed at any floor value, and at 16 it moves such a pivot by at
most 3/16.

The formats follow at NOISE = 16. Pivots and Dc lie in 16 to 2^18 - 1, so e
takes 4 to 17 (5 bits) and Y stays in 32768 to 65532. l1 and l2 have 12 bits at
1.0 = 2^8, a range of +-8, with saturation and the sticky bit. A saturated l1
does not change the pivots, because T1 is formed from u1 and not from l1. It
enters only u1 of the next carrier and the substitutions, so its effect stays
local and is flagged.

5.7 Precision Against Floating Point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bit-exact model was compared with the same receiver in floating point and
with a receiver given the true channel and its true linear slope, on the
model's four-branch channel (four taps with Jakes fading and a 21 Hz rotor
modulation). The EVM in dB of the output x2 against the transmitted data
carriers is given in the following table, over 16 symbols and 7,036 data
carriers per row with NOISE = 16 (``python3 -m model.compare`` for 40 and
160 Hz, ``python3 -m model.compare --fd-high 400`` for 400 Hz).

=========  ========  ========  ==========  ==========  ===============  ==============  ==================
Doppler    Const.    SNR dB    Fixed x2    Float x2    Float one-tap    True-ch. x2     True-ch. one-tap
=========  ========  ========  ==========  ==========  ===============  ==============  ==================
40 Hz      QPSK      14        -14.8       -14.8       -14.8            -17.6           -17.6
160 Hz     QPSK      14        -13.5       -13.5       -13.5            -16.7           -16.7
40 Hz      16-QAM    24        -25.3       -25.3       -25.3            -28.1           -28.0
160 Hz     16-QAM    24        -21.3       -21.3       -21.3            -27.6           -27.3
40 Hz      16-QAM    34        -34.3       -34.3       -34.3            -37.2           -37.1
160 Hz     16-QAM    34        -24.7       -24.7       -24.7            -35.2           -34.0
400 Hz     QPSK      14        -10.5       -10.5       -10.5            -17.7           -17.6
400 Hz     16-QAM    24        -13.0       -13.0       -13.0            -28.5           -27.3
400 Hz     16-QAM    34        -13.1       -13.1       -13.1            -33.2           -30.0
=========  ========  ========  ==========  ==========  ===============  ==============  ==================

The fixed-point model is within 0.1 dB of floating point in all rows, and the
formats do not limit the design. With the true channel the band model works,
and at 34 dB x2 is 1.2 dB better than one-tap combining at 160 Hz and 3.2 dB
better at 400 Hz. With the channel and slope estimated from the pilots, x0, x1
and x2 agree to 0.1 dB and the cancellation passes gain nothing measurable,
because the error of the estimate (a pilot difference over four symbols,
extrapolated up to three symbols) is larger than the ICI at these Doppler
values. At 400 Hz the pilot tracking itself fails, in fixed and floating point
alike, at about -13 dB. This is a limit of the estimator, not of the number
formats.

----------------------------
6. Pilots and Reference PRBS
----------------------------

Carrier k of symbol l is a scattered pilot when k mod 12 = 3 (l mod 4). Symbols
with l mod 4 = 0 carry 72 pilots and the others 71. The pilot value is
4/3 (1 - 2 w_k), real, where w_k is the reference sequence of the generator
x^11 + x^2 + 1 started from all ones. The sequence is defined by w_k = 1 for
k = 0 to 10 and w_(k+11) = w_k xor w_(k+2), and carrier 0 takes the first
output. Its first 32 values are 1111 1111 1110 0000 0000 1100 0000 0111.

The pilot-grid points are g = 3m for m = 0 to 284. Grid point g belongs to
pilot phase p(g) = (g/3) mod 4 and is a pilot in every symbol with
l mod 4 = p(g). The design knows only the scattered pilots. All other
carriers are equalized and mapped as data.

At the top the soft symbol of a pilot carrier of the current symbol is the
known pilot value, (+10923, 0) for w_k = 0 and (-10923, 0) for w_k = 1, in
place of the mapped estimate. This holds for s0 and s1, and the cancellation
never subtracts a wrongly decided pilot. The output stream still carries all
carriers 0 to 852, pilots included, with x2 as computed.

----------------------
7. Admission and Drops
----------------------

A symbol that cannot be stored must be dropped, because the FFT streams have
no ready. The top decides admission once for all four branches, which keeps
the branches holding the same symbol.

7.1 Opening and Buffer Test
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Admission is judged cycle by cycle at the top's input registers, one cycle
after the pins. While no symbol is open, the first cycle in which any stream
shows a valid ``fftB_first`` opens a symbol. This cycle is c0. The symbol takes
the ``fftB_symbol`` of the lowest-index stream with a first in c0, and every
stream with a first in c0 joins it.

The receive buffers and the configuration are tested once, in cycle c0. A
buffer is free when it holds no admitted symbol whose pass C2 has not ended
and is not being written. Pass C2 ends, and releases its buffer, once the
solver has finished the pass and 17 cycles have passed since its last Gram
beat. The buffer counts as free from the following cycle. If both are free the lower index is taken. If none
is free, or the ``eq_clk`` side has not received a configuration since its
reset (STATUS.cfg_ok = 0), or CTRL.enable = 0, the symbol fails in c0 and no
beat of it is passed to the branches. A buffer released after c0, even inside
the skew window, does not save the symbol, and ``br_input`` only ever writes
the buffer chosen in c0, which was free then.

7.2 Skew Window and Stream Checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The skew window W is 16 cycles. A stream whose first comes in cycle c0 + t
with 1 <= t <= 16 joins the symbol if its ``fftB_symbol`` matches. A joined
stream counts its valid beats, its first being beat 1, and its beats are passed
to its branch into the chosen buffer until its 853rd beat or until the symbol
fails. The symbol is admitted in the cycle in which all four streams have
counted 853 beats with nothing failed, and it is then queued for processing.
Beats after admission and before a stream's next first are ignored.

The failures and the cycle in which each is detected are listed in the
following table.

+----------------------------------------------------------------+------------------------------+
| Failure                                                        | Detected in                  |
+================================================================+==============================+
| No free buffer, no configuration, or CTRL.enable = 0           | c0                           |
+----------------------------------------------------------------+------------------------------+
| Firsts of c0 with different ``fftB_symbol`` values             | c0                           |
+----------------------------------------------------------------+------------------------------+
| A later first whose ``fftB_symbol`` differs from the symbol's  | the cycle of that first      |
+----------------------------------------------------------------+------------------------------+
| A stream's first still missing after the window                | c0 + 17                      |
+----------------------------------------------------------------+------------------------------+
| Stream short: its next first comes before its 853rd beat       | the cycle of that next first |
+----------------------------------------------------------------+------------------------------+
| Overlap: its next first comes after its 853rd beat while the   | the cycle of that next first |
| symbol is open, even in the cycle in which the last stream     |                              |
| completes                                                      |                              |
+----------------------------------------------------------------+------------------------------+
| Stream long: a beat after its 853rd while the symbol is open,  | the cycle of that beat       |
| also in the cycle in which the last stream completes           |                              |
+----------------------------------------------------------------+------------------------------+

A failed symbol is dropped in all four branches. STATUS.drop is set, DROPS is
incremented (saturating at 65,535) and the buffer stays free. What opens the
next symbol depends on the failure.

* A first on a stream that has already joined (short or overlap) opens the
  next symbol in the same cycle, together with the other firsts of that
  cycle. It is the earliest first of the new symbol.
* A first that arrives in c0 + 17 belongs to the failed symbol and is
  ignored. A first from c0 + 18 on opens a new symbol.
* After any other failure, the first of any stream in a later cycle opens a
  new symbol. Firsts in the cycle of the failure belong to the failed symbol,
  and beats in between are ignored.

A stream whose first is 17 cycles late therefore costs exactly one drop. One
that is 18 or more cycles late opens a symbol of its own, which fails in turn
at its own c0 + 17, so one arriving symbol gives two drops. In the same way,
when a symbol fails in c0 while the streams are skewed, each later first
within the skew opens and fails a symbol of its own.

7.3 Processing Order
~~~~~~~~~~~~~~~~~~~~

Admitted symbols are processed in arrival order, each with its passes S, C1
and C2, and the next symbol's pass S starts only after the previous pass C2
has ended. The buffer is released when pass C2 has ended. The configuration
(CTRL.qam16 and NOISE) is sampled at the start of pass S and held for the
three passes of that symbol. A register write in mid-symbol therefore takes effect
with the next symbol's pass S.

7.4 Counters
~~~~~~~~~~~~

DROPS counts the failed symbols of this section and saturates at 65,535.
SYMBOLS counts the sent symbols, one for each accepted beat with
``dm_last``, and wraps. Both counters are kept in the ``eq_clk`` domain and
cleared by ``eq_rst_n``. Software can also clear either one without a
reset. A write to DROPS (0x010) or SYMBOLS (0x014) with ``apb_pstrb[0]`` = 1
clears that counter alone, and the data written is ignored. A write with
``apb_pstrb[0]`` = 0 changes nothing. The register file and the outcome of
each meeting are given in the interface description, sections 5, 6 and 9.

A counter clear takes the path of a W1C clear of STATUS. The register file
registers the write as a one-cycle clear strobe with a mask of five bits,
three for the sticky bits and one for each counter. The mask accumulates in
the pending clears on the ``pclk`` side until a transfer of the
configuration handshake carries it in the 23-bit held word. The clear bits
are held from the request toggle until the acknowledge and captured with
the rest of the word. On the ``eq_clk`` side the captured mask acts one
cycle after the capture. A counter then loads 0, or 1 if its own event comes
in that cycle, so a count in the cycle of a clear is never lost. A saturated
DROPS counts again after a clear.

The worst case from the end of the access phase to the cleared counter is
2 ``pclk`` + 5 ``eq_clk`` cycles (83 ns) on an idle channel. With a transfer
in flight the clear waits for its round trip of at most 4 ``eq_clk`` +
3 ``pclk`` cycles, which gives 160 ns. A read shows the clear once a status
snapshot taken after it has reached the ``pclk`` copy, whose age is at most
155 ns, so the first read whose setup phase ends 260 ns after the write, or
340 ns with a transfer in flight, shows the cleared counter.

The pending clears and the register file's clear strobe are cleared by
``eq_rst_n`` with the rest of the handshake, and the counters are then 0
anyway. ``presetn`` clears neither, so every clear accepted before
``presetn`` acts on edge R (section 10.1) is carried by a transfer that
launches on or before R or, if it is still pending at R, by the transfer of
the reset values after the release. A transfer that launches on or before R
completes, and none launches after R until the release. While either domain
is in reset, as seen in ``pclk``, a write to DROPS or SYMBOLS is refused
with ``apb_pslverr`` = 1 and clears nothing, as every access to an
``eq_clk`` register is.

------------------------------
8. Channel History and Warm-Up
------------------------------

8.1 Symbol-Period Count
~~~~~~~~~~~~~~~~~~~~~~~

The top keeps an 8-bit symbol-period count. Every symbol opened, admitted or
dropped, takes the current count and then advances it, so the first symbol
after reset carries 0. The count also advances once for each symbol period in
which no symbol opens. A timer advances it in cycle c0 + 22,302 of the last
symbol opened (1.5 symbol periods later) and then every 14,868 cycles, at most
eight times before the next opening. An opening in the cycle of such an
advance replaces it, and the timer does not run from reset to the first
opening. An admitted symbol carries its count to the branches with its pass S
command (``seq_period``). A dropped symbol or a missed period still advances
the count, up to the limit given below, and a branch can therefore see that
a symbol of a pilot phase is missing. A symbol that opens more than half a period late also counts a missed
period, so that every phase restarts, as with a first 18 or more cycles late
(section 8.3).

The count never runs more than eight ahead of the count A of the last
admitted symbol (A = 0 from reset). From A + 8 on, further openings and missed periods leave it
where it is. When a symbol with count A' is admitted, the count becomes
A' + min(1 + m, 8), where m is the number of missed periods counted since
that symbol opened. The counts of consecutive admitted symbols therefore
differ by 1 to 8, and a branch takes their 8-bit difference as the step
between them, which never wraps.

8.2 Per-Phase Flags and Update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each branch keeps, in flops, for each pilot phase p = 0 to 3, a channel flag
chan_valid[p], a slope flag slope_valid[p] and a 3-bit age[p], the symbol
periods since the last update of phase p, held at 7 from 7 on. It also keeps
the count P' of the last admitted symbol. All are cleared by reset. In pass S
of a symbol with l mod 4 = p and count P, the step is
d = min((P - P') mod 256, 7), and each phase q has the gap
g[q] = min(age[q] + d, 7). Every grid point of phase p is updated from its
received pilot Y. The pilot estimate is Hp = sign sat(rnd(3Y, 2), 12) per
component, with sign = +1 for w_g = 0 and -1 for w_g = 1 (the negation follows
the rounding). The update is given in the following table, with the flags as
they were before the symbol.

=============================================  ========================  ===========
Condition                                      H, S written              slope_valid
=============================================  ========================  ===========
chan_valid[p] = 0                              H = Hp, S = 0             0
g[p] = 4                                       S = sat(Hp - H, 12),      1
                                               H = Hp
any other gap                                  H = Hp, S = 0             0
=============================================  ========================  ===========

In all three cases chan_valid[p] is set, age[p] becomes 0, age[q] becomes
g[q] for every other phase and P' becomes P. A gap other than four restarts
the history of that phase, so a missing symbol never doubles a slope
estimate. Steps below 7 are exact (section 8.1) and longer ones count as 7,
and the ages are held at 7, so a history that is 7 or more periods old is
never paired or aged as more recent, however many symbols were dropped or
missed since its update. The
new H and S are used for all grid points of phase p in the current symbol.

A grid point of phase q (any phase) then takes the following values for
the current symbol. If chan_valid[q] = 0 both are zero. Otherwise, with
age = age[q] after the update, Sg = S when slope_valid[q] = 1 and
0 otherwise, and Hg = H + rnd(age Sg, 2). Hg is not saturated. It needs 14
bits (-5,632 to 5,629), because rnd(age Sg, 2) reaches 3,584 at age 7, and H16
then stays within 16 bits. The branch
reports ``stat_warm`` = 1 when all four slope flags are set after the update.

8.3 Warm-Up
~~~~~~~~~~~

A symbol is sent to the demapper only if ``stat_warm`` was 1 at the end of its
pass S. Symbols that are not sent still run all three passes. With no drops,
the admitted symbols after reset are numbered n = 0, 1, 2 and so on, with
consecutive counts and phases. The warm-up follows from the update rule.

* Symbols 0 to 3 meet each phase for the first time. Each sets its phase's
  channel flag and leaves its slope flag clear.
* Symbols 4 to 7 meet each phase again four periods later. Each sets its
  phase's slope flag.
* After the update of symbol 7 all four slope flags are set for the first
  time.

Symbols 0 to 6 are therefore warm-up symbols, and the 8th admitted symbol after
reset (n = 7) is the first one sent. Its first output beat follows the first
beat of symbol 0 by seven symbol periods plus the arrival and processing of
symbol 7.

A single dropped symbol with count D leaves the slope flag of its phase set
until that phase returns with count D + 4. Its history is then eight
periods old (g = 7), so the phase restarts and its slope flag is cleared, so the symbols with counts D + 4 to
D + 7 are processed but not sent, and symbol D + 8 is sent again. One isolated
drop therefore costs five symbols at the output, the dropped one and four
more. A drop during the warm-up delays the first output in the same way. With
symbol 1 dropped, phase 1 first meets a pilot in symbol 5 and its slope in
symbol 9, so symbol 9 is the first sent. The review cases review_slope_gap
(symbol 8 dropped, symbols 12 to 15 withheld) and review_warmup_drop (symbol 1
dropped, symbol 9 first) check both against the model. When one arriving symbol advances the count twice (a first 18 or more
cycles late, section 7.2), each phase sees a gap of 5 and restarts, and eight
symbols are lost at the output.

After an outage of four or more symbol periods, or a run of drops as long,
with the symbols then arriving one a period in phase order, every phase
meets its next pilot at a gap other than four and restarts. The first seven
symbols after the outage are processed but not sent, and the 8th is the
first one sent. A longer outage or run of drops changes nothing more, and
neither does a phase whose own symbols are dropped for many periods while
the others are admitted: its age stays at 7 and its next symbol restarts it.
The review cases review_outage (symbols 12 to 35 missing),
review_outage_wrap (gaps of 260 periods), review_drop_wrap (256 drops
between symbols 8 and 265) and review_phase_wrap (phases 0, 2 and 3 missing
for 260 periods while phase 1 is admitted every eighth period) check these
against the model.

-----------------------------
9. Output Stream and Demapper
-----------------------------

9.1 Output FIFO and Credit
~~~~~~~~~~~~~~~~~~~~~~~~~~

The output is a valid/ready stream with a 16-entry FIFO in flops. In pass C2
the top sends a soft beat to the branches only when the FIFO will have room
for its result, that is when 16 minus the entries minus the results in flight
is above zero. When the demapper holds ``dm_ready`` low the FIFO fills and
pass C2 stalls, and no result is lost. Warm-up symbols write nothing to the
FIFO, and their pass C2 never stalls.

9.2 Minimum Demapper Rate
~~~~~~~~~~~~~~~~~~~~~~~~~

No symbol is dropped in steady state when the processing time of a symbol,
including the stall of its pass C2, stays within the symbol period. The part
of the period left for pass C2 is 14,868 cycles less pass S, pass C1 and the
fill of the three passes. The FIFO takes the last 16 results, so the demapper
must accept 853 - 16 = 837 beats within that time. The derivation is given in
the following table.

=====================================  ===========  ===========
Item                                   M = 2        M = 3 or 4
=====================================  ===========  ===========
Symbol period (cycles)                 14,868       14,868
Pass S and pass C1                     9,383        8,530
Fill of three passes (measured)        177          168
Time left for pass C2                  5,308        6,170
Beats to accept in it                  837          837
Longest mean interval (cycles/beat)    6.34         7.37
Stated minimum rate                    1 in 6       1 in 7
=====================================  ===========  ===========

The demapper must therefore accept on average at least one beat every 6
cycles over each pass C2 at M = 2, the build, and one every 7 cycles at M = 3
or 4.
At one beat in 7 cycles (M = 2) the processing time grows to about 15,419
cycles, and the lag grows by about 551 cycles a symbol until a symbol is
dropped.

9.3 Longest Low Stretch
~~~~~~~~~~~~~~~~~~~~~~~

A single stretch with ``dm_ready`` low can cost more than the steady slack,
because two receive buffers let one symbol finish as late as the arrival of
the symbol after next. Symbol n arrives with its earliest first at T_n, and
its buffer must be released before the first of symbol n + 2 at
T_n + 2 x 14,868. It is admitted about A = 880 cycles after T_n (853 beats,
16 cycles of skew and about 11 cycles of input registers and admission). With
``dm_ready`` otherwise high it ends at T_n + A + P0 + D, where D is the stall.
The longest stall that costs no symbol is therefore::

    L = 2 x 14,868 - A - P0 = 29,736 - 880 - P0

The values are derived in the following table.

=====================================  ===========  ===========
Item (cycles)                          M = 2        M = 3 or 4
=====================================  ===========  ===========
Two symbol periods                     29,736       29,736
Arrival to admission A (estimate)      880          880
Processing time P0                     13,825       12,110
Longest stall L                        15,031       16,746
Stated longest low stretch             14,000       16,000
=====================================  ===========  ===========

A single ``dm_ready`` low stretch of up to 14,000 cycles at M = 2 (16,000 at
M = 3 or 4), with ``dm_ready`` high otherwise, costs no symbol. The stated figures
leave 1,031 and 746 cycles of margin. The FIFO absorbs the first 16 results of
a stretch, which adds a further 80 (or 64) cycles of margin that the figures do
not count. After a stretch the
following symbols start late, and the lateness falls by the slack of the
cycle budget (1,043 or 2,758 cycles) with each symbol. A second stretch
costs no symbol if its length plus the lateness still left does not exceed L.

The testbench's backpressure case holds ``dm_ready`` low for 30,736 cycles from
1,000 cycles after the first input beat of symbol 7, the first symbol sent. The
stall of its pass C2 exceeds L, so of its 11 symbols, symbol 9 finds no free
buffer and is dropped and symbols 7, 8 and 10 are sent.

----------
10. Resets
----------

10.1 Structure
~~~~~~~~~~~~~~

Both resets are active low and come from the pins without relation to either
clock. In the ``eq_clk`` domain ``eq_rst_n`` is asserted at once and released
through a ``sync_2ff``. The synchronized ``eq_rst_n`` passes two stage flops
on the way to the top's flops, and one stage flop near each partition followed
by the partition's own stage flop, so every region has two synchronizer flops
and two stage flops. All five regions (the top and four partitions) are held
through the 4th rising ``eq_clk`` edge after ``eq_rst_n`` rises and run from
the 5th. The stage flops are cleared directly by the synchronizer, which the
pin clears.

In the ``pclk`` domain both resets are asserted and released on ``pclk``
edges. Each pin passes a ``sync_2ff`` without a clear, so that it acts like
any other input sampled by ``pclk``. The synchronized ``presetn`` resets the
register file. The synchronized ``eq_rst_n`` clears the ``pclk`` ends of both
handshake channels, the ``pclk`` copy of the status and the register file's
clear strobe, and tells the register file that the ``eq_clk`` domain is in
reset. A pin takes effect on the ``pclk`` side just after the 2nd rising
``pclk`` edge after it falls, or the 3rd when the fall meets the 1st edge
inside the flop's setup and hold window, which is under 1 ns wide. This edge
is called R below. Each
``pclk`` flop is therefore cleared just after a ``pclk`` edge, and no path
between flops of the two resets depends on when a pin falls (sections 10.4
and 10.5).

In scan mode a multiplexer after the last stage of each region, and after
each ``pclk`` synchronizer, selects the raw pin instead.

10.2 Reset of One Domain
~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain clears only that domain. The effect of each reset alone
is given in the following table.

====================  ====================================================================
Reset                 Effect
====================  ====================================================================
``eq_rst_n`` alone    Clears every ``eq_clk`` flop at once: datapath, pass state,
                      per-phase flags, output FIFO, the configuration copy and cfg_ok,
                      the sticky bits and both counters. The ``pclk`` ends of the
                      handshakes, the ``pclk`` copies of STATUS, DROPS and SYMBOLS and
                      the register file's clear strobe are cleared after edge R. The
                      register file keeps its values and sends the full configuration
                      again after the release. No symbol is admitted until it has
                      arrived.
``presetn`` alone     Returns the register file to its reset values (CTRL = 0, NOISE = the
                      floor) after edge R and sends that configuration to the ``eq_clk``
                      side after the release. Until it arrives the ``eq_clk`` side keeps
                      its old configuration and cfg_ok stays 1. Status and counters are
                      not disturbed, so a read after the release returns the live
                      values.
both                  Both of the above.
====================  ====================================================================

The full configuration is sent after either reset, so that the register file
and the datapath never keep different settings. Because CTRL.enable resets to
0, a ``presetn`` reset alone stops admission once its configuration arrives.
Symbols already admitted are completed with the configuration they sampled.
No port accepts a transfer while the logic behind it is in reset. During an
``eq_clk`` reset ``dm_valid`` is low and FFT beats are ignored. The register
file and the ``pclk`` copies behind the APB port run until edge R, so an APB
access whose setup phase ends on or before R is decided as if the reset had
not yet fallen. The APB outcomes are given in the interface description.

10.3 Minimum Length
~~~~~~~~~~~~~~~~~~~

In the ``eq_clk`` domain the flops of a reset are cleared asynchronously, and
the region resets stay asserted until the synchronizers release them on clock
edges, whatever the length of the pin pulse. There the pulse needs only to
exceed the minimum pulse width of the flops' RESET_B pin, which the slow-corner
Liberty gives as 0.17 ns at a sharp edge and 4.14 ns at a 2.5 ns transition.

In the ``pclk`` domain a reset acts only if the first flop of its synchronizer
samples the pin low once outside its setup and hold window. The pin must
therefore stay low for more than one ``pclk`` period plus that window, about
21 ns, while ``pclk`` runs. The ``pclk`` side is then held in reset for at
least one cycle, which clears every ``pclk`` flop. The stated minimum lengths, which the testbench applies, cover both
domains with margin. ``eq_rst_n`` at its minimum of 67.8 ns spans at least
three ``pclk`` edges.

============  ============================  ==========================================
Reset         Minimum assertion             Released regions run from
============  ============================  ==========================================
``eq_rst_n``  8 ``eq_clk`` cycles, 67.8 ns  5th ``eq_clk`` edge after the release
``presetn``   4 ``pclk`` cycles, 80 ns      3rd ``pclk`` edge after the release
============  ============================  ==========================================

``pclk`` must run while either reset is asserted, for the whole minimum
length, and at power-up the register file has no defined state until it has.
``eq_clk`` may run or stop during a reset. Both clocks must run after the
release. Each count of edges after a release is one edge more when the pin
rises inside the first flop's setup and hold window.

If ``pclk`` stops during ``eq_rst_n``, or the pulse is too short for the
``pclk`` synchronizer to sample it, the ``eq_clk`` side is cleared alone. The
configuration is then not sent again, so cfg_ok stays 0 and every symbol is
dropped until CTRL or NOISE is written, or the ``eq_clk`` side captures the
held word again and its clears act a second time. If ``pclk`` stops during
``presetn``, the register file is not reset.

10.4 Reset-Domain Rule
~~~~~~~~~~~~~~~~~~~~~~

The resets of the design keep one rule. A register cleared by one reset feeds,
through logic alone, no register of the same clock that the reset does not
clear, unless that register's capture is blocked in the reset's first cycle or
it is the first stage of a synchronizer. A reset is named here by the pin
whose fall clears the register at once. A stage flop or synchronizer that the
pin clears passes the pin's reset on. A reset that is asserted on an edge of a
clock is, for the registers of that clock, an ordinary signal that changes
just after an edge. Every place that keeps such a path is listed in
section 10.6 with its reason, and the search of section 10.7 holds both final
netlists to the rule.

10.5 Resets on pclk Edges
~~~~~~~~~~~~~~~~~~~~~~~~~

A ``pclk`` reset asserted at once would break the rule in two ways, as it
did in Releases 1.0 and 1.1:

* ``presetn`` would clear the launch enable of the configuration handshake
  (``pclk_started``, ``cfg_pending``) and the register file at once. These
  feed the flops that a launch loads (``request``, ``clear_pending``,
  ``resend_pending``, ``launch_word``), which only ``eq_rst_n`` clears.
* ``eq_rst_n``, through its ``pclk`` synchronizer, would clear ``eq_ready``
  and the ``pclk`` status copy at once. These feed the register file's access
  decision and read data (``access_ok``, ``pslverr_q``, ``prdata_q``), which
  only ``presetn`` clears.

Both ``pclk`` resets are therefore asserted on a ``pclk`` edge
(section 10.1). Every ``pclk`` flop is then cleared just after an edge, and a
path from a flop of one reset to a flop of the other is an ordinary path of
one ``pclk`` cycle, timed through the clear arcs of the flops. The register
file's clear strobe (``clear_write_q``, ``clear_mask_q``) is cleared by
``eq_rst_n`` and not by ``presetn``, so that a clear accepted in the last
cycle before ``presetn`` acts still reaches the pending clears. On the
Release 1.2 layout the paths through the clear arcs left at least 15.11 ns
of setup slack into the launch flops at the slow corner (run record
Reset-Domain Crossing ECO). The release runs of Releases 2.0 to 2.2 do
not time these arcs, so that figure is still the one of Release 1.2. On the
routed netlists of Release 2.2 the reset sweeps across a ``pclk`` edge, 131
points for each of the two cases above with SDF delays at both corners,
showed neither crossing, both when a timing violation is only reported and
when it sets its flop to x. The five proof tasks of the crossing
(``make formal-crossing``) pass on the sources of Release 2.2 (run record
Release 2.2, section 1).

Other ways were set aside for the following reasons. A qualifier on the
capture of the launch flops would have to be low in the reset's first cycle,
but a reset asserted at once clears it at the same moment as the flops that
it protects. Clearing the launch flops with ``presetn`` as well would turn the
request back, which the ``eq_clk`` side takes as a new transfer. A handshake
ahead of the reset would need the APB master's part in every reset. A reset
asserted on an ``eq_clk`` edge would change five regions and about 80,000
cells to repair two paths of the ``pclk`` domain. Asserting the ``pclk``
resets on an edge needs only the two ``pclk`` synchronizers and the clear of
the six strobe flops.

The cost at the ports, against ``pclk`` resets asserted at once, is given in
the following table.

===============================================  ==============================  ====================================
Item                                             Asserted at once                Asserted on a ``pclk`` edge
===============================================  ==============================  ====================================
``presetn`` fall to ``apb_pslverr`` = 1          at once                         just after edge R
``eq_rst_n`` fall to ``eq_clk`` access refused   at once                         for accesses whose setup phase ends
                                                                                 after R
``pclk`` while a reset is asserted               may stop                        must run for the minimum length
Register file at power-up                        reset while ``presetn`` is      reset from edge R, with ``pclk``
                                                 low                             running
Clear accepted just before ``presetn`` acts      can be lost                     kept and sent after the release
Minimum reset lengths                            80 ns, 67.8 ns                  the same
Latencies of the crossings                       interface description           the same
                                                 section 6
===============================================  ==============================  ====================================

The outcome of each reset in each cycle of an access, a launch and a
snapshot is given in the interface description, sections 6, 8 and 9.

10.6 Listed Places
~~~~~~~~~~~~~~~~~~

Two kinds of path break the rule in the ``eq_clk`` domain and are kept, for
the reasons given in the following table. Both are named in the search's list
of places (``constraints/reset_crossings.toml``), and no other path breaks the
rule.

+----------------------+--------------------------------+---------------------------------------------+
| Place                | Paths                          | Reason                                      |
+======================+================================+=============================================+
| SRAM inputs          | address, data and enable       | The memories are not reset. After a reset   |
| (20 macros)          | registers, cleared by          | every word is written before it is read. A  |
|                      | ``eq_rst_n``, into the macros  | receive buffer word is read only by the     |
|                      |                                | passes of the symbol whose beats wrote it   |
|                      |                                | (section 7.1). The channel and slope words  |
|                      |                                | of a phase are used only once its flags,    |
|                      |                                | which the reset clears, have been set by a  |
|                      |                                | write (section 8.2). The factor and vector  |
|                      |                                | words are written in each symbol's passes   |
|                      |                                | before they are read (section 2.1). A write |
|                      |                                | that the fall of ``eq_rst_n`` spoils is     |
|                      |                                | therefore never read.                       |
+----------------------+--------------------------------+---------------------------------------------+
| Clock gate enables   | enables cleared by             | The gate's latch holds only the enable of   |
| (182 gates)          | ``eq_rst_n``, and              | the current cycle. ``reset_open`` holds the |
|                      | ``reset_open``, into the latch | gate open from the fall, and every register |
|                      | of each sg13g2_slgcp_1         | behind a gate is cleared by the same reset, |
|                      |                                | so a clock pulse that the fall cuts or      |
|                      |                                | passes reaches only registers in reset.     |
+----------------------+--------------------------------+---------------------------------------------+

A path from the ``eq_clk`` domain to a ``pclk`` register passes a
synchronizer or is held by a handshake, and is a clock crossing rather than a
case of the rule. The one reset case among them, a snapshot that the ``pclk``
side takes as ``eq_rst_n`` falls, is given in section 6 of the interface
description.

10.7 Crossing Search
~~~~~~~~~~~~~~~~~~~~

A short script (``scripts/reset_crossings.py``, ``make reset-crossings``)
holds both final netlists to the rule. It reads the partition first. For
every register it traces the clock pin to a clock port and each clear or set
pin to the pins whose fall clears it, in the functional mode
(``scan_mode`` = ``scan_en`` = 0), through stage flops that the pin clears. A
clear driven by a flop without a clear of its own is a synchronous reset of
that flop's clock. From every register with a reset that is not synchronous to
its own clock, it follows the logic to every register, latch and SRAM of the
same clock, and reports each one that the reset does not clear. Synchronizer
first stages and listed places are named as such. A partition enters the top's
search through a summary of its ports. The search fails on any other path, on
a listed place that no longer occurs, and on any cell, pin or line that it
cannot read. Three small netlists in ``tests/cases/reset_crossings`` show
each outcome (``make reset-crossings-cases``).

On the netlists of Release 1.1 the search failed with 19 groups of paths
into 56 registers, all in the ``pclk`` domain. Finding C1 of the design
review is the 13 groups from ``presetn`` registers (``pclk_started``,
``cfg_pending``, the register file's configuration and clear strobe) into
the launch flops, and finding C4 the three groups from ``eq_ready`` into
``access_ok``, ``pslverr_q`` and ``prdata_q``. The three others, from the
status copy into ``prdata_q`` and from ``request`` and the acknowledge
synchronizer into ``cfg_pending``, have the same cause and the same cure.
On the Release 1.2 netlists it passed, with 142 groups of paths under the
places of section 10.6 (run record Reset-Domain Crossing ECO). On the
routed netlists of Release 2.2 it passes with no crossing, and 401 groups
fall under the 23 entries of the list of places, the latches of the 182
gates among them (run record Release 2.2, section 1).

-----------------
11. Modes and DFT
-----------------

The block has two modes, functional (``func``, ``scan_mode`` = 0 and
``scan_en`` = 0) and scan shift (``shift``, both 1). Both pins are static for
the life of a mode.

Full scan uses sg13g2_sdfrbpq_2 and sg13g2_sdfrbp_2. The flops are swapped to
scan flops after the floorplan and stitched by location after global
placement. Each partition has four chains and the top has four, three on
``eq_clk`` and one on ``pclk``, and no chain mixes clocks. Each of the top's
chains starts behind a buffer at its ``scan_in`` port. Top ``scan_in[3:0]``
and ``scan_out[3:0]`` belong to the top's own chains, and bits 4b + 4 to
4b + 7 to branch b. The chains are stitched in layout, and in the RTL all
``scan_out`` bits are tied to 0. No chain ends on the first stage of a synchronizer.

The chain lengths of the routed layouts are given in the following table.
The Release 1.0 lengths are those of the run record Scan Shift and Reset
Simulations, section 1.2. The Release 1.2 top holds the eight flops of the
counter clear, Release 2.0 adds the ``reset_open`` flop of every new
gate and the partition's new valid bits (section 16), Release 2.1 the
19 flops of the outage timer (section 8.1), and Release 2.2 the 4 flops
of the count's limit at the top and 24 fewer in each partition, whose
ages replace its last-update counts (section 8.2).

=======  ======================  ===========  ===========================  ==========  ===========
Release  Partition chains        Partition    Top ``eq_clk`` chains        Top         Top flops
                                 flops                                     ``pclk``
=======  ======================  ===========  ===========================  ==========  ===========
1.0      710 each                2,840        1,742 each                   135         5,361
1.2      710 each                2,840        1,743, 1,743 and 1,742       141         5,369
2.0      717, 718, 718, 718      2,871        1,757 each                   141         5,412
2.1      717, 718, 718, 718      2,871        1,763, 1,763 and 1,764       141         5,431
2.2      711, 712, 712, 712      2,847        1,764, 1,765 and 1,765       141         5,435
=======  ======================  ===========  ===========================  ==========  ===========

Clock gates are sg13g2_slgcp_1 behind the ``clock_gate`` wrapper, with the test
enable on ``scan_en``, so every gate is open in ``shift``. Release 2.0 has
28 gates in the partition and 70 at the top (section 16). Each gate is held
open while its region is in reset and for one cycle after it, so that every
gated register sees clock edges while its reset is asserted. In scan mode
the multiplexer after the last reset stage of each region selects the raw
reset pin, held inactive, so no chain bit can reach a flop's reset.

-------------
12. Floorplan
-------------

12.1 Partition Outline
~~~~~~~~~~~~~~~~~~~~~~

Starting utilization is the standard-cell area of the synthesized netlist,
with every flop counted as its scan version, over the partition core less the
SRAM outlines and their keep-outs. It must not exceed 52%. The sign-off
figure ``utilisation_pct`` counts the macros and is a different figure, so
the project measures this one with its own script.

The partition holds two 512x64 macros side by side on its north edge (R0, pins
south) and two on its south edge (MX, pins north), with a logic band between
them that reaches the pin edge on the east. The channel and slope memories
take the west end and the receive buffers the east end, next to the port
registers. The width holds two macros of 784.48 um with a 20 um gap, 25.76 um
beside them and a core margin of 2.88 um on each side, 1,620.48 um in all, so
the core is 1,614.72 um wide. Each macro row is closed to cells over the full
core width and for a 20 um keep-out beyond its pin edge, which leaves the
routers a channel for the pins of the macros. A row with its keep-out takes
191.34 + 20 = 211.34 um of the core height.

The first estimate of 296,000 um2 (2,000 scan flops of 65.3 um2 and 15,000
other cells of 11 um2) gave a band of 352.5 um and a first cut of
1,620.48 x 778.68 um. On the first synthesized netlist that cut gave 77.1%,
and the utilization script failed on it. The band is therefore sized from the
netlist, with every flop counted as its scan version, and it was sized again
as the RTL grew (run record eq_branch Floorplan and Place, section 2) and
when the design moved to M = 2. Release 2.0 keeps the outline of
Release 1.2. The figures of both releases are given in the following table.

==============================================  ==========================  ==========================
Item                                            Release 1.2                 Release 2.0
==============================================  ==========================  ==========================
Cell area, flops as scan flops                  381,407 um2                 386,728 um2
Free band needed at 52%, 1,614.72 um wide       454.2 um                    460.6 um
Two macro rows with keep-outs                   422.68 um                   422.68 um
Core height taken, 236 rows of 3.78 um          892.08 um                   892.08 um
Free band                                       469.40 um (757,950 um2)     469.40 um (757,950 um2)
Starting utilization                            50.3%                       51.0%
Cell growth before 52%                          3.3%                        1.9%
Partition outline with 3.78 um margins          1,620.48 x 899.64 um        1,620.48 x 899.64 um
==============================================  ==========================  ==========================

These figures are those of the synthesized netlist of each release's
layout, as the project's utilization script measures them (run record
Checks of the Routed Layouts, section 5, for Release 1.2). The gated netlist
of Release 2.0 takes 1.4% more cell area and leaves 1.9% of growth before
the limit. At M = 3 the netlist held 465,370 um2 and the partition
was 1,620.48 x 1,005.48 um at 50.1%.

The project's utilization script measures the figure on the floorplan and
fails above 52%. The outline follows the netlist. A change of the netlist
moves it by whole rows of 3.78 um, and the block outline below is derived again
with it.

The outline is a sign-off goal at both levels. The partition's die area must
not exceed 1,458,000 um2 (1,620.48 x 899.64 um is 1,457,855 um2), and the
block's bounding box must not exceed 18,884,000 um2 (4,190.88 x 4,505.76 um
is 18,883,099 um2). One more row of 3.78 um in the partition would exceed its
goal, so a netlist that needs it fails sign-off until its area is recovered.

12.2 Block Outline
~~~~~~~~~~~~~~~~~~

The top is an L, because the demapper and FEC block fills the upper-right third
of the bounding box. The left arm holds ``u_branch3`` and ``u_branch2`` (R0,
x = 0) stacked 20 um apart against the top edge, with their pins facing a
200 um corridor, so the notch starts at x = 1,620.48 + 200 = 1,820.48 um. The
bottom arm holds ``u_branch1`` and ``u_branch0`` (MY) stacked 20 um apart
against the right edge, and a 30 um channel separates them from the notch, so
the notch starts at y = 2 x 899.64 + 20 + 30 = 1,849.28 um.

The mirrored partitions must stand a whole number of TopMetal1 pitches from the
left arm (section 14). They are placed 34 pitches away, at x = 2,570.40 um,
which leaves 749.92 um between the corridor and the bottom arm for the bottom
arm's buses to the solver and for the output stage under the demapper pins.
That fixes the width at W = 2,570.40 + 1,620.48 = 4,190.88 um. The height H
then follows from the one-third notch::

    (W - 1,820.48) (H - 1,849.28) = W H / 3,   H = 4,503.1 um

H is rounded up to 1,192 rows of 3.78 um, 4,505.76 um. The notch is then
2,370.40 x 2,656.48 um, 33.3% of the box, and the L covers 12,586,179 um2.

The placement is given in the following table, with the origin at the lower
left corner of the box.

+----------------------------------+--------------------------------------------------------------+
| Item                             | Placement (um)                                               |
+==================================+==============================================================+
| Bounding box                     | 4,190.88 x 4,505.76                                          |
+----------------------------------+--------------------------------------------------------------+
| Notch                            | x > 1,820.48 and y > 1,849.28, blocked on every layer        |
+----------------------------------+--------------------------------------------------------------+
| ``u_branch3``                    | R0 at (0, 3,606.12)                                          |
+----------------------------------+--------------------------------------------------------------+
| ``u_branch2``                    | R0 at (0, 2,686.48)                                          |
+----------------------------------+--------------------------------------------------------------+
| ``u_branch1``                    | MY at (2,570.40, 919.64)                                     |
+----------------------------------+--------------------------------------------------------------+
| ``u_branch0``                    | MY at (2,570.40, 0)                                          |
+----------------------------------+--------------------------------------------------------------+
| Corridor                         | x = 1,620.48 to 1,820.48, beside the left arm                |
+----------------------------------+--------------------------------------------------------------+
| Solver band                      | 300 um high, centred on y = 1,849.28, west of x = 1,470.48   |
+----------------------------------+--------------------------------------------------------------+
| ``u_fact_even``, ``u_vec_even``  | R0 above the solver band, x = 249.36 to 1,470.48, the vector |
|                                  | memory east                                                  |
+----------------------------------+--------------------------------------------------------------+
| ``u_fact_odd``, ``u_vec_odd``    | MX below the solver band, as the even pair                   |
+----------------------------------+--------------------------------------------------------------+
| APB and test pins                | left edge, below the left arm                                |
+----------------------------------+--------------------------------------------------------------+
| FFT input registers              | along the bottom edge                                        |
+----------------------------------+--------------------------------------------------------------+

The partitions are placed in R0 or MY and never rotated, because their
TopMetal1 straps must stay upright and line up with the top's. Each keeps a
10 um placement halo. The partition pins are on its east edge in R0, so the
left-arm pins face the corridor and the bottom-arm pins (MY) face west towards
the solver. The Gram buses leave at the south end of the pin edge, nearest the
solver in both arms. The solver SRAMs face the solver band with their pins and
keep a 20 um keep-out on the pin side and 10 um on the other sides.

12.3 Corridor and Channels
~~~~~~~~~~~~~~~~~~~~~~~~~~

The corridor carries the buses of ``u_branch2`` and ``u_branch3`` to the
solver. Each partition has about 190 signal pins (the 112-bit Gram bus, the
32-bit soft bus, the FFT stream and the pass commands), so about 380 signals
run along the corridor past ``u_branch2``. The vertical signal layers Metal2
and Metal4 have a 0.48 um pitch, which gives 2 x 200 / 0.48 = 833 tracks
across the corridor. The buses take about 46% of them and leave the rest for
the register stage placed within 200 um of the partition pins and for the
grid's vias. A trial global route of the placed top at M = 3 had no overflow, and
its tightest spot, at 95% of what detailed routing can fill, lay in the
corridor below the left arm, where the buses of both left-arm partitions turn
toward the solver (run record vesoul_eq Floorplan and Place). With the smaller
M = 2 box a trial route overflowed 842 Metal2 edges around (1,650, 2,100) um,
where those buses pass the east end of the solver SRAM pairs. The pairs
therefore stand 150 um back from the corridor, which leaves 39 overflowing
edges over the inner corner and the south pair, the tightest at 104% of what
detailed routing can fill. They are left to the router's own passes. After
its last incremental repair the global route of the Release 2.2 top ended
with 57 tracks over the adjusted capacity, and detailed routing left no
violation (layout log of the Release 2.2 release run). The top of Release
2.1 had ended with 35 tracks, that of Release 2.0 with 40 tracks on 38 gcell edges, all with free tracks, and
that of Releases 1.0 to 1.2 with 44 tracks on 37 edges (run record Release
1.0).

The 20 um gaps between stacked partitions are plain channels that carry only
the power grid. The specification allows plain channels of 30 um at most. The
routed top of Release 2.2 has 20.00 um between the stacked partitions of
each arm and 30.00 um from ``u_branch1`` to the notch, as the project's
channel check measures them.
The notch carries placement and routing blockages on every layer, and the
block's LEF abstract marks the L outline with OVERLAP shapes. Utilization,
channel width and the L area are measured by the project's own script,
because the sign-off figures count the bounding box.

-------------------------------
13. Clocking and Timing Budgets
-------------------------------

13.1 Clocks
~~~~~~~~~~~

The clocks are given in the following table.

==========  ==========  ======================  ========
Clock       Port        func                    shift
==========  ==========  ======================  ========
``eq_clk``  ``eq_clk``  8.474 ns (118 MHz)      40 ns
``pclk``    ``pclk``    20 ns (50 MHz)          40 ns
==========  ==========  ======================  ========

Setup uncertainty is 250 ps and hold uncertainty 50 ps in both modes. Timing is
signed off at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at the
fast corner. ``eq_clk`` and ``pclk`` are asynchronous. Each crossing goes
through a ``sync_2ff`` or is a held word qualified by a synchronized toggle.
These paths are bounded by a maximum delay of one ``eq_clk`` period without
clock latency, and their hold is not checked. The clocks are never declared as
exclusive groups.

13.2 Partition Port Budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition port is registered next to its pin inside the partition and
driven or captured by a flop at the top. The top places two register stages on
every bus between a partition and the solver, one within 200 um of the
partition pins and one at the solver, which gives the four branches equal latency.
The partition budget gives 60% of the period outside the partition in each
direction, 0.6 x 8.474 = 5.08 ns, and leaves 3.39 ns less the 0.25 ns
uncertainty inside for the path between the pin and its port flop. Outside,
the top's flop within 200 um of the pin needs well under half of its 5.08 ns.

The top's clock tree starts each partition's clock pin early by the insertion
delay that the partition's timing view gives, so that the partition's port
flops and the top's flops are clocked together. The project's flat-timing
script checks hold across the partition boundaries at the fast corner.

The top's tree is built with the distance between its cells left to the
tree builder, which gives it 8 to 26 levels (8 to 24 on the netlist of
Release 2.1). A limit of 160 um, kept by the builder on one netlist and
not on another, had given 21 to 40 levels and then 34 to 55 (run record
Top Clock Tree of Release 2.1). The clock trees of the Release 2.2 layouts
are given in the following table, as the late
rising arrival at the clock pins of the ``eq_clk`` registers. The partition's figures count from its own clock pin and the
top's from the block's. The advance of a partition's clock pin is the mean
arrival at the top's registers less the arrival at that pin.

======================================  ======  ================  =========  ===========
Pins                                    Corner  Arrival (ns)      Mean (ns)  Spread (ns)
======================================  ======  ================  =========  ===========
Partition registers, 2,847              slow    2.128 to 2.457    2.220      0.329
Partition registers, 2,847              fast    0.906 to 1.040    0.961      0.135
Top registers, 5,294                    slow    3.062 to 3.498    3.263      0.435
Top registers, 5,294                    fast    1.419 to 1.584    1.505      0.165
Partition clock pins, advance           slow    2.263 to 2.306
Partition clock pins, advance           fast    0.979 to 0.987
======================================  ======  ================  =========  ===========

The advances exceed the partition's mean latency by 0.043 to 0.086 ns at
the slow corner and by 0.018 to 0.026 ns at the fast corner, so the
partition's registers are clocked that much before the mean of the top's.
The top's sign-off gives a clock skew of 0.489 ns, a port skew of 0.173 ns
and a clock slew of 60.9 ps. The gates of section 16 make the trees deeper,
and section 16.7 gives their place in the trees.
In Release 1.2 the partition's register latency was about 1.7 ns at the slow
corner, with a spread of 0.076 ns (0.041 ns at the fast corner).

13.3 SRAM Clock Advance
~~~~~~~~~~~~~~~~~~~~~~~

The SRAM input hold times are large (A_DIN 1.0 ns and A_ADDR 0.85 ns at the
slow corner, 0.41 ns and 0.34 ns at the fast corner, read from the kit's
Liberty at sharp data edges), and the cell list has no delay cells. The SRAM
clock pins are therefore driven from an earlier point of the tree than the
register leaves, by about 1.0 ns at the slow corner and about 0.5 ns at the
fast corner. The hold slack at an SRAM input is::

    slack = t_cq + t_path + advance - t_hold - 0.05 ns

The budget is given in the following table, without the launch flop's
clock-to-output time and wire, which only add to the slack.

===============================  ============  ============  ============  ============
Item (ns)                        Slow, A_DIN   Slow, A_ADDR  Fast, A_DIN   Fast, A_ADDR
===============================  ============  ============  ============  ============
Clock advance                    1.00          1.00          0.50          0.50
SRAM hold time                   1.00          0.85          0.41          0.34
Hold uncertainty                 0.05          0.05          0.05          0.05
Slack before t_cq and wire       -0.05         +0.10         +0.04         +0.11
===============================  ============  ============  ============  ============

A flop's clock-to-output time alone covers the 0.05 ns, and no delay cells are
needed. The advance costs the write path little, since 8.474 - 1.0 - 0.25
leaves over 6 ns for the flop, the wire and the setup time. It helps the read
path, which starts at the advanced SRAM clock. The clock tree gives each SRAM
clock pin a buffer on the tap whose advance comes nearest the target. In
the partition the buffer stands in front of the SRAM pin. At the top it
stands at the tap net's driver, and each SRAM has a tap net of its own, so
that the long wire to the SRAM loads the buffer and not the tree, whose
nets there feed hundreds of registers. The advance of the Release 2.2
layouts and the worst SRAM input hold slack over both modes are given in
the following table (run record Release 2.2, section 1).

===========  ======  =================  ================  ================
Level        Corner  Advance            A_DIN hold        A_ADDR hold
===========  ======  =================  ================  ================
eq_branch    slow    0.806 to 1.068 ns  +0.146 ns         +0.258 ns
eq_branch    fast    0.359 to 0.469 ns  +0.079 ns         +0.115 ns
vesoul_eq    slow    0.887 to 1.047 ns  +0.436 ns         +0.700 ns
vesoul_eq    fast    0.388 to 0.451 ns  +0.193 ns         +0.299 ns
===========  ======  =================  ================  ================

The project's SRAM hold check runs at both corners and in both modes on every
SRAM input of the final layouts. Hold repair placed 163 of the
partition's 981 hold buffers in front of 67 of its 272 timed SRAM inputs,
and 13 of the top's 4,659 in front of 7 of its 240 (section 13.4). The
advance came out short of the aimed 1.0 ns at the slow corner at one of the
partition's macros (0.806 ns at ``u_chan``) and three of the top's, and
short of the aimed 0.5 ns at the fast corner at all eight, which these
buffers make up. In Release 2.1 the partition had 38 of 1,061 in front of
38 inputs and the top 102 of 2,247 in front of 37. In Release 2.0 the top had
99 of 3,521 in front of 67 inputs, in the first layouts of Release 2.0
these were 39 of 933 and 31 of 5,925, and in Release 1.2 37 of 604 and 35
of 4,254. A_BM is tied constant on all macros because
each write is a full word.

13.4 Critical Loop and Products
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the partition at M = 3 (ideal clocks, slow corner,
before repair) missed by 1.14 ns inside the complex multiplier, from the
operand register to the 16 x 16 product register at about 9.2 ns. The
branch RTL was reworked after it, with the operand selection moved ahead of the
multiplier registers and single adder trees. Routed at M = 2 with the gates
of Release 2.0, the partition of Release 2.2 meets setup with 0.695 ns to
spare in its whole sign-off (from ``u_ctrl.rbuf`` to
``u_chest.pilot_im[11]``), and the top with 0.509 ns with the partitions
timed by their views (from ``u_ldl.phase[0]`` to ``u_ldl.ux_re[24]``).
Flat timing of both routed levels gives a setup slack of 0.254 ns at the
slow corner on that path of the top, and a hold slack of 0.146 ns at the
slow corner, at an SRAM data input of ``u_branch3``, and 0.051 ns at the
fast one, at the scan data input of the link register
``gen_link[3].symbol_p[0]``.

The partition's worst hold slack, +0.115 ns at the fast corner in both
modes, is on the path from ``u_ctrl.valid_pipe[2]`` to the ``reset_open``
flop of ``u_ctrl``'s queue gate. The top's worst hold slack, +0.076 ns, is
on a partition link register (``gen_link[3].wbuf_p``). In Release 2.1 the
partition had +0.255 ns of setup slack and +0.091 ns of hold slack, and
the top +0.592 ns and +0.101 ns. Release 1.2 had a setup slack of 0.668 ns in the partition,
0.519 ns at the top and 0.225 ns in flat timing, on the top's path from
``u_ldl.phase[0]`` to ``u_ldl.wq_re[31]``, and a flat hold slack of
0.030 ns at the slow corner and 0.041 ns at the fast one, both on an SRAM
data input (run record Release 1.0, section 4). Setup slack fell in the
partition of Release 2.0 because the trees below its nested gates are
deeper (section 13.2).

The pivot loop is the tightest path of the top, because its six stages cannot
grow. Its products are at most 16 x 16 bits, and if they do not fit in one
stage, normalize and seed are merged to give the product two stages. Placed
timing at the slow corner, with scan flops, clock gates, 5% OCV and
uncertainty, must be within about 5% of the period before the netlist is taken
further. Hold buffers must stay under 10% of the cell area. In Release 2.2
they take 1.78% in the routed partition (981 cells, 7,510 um2) and 4.49% at
the top (4,659 cells, 34,737 um2), whose register spread grew with its
deeper tree (section 13.2), against 1.83% and 2.25% in Release 2.1, 3.42%
at the top of Release 2.0,
1.61% and 5.57% in the first layouts of Release 2.0 and 1.09% and 4.23% in
Release 1.2.

--------------
14. Power Grid
--------------

The partitions have Metal1 rails, horizontal Metal5 straps over the SRAMs, and
vertical TopMetal1 straps, which are the partition's supply pins. The top uses
the same layers in its own region, with its Metal1 rails tied straight to
TopMetal1 and Metal5 straps over its four SRAMs. Its TopMetal1 straps run on
one global pitch over the whole L and are drawn on across every partition, over
the partition's pins of the same net and half the 20 um gap beyond, so each
supply net is one piece and the plain channels between stacked partitions are
covered. TopMetal2 belongs to the chip grid.

The TopMetal1 straps are 2.2 um wide on a pitch p of 75.6 um, with VSS exactly
half a pitch from VDD. A mirrored (MY) partition mirrors its straps, so the
pattern of the partition is made symmetric about its vertical centre line.
With the partition width W = 1,620.48 um, the first VDD strap lies at
x_v = (W/2) mod (p/2) = 16.44 um, so that 2 x_v = W (mod p). VDD then lies at
16.44 + 75.6n and VSS at 54.24 + 75.6n in partition coordinates, and the
centre line at 810.24 um falls on a VSS strap. An MY copy placed at x_0 puts
the strap at local x on x_0 + W - x, which is again a VDD position of the same
pattern shifted by x_0. All partitions therefore land on the same global
straps when its x position is a whole number of pitches, which holds for x = 0
and x = 2,570.40 um. The top's straps lie at x = 16.44 + 75.6n (VDD) and
x = 54.24 + 75.6n (VSS) over the whole block, the last VDD strap at
4,174.44 um. A pattern with VDD at an offset of 10 and VSS at 30 on a 100 um
pitch would instead put the mirrored VDD on a global VSS strap and short the
grid. A script matches each partition TopMetal1 pin to a top strap of the
same net, and on the Release 2.2 top all 172 partition supply pins lie under
a strap of their net.

Inside the partition, horizontal Metal5 straps 2 um wide on a 20 um pitch
cross the SRAMs' upright Metal4 supply pins. The periphery supply of a macro
covers only 39 um at its pin edge, and at this pitch a VDD strap crosses it in
either orientation.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. A partition may drop 2.0% from its TopMetal1 pins and the top
1.0% from its feed points. At the slow-corner supply of 1.08 V these are
21.6 mV and 10.8 mV. The whole sign-offs measure the static drop with the
typical corner's power. On the Release 2.2 layouts the partition drops
0.053% (0.63 mV, on VSS) from its TopMetal1 pins. The top drops 0.083%
(1.00 mV, on VDD) from the crossings of the chip's TopMetal2 straps, placed
every 200 um for each net, with its own TopMetal1 straps, 840 for VDD and
807 for VSS. The top's figure is an estimate, because each partition counts
in it with the power of its own run. Release 2.1 dropped 0.068% in the
partition and 0.073% at the top, Release 2.0 0.049% at the top, and
Release 1.2 0.068% in the partition and 0.094% at the top.

----------------------
15. Approved Cell List
----------------------

Qualification approved only the cells with fab yield data, as the section
Technology change of the Vesoul-EQ block implementation specification states.
A script builds the list from the installed library at build time. It finds
the cells with four-high series transistor stacks from the CDL netlists and
removes them, together with the four-input multiplexer, the tristate and
bus-hold cells, all delay cells and the smallest drive of each flop and
latch. Synthesis, clock tree, repair and ECO read the list, and the kit's
decks apply unchanged. An audit script on the final netlist and DEF must find
no instance outside the list, filler and tie cells included. On the routed
netlists and DEFs of both levels of Release 2.2 it finds none, fill, antenna
and tie cells included, other than the SRAMs and the partitions.

The list built from the kit keeps 56 cells and removes 28
(``tclsh scripts/cell_list.tcl OUT_DIR``, from the slow-corner Liberty and the
CDL netlists). The removed cells are given in the following table.

=============================  ==============================================================
Reason                         Cells removed
=============================  ==============================================================
four-high NMOS stack           and4_1, and4_2, nand4_1
four-high PMOS stack           nor4_1, nor4_2, or4_1, or4_2
four-input multiplexer         mux4_1
tristate                       ebufn_2, ebufn_4, ebufn_8, einvn_2, einvn_4, einvn_8
bus hold                       sighold
delay                          dlygate4sd1_1, dlygate4sd2_1, dlygate4sd3_1
smallest flop drive            dfrbp_1, dfrbpq_1, sdfrbp_1, sdfrbpq_1, sdfbbp_1
smallest latch drive           dlhq_1, dlhr_1, dlhrq_1, dllr_1, dllrq_1
=============================  ==============================================================

All names carry the prefix ``sg13g2_``. sdfbbp_1 and the latches have only
one drive and leave the list altogether. The clock gates lgcp_1 and
slgcp_1, the fillers, decaps, tie cells and the antenna diode stay. The scan
flops sdfrbpq_2 and sdfrbp_2 and the clock gate slgcp_1 used by the design are
all on the list.

---------------------------
16. Power and Clock Gating
---------------------------

The power goals are at most 20.0 mW for ``eq_branch`` and 105.0 mW for
``vesoul_eq``. Both figures are those of the sign-off's power check: the
routed netlist with extracted parasitics at the typical corner, on the
activity of the whole workload run of the main testbench (178,669
``eq_clk`` cycles, no time window). The top's figure counts each partition
with the figure of the partition's own run, so a milliwatt saved in the
partition counts four times in the block. Release 1.2 measured 25.5 mW for
the partition and 134.55 mW for the block, whose own cells took 32.5 mW.
Registers are gated at the grain that their load duty on the workload
justifies, and every port behaviour and the throughput stay those of
Release 1.2.

16.1 Power of Release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

The power of Release 1.2 by kind of cell is given in the following table
(``make power-breakdown`` on the Release 1.2 layouts and sign-off tables of
commit 4405c56). Clock-tree cells are the buffers and inverters on clock
nets. The top's column holds its own cells.

=====================  ==================  ==================
Kind                   ``eq_branch`` (mW)  ``vesoul_eq`` (mW)
=====================  ==================  ==================
Flops                  14.47 (2,840)       18.40 (5,369)
Clock tree             4.80                9.61
Clock gates            0.01 (1)            0.07 (27)
SRAM macros            0.50                0.24
Other logic            5.72                4.20
Total                  25.50               32.52
=====================  ==================  ==================

The flops dominate, and most of their power is clock power. A fit over the
register groups gives about 4.3 uW for a scan flop clocked in every cycle at
118 MHz with no data change, and about 9.8 uW more for each data toggle per
cycle. The flops took 5.1 uW each on average. The clock tree takes about
1.7 uW for each flop that it serves. In the partition 2,285 flops sit behind the
``busy`` gate, open in 0.924 of the cycles, and the other 555 on the free
clock. At the top 3,303 flops sit behind gates of mean duty 0.64.

Most registers with a load enable were built as a hold multiplexer clocked
in every cycle, although they load once per carrier or less. The largest
groups, with the share of cycles in which they load on the workload, are
given in the following table (flops, power of Release 1.2).

==============================  =====  ==========  ============  ====================
Register group                  Flops  Power (uW)  Duty          Clock in Release 1.2
==============================  =====  ==========  ============  ====================
``u_cancel.result``             208    891         0.52          ``busy`` gate
``u_ctrl.queue``                160    741         0.17          ``busy`` gate
``u_ctrl.soft_slot``            160    705         0.12          ``busy`` gate
``u_band`` window (h, b, y)     474    2,050       0.17          ``busy`` gate
``gram_data`` (port)            112    529         0.17          free
``u_chest`` words and window    319    1,280       0.06          ``busy`` gate
``u_input`` beat registers      110    458         0.06          free
SRAM read data, four memories   192    860         0.02 to 0.18  free
``u_mac`` multipliers, 2 lanes  650    4,500       0.75 to 0.81  ``busy`` gate
Top input and stream registers  192    2,410       0.06          free, data toggles
Top ``fft_data_p``, 4 links     96     920         0.06          free, data toggles
Top ``u_ldl`` registers         924    4,100       0.06 to 0.17  gate, 0.925
Top ``u_subst`` registers       1,138  3,900       0.06 to 0.17  gate, 0.580
Top ``u_out`` stages            351    1,560       0.06          free
==============================  =====  ==========  ============  ====================

The duties were counted by a probe beside the main testbench, which
sampled each group's load condition at every rising ``eq_clk`` edge of the
workload run. The FFT input streams carry a valid beat in 0.057 of the
cycles, and their data pins change in 0.94 of the cycles between beats,
so every register on the input path toggled in almost every cycle.

16.2 Gating Rules
~~~~~~~~~~~~~~~~~

A gate is a ``clock_gate`` instance (sg13g2_slgcp_1) with the test enable
on ``scan_en``, held open while its region is in reset and for one cycle
after it (section 11). The rules for its enable are as follows.

- The enable is the OR of the load conditions of the registers behind the
  gate, or a simpler superset of them. Every register keeps its own load
  condition, so a gate that opens in a cycle without a load changes
  nothing.
- The enable is computed in ``eq_clk`` from registers, not registered
  again, in at most a few levels of logic. It never comes from an input
  port without a register, and never from a register behind the same
  gate or behind a gate nested under it.
- A register without a load condition goes behind a gate only where its
  value is never used while the gate is closed, because a valid bit
  travels with it. The reason stands in the RTL beside the register.
  The 16 entries of the output FIFO in ``eq_out`` are the exception. They
  load only through their gates, which are part of their function, and
  each entry is shown on the ``dm_`` outputs while its gate is closed.
  With ``scan_en`` = 1 every gate is open, so the ``dm_`` outputs while
  ``dm_valid`` is low are not defined then.
- No synchronizer stage, no ``pclk`` register, no word or flag of a
  clock-domain crossing and no reset stage is gated.
- A gate carries at least about 16 flops, because it costs one flop
  (``reset_open``), one latch cell and a tree leaf, about 12 uW.

A gate over registers of the partition's ``busy`` region takes
``data_clk`` and is nested under ``u_gate_data``. Its ``reset_open`` flop
then runs on ``data_clk``, which is open during the reset and the cycle
after it.

16.3 Enable Timing
~~~~~~~~~~~~~~~~~~

The latch of a gate samples its enable on the rising edge at the gate's
clock pin, which lies above the tree below the gate by that tree's
insertion delay D. An enable launched by a flop of latency L_f, after the
clock-to-output t_cq and logic t_e, must meet

    L_f + t_cq + t_e + t_su <= T + L_g - u

with T = 8.474 ns, the gate's clock latency L_g = L_f - D for a flop of the
same tree level, the setup uncertainty u = 0.25 ns and the latch setup
t_su of 0.1 to 0.3 ns at the slow corner. This gives t_cq + t_e <= 7.9 ns - D.
A gate placed as a leaf driver has D of 0.3 to 0.6 ns, a nested gate adds
the depth of the gate above it, so the enable keeps about 7 ns less 5% OCV
on both latencies. The deepest enable of the partition
(``u_ctrl.u_gate_slot``, through ``pass_end``) arrives 2.06 ns after the
edge in the synthesized netlist. Section 16.7 gives where the layout's
gates stand in the tree, and the flow times every gate's enable as a
setup check on the latch.

Hold on a gated clock is timed as on any other clock. Paths between
branches of the tree behind different gates see the skew that the tree
builder leaves between gated and free leaves, which the flow repairs at the
fast corner.

16.4 Partition Gates
~~~~~~~~~~~~~~~~~~~~

The partition keeps ``u_gate_data`` and adds 27 gates, given in the
following table with the duty of the gated clock on the workload (edges of
the gated clock over all ``eq_clk`` cycles, reset edges included).

==================================  ========  =====  ========================================  ========
Gate                                Clock     Flops  Enable                                    Duty
==================================  ========  =====  ========================================  ========
``u_ctrl.u_gate_queue``             data_clk  160    not pass S, and a soft beat or boundary   0.173
``u_ctrl.u_gate_slot``              data_clk  160    pass end, or not pass S with a boundary   0.116
                                                     or an accepted soft beat
``u_chest.u_gate_flags``            data_clk  29     flag write                                0.000
``u_chest.u_gate_fetch``            data_clk  147    pass start, prime shift or pair boundary  0.058
``u_chest.u_gate_ahead``            data_clk  52     ahead load                                0.058
``u_chest.u_gate_words``            data_clk  120    stage 3 or 4                              0.116
``u_band.u_gate_window``            data_clk  474    pass start or boundary                    0.173
``u_band.u_gate_sum``               data_clk  64     stage 0                                   0.173
``u_band.u_gate_next_re``           data_clk  26     pass start or stage 1                     0.173
``u_band.u_gate_next_im``           data_clk  50     pass start or stage 2                     0.173
``u_cmul.u_gate_operand`` (2)       data_clk  2x131  a product is issued in the slot           0.809,
                                                                                               0.751
``u_cmul.u_gate_product`` (2)       data_clk  2x131  operand valid                             the same
``u_cmul.u_gate_sum`` (2)           data_clk  2x68   product valid                             the same
``u_cancel.u_gate_y``               data_clk  48     a residual write in the next cycle        0.231
``u_cancel.u_gate_g0_g1``           data_clk  48     a lane writes G0 or G1                    0.230
``u_cancel.u_gate_g2_z``            data_clk  64     a lane writes G2 or z                     0.058
``u_cancel.u_gate_ra_rc``           data_clk  64     a lane writes RA or RC                    0.115
``u_cancel.u_gate_rb``              data_clk  32     a lane writes RB                          0.115
``u_input.u_gate_beat``             eq_clk    110    ``fft_valid_q``                           0.057
``u_gate_gram``                     eq_clk    112    capture of a Gram word                    0.172
``u_rx0``, ``u_rx1`` read gates     eq_clk    2x48   ``read_q``                                0.177,
                                                                                               0.000
``u_chan``, ``u_slope`` read gates  eq_clk    2x48   ``read_q``                                0.058
==================================  ========  =====  ========================================  ========

In all 2,612 of the 2,847 flops sit behind a new gate. The multiplier
operand, product and accumulator registers load in every cycle in Release
1.2, with zeros in a slot without a product. They now hold instead, with a
valid bit that travels with them, which is also the operand isolation of
the multipliers (lane 0 has two such slots of six in pass S and lane 1
three). ``gram_data`` is the one port register behind a gate. The input
port registers, ``gram_valid``, ``stat_*``, the pass state, the cadence
registers that form the enables and the rounding pipelines stay on their
clock (204 flops and the 31 new gate and valid flops).

16.5 Top Gates
~~~~~~~~~~~~~~

The top adds 45 gates and replaces the coarse data gates of ``u_ldl`` and
``u_subst`` by finer ones, which gives 70 gates, none nested. They are
given in the following table.

====================================  ==============  =========================================  ======
Gate                                  Flops           Enable                                     Duty
====================================  ==============  =========================================  ======
``u_stream_gate``                     104             a valid beat on any input register         0.058
``gen_link[b].u_fft_gate_p`` (4)      4x26            the stream's valid                         0.057
``u_soft_gate_s``                     45              soft valid or sequencer start              0.115
``gen_link[b].u_soft_gate_p`` (4)     4x45            soft valid or command start, staged        0.115
``u_seq.u_admit_gate``                92              a symbol open or a valid beat              0.058
``u_seq.u_pass_gate``                 33              a pass taken or a unit done                0.002
``u_ldl`` phase gates 0 to 4          93, 173, 220,   phase k of the pivot cycle, or pass start  0.058
                                      58, 224
``u_ldl`` phase gate 5                42              phase 5, pass start, or a sum in C1 or C2  0.172
``u_ldl.u_recip`` stage gates (4)     21, 37, 37, 21  clear or load of the stage                 0.172
``u_subst`` line gates (5)            5x54            the line stage's input valid in a pass     0.115
``u_subst.u_quot_gate``               95              divide valid in a pass                     0.115
``u_subst.u_window_gate``             125             pass start or stage 3 in C1                0.058
``u_subst.u_mac_gate``                122             stage 3, 5 or 6 in C1                      0.172
``u_subst`` wr, xq, x0 gates (3)      58, 64, 64      stage 4, 7 or 8 in C1                      0.057
``u_subst.u_res_gate``                61              quotient valid                             0.115
``u_subst.u_queue_gate``              84              a queued write or an enqueue               0.115
``u_subst.u_vec_data_gate``           64              a queued write                             0.057
``u_subst.u_soft_gate``               32              soft symbol of C1 or C2                    0.115
``u_out`` stage gates A to D          88, 88, 71, 89  the stage's input valid                    0.057
``u_fact_*``, ``u_vec_*`` read gates  2x64, 2x32      ``read_q``                                 0.029,
                                                                                                 0.057
====================================  ==============  =========================================  ======

The FFT input registers ``in_data``, ``in_first`` and ``in_symbol`` now
load a stream only with its valid pin, through a hold multiplexer, because
no register foresees that pin. The interface samples these pins only with
their valid (interface description, section 2), so no port behaviour
changes, and every later stage of the input path, the partition's
``fft_data_q`` among them, sees new data only with a beat. The top's
registers in front of the partition inputs ``fft_*``, ``seq_*`` and
``soft_data`` are behind gates, and their clock latency at the partition
pins is judged by the port and skew checks. ``u_cdc``'s counters, the
crossing words and the ``pclk`` domain are not gated.

16.6 Estimate
~~~~~~~~~~~~~

The estimate takes a flop's power as about 4.3 uW for each unit of clock
duty plus about 9.8 uW for each data toggle per cycle, a fit over the 182
register groups of Release 1.2 (the review in section 5 of the design
review corrected a first estimate that counted 5.1 uW of clock power a
flop, which is the mean total). A flop moved from a clock of duty d0 to a
gate of duty d saves (d0 - d) x 4.3 uW, and at most its own measured power,
plus up to (d0 - d) x 1.7 uW in the tree below the gate. Each gate costs
about 12 uW. The estimate of each level and the first figure of the
layouts are given in the following table. The lower end of each estimate
counts the tree share in full, the upper leaves it out.

=======================  ============  ===============  ============  ===========
Level                    Release 1.2   Estimate         First layout  Goal
=======================  ============  ===============  ============  ===========
``eq_branch``            25.5 mW       16.0 to 18.0 mW  16.57 mW      20.0 mW
``vesoul_eq`` own cells  32.5 mW       17.8 to 20.7 mW  15.8 mW       about 25 mW
``vesoul_eq`` block      134.55 mW     82 to 93 mW      82.1 mW       105.0 mW
=======================  ============  ===============  ============  ===========

The estimate leaves the combinational power as it was, although the held
operands and the input path remove part of its toggling. The first layout's
figures are the sign-off's power check on the first layouts of commit
134ad28 (the top's own cells alone, with the partitions at the partition's
figure in the block's line), and the run record of the power recovery gives
the figures of the release.

16.7 Clock Structure of the Gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout flow finds every gate by its cell (``sg13g2_slgcp_1``) and sets
the gates' place in the tree on both sides of the tree builder, in one
hook of the layout flow (``flow/hooks/gate_clock.tcl``), at both levels:

- Place. Each gate keeps the place that the timing-driven placer gives
  it, between its enable logic and its sinks, and the flow lists each
  gate's distance from the middle of its sinks. A layout with every gate
  moved to the middle of its sinks was built and rejected: the tree
  builder then hung the nested gates deeper, the partition's registers
  came 0.15 ns later at the slow corner and the top's about 0.5 ns later,
  with 32 more clock buffers and 121 more hold buffers in the partition
  and 5.32% of the top's cell area in hold buffers against 3.42%, and the
  partition's spread was no smaller (0.249 against 0.237 ns).
- Level. ``u_gate_data`` and the six gates on the free clock (the four
  SRAM read gates, ``u_gate_gram`` and ``u_input.u_gate_beat``) hang on the
  tree of ``eq_clk``, the 21 gates of the ``busy`` region on the tree below
  ``u_gate_data``, and the top's 70 gates on the top's tree. The tree
  builder builds each gate's subtree first and hangs the gate on the tree
  above at the depth that its insertion delay asks for.
- Balance. After the tree, the flow measures the mean arrival of each
  gate's register leaves against the mean of all the clock's register
  leaves at the slow and the fast corner, on placement parasitics. A gate
  that lands more than 0.03 ns off at the slow corner is hung on another
  net of the tree above it, of the same polarity and gating, within
  150 um, whose arrival lies the offset earlier or later; the six nearest
  are tried and measured at both corners, and a net is kept only if it
  brings the sum of both corners' offsets down by more than 0.03 ns
  without a slew over 0.15 ns at any of its loads. Tree cells left without
  a load are removed. Free-running gates go first, then the nested ones,
  each judged on its parent's new place. The pass runs once right after
  the tree and once after the SRAMs' own clock buffers (section 13.3) join
  their taps, because those buffers slow the branches that they hang on,
  and the flow then writes the gates' offsets after timing repair.

Right after the tree all 28 gates of the partition land within the
tolerance. The SRAM taps then put three of the seven free-clock gates'
leaves 0.07 to 0.27 ns late, and the second pass moves 2 gates and removes
5 tree cells (11 and 10 in Release 2.1, where the taps put six gates 0.16
to 0.21 ns late). At the top of Release 2.2, whose SRAM clock buffers stand at their
taps (section 13.3), the passes move 5 and 7 gates and remove 3 and 2
tree cells. On
the routed layouts (timing checks' parasitics, ``make clock-report``) the
gates' leaves then lie as given in the following table, against the first
layouts of Release 2.0, whose gates the tree builder alone had placed in
the tree. The rows are those of Release 2.2. The layouts of Release 2.1
had offsets of -0.049 to +0.052 ns (partition) and -0.089 to +0.088 ns
(top) at the slow corner, with spreads of 0.237 ns and 0.272 ns, and the
top of Release 2.0 -0.128 to +0.224 ns with 0.445 ns.

=======================  =================  =================  =================  =================
Level and corner         Leaves' offset,    Leaves' offset     Register spread,   Register spread
                         first layouts      (ns)               first layouts      (ns)
                         (ns)                                  (ns)
=======================  =================  =================  =================  =================
``eq_branch`` slow       -0.063 to +0.189   -0.085 to +0.066   0.292              0.329
``eq_branch`` fast       -0.031 to +0.059   -0.052 to +0.016   0.114              0.135
``vesoul_eq`` slow       -0.193 to +0.266   -0.130 to +0.191   0.528              0.435
``vesoul_eq`` fast       -0.076 to +0.113   -0.052 to +0.064   0.224              0.165
=======================  =================  =================  =================  =================

In the partition the routed offsets stray from those measured on
placement parasitics by up to 0.055 ns (standard deviation 0.020 ns over
the 28 gates), and at the top by up to 0.141 ns (0.062 ns over the 70
gates). On the top of Release 2.1 they strayed by up to 0.083 ns
(0.043 ns). On the top of Release 2.0 they
strayed by up to 0.23 ns (0.079 ns), most at ``u_subst``'s multiply and
write gates and the factor SRAMs' read gates, and by up to 0.17 ns
(0.062 ns) on global-route parasitics. A third pass
on global-route parasitics, with the changed paths repaired after it, was
built at both levels and rejected: the partition's spread grew to
0.259 ns and the top's to 0.508 ns, with the top's registers 0.38 ns later
and its hold buffers at 4.87% of the cell area (flow reports). Balancing the
top's gates on the routed layout's own parasitics, as an ECO step, is not
done. The insertion delay below a gate is 0.46 to 1.68 ns in the partition and 0.50
to 0.92 ns at the top at the slow corner.

-------------------
17. Release History
-------------------

The design has had six releases, each cut from a release run whose record
is kept with the project. Releases 1.1 and 1.2 were built as functional ECOs
on the routed top of the release before them, with their changes to the
RTL, model and testbench carried as patches, and they kept the partition of
Release 1.0. Both changes now stand in the sources, as sections 7.4 and
10.4 to 10.7 give them. Release 2.0 adds the clock gating of section 16 to
those sources and lays both levels out again from synthesis on the same
floorplan, pins, SRAM places, grid and chain plan. Release 2.1 counts the
symbol periods of an outage (section 8.1) and lays the top out again from
synthesis with the clock tree of section 13.2, while the partition's
sources and layout are those of Release 2.0. Release 2.2 limits the count
(section 8.1) and ages the phases in the branches (section 8.2), and lays
both levels out again from synthesis with the settings of Release 2.1. The
releases are given in the following table.

=======  ==================================  ========  ==========================================
Release  Change                              Record    Made by
=======  ==================================  ========  ==========================================
1.0      first release of the design         fa0d5c8   both levels built from the sources
1.1      counter clear (section 7.4)         b853479   functional ECO on the routed top of 1.0:
                                                       309 cells added, 145 removed, 657 nets
                                                       routed again, none of the cells of 1.0
                                                       resized or moved
1.2      ``pclk`` resets asserted on a       4405c56   functional ECO on the routed top of 1.1:
         ``pclk`` edge, clear strobe on                6 cells added, 3 removed, 22 nets routed
         ``eq_rst_n`` (sections 10.4 to                again, none of the cells of 1.1 resized
         10.7)                                         or moved
2.0      fine-grained clock gating           2ca394d   both levels built again from the sources
         (section 16), no change at the                of 1.2 with the gating, on the same
         ports                                         floorplan, with the gates placed in the
                                                       trees by the flow (section 16.7)
2.1      symbol periods of an outage         8c8b6e0   top built again from the sources on the
         counted (section 8.1)                         same floorplan, with the SRAM clock
                                                       buffers at their taps (section 13.2);
                                                       partition of 2.0
2.2      channel history never paired        398c87a   both levels built again from the sources
         across a run of drops                         with the settings of 2.1
         (sections 8.1 and 8.2)
=======  ==================================  ========  ==========================================

The ECO stage stays in the flow for later changes to a routed top
(``make eco ECO=NAME``). The patches of an ECO are applied to a copy of the
sources, the copy is synthesized with the released script and settings, and
the data cone of every register whose next state they change is laid into a
copy of the routed database. Repair may size and buffer only the new cells
and the nets they touch, only those nets are routed again, and the
partitions, SRAMs, pins, power grid and clock tree do not move. With no
patches the stage gives back the routed top's DEF and netlist byte for byte.

--------------------------
18. Status of the Figures
--------------------------

The sizes, margins and budgets of this specification are derived by hand from
the kit's LEF and Liberty files, the synthesized netlists and the layout
settings, and are held against the routed layouts of Release 2.2. The
release run of commit 398c87a built these layouts from the sources and
its record gives the verdicts. The first layouts of Release 2.0,
built by the release run of commit 26cf28f before the flow placed the
gates in the trees, are named as such where they are compared. The routed
figures of Release 2.2 (cell counts, utilization, channels, scan chains,
clock latencies, advances and skews, slack, flat timing, SRAM input hold,
hold buffers, the global route, supply pins, IR drop, cell audit, the
crossing search, the reset sweeps and the power at the typical corner) come
from the layout flow's summaries, the project's own checks and the whole
sign-offs of that run (run records Release 2.2 and Drop Wrap). Figures
named as those of Release 2.1 or 2.0 come from their runs (run records
Release 2.1, Top Clock Tree of Release 2.1, Release 2.0 and Power Recovery
of Release 2.0).

Two figures were not measured again. The setup slack through the clear
arcs into the launch flops (section 10.5) is timed only by
``make eco-timing`` on the registers that an ECO touches, which the release
run does not run, so it stays that of the Release 1.2 top and is named so.
The power script's comparison with the sign-off at the typical corner was
not repeated either, and the integration notes give it for Release 1.2
(section 6). The Release 1.2 figures that stand beside those of
Release 2.0 for comparison were measured on the layouts of Release 1.0,
the partition's of commit df52535 and the top's of commit 3536fd3, which
Releases 1.1 and 1.2 kept except for the ECO cells of section 17, or on the
Release 1.2 top where that is named (sections 10.5 and 10.7). They come
from the run records Release 1.0, Checks of the Routed Layouts, Scan Shift
and Reset Simulations, Reset-Domain Crossing ECO and Power Recovery of
Release 2.0, and from the whole sign-off runs of both levels. Trial
figures of earlier stages (the first synthesis, the trial global routes of
section 12.3) are kept where they explain a choice and are named as such.
The arrival-to-admission time (880 cycles) and the top's IR drop are
estimates. The power figures of section 16 come from the commands given
with them.
The SRAM timing figures come from the kit's Liberty models of the macros. The
NOISE floor and precision figures of section 5 come from the reference model,
by the commands given with them, and the cell list figures from the list
script. The bench figures come from the testbench on the RTL, with
``symbol_cycles`` = 13,825 at M = 2 from the sign-off bench check, in which all
runs passed, and 12,110 at M = 3 from an earlier check.
