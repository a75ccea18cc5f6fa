..
   ----------------------------------------------------------------------------
   interface.rst : behaviour of uci_demux at its ports
   ----------------------------------------------------------------------------

=======================================
Pipsissewa-UCIDM Port Interface
=======================================

Pipsissewa-UCIDM (top module ``uci_demux``) receives one PUSCH slot at a time
from the demapper as 16 LLRs per beat, led by two configuration beats. It
descrambles the slot, separates HARQ-ACK, CSI part 1, CSI part 2 and data
according to TS 38.212 section 6.2.7, sends the data codeword to the LDPC
decoder and the accumulated UCI codewords to the polar decoder. This document
gives everything that can be seen at the ports. The architecture behind it is
described in the Pipsissewa-UCIDM Specification.

The scope is one layer, CP-OFDM, a PUSCH of 14 symbols, modulation orders 2,
4, 6 and 8, 1 to 51 PRBs, no frequency hopping, no PT-RS and no CG-UCI. DMRS
symbols carry no data (two CDM groups without data), so no LLRs are sent for
them.

----------------------------------------------------------------------------
1  Signals
----------------------------------------------------------------------------

1.1  Parameter
==============

The block has one parameter.

=================  =======  =========  ==========================================
Parameter          Type     Default    Legal values
=================  =======  =========  ==========================================
``FETCH_WIDTH``    int      4          3 to 6, bank rows read per CLK_CORE cycle
=================  =======  =========  ==========================================

``FETCH_WIDTH`` changes area and throughput margin only. No port behaviour
depends on it.

1.2  Ports
==========

The ports are listed below. Widths are in bits. Every output comes straight
from a flop, except for the asynchronous forcing of valid and ready described
in section 7. Every input goes straight into a flop, except that ``ldpc_ready``
and ``polar_ready`` also drive the load enable of their port's output flops
through one gate. No input reaches an output without a flop.

=================  ====  =====  ==========  ===================================================
Port               Dir   Width  Clock       Meaning
=================  ====  =====  ==========  ===================================================
``clk_core``       in    1                  CLK_CORE, 1,105.92 MHz
``clk_dmp``        in    1                  CLK_DMP, 983.04 MHz
``clk_dec``        in    1                  CLK_DEC, 1,000 MHz
``scan_clk``       in    1                  SCAN_CLK, 100 MHz
``rst_core_n``     in    1      async       core reset, active low
``rst_dmp_n``      in    1      async       demapper-side reset, active low
``rst_dec_n``      in    1      async       decoder-side reset, active low
``scan_mode``      in    1      static      selects ``scan_clk`` into every domain
``scan_en``        in    1      scan_clk    scan shift enable
``scan_in``        in    32     scan_clk    scan chain inputs
``scan_out``       out   32     scan_clk    scan chain outputs
``dmp_valid``      in    1      clk_dmp     beat offered
``dmp_ready``      out   1      clk_dmp     beat can be taken
``dmp_config``     in    1      clk_dmp     beat is a configuration beat
``dmp_data``       in    128    clk_dmp     16 LLRs or configuration fields
``ldpc_valid``     out   1      clk_dec     beat offered
``ldpc_ready``     in    1      clk_dec     beat can be taken
``ldpc_data``      out   128    clk_dec     16 LLRs, lane i in bits 8i+7:8i
``ldpc_block``     out   4      clk_dec     code block index r
``ldpc_position``  out   16     clk_dec     rate-matched index of lane 0 within block r
``ldpc_count``     out   5      clk_dec     valid lanes, 1 to 16, always lanes 0 up
``ldpc_last``      out   1      clk_dec     last beat of code block r
``ldpc_start``     out   1      clk_dec     first beat of a slot on this port
``ldpc_abort``     out   1      clk_dec     abort beat
``polar_valid``    out   1      clk_dec     beat offered
``polar_ready``    in    1      clk_dec     beat can be taken
``polar_data``     out   192    clk_dec     16 lanes of 12 bits, lane i in bits 12i+11:12i
``polar_field``    out   3      clk_dec     field and segment
``polar_index``    out   6      clk_dec     beat index within the mother code
``polar_last``     out   1      clk_dec     last beat of the mother code
``polar_start``    out   1      clk_dec     first beat of a slot on this port
``polar_abort``    out   1      clk_dec     abort beat
=================  ====  =====  ==========  ===================================================

