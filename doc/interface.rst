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
The value of every port during and after each reset is given in section 8.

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

The streams may stop for any number of symbol periods. The channel history
counts the missed periods from the time since the last symbol opened (one
when 22,302 cycles have passed, then one every 14,868 cycles), so no slope
is taken across an outage or across a run of dropped symbols of any length.
Symbols after an outage or such a run are sent again once every
pilot phase has a new slope, from the 8th symbol after an outage of four or
more periods (specification, sections 8.1 and 8.3).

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
returns the new value. ``apb_pslverr`` is 1 only in the access phase of a
refused transfer and in the ``presetn`` window of section 8, and
``apb_prdata`` is 0 outside the access phase of an accepted read.

The full 12-bit address is decoded. Only the six addresses of section 5 are
mapped. Any other address, unaligned ones included, ends with
``apb_pslverr`` = 1 and read data 0 and has no effect. A write to a read-only
register is ignored with ``apb_pslverr`` = 0. ``apb_pstrb`` selects the bytes
written, and a write with ``apb_pstrb`` = 0 writes nothing. ``apb_pprot`` is
not checked. Unused bits read 0.

------------
5. Registers
------------

The register map is given in the following table. The column Reset by names
the reset that returns each register to its reset value, and the other reset
leaves it unchanged. WC marks a counter that a write clears.

=========  ===========  ======  ==========  ============  ================================
Address    Name         Access  Reset       Reset by      Content
=========  ===========  ======  ==========  ============  ================================
0x000      ID           RO      0x56450001  constant      block identifier
0x004      CTRL         RW      0x00000000  ``presetn``   enable and constellation
0x008      NOISE        RW      0x00000010  ``presetn``   noise term
0x00C      STATUS       RO/W1C  0x00000000  ``eq_rst_n``  state, sticky errors
0x010      DROPS        RO/WC   0x00000000  ``eq_rst_n``  dropped symbols
0x014      SYMBOLS      RO/WC   0x00000000  ``eq_rst_n``  sent symbols
=========  ===========  ======  ==========  ============  ================================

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
DROPS        [15:0]   drops      RO/WC   0      dropped symbols, saturating at 65,535
SYMBOLS      [15:0]   symbols    RO/WC   0      sent symbols, wrapping
===========  =======  =========  ======  =====  ==================================================

CTRL and STATUS are written by byte 0. NOISE is written by bytes 0 and 1, and
a partial write merges the new byte with the old one before the floor applies.
A NOISE write below the floor stores the floor, whose derivation is given in
section 5.6 of the specification. STATUS bits [3:1] are cleared
by a write with ``apb_pstrb[0]`` = 1 and a 1 in the bit, and the other bits of
STATUS ignore writes. DROPS counts every failed symbol of section 7 of the
specification, those dropped while CTRL.enable = 0 or before cfg_ok included.
SYMBOLS is incremented by the accepted beat with ``dm_last``.

A write to DROPS or SYMBOLS with ``apb_pstrb[0]`` = 1 clears that counter
alone, whatever the data written. A write with ``apb_pstrb[0]`` = 0 changes
nothing. Both end with ``apb_pslverr`` = 0. The clear travels to the ``eq_clk``
counter with the W1C clears of section 6, and the datapath, the other counter
and the symbols in flight are not disturbed. A cleared counter counts again
from 0, and a saturated DROPS counts again after a clear. ``eq_rst_n`` clears
DROPS, SYMBOLS and the sticky bits too, and ``presetn`` clears none of them.
STATUS reads 0x00000020 once the configuration has arrived after a reset and
nothing else has happened.

No register has a side effect on a read. CTRL and NOISE read back the register
file, which leads the ``eq_clk`` copy by the crossing latency of section 6.
STATUS, DROPS and SYMBOLS read the ``pclk`` copy of section 6. STATUS.busy
covers the admitted symbols until the last pass of the last one ends. It does
not cover a symbol that is still arriving, nor up to 16 beats that can still
wait in the output FIFO for ``dm_ready``.

