.. --------------------------------------------------------------
.. interface.rst    Vesoul-EQ ports, registers and outcomes
.. --------------------------------------------------------------

===================
Vesoul-EQ Interface
===================

------------
1. Top Ports
------------

The block ``vesoul_eq`` has four FFT input streams, one output stream to the
demapper, an APB4 slave, two clocks with their resets, and the scan ports. The
ports are listed in the following table, with B = 0 to 3. The budget is the
external delay in ``func`` mode at the slow corner, relative to the port's
clock at the block boundary. The minimum external delay is 0 ns on every
timed port.

==========================  ===  =====  ==========  ==============================================  ===============
Port                        Dir  Width  Clock       Meaning                                         Budget
==========================  ===  =====  ==========  ==============================================  ===============
``eq_clk``                  in   1                  equalizer clock                                 8.474 ns period
``eq_rst_n``                in   1      async       equalizer reset, active low                     asynchronous
``pclk``                    in   1                  APB clock, asynchronous to ``eq_clk``           20 ns period
``presetn``                 in   1      async       APB reset, active low                           asynchronous
``fftB_valid``              in   1      ``eq_clk``  beat of stream B                                input 4.2 ns
``fftB_first``              in   1      ``eq_clk``  first beat of a symbol (carrier 0)              input 4.2 ns
``fftB_data``               in   24     ``eq_clk``  carrier, [23:12] I, [11:0] Q, 1.0 = 512         input 4.2 ns
``fftB_symbol``             in   2      ``eq_clk``  l mod 4 of the symbol, with every beat          input 4.2 ns
``dm_valid``                out  1      ``eq_clk``  output beat offered                             output 3.0 ns
``dm_ready``                in   1      ``eq_clk``  demapper accepts                                input 3.0 ns
``dm_i``, ``dm_q``          out  12     ``eq_clk``  equalized carrier, 1.0 = 512                    output 3.0 ns
``dm_rel``                  out  8      ``eq_clk``  reliability, larger is more reliable            output 3.0 ns
``dm_carrier``              out  10     ``eq_clk``  carrier index k                                 output 3.0 ns
``dm_symbol``               out  2      ``eq_clk``  l mod 4 of the symbol                           output 3.0 ns
``dm_last``                 out  1      ``eq_clk``  with carrier 852                                output 3.0 ns
``apb_psel``                in   1      ``pclk``    APB select                                      input 9.0 ns
``apb_penable``             in   1      ``pclk``    APB enable                                      input 9.0 ns
``apb_pwrite``              in   1      ``pclk``    APB write                                       input 9.0 ns
``apb_paddr``               in   12     ``pclk``    byte address                                    input 9.0 ns
``apb_pwdata``              in   32     ``pclk``    write data                                      input 9.0 ns
``apb_pstrb``               in   4      ``pclk``    write byte strobes                              input 9.0 ns
``apb_pprot``               in   3      ``pclk``    accepted and not used                           input 9.0 ns
``apb_pready``              out  1      ``pclk``    constant 1                                      output 9.0 ns
``apb_prdata``              out  32     ``pclk``    read data                                       output 9.0 ns
``apb_pslverr``             out  1      ``pclk``    transfer error                                  output 9.0 ns
``scan_en``                 in   1      static      scan enable, 1 in ``shift``                     static
``scan_mode``               in   1      static      scan mode, 1 in ``shift``                       static
``scan_in``                 in   20     both        chain inputs, [3:0] top, [4b+7:4b+4] branch b   input 16 ns
``scan_out``                out  20     both        chain outputs, as ``scan_in``                   output 16 ns
==========================  ===  =====  ==========  ==============================================  ===============

The scan budgets apply in ``shift`` mode, where both clocks run at 40 ns, and
give 40% of the period to the outside. ``scan_in[3]`` and ``scan_out[3]``
belong to the ``pclk`` chain of the top and are timed against ``pclk``, and
every other chain runs on ``eq_clk``. ``scan_en`` and ``scan_mode`` are held
constant in each mode. ``eq_rst_n`` and ``presetn`` are
synchronized inside the block, so they have no timing relation to a clock.

--------------------
2. FFT Input Streams
--------------------