1.3  Port timing
================

The budgets outside the block are given below. They apply in the functional
mode at every corner.

==================================  ================  ================  =============
Ports                               Input delay       Output delay      Load
==================================  ================  ================  =============
``dmp_*``                           407 ps            407 ps            5 fF
``ldpc_*``, ``polar_*``             500 ps            500 ps            10 fF
clocks, resets, ``scan_*``          asynchronous      in scan shift     5 fF
                                    or static         only, 4 ns
==================================  ================  ================  =============

The reset pins are asynchronous and may change at any time relative to any
clock. ``scan_mode`` changes only while every reset is asserted.

----------------------------------------------------------------------------
2  Demapper port
----------------------------------------------------------------------------

2.1  Handshake
==============

A beat is transferred on a rising ``clk_dmp`` edge at which ``dmp_valid`` and
``dmp_ready`` are both high. The demapper holds ``dmp_valid``, ``dmp_config``
and ``dmp_data`` until the transfer. ``dmp_ready`` may fall at any edge, and
the demapper must not wait for ``dmp_ready`` before raising ``dmp_valid``.

2.2  Slot format
================

A slot is sent as configuration beat 0, configuration beat 1, and then the
LLR beats of every data symbol in symbol order. Configuration beats have
``dmp_config`` high and LLR beats have it low. DMRS symbols carry no beats.

A data symbol holds 12 x PRBs x Qm LLRs. LLR index k x Qm + v of the symbol is
bit v of subcarrier k. The LLRs go to lanes in index order, 16 per beat, lane
i in ``dmp_data[8i+7:8i]``, and every symbol starts on a new beat, so a symbol
takes ceil(12 x PRBs x Qm / 16) beats. When PRBs is odd and Qm is 2 or 6, the
count is an odd multiple of 8 and the last beat of each symbol is a half beat.
A half beat carries 8 LLRs in lanes 0 to 7, and lanes 8 to 15 are ignored.

The table below gives some symbol sizes.

======  ====  ============  =======================  ===============
PRBs    Qm    LLRs          Beats per symbol          Last beat
======  ====  ============  =======================  ===============
51      8     4,896         306                      full
51      6     3,672         230                      half
51      4     2,448         153                      full
51      2     1,224         77                       half
1       2     24            2                        half
======  ====  ============  =======================  ===============

An LLR is 8-bit two's complement and positive when bit 0 is the more likely.
The largest legal slot holds 58,752 LLRs (51 PRBs, 12 data symbols, 256QAM),
which is 3,672 beats.

2.3  Configuration beat 0
=========================

Fields are unsigned and little-endian within ``dmp_data``. Bits that are not
listed must be sent as 0 and are ignored. Beat 0 contains the following
fields.

========  ======================  ==============================================
Bits      Field                   Meaning and legal values
========  ======================  ==============================================
1:0       beat index              0
3:2       modulation              0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM (Qm 2, 4, 6, 8)
9:4       PRBs                    1 to 51
23:10     DMRS mask               bit l set when symbol l carries DMRS
54:24     c_init                  scrambling initialization, n_RNTI x 2^15 + n_ID
58:55     C                       data code blocks, 1 to 15
69:59     O_ACK                   HARQ-ACK payload bits, 0 to 1,706
85:70     G_ACK                   HARQ-ACK coded bits
101:86    G_ACK_rvd               reserved HARQ-ACK coded bits, computed for 2 bits
========  ======================  ==============================================

2.4  Configuration beat 1
=========================

Beat 1 contains the CSI fields.

========  ======================  ==============================================
Bits      Field                   Meaning and legal values
========  ======================  ==============================================
1:0       beat index              1
12:2      O_CSI1                  CSI part 1 payload bits, 0 or 3 to 1,706
28:13     G_CSI1                  CSI part 1 coded bits
39:29     O_CSI2                  CSI part 2 payload bits, 0 or 3 to 1,706
55:40     G_CSI2                  CSI part 2 coded bits
========  ======================  ==============================================