------------------------------------
6. Configuration and Status Crossing
------------------------------------

The register file holds the configuration (enable, qam16 and noise) in the
``pclk`` domain. The ``eq_clk`` side holds a copy, taken over by a request and
acknowledge handshake that carries the whole configuration and the pending
clears in one held word. The word has 23 bits: noise (16), qam16, enable, the
three W1C clears of STATUS and the clears of DROPS and SYMBOLS. A transfer is
started when the channel is idle and a CTRL or NOISE write, a clear or a reset
release is pending. The word always carries the current register values, so a
write made during a transfer is sent after it and the last write wins. Clears
accumulate until they are sent, so two clears of one bit or counter before a
transfer make one clear. Each transfer carries every clear pending at its
launch, so a clear waits for one transfer in flight at most.
A clear reaches the ``eq_clk`` side with its transfer and acts one cycle
after the capture, on the sticky bit or counter that it names.
The write is registered once in the ``pclk`` domain before it can start a
transfer, so a transfer starts no earlier than the 2nd ``pclk`` edge after the
end of the access phase. STATUS, DROPS and SYMBOLS reach the ``pclk`` domain as
one snapshot through a second handshake that repeats continuously.

Both ends of each handshake, the word in flight, the pending clears and the
register file's clear strobe are cleared by ``eq_rst_n``, the ``pclk`` ends
just after edge R (section 8). ``presetn`` clears only the register file and
the request to send, just after its own edge R, so a transfer in flight still
completes. Every W1C or counter clear accepted before ``presetn`` acts is
carried by a transfer that launches on or before R or, if it is still pending
at R, by the transfer of the reset values after the release.

The outcome of each reset in each ``pclk`` cycle of a transfer is given in the
following table. L is the edge on which a transfer launches and S an edge on
which the ``pclk`` side takes a snapshot.

+------------------------+--------------------------------------------------------------------------+
| Reset and edge         | Outcome                                                                  |
+========================+==========================================================================+
| ``presetn``, L on or   | The transfer launched on L completes with the word of L.                 |
| before R               |                                                                          |
+------------------------+--------------------------------------------------------------------------+
| ``presetn``, L after R | Nothing is launched after R until the release. The transfer of the reset |
|                        | values from the 4th ``pclk`` edge after the release carries every clear  |
|                        | still pending.                                                           |
+------------------------+--------------------------------------------------------------------------+
| ``presetn``, any S     | No effect. The status handshake is not cleared by ``presetn``.           |
+------------------------+--------------------------------------------------------------------------+
| ``eq_rst_n``, any L    | The ``eq_clk`` side is cleared at once and ignores a transfer launched   |
|                        | after the fall. The ``pclk`` end is cleared after R, and the full        |
|                        | configuration is sent again after both ends are released.                |
+------------------------+--------------------------------------------------------------------------+
| ``eq_rst_n``, S before | The ``pclk`` copy takes that snapshot whole, keeps it until R and is 0   |
| the word is cleared    | after R.                                                                 |
+------------------------+--------------------------------------------------------------------------+
| ``eq_rst_n``, S while  | The ``eq_clk`` side clears the snapshot word about 5 to 7 ns after the   |
| the word is cleared    | fall at the slow corner and 2 to 3 ns at the fast. A copy taken then can |
|                        | hold bits of both, so each bit holds its old value or 0 until R. A later |
|                        | S takes 0.                                                               |
+------------------------+--------------------------------------------------------------------------+

The ``pclk`` resets act on ``pclk`` edges, so the launch flops, the request to
send and the register file never take a reset's fall differently.

The worst-case latencies are given in the following table (``eq_clk``
8.474 ns, ``pclk`` 20 ns).