Each stream carries the 853 carriers of a symbol in ascending order, one beat
per cycle with ``fftB_valid`` high, starting with ``fftB_first`` on carrier 0.
Gaps with ``fftB_valid`` low are allowed within a symbol. ``fftB_first``,
``fftB_data`` and ``fftB_symbol`` are sampled only when ``fftB_valid`` is high.
The streams have no ready. The four streams must start a symbol within the
skew window and carry the same ``fftB_symbol``. The admission
rules, the drop rules and the cycle in which each failure is detected are
given in section 7 of the specification. The outcome of each stream error is
given in section 10 below.

----------------
3. Output Stream
----------------

The output is a valid/ready stream. A beat is transferred in every cycle with
``dm_valid`` and ``dm_ready`` both high. Once ``dm_valid`` is high, it and
every ``dm_`` output stay unchanged until the beat is accepted. ``dm_valid``
does not depend on ``dm_ready`` in the same cycle.

While ``dm_valid`` is low, the other ``dm_`` outputs show the entry of the
16-entry output FIFO that the next beat will take. That entry holds the beat
accepted 16 beats earlier, or 0 while fewer than 16 beats have been accepted
since the last reset. The outputs are 0 while ``eq_rst_n`` is asserted.

Every sent symbol gives exactly 853 beats in ascending carrier order,
``dm_carrier`` = 0 to 852, with ``dm_last`` high on carrier 852 only.
``dm_symbol`` is the ``fftB_symbol`` of the symbol and is the same on all its
beats. Pilot carriers are sent like every other carrier, with the equalized
value. The demapper removes them by ``dm_symbol`` and the pilot rule (carrier
k is a pilot of the symbol when k mod 12 = 3 ``dm_symbol``). Symbols are sent
in arrival order, and warm-up symbols are not sent at all. The demapper's
minimum rate and the longest ``dm_ready`` low stretch that costs no symbol are
given in section 9 of the specification.

----------------
4. APB Interface
----------------

The APB4 slave is in the ``pclk`` domain. ``apb_pready`` is always 1, so every
transfer has one setup cycle and one access cycle. The address decode, the
error decision, ``apb_prdata`` and ``apb_pslverr`` are registered at the end
of the setup phase (``apb_psel`` = 1, ``apb_penable`` = 0). A write takes
effect at the end of the access phase with the values then on ``apb_paddr``,
``apb_pwdata`` and ``apb_pstrb``. A read in the transfer right after a write
returns the new value.

The full 12-bit address is decoded. Only the six addresses of section 5 are
mapped. Any other address, unaligned ones included, ends with
``apb_pslverr`` = 1 and read data 0 and has no effect. A write to a read-only
register is ignored with ``apb_pslverr`` = 0. ``apb_pstrb`` selects the bytes
written, and a write with ``apb_pstrb`` = 0 writes nothing. ``apb_pprot`` is
not checked. Unused bits read 0.

------------
5. Registers
------------

The register map is given in the following table.

=========  ===========  ======  ==========  ==============================================
Address    Name         Access  Reset       Content
=========  ===========  ======  ==========  ==============================================
0x000      ID           RO      0x56450001  block identifier
0x004      CTRL         RW      0x00000000  enable and constellation
0x008      NOISE        RW      0x00000010  noise term
0x00C      STATUS       RO/W1C  0x00000000  state, sticky errors
0x010      DROPS        RO      0x00000000  dropped symbols
0x014      SYMBOLS      RO      0x00000000  sent symbols
=========  ===========  ======  ==========  ==============================================

The fields are given in the following table.

===========  =======  =========  ======  =====  ==================================================
Register     Bits     Field      Access  Reset  Meaning
===========  =======  =========  ======  =====  ==================================================
CTRL         [0]      enable     RW      0      1 = symbols are admitted
CTRL         [1]      qam16      RW      0      0 = QPSK, 1 = 16-QAM
NOISE        [15:0]   noise      RW      16     noise term at 1.0 = 2^10, at least the floor
STATUS       [0]      warm       RO      0      ``stat_warm`` of the last pass S
STATUS       [1]      drop       W1C     0      a symbol was dropped
STATUS       [2]      sat        W1C     0      l1 or l2 saturated
STATUS       [3]      clamp      W1C     0      a pivot was clamped to the noise term
STATUS       [4]      busy       RO      0      an admitted symbol is not yet finished
STATUS       [5]      cfg_ok     RO      0      ``eq_clk`` side holds a configuration
DROPS        [15:0]   drops      RO      0      dropped symbols, saturating at 65,535
SYMBOLS      [15:0]   symbols    RO      0      sent symbols, wrapping
===========  =======  =========  ======  =====  ==================================================