G_ACK_rvd is the coded length that TS 38.212 section 6.3.2.4.1.1 gives for a
2-bit HARQ-ACK, and it is used only when O_ACK is 0, 1 or 2. It sizes the
reserved HARQ-ACK REs, which the block cannot derive from the other fields.
With O_ACK = 0 a G_ACK_rvd of 0 means that no REs are reserved.

2.5  Legal configuration
========================

A slot is legal when every rule below holds. A data symbol is a symbol whose
DMRS mask bit is clear.

#. PRBs, C, O_ACK, O_CSI1 and O_CSI2 each have one of the legal values of
   sections 2.3 and 2.4.
#. The DMRS mask has at least one bit set, and at least one data symbol
   follows the first group of consecutive DMRS symbols.
#. Data symbols x 12 x PRBs x Qm is at most 58,752.
#. G_ACK, G_CSI1 and G_CSI2 are multiples of Qm, and so is G_ACK_rvd when O_ACK
   is 2 or less.
#. Each G is 0 exactly when its O is 0. O_CSI2 is 0 when O_CSI1 is 0.
#. With O_ACK of 1 or 2, G_ACK is at most G_ACK_rvd.
#. A field of 3 to 11 bits (Reed-Muller) has G at least O.
#. Each polar segment (section 3.4) has E_r at most 8,192 and E_r greater
   than K_r.
#. The allocation of section 3.1 finds REs for the reserved REs, HARQ-ACK,
   CSI part 1 and CSI part 2 within the slot.
#. The data REs left by the allocation number at least C.

CSI payloads of 1 or 2 bits are outside the scope.

2.6  Beats outside a legal slot
===============================

The block drops beats at full rate, with one exception. A slot whose beat 0
fails a check on that beat alone (PRBs outside 1 to 51, a DMRS mask that is
empty or full, or C of 0) waits at its first LLR beats while its
configuration is derived, like a slot with a 1 or 2-bit HARQ-ACK
(section 6), and only then are its LLR beats dropped. A configuration beat 0
always begins a new slot. The rules below decide the remaining cases.

* A beat 0 followed by anything other than a beat 1 makes that slot illegal.
  The offending beat is dropped, unless it is itself a beat 0.
* An illegal slot sends nothing on the east ports. Its LLR beats are dropped up
  to the next beat 0.
* While the block waits for a beat 0, after reset, after a discard, after an
  illegal slot or after the last LLR beat of a slot, every other beat is
  dropped. This includes a beat 1, a beat with index 2 or 3, and LLR beats.
* A beat 0 that arrives before the current slot's last LLR beat cuts that
  slot. The cut slot is discarded as described in section 7, and the new slot
  starts.
* A configuration beat of index 1, 2 or 3 that arrives after a slot's beat 1
  and before its last LLR beat is dropped, and the slot goes on.
* A slot can begin to be written before all of its checks have ended, and a
  check that fails late makes it illegal all the same. Its beats are taken at
  full rate, and nothing leaves for it on either east port.

----------------------------------------------------------------------------
3  Content of the east streams
----------------------------------------------------------------------------

3.1  Resource allocation
========================

The block places the fields by TS 38.212 section 6.2.7 with N_L = 1, no
frequency hopping, no CG-UCI and M_sc^UCI(l) = 12 x PRBs on every data
symbol. HARQ-ACK and the reserved REs start at the first data symbol after the
first group of DMRS symbols. CSI part 1 and CSI part 2 start at the first data
symbol. The order of the steps matters, and the points below are those where a
simplified reading goes wrong.

* With O_ACK of 0, 1 or 2, the reserved REs are placed first from G_ACK_rvd,
  with the frequency step d of the standard. They remain in the UCI and data
  sets.
* With O_ACK above 2, HARQ-ACK takes its REs first and no REs are reserved.
* CSI part 1 avoids the reserved REs. Its step d is computed from the UCI REs
  of the symbol less the reserved ones.
* CSI part 2 may use reserved REs.
* Data takes every RE left, reserved REs included, in symbol and subcarrier
  order.