===================================================  ===========================================
Path                                                 Worst case
===================================================  ===========================================
write (end of access phase) to ``eq_clk`` copy       2 ``pclk`` + 4 ``eq_clk``, 74 ns
transfer round trip                                  4 ``eq_clk`` + 3 ``pclk``, 95 ns
write during a transfer to ``eq_clk`` copy           150 ns
W1C or counter clear to bit or counter cleared       2 ``pclk`` + 5 ``eq_clk``, 83 ns
clear during a transfer to bit or counter cleared    1 ``pclk`` + 95 ns + 5 ``eq_clk``, 160 ns
clear to a read that shows it, channel idle          260 ns
clear to a read that shows it, transfer in flight    340 ns
age of a STATUS, DROPS or SYMBOLS read               155 ns
``eq_rst_n`` release to cfg_ok = 1                   150 ns
===================================================  ===========================================

A clear is seen by the first read of its register whose setup phase ends
that long after the end of the clear's access phase. The counter read then
holds only the events counted after the clear. The clear paths take one
``eq_clk`` cycle more than a configuration write, because the clear acts in
the cycle after the capture.

Software must wait for STATUS.cfg_ok = 1 after a reset, or 1 us, before it
expects symbols to be admitted.

------------------
7. Partition Ports
------------------

The partition ``eq_branch`` is the same for all four branches. Every port is
registered next to its pin inside the partition and is driven or captured by a
flop at the top. The ports are listed in the following table. Every port
except the clock has the partition budget of section 13.2 of the
specification. The reset column gives the value while ``eq_rst_n`` is asserted
at the top and until the port first changes after the release. Every input
other than the clock, the reset and the scan pins is driven by a flop of the
top that the same reset clears, and ``presetn`` has no effect on any partition
port.

==================  ===  =====  ==========  =======  ==================================================
Port                Dir  Width  Clock       Reset    Meaning
==================  ===  =====  ==========  =======  ==================================================
``eq_clk``          in   1                  runs     equalizer clock
``eq_rst_n``        in   1      async       0        staged reset from the top, the raw pin in scan
                                                     mode
``scan_en``         in   1      static      pin      scan enable, also the clock gates' test enable
``scan_mode``       in   1      static      pin      selects the raw reset in scan mode
``scan_in``         in   4      ``eq_clk``  pin      chain inputs
``scan_out``        out  4      ``eq_clk``  0        chain outputs, 0 in the RTL
``fft_valid``       in   1      ``eq_clk``  0        admitted beat, already gated by the top
``fft_first``       in   1      ``eq_clk``  0        first beat (carrier 0)
``fft_data``        in   24     ``eq_clk``  0        carrier, as ``fftB_data``
``seq_wbuf``        in   1      ``eq_clk``  0        receive buffer to write, stable from
                                                     ``fft_first`` to the last beat
``seq_start``       in   1      ``eq_clk``  0        one-cycle pulse that starts a pass
``seq_pass``        in   2      ``eq_clk``  0        with ``seq_start``: 1 = S, 2 = C1, 3 = C2
``seq_rbuf``        in   1      ``eq_clk``  0        with ``seq_start``: receive buffer to read
``seq_symbol``      in   2      ``eq_clk``  0        with ``seq_start``: l mod 4 of the symbol
``seq_period``      in   8      ``eq_clk``  0        with ``seq_start``: symbol-period count of the
                                                     symbol
``soft_valid``      in   1      ``eq_clk``  0        soft symbol beat (passes C1 and C2)
``soft_data``       in   32     ``eq_clk``  0        [31:16] s.re, [15:0] s.im, 1.0 = 2^13
``gram_valid``      out  1      ``eq_clk``  0        one beat per carrier in every pass
``gram_data``       out  112    ``eq_clk``  0        Gram beat
``stat_warm``       out  1      ``eq_clk``  0        all four slope flags set after the last pass S
                                                     update
``stat_busy``       out  1      ``eq_clk``  0        a pass is in progress
==================  ===  =====  ==========  =======  ==================================================