CTRL and STATUS are written by byte 0. NOISE is written by bytes 0 and 1, and
a partial write merges the new byte with the old one before the floor applies.
A NOISE write below the floor stores the floor, whose derivation is given in
section 5.6 of the specification. STATUS bits [3:1] are cleared
by a write with ``apb_pstrb[0]`` = 1 and a 1 in the bit, and the other bits of
STATUS ignore writes. DROPS counts every failed symbol of section 7 of the
specification, those dropped while CTRL.enable = 0 or before cfg_ok included.
SYMBOLS is incremented by the accepted beat with ``dm_last``. DROPS, SYMBOLS
and the sticky bits are cleared only by ``eq_rst_n``, and the sticky bits also
by W1C. STATUS reads 0x00000020 once the configuration has arrived after a
reset and nothing else has happened.

------------------------------------
6. Configuration and Status Crossing
------------------------------------

The register file holds the configuration (enable, qam16 and noise) in the
``pclk`` domain. The ``eq_clk`` side holds a copy, taken over by a request and
acknowledge handshake that carries the whole configuration and the pending
W1C clears in one held word. A transfer is started when the channel is idle
and a CTRL or NOISE write, a W1C or a reset release is pending. The word always
carries the current register values, so a write made during a transfer is sent
after it and the last write wins. W1C clears accumulate until they are sent.
STATUS, DROPS and SYMBOLS reach the ``pclk`` domain as one snapshot through a
second handshake that repeats continuously.

The worst-case latencies are given in the following table (``eq_clk``
8.474 ns, ``pclk`` 20 ns).

================================================  ==================================
Path                                              Worst case
================================================  ==================================
write (end of access phase) to ``eq_clk`` copy    1 ``pclk`` + 4 ``eq_clk``, 55 ns
transfer round trip                               4 ``eq_clk`` + 3 ``pclk``, 95 ns
write during a transfer to ``eq_clk`` copy        150 ns
W1C to sticky bit cleared                         65 ns
W1C to cleared bit seen in a STATUS read          260 ns
age of a STATUS, DROPS or SYMBOLS read            155 ns
``eq_rst_n`` release to cfg_ok = 1                150 ns
================================================  ==================================

Software must wait for STATUS.cfg_ok = 1 after a reset, or 1 us, before it
expects symbols to be admitted.

------------------
7. Partition Ports
------------------

The partition ``eq_branch`` is the same for all four branches. Every port is
registered next to its pin inside the partition and is driven or captured by a
flop at the top. The ports are listed in the following table. Every port
except the clock has the partition budget of section 13.2 of the
specification.

==================  ===  =====  ============================================================
Port                Dir  Width  Meaning
==================  ===  =====  ============================================================
``eq_clk``          in   1      equalizer clock
``eq_rst_n``        in   1      staged reset from the top, the raw pin in scan mode
``scan_en``         in   1      scan enable, also the clock gates' test enable
``scan_mode``       in   1      selects the raw reset in scan mode
``scan_in``         in   4      chain inputs
``scan_out``        out  4      chain outputs, 0 in the RTL
``fft_valid``       in   1      admitted beat, already gated by the top
``fft_first``       in   1      first beat (carrier 0)
``fft_data``        in   24     carrier, as ``fftB_data``
``seq_wbuf``        in   1      receive buffer to write, stable from ``fft_first`` to the
                                last beat
``seq_start``       in   1      one-cycle pulse that starts a pass
``seq_pass``        in   2      with ``seq_start``: 1 = S, 2 = C1, 3 = C2
``seq_rbuf``        in   1      with ``seq_start``: receive buffer to read
``seq_symbol``      in   2      with ``seq_start``: l mod 4 of the symbol
``seq_period``      in   8      with ``seq_start``: symbol-period count of the symbol
``soft_valid``      in   1      soft symbol beat (passes C1 and C2)
``soft_data``       in   32     [31:16] s.re, [15:0] s.im, 1.0 = 2^13
``gram_valid``      out  1      one beat per carrier in every pass
``gram_data``       out  112    Gram beat
``stat_warm``       out  1      all four slope flags set after the last pass S update
``stat_busy``       out  1      a pass is in progress
==================  ===  =====  ============================================================