* A HARQ-ACK of 1 or 2 bits is placed last on the reserved REs, with its own
  step d over the reserved REs of each symbol. It overwrites the data or CSI
  part 2 bits there.

3.2  Descrambling and placeholders
==================================

The scrambling sequence c(i) of TS 38.211 section 5.2.1 is initialized with
c_init from beat 0. Index i counts the LLRs of the slot in the order in which
they arrive, from 0, so a half beat advances it by 8. The block negates the
LLR wherever c(i) = 1, and it negates -128 to +127.

A 1 or 2-bit HARQ-ACK carries placeholders (TS 38.212 section 5.3.3 and
TS 38.211 section 6.3.1.1). On an RE that finally holds such a field, the
LLRs are treated as follows.

==========  ================  ===================================================
Payload     Bit v of the RE   LLR used
==========  ================  ===================================================
1 bit       0                 descrambled with c(i)
1 bit       1 (y)             descrambled with c(i - 1)
1 bit       2 and above (x)   0
2 bits      0 and 1           descrambled with c(i)
2 bits      2 and above (x)   0
==========  ================  ===================================================

3.3  Data codeword
==================

G_ULSCH is Qm times the number of data REs (reserved REs included). E_r of
code block r follows TS 38.212 section 5.4.2.1 with N_L = 1 and C' = C, and
the blocks take the data REs in order. Bit v of data RE j of block r is
e_(v x E_r / Qm + j) of that block (section 5.4.2.2 undone). Data bits on REs
overwritten by a 1 or 2-bit HARQ-ACK are sent as LLR 0.

3.4  UCI fields and segments
============================

Each field is first cut into segments. A polar field (12 bits or more) has
two segments when O is at least 1,013, or O is at least 360 and G is at least
1,088. Otherwise it has one. With two segments, E_r = G / 2 and segment 1
follows segment 0 in the field's codeword. K_r = ceil(O / C_UCI) + L, with a
CRC length L of 6 for 12 to 19 bits and 11 from 20 bits. The mother code and
the mapping of each field follow the table below.

===============  ===================================  =================================
Field            Mother code length N                 Codeword bit k goes to
===============  ===================================  =================================
polar            TS 38.212 section 5.3.1, n_max = 10  see below
3 to 11 bits     32                                    position k mod 32
2 bits           3 x Qm                               position k mod N
1 bit            Qm                                   position k mod N
===============  ===================================  =================================

For a polar segment, the channel interleaver of TS 38.212 section 5.4.1.3 is
undone to get e_k. E at least N is repetition and e_k goes to y_(k mod N).
Otherwise, K_r / E at most 7/16 is puncturing, with e_k at y_(k + N - E), and
anything else is shortening, with e_k at y_k. The sub-block interleaver is
undone by d_(J(n)) = y_n. The triangle size T is the smallest integer with
T (T + 1) / 2 at least E.

3.5  Accumulation and marks
===========================

Each position of the mother code holds the sum of every LLR mapped to it,
starting from 0, saturated to -512..511 after each addition. A placeholder x
adds 0, and so does a CSI part 2 LLR on an RE that a 1 or 2-bit HARQ-ACK
overwrites. The marks are set as follows, and a marked position has sum 0.

================  ============================================================
Mark              Positions
================  ============================================================
punctured         polar puncturing, d_(J(n)) for n < N - E
punctured         Reed-Muller with E < 32, positions E to 31
shortened         polar shortening, d_(J(n)) for n >= E
================  ============================================================

A 2-bit field with E below 3 x Qm leaves positions E to N - 1 at 0 without a
mark.

The order in which the repeats of one position are added is free. It matters
only where a partial sum saturates. With P the sum of the positive LLRs of a
position and M the sum of its negative ones, the value lies between
sat(sat(P) + M) and sat(sat(M) + P), where sat clamps to -512..511. When the
two bounds are equal the value is exact. Every contribution is counted exactly
once.

----------------------------------------------------------------------------
4  Decoder ports
----------------------------------------------------------------------------

4.1  Handshake
==============