The partition's ``eq_rst_n`` is asserted at once with the top pin and rises on
the 3rd ``eq_clk`` edge after the pin's release. The partition adds its own
stage flop, so its logic runs from the 5th edge, in the same cycle as the top.
The inputs then stay 0 until the top's first symbol reaches them, and the
outputs stay 0 until the first pass. ``stat_warm`` stays 0 until the pass S of
the 8th admitted symbol at the earliest.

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

No port accepts a transfer while the logic behind it is in reset. Behind the
APB port stand the register file and the ``pclk`` copies of the status, which
each reset clears just after its edge R. ``eq_rst_n`` clears the ``eq_clk``
logic at once. In the ``pclk`` domain each
reset acts just after edge R, the 2nd rising ``pclk`` edge after the pin falls,
or the 3rd when the fall meets the 1st edge inside the flop's setup and hold
window (specification, section 10.1). Until R the register file and the
``pclk`` copies behind the APB port run on. ``pclk`` must run while either
reset is asserted. The ``eq_clk`` logic runs from the 5th ``eq_clk`` edge after
``eq_rst_n`` rises and the register file from the 3rd ``pclk`` edge after
``presetn`` rises. The value of each output during each reset and after its
release is given in the following table.

+------------------------+------------------------+--------------------+------------------------------+
| Output                 | ``eq_rst_n`` asserted  | ``presetn``        | After the release            |
|                        |                        | asserted           |                              |
+========================+========================+====================+==============================+
| ``dm_valid``           | 0 at once              | unchanged          | 0 until the first beat of a  |
|                        |                        |                    | sent symbol is queued        |
+------------------------+------------------------+--------------------+------------------------------+
| ``dm_i``, ``dm_q``,    | 0 at once              | unchanged          | 0 until the first beat of a  |
| ``dm_rel``,            |                        |                    | sent symbol is queued        |
| ``dm_carrier``,        |                        |                    |                              |
| ``dm_symbol``,         |                        |                    |                              |
| ``dm_last``            |                        |                    |                              |
+------------------------+------------------------+--------------------+------------------------------+
| ``apb_pready``         | 1                      | 1                  | 1                            |
+------------------------+------------------------+--------------------+------------------------------+
| ``apb_prdata``         | 0, except in the       | 0 after R          | 0 outside the access phase   |
|                        | access phase of an ID  |                    | of an accepted read          |
|                        | read or of a read set  |                    |                              |
|                        | up on or before R      |                    |                              |
+------------------------+------------------------+--------------------+------------------------------+
| ``apb_pslverr``        | 1 in the access phase  | 1 in every cycle   | 1 until the 3rd ``pclk``     |
|                        | of a refused access, 0 | after R            | edge after the ``presetn``   |
|                        | otherwise              |                    | release                      |
+------------------------+------------------------+--------------------+------------------------------+
| ``scan_out``           | 0 in the RTL           | 0 in the RTL       | 0 in the RTL                 |
+------------------------+------------------------+--------------------+------------------------------+

The first transfer that each input takes after a release is given in the
following table.

+------------------------+------------------------------------+------------------------------------+
| Input                  | After the ``eq_rst_n`` release     | After the ``presetn`` release      |
+========================+====================================+====================================+
| ``fftB_valid``,        | Sampled from the 5th ``eq_clk``    | No effect. Symbols are admitted    |
| ``fftB_first``,        | edge. A first before cfg_ok = 1    | with the old configuration until   |
| ``fftB_data``,         | opens a symbol that is dropped in  | the reset values arrive.           |
| ``fftB_symbol``        | c0.                                |                                    |
+------------------------+------------------------------------+------------------------------------+
| ``dm_ready``           | Ignored while ``dm_valid`` = 0.    | No effect.                         |
+------------------------+------------------------------------+------------------------------------+
| APB access to ID       | No effect. ID is read normally     | Setup phase ending on the 3rd      |
|                        | throughout.                        | ``pclk`` edge.                     |
+------------------------+------------------------------------+------------------------------------+
| APB access to other    | Setup phase ending on the 5th to   | Setup phase ending on the 3rd      |
| registers              | 7th ``pclk`` edge.                 | ``pclk`` edge, if the ``eq_clk``   |
|                        |                                    | domain runs.                       |
+------------------------+------------------------------------+------------------------------------+
| ``scan_en``,           | Static.                            | Static.                            |
| ``scan_mode``          |                                    |                                    |
+------------------------+------------------------------------+------------------------------------+