The Gram beat holds G0 (pass S) or den (passes C1 and C2) in [111:96], G1 or
num in [95:64] (re in [95:80], im in [79:64]), G2 in [63:32] and z in [31:0]
(re above im in each). Bits [63:0] are zero in the cancellation passes.

The pass protocol is the same for all four branches, which receive the same
commands and soft beats and emit their Gram beats in the same cycle.

* Pass S. After ``seq_start`` the branch reads receive buffer ``seq_rbuf`` and
  its channel and slope memories, and emits one Gram beat per carrier in
  ascending order at exactly one carrier every 6 cycles.
* Pass C1. The top sends 853 soft beats s0[852] down to s0[0], at most one
  every C cycles, with gaps allowed. The branch emits the beat of carrier k
  (852 down to 0) once s0[k-2] has arrived, and those of carriers 1 and 0 once
  the last soft beat has arrived.
* Pass C2. The top sends s1[0] up to s1[852]. The branch emits carrier k once
  s1[k+2] has arrived, and carriers 851 and 852 after the last beat. The
  branch sustains one carrier every C cycles.

The top waits at least 16 cycles after the last Gram beat of a pass before
the next ``seq_start``.

----------------------
8. Resets at the Ports
----------------------

No port accepts a transfer while the logic behind it is in reset. The
outcomes at the ports are given in the following table.

+------------------------------------+----------------------------------------------------------------+
| Condition                          | Outcome                                                        |
+====================================+================================================================+
| ``eq_rst_n`` asserted              | ``dm_valid`` falls at once and a symbol on the output is cut   |
|                                    | off. FFT beats are ignored.                                    |
+------------------------------------+----------------------------------------------------------------+
| APB access while the ``eq_clk``    | ``apb_pslverr`` = 1, read data 0 and no effect, except for ID, |
| domain is in reset as seen in      | which reads normally.                                          |
| ``pclk``                           |                                                                |
+------------------------------------+----------------------------------------------------------------+
| APB access whose setup phase ended | Completes normally. A CTRL or NOISE write is stored and sent   |
| before ``eq_rst_n`` fell           | after the reset, and a W1C is lost.                            |
+------------------------------------+----------------------------------------------------------------+
| ``eq_rst_n`` released              | The register file sends its configuration again. APB accesses  |
|                                    | other than ID are accepted again about 5 ``eq_clk`` and 3 to 4 |
|                                    | ``pclk`` cycles after the release, cfg_ok follows within 150   |
|                                    | ns, and a symbol opened before it is dropped.                  |
+------------------------------------+----------------------------------------------------------------+
| FFT beats at the ``eq_rst_n``      | Ignored until the next ``fftB_first``.                         |
| release                            |                                                                |
+------------------------------------+----------------------------------------------------------------+
| ``presetn`` asserted, or released  | Every access, ID included, ends with ``apb_pslverr`` = 1, read |
| fewer than three ``pclk`` edges    | data 0 and no effect. The first access accepted is one whose   |
| ago                                | setup phase ends on the 3rd ``pclk`` edge after the release.   |
+------------------------------------+----------------------------------------------------------------+
| ``presetn`` released               | CTRL = 0 and NOISE = 16 are sent, so admission stops once they |
|                                    | arrive. Symbols already admitted are finished and sent.        |
+------------------------------------+----------------------------------------------------------------+

---------------------------------
9. Requests Meeting on a Resource
---------------------------------

The outcome wherever two requests can meet on one address or resource is
given in the following table.