A beat is transferred on a rising ``clk_dec`` edge at which ``*_valid`` and
``*_ready`` are both high, as on the west port. The block holds a beat and its
fields until the transfer. ``*_ready`` may change at any edge, and the decoder
must not wait for ``*_valid`` before raising ``*_ready``. A decoder may hold
one port's ready until it has taken the other port's beats of the same slot
(section 5). With ready held high, a port carries up to one beat per cycle.
Every port of the block, west and east, follows this rule, and no port has a
ready latency.

The control fields of an east port read 0 while its ``*_valid`` is low,
except just after a reset. These are ``ldpc_block``, ``ldpc_position``,
``ldpc_count``, ``ldpc_last``, ``ldpc_start`` and ``ldpc_abort`` on the LDPC
port, and ``polar_field``, ``polar_index``, ``polar_last``, ``polar_start``
and ``polar_abort`` on the polar port. A reset forces valid low at once
(section 7.1), and the fields read 0 from the first ``clk_dec`` edge after
``rst_dec_n`` falls, or from the second edge after ``rst_core_n`` falls.
Until that edge they can hold the values of the beat that was offered or,
with ``*_ready`` high, of the next beat, which is never offered. The data
lanes (``ldpc_data``, ``polar_data``) are undefined while valid is low and
may hold stale or unknown values.

4.2  LDPC beats
===============

The code blocks of a slot are sent in order r = 0 to C - 1. A tile is 16
consecutive data REs of block r, starting at j0 = 0, 16, 32 and so on, and
the last tile of a block holds the remainder. For each tile of n REs the block
sends Qm beats, plane i = 0 to Qm - 1, each with the fields below.

==================  ========================================================
Field               Value
==================  ========================================================
``ldpc_data``       lane t holds bit i of data RE j0 + t, for t < n
``ldpc_block``      r
``ldpc_position``   i x E_r / Qm + j0
``ldpc_count``      n
``ldpc_last``       1 on plane Qm - 1 of the last tile of block r
``ldpc_start``      1 on the first beat of the slot (r = 0, j0 = 0, i = 0)
``ldpc_abort``      0
==================  ========================================================

Lanes n to 15 are sent as 0. A slot with 5,936 data REs at 256QAM and C = 6
gives 2,976 beats, of which 48 are partial.

4.3  Polar beats
================

Every segment of every field present is sent as one run of consecutive beats.
The mother code goes in natural order d_0 to d_(N-1), 16 positions per beat.
A code with N below 16 takes one beat with lanes N to 15 at 0, and 18 or 24
positions take two beats. The fields of one beat are listed below.

==================  ========================================================
Field               Value
==================  ========================================================
``polar_data``      lane t of beat b: bits 9:0 the sum of position 16b + t,
                    bit 10 punctured, bit 11 shortened
``polar_field``     bits 2:1 field (0 HARQ-ACK, 1 CSI part 1, 2 CSI part 2),
                    bit 0 segment
``polar_index``     b, from 0 to ceil(N / 16) - 1
``polar_last``      1 on the last beat of the segment
``polar_start``     1 on the first beat of the slot on this port
``polar_abort``     0
==================  ========================================================

The order between the fields of one slot, and between the segments of a
field, is free. The block normally sends them in the order in which they
complete, that is, in the order in which the last LLR of each segment
arrives. The two segments of a field are handled as separate fields, so the
first segment of a two-segment field can leave before the other fields of
the slot, and before its own second segment. The decoder tells the segments
apart by ``polar_field``. A slot without UCI sends nothing on this port.

----------------------------------------------------------------------------
5  Slot start and abort beats
----------------------------------------------------------------------------

On each east port the beats of one slot are never interleaved with those of
another, and slots leave in the order in which they arrived. The first beat
of a slot on a port has ``*_start`` set. The two ports are independent, so
the LDPC port can carry slot N + 1 while the polar port still carries slot N.
With one port held, the other still completes every slot up to the oldest one
whose beats on the held port have not all been taken. How many slots it runs
ahead beyond that is free, and the west port then stops (section 6).