The register file learns that the ``eq_clk`` domain runs through a
synchronizer in the ``pclk`` domain. An access whose setup phase ends on or
before the 2nd ``pclk`` edge after the 5th ``eq_clk`` edge is refused, and one
that ends on the 4th or a later edge is accepted. The outcome on the 3rd edge
depends on the synchronizer.

The outcomes of each reset at the ports are given in the following table.

+------------------------------------+----------------------------------------------------------------+
| Condition                          | Outcome                                                        |
+====================================+================================================================+
| ``eq_rst_n`` asserted              | ``dm_valid`` falls at once and a symbol on the output is cut   |
|                                    | off. FFT beats are ignored.                                    |
+------------------------------------+----------------------------------------------------------------+
| APB access while the ``eq_clk``    | ``apb_pslverr`` = 1, read data 0 and no effect, except for ID, |
| domain is in reset as seen in      | which reads normally. The ``pclk`` domain sees the reset from  |
| ``pclk``                           | R of ``eq_rst_n`` until the release of section 8.              |
+------------------------------------+----------------------------------------------------------------+
| APB access whose setup phase ends  | Completes as if the reset had not fallen. A CTRL or NOISE      |
| on or before R of ``eq_rst_n``     | write is stored and sent after the reset. A W1C or counter     |
|                                    | clear has no effect of its own, and the reset clears the       |
|                                    | sticky bits and both counters. A read of STATUS, DROPS or      |
|                                    | SYMBOLS returns the ``pclk`` copy, whose outcome at the fall   |
|                                    | is given in section 6.                                         |
+------------------------------------+----------------------------------------------------------------+
| ``eq_rst_n`` released              | The register file sends its configuration again, and cfg_ok    |
|                                    | follows within 150 ns. APB accesses other than ID are accepted |
|                                    | again as given above. A symbol opened before cfg_ok = 1 is     |
|                                    | dropped in c0 and counted in DROPS.                            |
+------------------------------------+----------------------------------------------------------------+
| FFT beats at the ``eq_rst_n``      | Beats sampled before the 5th ``eq_clk`` edge are ignored.      |
| release                            | Later beats are ignored until the next ``fftB_first``, which   |
|                                    | opens a symbol.                                                |
+------------------------------------+----------------------------------------------------------------+
| APB access whose setup phase ends  | Completes normally. A CTRL or NOISE write is stored and        |
| before R of ``presetn``            | replaced by the reset values after R. A W1C or counter clear   |
|                                    | is kept and sent after the release.                            |
+------------------------------------+----------------------------------------------------------------+
| ``presetn`` asserted, from R until | Every access whose setup phase ends on R or later, ID          |
| three ``pclk`` edges after the     | included, ends with ``apb_pslverr`` = 1, read data 0 and no    |
| release                            | effect. The first access accepted is one whose setup phase     |
|                                    | ends on the 3rd ``pclk`` edge after the release.               |
+------------------------------------+----------------------------------------------------------------+
| ``presetn`` asserted, ``eq_rst_n`` | The ``eq_clk`` copy keeps the old configuration and cfg_ok     |
| high                               | stays 1, so symbols are still admitted and sent. STATUS, DROPS |
|                                    | and SYMBOLS keep counting.                                     |
+------------------------------------+----------------------------------------------------------------+
| ``presetn`` released               | CTRL = 0 and NOISE = 16 are sent from the 4th ``pclk`` edge,   |
|                                    | so admission stops once they arrive. Symbols already admitted  |
|                                    | are finished and sent.                                         |
+------------------------------------+----------------------------------------------------------------+
| Both resets asserted and released  | As ``eq_rst_n`` alone, except that the configuration sent      |
| together                           | holds the reset values. Every symbol is dropped until          |
|                                    | CTRL.enable is written to 1.                                   |
+------------------------------------+----------------------------------------------------------------+
| ``eq_rst_n`` released while        | Nothing is sent before the register file runs, so cfg_ok stays |
| ``presetn`` is asserted            | 0 and every symbol opened is dropped. The reset values are     |
|                                    | sent from the 4th ``pclk`` edge after the ``presetn`` release. |
+------------------------------------+----------------------------------------------------------------+
| ``presetn`` released while         | ID is read from the 3rd ``pclk`` edge and the other registers  |
| ``eq_rst_n`` is asserted           | are refused. The reset values are sent after the ``eq_rst_n``  |
|                                    | release, as for ``eq_rst_n`` alone.                            |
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
| Read of CTRL or NOISE while the    | Returns the value written, which the ``eq_clk`` side can take  |
| value is crossing                  | up to 150 ns later.                                            |
+------------------------------------+----------------------------------------------------------------+
| Transfer arriving at the           | The symbol is judged with the copy held during c0, so it sees  |
| ``eq_clk`` side in c0 of a symbol  | either the old or the new enable and never a mix. The order is |
|                                    | free.                                                          |
+------------------------------------+----------------------------------------------------------------+
| Configuration change between       | CTRL.qam16 and NOISE are taken at the start of the next pass   |
| symbols                            | S, also by a symbol that arrived before the write and is still |
|                                    | waiting for its pass S. CTRL.enable is taken by the next       |
|                                    | symbol whose c0 comes after the transfer has arrived.          |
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
| W1C or counter clear and a CTRL or | Carried in one transfer, or in consecutive ones in the order   |
| NOISE write close together         | of the writes.                                                 |
+------------------------------------+----------------------------------------------------------------+
| STATUS read soon after a W1C       | Can still show the bit set for up to 260 ns, or 340 ns with a  |
|                                    | transfer in flight.                                            |
+------------------------------------+----------------------------------------------------------------+
| Counter clear in the same          | The count is kept. The counter reads 1 after that cycle, so no |
| ``eq_clk`` cycle as a count of     | event is lost.                                                 |
| that counter                       |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Counter clear while a transfer is  | The clear waits with the pending clears and is carried by the  |
| in flight                          | next transfer, so the counter is cleared within 160 ns of the  |
|                                    | end of the access phase. The counter keeps counting until      |
|                                    | then.                                                          |
+------------------------------------+----------------------------------------------------------------+
| DROPS clear while DROPS is         | DROPS returns to 0, or to 1 with a drop in that cycle, and     |
| saturated at 65,535                | counts again from there.                                       |
+------------------------------------+----------------------------------------------------------------+
| Clears of DROPS and SYMBOLS, and a | Carried in one transfer or in consecutive ones. Each acts on   |
| W1C of STATUS, close together      | its own bit or counter alone, and the order is free.           |
+------------------------------------+----------------------------------------------------------------+
| Counter clear and ``presetn``      | A clear whose setup phase ends before R of ``presetn`` is      |
| falling                            | accepted, kept with the pending clears and sent after the      |
|                                    | release with the reset values. One whose setup phase ends on R |
|                                    | or later is refused with ``apb_pslverr`` = 1 and clears        |
|                                    | nothing. No clear is lost or acts twice, whatever the cycle of |
|                                    | the fall.                                                      |
+------------------------------------+----------------------------------------------------------------+
| Counter clear and ``eq_rst_n``     | A clear whose setup phase ends on or before R of ``eq_rst_n``  |
| falling                            | is accepted, and the reset clears both counters and the sticky |
|                                    | bits. One whose setup phase ends later is refused.             |
+------------------------------------+----------------------------------------------------------------+
| Read of STATUS, DROPS or SYMBOLS   | A read whose setup phase ends on or before R returns the       |
| as ``eq_rst_n`` falls              | ``pclk`` copy. It holds the last snapshot, 0 when a snapshot   |
|                                    | was taken after the word was cleared, or, for a snapshot taken |
|                                    | while it was cleared, bits that are each old or 0 (section 6). |
+------------------------------------+----------------------------------------------------------------+
| Counter clear in the first cycle   | Refused with ``apb_pslverr`` = 1 and no effect until the       |
| after the ``eq_rst_n`` release     | ``pclk`` domain sees the ``eq_clk`` domain run (section 8).    |
|                                    | The first clear accepted after that comes after the transfer   |
|                                    | that resends the configuration has launched, so it is carried  |
|                                    | by a later transfer, within 160 ns of the end of its access    |
|                                    | phase.                                                         |
+------------------------------------+----------------------------------------------------------------+
| Counter clear in the first cycle   | Refused until the setup phase that ends on the 3rd ``pclk``    |
| after the ``presetn`` release      | edge. A clear accepted then is carried by the transfer of the  |
|                                    | reset values or by the one after it. The counters kept         |
|                                    | counting through the ``presetn`` reset, and only the clear     |
|                                    | returns them to 0.                                             |
+------------------------------------+----------------------------------------------------------------+
| Read of DROPS or SYMBOLS soon      | Can still return the old count for up to 260 ns, or 340 ns     |
| after its clear                    | with a transfer in flight (section 6).                         |
+------------------------------------+----------------------------------------------------------------+
| Read of STATUS, DROPS or SYMBOLS   | Returns one snapshot, taken in a single ``eq_clk`` cycle, so a |
| while a bit or counter changes     | register is never read half old and half new. Reads of two     |
|                                    | registers can come from different snapshots, so DROPS and      |
|                                    | STATUS.drop, or SYMBOLS and STATUS.busy, can disagree for up   |
|                                    | to 155 ns.                                                     |
+------------------------------------+----------------------------------------------------------------+
| Symbol arriving with no free       | Dropped in all four branches, STATUS.drop set, and no beat is  |
| buffer                             | passed to the branches. Each later first of it within the skew |
|                                    | opens and drops a symbol of its own, so DROPS grows by one for |
|                                    | each cycle in which its firsts arrive.                         |
+------------------------------------+----------------------------------------------------------------+
| Pass C2 releasing a buffer in      | The buffer still counts as busy in c0, and it is free from the |
| cycle c0 of a new symbol           | next cycle.                                                    |
+------------------------------------+----------------------------------------------------------------+
| Buffer released after c0, inside   | Does not count, and the symbol stays dropped. A first of it    |
| the skew window                    | that arrives after the release opens a symbol of its own in    |
|                                    | that buffer, which fails at its own c0 + 17.                   |
+------------------------------------+----------------------------------------------------------------+
| Short or overlap failure detected  | The failed symbol's buffer was never admitted, so it counts as |
| by a first that opens the next     | free for the symbol opened by that first.                      |
| symbol                             |                                                                |
+------------------------------------+----------------------------------------------------------------+
| First of the next symbol on one    | The previous symbol is dropped (overlap) and the first opens   |
| stream while another stream still  | the next symbol, also when the last stream sends its 853rd     |
| sends the previous one             | beat in that cycle. Each stream's next first must come at      |
|                                    | least one cycle after the last stream's 853rd beat, so the gap |
|                                    | between symbols on every stream must exceed the skew.          |
+------------------------------------+----------------------------------------------------------------+
| First arriving in the cycle of a   | A first on a stream that has joined the failed symbol opens    |
| drop                               | the next symbol, which takes every first of that cycle.        |
|                                    | Without such a first, the firsts of that cycle belong to the   |
|                                    | failed symbol and are ignored. A first in any later cycle      |
|                                    | opens a new symbol, and beats in between are ignored.          |
+------------------------------------+----------------------------------------------------------------+
| Two drops in one cycle (a short or | Each failed symbol adds 1 to DROPS, so DROPS grows by three,   |
| overlap whose first opens a symbol | and the symbol-period count advances once for each symbol      |
| that fails in c0) and a third in   | opened.                                                        |
| the next cycle                     |                                                                |
+------------------------------------+----------------------------------------------------------------+
| ``dm_ready`` falls while           | The beat is not transferred. It and every ``dm_`` output stay  |
| ``dm_valid`` is high (mid-beat)    | unchanged until a cycle with ``dm_ready`` high. ``dm_ready``   |
|                                    | may change in any cycle.                                       |
+------------------------------------+----------------------------------------------------------------+
| ``dm_ready`` low in mid-symbol     | Output resumes at the next carrier when ``dm_ready`` rises,    |
|                                    | with no beat lost, repeated or reordered. Pass C2 stops        |
|                                    | issuing soft beats when the FIFO credit is used up. Arriving   |
|                                    | symbols are still admitted while a buffer is free. A stretch   |
|                                    | longer than the specification's limit drops a later arriving   |
|                                    | symbol, never the one being sent.                              |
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
processed but not sent. After a failure in c0, each later first of the same
symbol within the skew opens a symbol of its own, which fails in turn, so
DROPS grows by one for each cycle in which firsts of it arrive.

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
| One stream long (a beat after its  | Dropped if the beat comes before or in the cycle of admission, |
| 853rd)                             | ignored after it.                                              |
+------------------------------------+----------------------------------------------------------------+
| Beats without a preceding first    | Ignored.                                                       |
+------------------------------------+----------------------------------------------------------------+
| Symbol opened with CTRL.enable = 0 | Dropped in c0. Firsts of the same cycle belong to it, and a    |
| or cfg_ok = 0                      | first in a later cycle opens a new symbol.                     |
+------------------------------------+----------------------------------------------------------------+