+------------------------------------+----------------------------------------------------------------+
| Requests                           | Outcome                                                        |
+====================================+================================================================+
| APB write to CTRL or NOISE while   | The new value is sent after the transfer in flight, and the    |
| an earlier value is crossing to    | last write wins. The ``eq_clk`` copy always holds the fields   |
| ``eq_clk``                         | of one transfer together.                                      |
+------------------------------------+----------------------------------------------------------------+
| Two writes (NOISE, then CTRL)      | Each transfer carries the register values at its launch, so    |
| close together                     | for a short time the ``eq_clk`` copy can hold the new NOISE    |
|                                    | with the old CTRL.                                             |
+------------------------------------+----------------------------------------------------------------+
| Configuration change in mid-symbol | Taken at the next pass S. The symbol in process keeps the      |
|                                    | values sampled at its own pass S.                              |
+------------------------------------+----------------------------------------------------------------+
| CTRL.enable cleared while a symbol | The enable is tested in c0 only, so that symbol is still       |
| is arriving                        | admitted and sent.                                             |
+------------------------------------+----------------------------------------------------------------+
| W1C in the same cycle as a new     | The event wins and the bit stays set.                          |
| event of that bit                  |                                                                |
+------------------------------------+----------------------------------------------------------------+
| W1C and a CTRL or NOISE write      | Carried in one transfer or in consecutive ones. The order is   |
| close together                     | free.                                                          |
+------------------------------------+----------------------------------------------------------------+
| STATUS read soon after a W1C       | Can still show the bit set for up to 260 ns.                   |
+------------------------------------+----------------------------------------------------------------+
| Symbol arriving with no free       | Dropped in all four branches, STATUS.drop set, DROPS + 1, and  |
| buffer                             | no beat is passed to the branches.                             |
+------------------------------------+----------------------------------------------------------------+
| Pass C2 releasing a buffer in      | The buffer still counts as busy in c0, and it is free from the |
| cycle c0 of a new symbol           | next cycle.                                                    |
+------------------------------------+----------------------------------------------------------------+
| Buffer released after c0, inside   | Does not count, and the symbol stays dropped.                  |
| the skew window                    |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Short or overlap failure detected  | The failed symbol's buffer was never admitted, so it counts as |
| by a first that opens the next     | free for the symbol opened by that first.                      |
| symbol                             |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Output beat while ``dm_ready`` is  | Held until accepted. Pass C2 stops issuing soft beats when the |
| low                                | FIFO credit is used up, so no result is lost.                  |
+------------------------------------+----------------------------------------------------------------+
| ``dm_ready`` low during a warm-up  | No effect, because nothing is queued.                          |
| symbol                             |                                                                |
+------------------------------------+----------------------------------------------------------------+

----------------------
10. Stream Error Cases
----------------------

The outcome of each stream error is given in the following table. Every drop
sets STATUS.drop, adds 1 to DROPS and advances the symbol-period count, and
section 8.3 of the specification gives how many later symbols are then
processed but not sent.

+------------------------------------+----------------------------------------------------------------+
| Case                               | Outcome                                                        |
+====================================+================================================================+
| One stream one beat short          | Dropped when that stream's next first arrives, which opens the |
|                                    | next symbol.                                                   |
+------------------------------------+----------------------------------------------------------------+
| Firsts in c0 with different        | Dropped in c0.                                                 |
| ``fftB_symbol`` values             |                                                                |
+------------------------------------+----------------------------------------------------------------+
| A later first with a different     | Dropped in the cycle of that first, which opens nothing.       |
| ``fftB_symbol``                    |                                                                |
+------------------------------------+----------------------------------------------------------------+
| One stream's first 16 cycles after | Admitted.                                                      |
| the earliest                       |                                                                |
+------------------------------------+----------------------------------------------------------------+
| One stream's first 17 cycles after | Dropped in c0 + 17, and the late first is ignored (one drop).  |
| the earliest                       |                                                                |
+------------------------------------+----------------------------------------------------------------+
| One stream's first 18 or more      | Dropped in c0 + 17. The late first opens a symbol of its own,  |
| cycles after the earliest          | which is dropped as well (two drops).                          |
+------------------------------------+----------------------------------------------------------------+
| One stream starts its next symbol  | Dropped (overlap), also when the last stream completes in that |
| after its 853rd beat, before the   | cycle, and that first opens the next symbol.                   |
| symbol is admitted                 |                                                                |
+------------------------------------+----------------------------------------------------------------+
| One stream long (a beat after its  | Dropped if the beat comes before admission, ignored after it.  |
| 853rd)                             |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Beats without a preceding first    | Ignored.                                                       |
+------------------------------------+----------------------------------------------------------------+
| Symbol opened with CTRL.enable = 0 | Dropped in c0. Firsts of the same cycle belong to it, and a    |
| or cfg_ok = 0                      | first in a later cycle opens a new symbol.                     |
+------------------------------------+----------------------------------------------------------------+