An abort beat has ``*_abort`` high and every other field 0. It cancels the
slot most recently started on that port, and a decoder with no slot in
progress ignores it. The abort beat of a cut slot follows every beat of the
earlier intact slots on its port. After ``rst_dec_n`` or ``rst_core_n`` the
abort beat is the first beat on the port (section 7.2), and every slot kept
whole follows it, also one that is older than a discarded slot that had
started only on the other port. An abort beat always precedes the next
slot's start beat. Abort beats are sent only after a discard (section 7).

----------------------------------------------------------------------------
6  Flow control and throughput
----------------------------------------------------------------------------

In sustained operation ``dmp_ready`` stays high and the block takes one beat
per ``clk_dmp`` cycle. ``dmp_ready`` falls in five cases. A third slot's
configuration waits until the oldest slot held has been read out of the banks,
because the block holds two slots (one being read, one being written). The
banks hold 4,096 rows, and the input stops while the next row is not yet free.
The input FIFO fills while either east port is held back. A slot with a 1 or
2-bit HARQ-ACK is written, and a slot that fails a check of beat 0 alone
(section 2.6) is dropped, only once its whole configuration has been derived.
In both cases the first LLR beats fill the input FIFO, and ``dmp_ready`` then
stays low for about 46 to 50 ``clk_dmp`` cycles. Every other slot is written
from its first LLR beat on, while its configuration is still being derived.
No beat is lost or repeated in any of these cases.

A slot is at most 3,672 LLR beats plus 2 configuration beats, which take
4,133 CLK_CORE cycles at the full ``clk_dmp`` rate. The slot figure is the
number of CLK_CORE cycles from a slot's first configuration beat at
``dmp_*`` to its last beat on ``ldpc_*`` or ``polar_*``. With both decoders
always ready and the demapper offering a beat every cycle, it is at most
4,600 for the workload kinds of section 5 of the Pipsissewa-UCIDM
Specification and for the slots that the rule of section 5.2 of that
document admits from their configuration. Other legal slots leave later, and
slots of that kind sent back to back hold the input back. No bound on their
figure is known, and the worst measured is 13,552 cycles. The east ports
carry up to one beat per ``clk_dec`` cycle each, so an LDPC beat takes 1.106
CLK_CORE cycles.

----------------------------------------------------------------------------
7  Resets
----------------------------------------------------------------------------

7.1  Assertion and release
==========================

Each of the three functional domains has its own reset pin. Clocks keep
running during every reset. The pins are asserted asynchronously and each
domain releases two edges of its own clock after its pin rises. Every port
has two resets behind it, its own domain's and ``rst_core_n``. The table
below gives which resets close each port output, and at which edge of its
clock after the last release of those resets it rises again.

====================  ==============================  ==============================
Port output           Forced low at once by           Rises again at
====================  ==============================  ==============================
``dmp_ready``         ``rst_dmp_n``, ``rst_core_n``   the 16th to 19th ``clk_dmp``
                                                      edge
``ldpc_valid``,       ``rst_dec_n``, ``rst_core_n``   the 17th to 21st ``clk_dec``
``polar_valid``                                       edge, with the abort beat
====================  ==============================  ==============================

A port output falls as soon as either reset behind it asserts, in mid-cycle
if need be, so no port takes a transfer while the logic behind it is in
reset. A transfer at an edge that coincides with the fall counts as made
before the reset, and its beat is lost with its slot (section 7.2). The port
then stays low, however short the pulse, until the FIFO behind it has
cleared its pointers and reopened. The edges above hold for every order and
phase of the releases at the clock frequencies of section 1.2, and section
6.2 of the Pipsissewa-UCIDM Specification derives them. The control fields of
the east ports after a reset are given in section 4.1.

7.2  Effect of each reset
=========================

The effect of each reset asserted alone, in any phase of a slot, is given
below.

=================  ===============================================================
Reset              Effect
=================  ===============================================================
``rst_dmp_n``      The input FIFO is emptied. Every slot whose LLR beats have not
                   all been read from the input FIFO is cut. Slots received in
                   full are not affected. The block then drops beats up to the
                   next beat 0.
``rst_dec_n``      Both output FIFOs are emptied. Every slot that has started on
                   either east port is discarded and its banks are freed. A slot
                   whose first beat was already in an output FIFO, or in the
                   register ahead of it, is discarded too. Every other legal slot
                   accepted at ``dmp_*`` comes out whole on both ports, and
                   slots not yet accepted continue.