-------------------
11. Release History
-------------------

The behaviour above is that of the present sources, which Release 1.2 first
had and Release 2.0 keeps. The changes at the ports are given in the
following table.

=======  ======================================================================
Release  Change at the ports
=======  ======================================================================
1.0      first release, with DROPS and SYMBOLS read-only
1.1      counter clear by a write to DROPS or SYMBOLS (section 5)
1.2      both ``pclk`` resets asserted on a ``pclk`` edge (section 8)
2.0      none. The clock gating inside the block (specification, section 16)
         changes no port behaviour, latency or reset value.
=======  ======================================================================

In Release 1.0 a write to DROPS or SYMBOLS was ignored with
``apb_pslverr`` = 0. In Releases 1.0 and 1.1 both resets cleared the
``pclk`` side at once, so the APB port saw a reset as soon as its pin fell
and ``pclk`` could stop during a reset. A ``presetn`` falling within about 1 ns before a launching
edge could then make a pending clear be lost or act twice, and an
``eq_rst_n`` falling as a CTRL write's setup phase ended could end the write
with ``apb_pslverr`` = 0 and not store it. Release 1.2 asserted both
``pclk`` resets on a ``pclk`` edge, as section 8 gives.

Release 2.0 clocks the FFT input registers of the top only with a valid
beat, which changes nothing at the ports, because ``fftB_first``,
``fftB_data`` and ``fftB_symbol`` are sampled only when ``fftB_valid`` is
high (section 2). The same holds at the partition ports of section 7. The
top's registers in front of ``fft_first``, ``fft_data``, ``seq_wbuf``, the
command fields and ``soft_data`` now hold their values between beats and
commands, and the partition takes each of them only with its valid or
``seq_start``, as before.