``rst_core_n``     The core and all three FIFOs are emptied and every slot held
                   is lost. The block then drops beats up to the next beat 0.
=================  ===============================================================

After ``rst_dec_n`` or ``rst_core_n`` the first beat on each east port is one
abort beat, whether or not a slot was in progress. After ``rst_dmp_n`` an
abort beat goes on each east port on which a cut slot had sent its start beat,
and on no other.

Resets that overlap each have the effect given above. A port can then carry
two abort beats in a row, for example when ``rst_dmp_n`` cuts a slot that
``rst_dec_n`` discards, and the second cancels nothing.

7.3  What a testbench can check
===============================

The rules above give the following checks, from the port signals alone.

* No transfer completes on a port at an edge at which a reset behind it is
  asserted, and no port output is high while one is.
* After the last release of the resets behind a port, its output rises at an
  edge in the range of section 7.1.
* On each port, a slot appears either complete, or as a run of its first
  beats followed by an abort beat, or not at all. No slot loses beats in its
  middle, and a cut slot sends no beat that needs an LLR that did not arrive.
* After ``rst_dmp_n``, at most the last two slots whose beats were accepted
  at ``dmp_*`` can be cut. Every earlier slot is complete on both ports.
* After ``rst_dec_n``, every slot of which a beat had left either east port
  before the reset is absent afterwards, and every slot of which no beat had
  been accepted at ``dmp_*`` is complete. A slot in between is either complete
  on both ports or absent from both.
* After ``rst_core_n``, no slot accepted before the reset appears after the
  abort beats.
* A configuration beat 0 offered in the first cycle in which ``dmp_ready`` is
  high after any release is taken, and its slot is complete on both ports.
* A decoder that raises ready in the first cycle after any release receives
  the abort beat first, where one is due.
* No control field of an east port is unknown once the resets behind it have
  released, and each reads 0 while valid is low, from the edges of
  section 4.1.

----------------------------------------------------------------------------
8  Shared resources and ordering
----------------------------------------------------------------------------

Where two requests meet on one address or resource inside the block, the
outcome is as follows. None of these cases is visible at the ports except as
throughput.

==================================  ==========================================================
Meeting                             Outcome
==================================  ==========================================================
A bank written and read in one      The write wins. The walkers plan each read from the bank
cycle                               that will be written in that cycle and never read it, so
                                    no read is lost. The read moves to a later cycle.
Two walkers on one bank             The data walker is served first. No bank is read twice in
                                    a cycle, and at most ``FETCH_WIDTH`` banks are read.
A mother-code row read and          At N = 32 a row recurs every second cycle. Its read
written back                        returns the sum of the previous step, taken from the
                                    buffer or forwarded from the pipeline, so every
                                    contribution is counted once.
A codeword drained while the next   The two codewords use different halves of the buffers.
accumulates                         The drain writes 0 behind each row it reads, so every
                                    codeword starts from 0.
A FIFO full and empty at once       Both flags are conservative. The write side shows full
                                    and the read side shows empty until the pointers have
                                    passed the synchronizers. Both sides stall, and no entry
                                    is lost or repeated.
A configuration beat while the      The slot is taken and written while the previous slot
previous slot is still read         is read. A third slot waits at ``dmp_*`` (section 6).
Polar segments of one slot          Order free, normally the order of completion, each
                                    segment consecutive (section 4.3).
LDPC and polar ports                Independent. Slot order holds on each port alone.
Abort beat and beats of earlier     The abort beat of a cut slot follows them. After a reset
slots                               the abort beat goes first (section 5).
==================================  ==========================================================

----------------------------------------------------------------------------
9  Scan
----------------------------------------------------------------------------

``scan_mode`` high selects ``scan_clk`` into every domain, and ``scan_en``
high shifts every chain. The block has 32 chains from ``scan_in[j]`` to
``scan_out[j]``, each inside one functional domain and at most 1,000 flops
long. In the functional mode both are held low. The RTL ties ``scan_out`` to 0
and the chains exist only in the netlist after scan insertion.
