..
   ----------------------------------------------------------------------------
   spec.rst : specification, floorplan and clocking of uci_demux
   ----------------------------------------------------------------------------

=======================================
Pipsissewa-UCIDM Specification
=======================================

----------------------------------------------------------------------------
1  Design
----------------------------------------------------------------------------

Pipsissewa-UCIDM (top module and sign-off level ``uci_demux``) takes the
descrambling, UCI demultiplexing and rate recovery of one 20 MHz PUSCH carrier
at 30 kHz spacing off the decoders of the baseband SoC, which has eight
instances. Each slot arrives from the demapper as 16 8-bit LLRs per cycle in
symbol order, led by two configuration beats. The block writes the slot into
sixteen single-port banks, walks HARQ-ACK, CSI part 1, CSI part 2 and data in
codeword order, sends the data codeword to the LDPC decoder and the
accumulated UCI codewords to the polar decoder. It is one flat level in ASAP7
with 18 SRAM macros, and it runs at 1,105.92 MHz. The requirements estimate
about 50,000 cells, and the current RTL synthesizes to 96,134 (section 4.3).

The scope is one layer, CP-OFDM, a PUSCH of 14 symbols, modulation orders 2,
4, 6 and 8, 1 to 51 PRBs, no frequency hopping and no PT-RS. DMRS symbols
carry no data (two CDM groups without data). A slot holds at most 58,752 LLRs
(51 PRBs, 12 data symbols, 256QAM), and a configuration above that is
rejected. The rules followed are those of TS 38.211 section 6.3.1.1
(scrambling and placeholders) and TS 38.212 sections 5.3.1, 5.4.1, 5.4.2,
5.4.3 and 6.2.7 (polar rate matching, LDPC bit interleaving, small-block rate
matching and UCI multiplexing on PUSCH).

Everything seen at the ports, including the beat formats, the legal
configurations and the effect of each reset, is given in the Pipsissewa-UCIDM
Port Interface. This document describes how the block does it and derives its
sizes.

1.1  Names
==========

The names below are fixed, because the sign-off limits and the constraints
use them.

=============================  ============================================================
Item                           Name
=============================  ============================================================
Level and top module           ``uci_demux``
Modes                          ``func``, ``scan_shift``
Clocks (SDC name on port)      CLK_CORE on ``clk_core``, CLK_DMP on ``clk_dmp``,
                               CLK_DEC on ``clk_dec``, SCAN_CLK on ``scan_clk``
Resets, active low             ``rst_core_n``, ``rst_dmp_n``, ``rst_dec_n``
West ports, CLK_DMP            ``dmp_*``
East ports, CLK_DEC            ``ldpc_*`` (data codeword), ``polar_*`` (UCI codewords)
South ports                    clocks, resets, ``scan_mode``, ``scan_en``, ``scan_in``,
                               ``scan_out``
Sizing parameter               ``FETCH_WIDTH``, bank rows read per cycle, 3 to 6
=============================  ============================================================

----------------------------------------------------------------------------
2  Units and pipeline
----------------------------------------------------------------------------

2.1  Units
==========

Every unit is at full size from the first synthesis and sits in a file of its
own. SRAMs, clock gates, clock muxes and synchronizers are used only through
the wrappers ``bank_sram``, ``accum_sram``, ``clock_gate``, ``clock_mux`` and
``sync_cell``. The units are listed below in data-flow order.

=========================  ===================================================================
Unit                       Function
=========================  ===================================================================
``cdc_fifo`` (x3)          Input FIFO (CLK_DMP to CLK_CORE), LDPC and polar output FIFOs
                           (CLK_CORE to CLK_DEC). Gray pointers, two-flop synchronizers, flop
                           storage, 8 entries. The port side holds the pin flops, and the
                           control fields of the east output registers have a reset.
``reset_ctrl``             One reset synchronizer per domain and the copies of the other
                           domains' resets (section 6.2).
``slot_config``            Captures and checks the two configuration beats, derives the RE
                           allocation of TS 38.212 section 6.2.7, the segmentation, K_r, N,
                           the rate-matching mode, T and the code block lengths. Holds two
                           slots, one being written and one being read, and starts most
                           slots with their first beat (section 2.5).
``descrambler``            Gold sequence 16 bits per cycle, with x2 advanced by 1,600 through
                           a fixed GF(2) matrix at slot start. Negates LLRs and resolves the
                           y placeholder. Advances by 8 on a half beat.
``bank_write_ctrl``        Writes one row per beat into a ring of 4,096 rows and stops the
                           input when the next row is not free.
``field_addr_gen``         Places the fields and walks them with two walkers that share
                           ``FETCH_WIDTH`` row reads per cycle (section 2.3).
``read_crossbar``          Selects ``FETCH_WIDTH`` of the sixteen 128-bit bank outputs into
                           the fetch registers.
``corner_turn``            Gathers 16 consecutive data REs of one code block and sends one
                           beat per bit plane, which undoes the bit interleave of TS 38.212
                           section 5.4.2.2.
``polar_rate_recovery``    Undoes the triangular interleave by 16 x 32 tiles, maps codeword
                           positions into the mother code, accumulates repeats with 10-bit
                           saturation at one row per cycle and drains each mother code in
                           natural order with its marks (section 2.4).
=========================  ===================================================================

2.2  Pipeline
=============

The order inside CLK_CORE is input FIFO read, ``slot_config`` and
``descrambler``, bank write register, bank, and on the read side walker, bank
read, ``read_crossbar``, fetch register, ``corner_turn`` or
``polar_rate_recovery``, output FIFO. The table below gives the latencies that
the cycle model of section 5 assumes, and the RTL's own figure where one has
been measured or counted.

=======================================  ====================  ===============================
Stage                                    Cycle model           RTL
=======================================  ====================  ===============================
``dmp_*`` pin to core side of FIFO       3 CLK_CORE cycles     not measured
FIFO read to bank write                  2 cycles              not measured
Configuration to walker tables ready     64 cycles             48 CLK_DMP cycles, hidden
                                                               behind the LLR writes when the
                                                               slot starts early
UCI request to response                  not modelled          19 to 20 cycles, from the
                                                               stages (section 2.3)
Bank read to fetch register              2 cycles              not measured
Output FIFO write to read side           2 CLK_DEC cycles      not measured
=======================================  ====================  ===============================

2.3  Walkers
============

``field_addr_gen`` is the control-heavy unit. Its data walker follows the
slot as it is written, tile by tile, and reads the rows of each tile of 16
data REs (Qm rows, more where UCI REs lie between them). Its UCI walker starts
a field segment once the last LLR of that segment is in the banks, in the
order in which segments complete. The two segments of a field are walked as
separate fields, so the first segment starts once its own REs are written,
which is about half way through the field's REs, and does not wait for the
second. The polar unit asks for codeword positions as column segments of its
triangle, at most 16 consecutive positions each, and the UCI walker maps them
to bank rows, fetches and gathers them, and answers in request order.

The UCI walker answers a request 19 to 20 cycles after taking it. The time
goes to the rank of the position, the split into REs, eleven mapping stages,
the bank read, the fetch and the gather. The walker keeps the layout of the
current symbol and that of the symbol left last, because a band of the
triangle sweeps the segment and then returns to its start. A miss that the
spare entry covers costs one cycle instead of a new lookup.

The mapping stages find an RE's subcarrier from its rank by arithmetic. The
rank times the field's step in the symbol gives the RE's index among the REs
left to the field, and each class that the field skips there adds the
members that lie before it, counted with a reciprocal of the class's
spacing. A group holds up to three REs (two at 64QAM) where the field skips
at most one class and that class fills the start of the symbol or the
field's own step is 1, and one RE otherwise. CSI part 2 skips CSI part 1 and
then the HARQ-ACK region in a symbol that holds both, one RE a group. In a symbol with REs of a 1 or 2-bit HARQ-ACK and no CSI part 1, the
index of a CSI part 2 RE is its subcarrier, and the same stages find whether
the HARQ-ACK overwrites it, one RE a group unless the HARQ-ACK takes every
RE of the symbol.

The last symbol with REs reserved for a HARQ-ACK of at most 2 bits can also
hold CSI part 1, which skips the reserved REs, and CSI part 2, which does
not. With the reserved REs every dr-th subcarrier there and CSI part 1 every
dc-th of the other REs, the reserved RE j has index floor(j x D / dc) among
the REs left to CSI part 2, where D = dr x (dc - 1) + 1, up to the last CSI
part 1 RE. Three stages beside the inner exclusion find the last reserved RE
at or before an RE's index from a reciprocal of D, which the slot
configuration derives with the other reciprocals. The RE is either that
reserved RE or lies among the REs that are not reserved, where the outer
stages skip CSI part 1. Past the last CSI part 1 RE, the index plus the
number of CSI part 1 REs is the subcarrier. The same stages then find
whether the HARQ-ACK overwrites the RE, one RE a group. No symbol layout is
searched RE by RE.

Both walkers share ``FETCH_WIDTH`` reads per cycle to distinct banks, and the
data walker is served first. Neither reads the bank that
``bank_write_ctrl`` writes in that cycle, which it announces one cycle ahead.
A symbol is reported read once both walkers have passed it, and only then are
its rows freed.

On REs where a 1 or 2-bit HARQ-ACK overwrites data or CSI part 2, the walker
hands the overwritten field an LLR of 0. The descrambler writes 0 on the x
placeholders of such a HARQ-ACK and on lanes 8 to 15 of a half beat, so the
banks hold 0 there.

2.4  Polar rate recovery
========================

A polar segment is received as column segments of its triangle, T rows by T
columns. The unit keeps up to 24 requests in flight, which covers the walker's
latency of 16 cycles at one request per cycle with a few cycles to spare.
Eight would cap the polar path at about 0.45 requests per cycle. The unit
gathers a tile of 16 triangle rows by 32 columns, then steps through it
triangle row by triangle row while the next tile is gathered, so it holds two
tiles of 512 LLRs. A carry register for each row keeps the unaligned
remainder of that row, so that every accumulation step covers one whole
16-position row of the mother code. With 32 columns each triangle row supplies
two adjacent mother rows, one in each accumulation buffer, and the unit issues
each pair in the order that keeps the two buffers alternating.

Fields of 1 to 11 bits take the same path with the interleavers bypassed. A
lane fold before the accumulation loop sums the lanes that share a position,
which matters where N is below 16.

After the last step of a segment the unit drains the mother code in natural
order, reading each row and writing 0 behind it, so the next use of that half
starts from 0. Both buffers are also cleared after reset.

The unit's own testbench measures 1.27 cycles per buffer row at T = 128. Five
fields of E = 8,192 take 3,361 cycles at a walker latency of 16, against
6,655 with 8 requests in flight.

2.5  Slot start
===============

A slot needs its whole configuration only where a 1 or 2-bit HARQ-ACK is
present, because only then does the descrambler need the placeholder tables
as it writes. Every other slot starts with its first configuration beat,
provided that the checks on that beat alone pass (PRBs 1 to 51, a DMRS mask
that is neither empty nor full, and C at least 1). Its LLR beats are then
written while ``slot_config`` derives the rest, which takes 48 CLK_DMP
cycles. A slot with a 1 or 2-bit HARQ-ACK starts once the derivation ends, and
the input waits for it.

A slot started early can still fail a later check. It is then cut, and
nothing leaves for it on either east port. The next slot starts at the first
bank row past it.

The length of a slot in LLR beats is known from its first derivation step
onward, two cycles after its second configuration beat, while its first data
beats can already have been forwarded. The end of a slot's early beats is
judged only once its own length is loaded, and also when every beat was
taken before that. Releases 1.0 and 1.1 judged it against the length of the
slot before, so a slot that followed one of two data beats lost its last
data beats and the data walker waited for them (run early_count). This
holds from release 1.2.

2.6  Discards
=============

A reset of the decoder side discards every slot that has started on either
east port (section 7.2 of the Pipsissewa-UCIDM Port Interface). The core
decides in the first CLK_CORE cycle in which its copy of ``rst_dec_n`` is
low. From that cycle both output FIFOs refuse writes until the reset has
released, and the corner turn loads no valid beat into its output register in that
cycle, so nothing of a discarded slot is written after the decision. The
reset empties what the FIFOs already hold.

A slot counts as started from the cycle in which its first LDPC beat is loaded
into the corner turn's output register, or its first polar beat is taken for
the polar output FIFO. It keeps that state for as long as any of its beats can
still be in the block, so a slot whose LDPC beats have all left before its
first polar beat is still discarded. Only started slots are discarded. A slot
that has not started is kept whole on both ports, also when it waits in the
corner turn ahead of the tiles of a started slot.

The state is kept by slot, not by entry, because a released entry takes
further slots while beats of the slot that left it are still in either path.
Each slot entry keeps two flags for its current slot (age 0) and for the last
two slots released from it (ages 1 and 2): whether the slot's LDPC beats have
begun, and whether its polar beats have begun. A release of the entry moves
every flag one age up and clears age 0. Ages count releases and not slot
begins, because a slot begun early that fails a later check never holds the
entry. Every tile in the corner turn and every queued polar tag carries the
entry of its slot and the slot's age, which it advances at each release of
that entry. The first LDPC beat of a tile sets the LDPC flag at the tile's
age, and the first polar beat taken for a tag sets the polar flag at the
tag's age.

Three ages are enough. A tile in a tile buffer is at most two releases old,
because every legal slot has at least one data RE, the corner turn has three
tile buffers, and a slot that is cut or discarded leaves the walker only once
the corner turn is empty. A polar tag three or more releases old therefore
belongs to a slot whose tiles have all left the buffers and whose LDPC beats
have begun, unless the slot was cut, and such a tag counts as started. The
table below gives what holds the state of a slot in each place.

==========================  ================================================================
Place of the slot           State used at the decision
==========================  ================================================================
Slot entry                  The entry's flags at age 0, while the entry is valid
Tile buffer                 The flags of the tile's entry at the tile's age
Output register             Any beat other than an abort beat belongs to a started slot
Polar tag                   The flags of the tag's entry at the tag's age, and started at
                            age 3 or more
Polar slot being sent       Always started
==========================  ================================================================

A started slot still held in a valid entry has the entry's discard flag set,
so both walkers drop it and the receive of its input stops if it is still
being written. The flag is cleared when the walkers release the entry, and
when the entry takes the next slot. A slot handed to polar rate recovery
while its entry's discard flag is set, or in the cycle of the decision while
it counts as started, is dropped too. The two output paths drop a discarded
slot wherever its beats are, by the rules below.

==========================  ================================================================
Path                        Rule
==========================  ================================================================
Corner turn                 At the decision, every full tile buffer whose slot counts as
                            started is marked, and a beat other than an abort beat in the
                            output register is dropped. A tile that closes later is marked
                            while its entry's discard flag is set. A marked tile is dropped
                            when it becomes due, one per cycle, so emission keeps the order
                            in which the walker fills the buffers and the tiles of a slot
                            not started leave whole. An abort beat of a cut slot in a
                            discarded entry is dropped with it.
Polar rate recovery         Slots leave in order and are dropped by slot. The slot being
                            sent is always dropped. A slot handed to the unit but not yet
                            sent is dropped when its tag counts as started. Every beat of a
                            dropped slot still passes through accumulation, drain and the
                            drain's output queue, and is taken at one beat per cycle without
                            being written to the FIFO.
==========================  ================================================================

The UCI walker stops a dropped slot at its next field. The field being served
completes, because its rows are all written, and is dropped as it drains. The
unit's own field abort is not used, because it would also drop a field of the
next slot that accumulates while a dropped field drains. The abort beat goes
out on each port ahead of everything else, and the next slot follows it whole.

Polar rate recovery can hold fields of four slots behind a stalled polar port:
one in each half of the accumulation buffers and two single-beat fields in the
drain's output queue. The tag queue has two places, one for each slot handed
over whose first polar beat has not been taken. The first field of a slot is
therefore handed over only while a place is free, and otherwise waits in the
UCI walker until the oldest tagged slot's first beat is taken. With the polar
decoder ready the wait does not occur, and the slot figure is unchanged.

Releases 1.0 and 1.1 kept the start state by entry. In release 1.1 a released
slot's first LDPC tile marked the entry's new slot as begun, a tag could match
its entry's one-bit generation again after two further slots, a third slot
handed to polar rate recovery overwrote the head of the tag queue, a slot not
started was discarded with the tiles of a started slot behind it, and a slot
cut by a late check counted as a take of its entry. The runs late_tile_take,
tag_generation_wrap, tag_queue_overrun, turn_unstarted_ahead and illegal_take
fail on release 1.1 (ECO 2 on Release 1.1, section 1). The rules above hold
from release 1.2.

----------------------------------------------------------------------------
3  Memories
----------------------------------------------------------------------------

The block has 18 single-port macros, none with a write mask. Their use is
given below.

=====================  =====  ==========================  ============================================
Memory                 Count  Macro                       Use
=====================  =====  ==========================  ============================================
Bank                   16     ``fakeram_256x128``         4,096 rows of 16 LLRs: a slot (3,672 rows)
                                                          and the head of the next (424 rows)
Accumulation buffer    2      ``fakeram7_64x256``         one pair: two mother codes of 1,024
                                                          positions in 16-bit words
=====================  =====  ==========================  ============================================

3.1  Banks
==========

Row k of the ring lies in bank k mod 16 at address (k div 16) mod 256, so
consecutive rows are in different banks. Every symbol starts on a new row. A
bank does a write or a read in a cycle, and the write wins. The walkers plan
each cycle's reads from the write announced in the cycle before and never read
the bank being written, so no read is lost. The access time is 218 ps, with
50 ps setup and hold on every input.

The Liberty of both macros has a single typical corner, which the timing at SS
and FF uses unchanged. The access time, the setup and hold of the macro pins
and every slack on a path into or out of a macro are therefore estimates.

The kit's simulation model of ``fakeram_256x128`` ORs the write data into the
stored word. A row written a second time, which happens from the second full
slot on as the ring wraps, then reads back corrupted. Every simulation of the
block therefore uses a model that overwrites the word.

The ring holds the largest slot plus 424 rows, which is 1.39 symbols of 306
rows at 51 PRBs and 256QAM. Row padding at a half beat costs half a row per
symbol, so a slot at 64QAM or QPSK with odd PRBs needs fewer rows than at
256QAM (230 and 77 rows per symbol).

3.2  Accumulation buffers
=========================

Row r of a mother code lies in buffer r mod 2, and a codeword takes rows 0 to
31 or 32 to 63 of both buffers, so one codeword accumulates while the other
drains. A step reads a row in one cycle and writes the sum in the next while
the other buffer does the opposite, so the pair takes one 16-position row per
cycle when consecutive steps alternate buffers. At the smallest mother code
(N = 32, two rows) a row recurs every second cycle. Its read then returns the
sum written in the cycle before, and the pipeline forwards a sum that has not
yet reached the macro. A word holds a 10-bit sum and the rest is unused.

The macro ``fakeram7_64x256`` has no simulation model in the kit, so the
project carries a single-port model written from its LEF and Liberty.

----------------------------------------------------------------------------
4  Throughput and latency
----------------------------------------------------------------------------

4.1  Slot figure
================

The slot figure is the largest, over every slot after the first, of the
CLK_CORE cycles from the slot's first configuration beat accepted at
``dmp_*`` to its last beat on ``ldpc_*`` or ``polar_*``, with back-to-back
maximum slots, a beat offered every CLK_DMP cycle and both decoders always
ready. The specification's limit is 4,600. The testbench measures it in its
sustained run and prints ``FIGURE slot_cycles N``. The limit is met by the
workload kinds and by the slots that the rule of section 5.2 admits, and
missed by other legal slots, which leave later. No bound on their figure is
known, and the worst measured is 13,552 cycles (section 5.2).

4.2  Derived sizes and margins
==============================

The main sizes follow from the clock ratios and the slot size. CLK_CORE is
9/8 of CLK_DMP and 1.10592 times CLK_DEC.

=======================================  =====================================  ===============
Quantity                                 Derivation                             Value
=======================================  =====================================  ===============
LLRs in a maximum slot                   51 x 12 x 12 x 8                       58,752
Beats in a maximum slot                  58,752 / 16                            3,672
Input time of a slot with 2 config       (3,672 + 2) x 1.125                    4,133 cycles
beats
Tail after the last input beat           4,600 - 4,133                          467 cycles
Core rate over input rate                1.125                                  12.5 % spare
LDPC port over input, data-only slot     1.125 / 1.10592                        1.7 % spare
LDPC beats, typical slot                 6 blocks x 62 tiles x 8 planes         2,976
Bank rows beyond one slot                4,096 - 3,672                          424 rows
Polar requests per segment, T = 128      8,192 / 16 + 128 / 2                   576
Accumulation steps per segment           8,192 / 16                             512
UCI LLRs, heaviest workload kind         8,192 + 2 x 16,384                     40,960
Accumulation loop slack                  904.2 - 27 - 218 - 50 - 5 % derate     about 590 ps
=======================================  =====================================  ===============

The LDPC port is only 1.7 % faster than the input, so LDPC beats must be full
except at code block ends, and the data walker must keep the corner turn fed
at one tile per Qm beats. The data walker reads two REs a cycle, which keeps
that pace at 256QAM only (section 5.2). The polar path takes at least 576
requests and 512 steps for a segment of 8,192 LLRs, plus a drain of 64
cycles, so about 640 cycles, and 700 to 770 in the RTL at 256QAM. The slack
of the accumulation loop rests on the macro's typical Liberty (section 3.1)
and is an estimate.

With the polar decoder ready and the input at the full rate, the last beat of
a segment leaves within the bound below, counted in CLK_CORE cycles from the
latest of these events: the write of the last beat of the symbol that holds
the segment's last LLR; the last beat of the segment before it; and, in the
first slot after a cut slot, the last beat on ``ldpc_*`` of the slots ahead
of it, because a cut slot leaves the walker only once the corner turn is
empty (section 2.6). The walker waits for that whole symbol, so from the
segment's last LLR the bound grows by 1.125 cycles for each beat left in its
symbol.

::

   (g + 1) x R + ceil((g x L_spread + (s - g) x L_one) / 16)
     + 5 x B x S + 5 x N / 16 + 150 + H_next

The terms are given in the table below.

==============  ==============================================================
Term            Meaning
==============  ==============================================================
R               Column segments requested, the sum over triangle columns of
                ceil(height / 16), about E / 16 + T / 2; for a field without
                the triangle (Reed-Muller, 1 or 2-bit HARQ-ACK) the pieces
                requested, which end at every 16th position and at N for N of
                16 or more, and hold 12 positions for N of 6 and 12
g               RE groups per request: 1 at 256QAM, 2 at 64QAM and 16QAM, 3
                at QPSK; the extra 1 is the accumulation step of a request
L_spread        LLRs of the segment in symbols where its RE step is above 1;
                for a 1 or 2-bit HARQ-ACK the step of its own REs among the
                symbol's subcarriers, not that of the REs reserved for it
L_one, s        LLRs in symbols where it is mapped one RE a group (section
                2.3), with s = ceil(16 / Qm) + 1 groups per request: around a
                spread HARQ-ACK region or CSI part 1, and for CSI part 2 beside
                both the HARQ-ACK region and CSI part 1, beside REs of a 1
                or 2-bit HARQ-ACK that do not fill the symbol, or beside both
                REs reserved for such a HARQ-ACK and CSI part 1
B               Bands of 16 triangle rows, ceil(T / 16); 1 for a field
                without the triangle
S               Symbols that hold the segment; each band looks up each symbol
                once
N               Mother code length; its drain rows give way to the next
                segment's steps
150             Field pick and rank table, row settle, polar start, walker
                latency, step tail and output crossing
H_next          When the next segment is a field without the triangle, the
                request part of its own bound, because its steps can hold off
                this segment's drain
==============  ==============================================================

For E = 8,192, N = 1,024 and T = 128 at 256QAM in two symbols the bound is
1,702 cycles. For the 1-bit HARQ-ACK of a QPSK slot on 4,940 reserved LLRs
(50 PRBs, DMRS on symbols 3, 9 and 12, C 1, CSI part 1 3 bits on 730),
whose 400 LLRs lie on every third subcarrier of symbol 4, it is 331: 4 x 25
for R, 75 for L_spread, 5 for one band in one symbol, under 1 for N = 2, and
150. Run ``eco2_f29`` (section 5.2) measured 37,646 segments, 484 of them
beside REs reserved for a 1 or 2-bit HARQ-ACK and CSI part 1, and none left
after its bound. The closest is that HARQ-ACK, which leaves 295 to 325
cycles after its symbol, 0.98 of its bound; of the others none came above
0.96, and none beside the reserved REs and CSI part 1 above 0.74. The run's
slots follow one another with no cut slot between them. A segment whose
last LLR arrives late in the slot therefore cannot meet the slot figure,
whatever the fetch width.

4.3  Fetch width
================

``FETCH_WIDTH`` is 4 in the plan, and the trial synthesis was to settle it
against the block's estimated size of about 50,000 cells. The trial
synthesis, recorded in the run record "Trial synthesis and global placement",
section 2, gave the counts below for the RTL of that time.

=============  ========  =========  =====================
FETCH_WIDTH    Cells     Registers  Slot figure, heaviest
=============  ========  =========  =====================
3              110,166   24,042     4,505
4              114,157   24,316     4,451
5              116,866   24,590     not measured
6              119,394   24,864     not measured
=============  ========  =========  =====================

No legal width comes near 50,000 cells, so area cannot choose the width, and
it stays at the planned 4. Each step of width costs about 2,700 cells. The
slot figures are from the sustained run of the testbench on the current RTL.
Width 3 leaves the heaviest kind 54 cycles later than width 4, still within
the limit. The current RTL synthesizes at width 4 to 96,134 cells, of which
26,051 are registers (``make synth``).

----------------------------------------------------------------------------
5  Cycle model
----------------------------------------------------------------------------

The cycle model in ``model/cycle_model.py`` (Python standard library only) was
written before the walkers' RTL to settle the slot figure. It models the
following at CLK_CORE granularity:

* the demapper offering one beat per CLK_DMP cycle (1.125 CLK_CORE cycles)
  into a 16-entry input FIFO, and one bank row written per LLR beat,
* the ring of 4,096 rows, freed symbol by symbol once both walkers have passed,
* the two-slot limit of ``slot_config``,
* the two walkers sharing ``FETCH_WIDTH`` reads per cycle to distinct banks
  other than the bank written that cycle, the data walker first,
* the corner turn, one tile of 16 data REs giving Qm beats, with two tiles in
  flight,
* the LDPC and polar output FIFOs, each emptied at one beat per CLK_DEC cycle,
* the polar path, with segments started in completion order, column-segment
  requests by 16 x 32 tiles, one response per cycle, two tile buffers, one
  buffer row per cycle with strict alternation of the buffers, steps issued
  triangle row by triangle row, and a drain of 64 cycles per segment that takes
  both buffers,
* the RE allocation of TS 38.212 section 6.2.7, written from the standard,
  which places every field.

The workload is the three kinds of the table below at 51 PRBs and 256QAM, run
as a rotation of nine slots and as four slots of each kind alone. The figure of
a kind is its worst slot after the first.

==================  =============  ====================  ====================  =====================  ======
Kind                DMRS symbols   HARQ-ACK              CSI part 1            CSI part 2             C
==================  =============  ====================  ====================  =====================  ======
Typical             2, 11          20 bits on 2,048      60 bits on 3,072      300 bits on 6,144      6
Late HARQ-ACK       3, 11          20 bits on 2,048      60 bits on 3,072      300 bits on 8,192      6
Heaviest UCI        2, 11          20 bits on 8,192      400 bits on 16,384    400 bits on 16,384     3
==================  =============  ====================  ====================  =====================  ======

5.1  Results
============

The figures below were made by ``python3 model/cycle_model.py``. Margin is
4,600 less the figure, and the LDPC and polar columns give the end of each
port's last beat. The last input beat ends at 4,132 in every case.

=======  ===============  =======  =======  =======  =======
Fetch    Kind             Figure   LDPC     Polar    Margin
=======  ===============  =======  =======  =======  =======
3        typical          4,155    4,155    1,468    445
3        late HARQ-ACK    4,161    4,161    1,999    439
3        heaviest UCI     4,284    4,158    4,284    316
4        typical          4,155    4,155    1,442    445
4        late HARQ-ACK    4,161    4,161    1,949    439
4        heaviest UCI     4,269    4,159    4,269    331
5        typical          4,155    4,155    1,442    445
5        late HARQ-ACK    4,161    4,161    1,945    439
5        heaviest UCI     4,257    4,158    4,257    343
6        typical          4,155    4,155    1,442    445
6        late HARQ-ACK    4,161    4,161    1,945    439
6        heaviest UCI     4,257    4,158    4,257    343
=======  ===============  =======  =======  =======  =======

Every kind meets the limit at every fetch width. The input never stalls, and
the ring holds at most 2,096 of its 4,096 rows. The walkers need 1.16 bank
reads per cycle on average for the typical kind and 1.55 for the heaviest
(0.30 data, 1.25 UCI), so a fetch width of 3 already carries the load and a
wider fetch gains 27 cycles on the heaviest kind only. The LDPC port sets the
figure of the typical and late kinds, 23 to 29 cycles after the last input
beat. The polar path sets that of the heaviest kind, whose last segment (CSI
part 2, segment 1) completes at about cycle 3,008.

The polar path takes 1.32 to 1.49 cycles per accumulation step on segments of
8,192 LLRs. Of this, 1.125 comes from the partial columns at the band edges,
and the rest from steps that wait for the buffer to alternate and from the
hand-over between the two tile buffers.

5.2  Slots beyond the workload kinds
====================================

The slot figure of 4,600 cycles is met by the workload kinds (section 5.4)
and by the slots that the rule of this section admits, and missed by other
legal slots. Two paths set it. The polar path takes one segment at a time
within the bound of section 4.2, so a slot misses when its segments take
longer than its input or when its last segment ends in a late symbol. The
data walker reads two REs a cycle, so at 64QAM, 16QAM and QPSK a slot of
data sent at the full input rate takes longer to walk than to enter. Slots
that miss are delivered whole. Sent back to back, each starts later than the
one before until the banks stop the input, and the figure settles at two to
three times the slower path's time.

The rule takes the quantities below from the slot's configuration. All times
are CLK_CORE cycles.

==============  ==============================================================
Quantity        Estimate
==============  ==============================================================
B               ceil(12 x PRBs x Qm / 16), beats per data symbol
S               1.125 x (2 + data symbols x B), input time
D               9 x the sum over code blocks of ceil(E / (16 x Qm)) at QPSK,
                16QAM and 64QAM, data walker time; 0 at 256QAM
c               for each segment: k x R + 40 for a polar segment, with R as
                in section 4.2 and k = 1.3, 2.3, 2.2 and 3.3 at 256QAM,
                64QAM, 16QAM and QPSK; (g + 1) x R + 40 for a segment without
                the triangle (Reed-Muller, 1 or 2-bit HARQ-ACK), with g as in
                section 4.2; plus, for a CSI part 2 segment, m + 2 for each
                request that reads m REs in symbols with REs reserved for a
                1 or 2-bit HARQ-ACK
r               1.125 x (2 + (n + 1) x B) for each segment, where n data
                symbols come before the one holding its last LLR
W               sum of c over the segments
tail            the segments taken in order of r, t = max(t, r) + c for each,
                then 50 + N / 16 of the last
==============  ==============================================================

In a slot with a 1 or 2-bit HARQ-ACK each r and S grow by 56 cycles, the
wait while its configuration is derived. A maximum slot (256QAM, 51 PRBs, two
DMRS symbols) meets 4,600 back to back when W is at most S and the tail is
at most 4,450. Any other slot meets it when D and W are at most S and the
tail is at most 4,500, or when 3.2 x max(D, W) is at most 4,600.

The last term of c covers the symbols where CSI part 2 is mapped one RE a
group beside the REs reserved for a 1 or 2-bit HARQ-ACK (section 2.3).

The rule is fitted to measured slots and is sufficient, not exact. Run
``eco2_f29`` (``scripts/figure_sweep.py`` with seeds 1 to 4) drew 2,900
legal configurations at random, half of them maximum slots with loads near
the limits, and ran each with 21 directed runs as four slots back to back.
Its counts are given below. The limits of 4,450 and 4,500 were set on seeds
1 to 3 of an earlier run of the same draw, and seed 4 held them. The term
for the reserved REs was chosen on all four seeds, so no seed is held out
for it.

==================  ======  =============  ========  ===================  ==================
Slots               Runs    Met 4,600      Admitted  Admitted and missed  Largest admitted
==================  ======  =============  ========  ===================  ==================
Maximum slots       1,461   1,297          1,149     none                 4,443 cycles
Other slots         1,460   982            615       none                 4,401 cycles
CSI part 2 beside   291     204            100       none                 part of the rows
reserved REs                                                              above
==================  ======  =============  ========  ===================  ==================

The load of UCI LLRs alone does not decide. For a maximum slot whose last
UCI symbol is 12, a load of 5,864 LLRs missed while loads up to 28,992 met
the figure, because the figure follows the symbols in which the segments
end and the cost of each.

No bound on the slot figure of every legal slot is known. The worst figures
measured back to back are given below, from run ``eco2_f29`` and, with eight
slots, from the same run of the testbench on the first two.

============================================  ========  ========================
Slot                                          Figure    Slower path
============================================  ========  ========================
64QAM, 51 PRBs, DMRS on symbol 2, C 1, each   13,552    polar, 6 segments
field 400 bits on 15,900
64QAM, 39 PRBs, DMRS on symbols 1, 5 and 8,   11,545    polar, HARQ-ACK on
C 2, HARQ-ACK 2 bits on 20,460 with 24,366              reserved REs
reserved
QPSK, 51 PRBs, DMRS on 2 and 11, C 2, data    10,212    data walker
only
============================================  ========  ========================

The cycle model of this section gives 5,166 cycles for a maximum slot with
each field 400 bits on 16,384, C 2 and DMRS on symbols 2 and 11, because it
answers every request in one cycle and does not wait for the whole symbol.
The testbench gives 5,160 to 5,203 for one such slot between typical slots,
and 5,277 to 5,950 for such slots back to back. The figures of this section
come from run slot_figure of the testbench on the RTL of ECO 2 with its
mapping and reserved patches. ``make eco2-slot-figure`` repeats the named cases, and
``scripts/figure_sweep.py`` the counts.

5.3  What the model leaves out
==============================

The pipeline latencies of section 2.2 are estimates, and the model answers a
polar request without the walker's latency of 19 to 20 cycles. It also keeps
the input FIFO at 16 entries, where the RTL has 8. The drain is taken as 64
cycles for every mother code, which is pessimistic below N = 1,024. The
model checks no data, so the sustained run of the testbench is the
measurement of record (section 5.4). With 16 x 16 tiles in place of 16 x 32
(``python3 model/cycle_model.py --fetch-width 4 --tile-columns 16``) the model
gives 5,591 cycles for the heaviest kind, which shows why the wider tile is
needed.

5.4  Measured slot figures
==========================

The sustained run of the testbench (``+test=workload``, as the sign-off
command's bench check runs it) sends two typical slots, a late HARQ-ACK slot,
a heaviest slot and a typical slot back to back at width 4, and compares
every beat with the reference model. Its figures are given below next to the
model's. Margin is 4,600 less the measured figure.

=================  ===========  =============  ========
Kind               Model        Testbench run  Margin
=================  ===========  =============  ========
typical            4,155        4,159          441
late HARQ-ACK      4,161        4,166          434
heaviest UCI       4,269        4,483          117
=================  ===========  =============  ========

The input never stalls in that run. The LDPC port sets the figure of the
typical and late kinds, which come within a few cycles of the model. The
polar port sets that of the heaviest kind, which is 214 cycles later than the
model, whose polar path has no request latency. The figures are those of the
RTL of ECO 2 with its mapping and reserved patches, whose four added mapping stages make
the heaviest kind 32 cycles later than in release 1.2. At width 3 the same
run gave 4,505 for the heaviest kind on the RTL of release 1.0.

----------------------------------------------------------------------------
6  Clocks, resets and crossings
----------------------------------------------------------------------------

6.1  Clocks
===========

The four clocks are unrelated to one another.

============  ============  ===========  ===============================================
Clock         Frequency     Period       Domain
============  ============  ===========  ===============================================
CLK_CORE      1,105.92 MHz  904.2 ps     everything between the crossings, all 18 macros
CLK_DMP       983.04 MHz    1,017.3 ps   ``dmp_*`` port and the input FIFO write side
CLK_DEC       1,000 MHz     1,000.0 ps   ``ldpc_*`` and ``polar_*`` ports and the output
                                         FIFO read sides
SCAN_CLK      100 MHz       10 ns        every scan flop in ``scan_shift``
============  ============  ===========  ===============================================

One ``clock_mux`` per functional domain selects SCAN_CLK when ``scan_mode`` is
high. The uncertainty is 27 ps for setup on CLK_CORE and 30 ps on the others,
and 10 ps for hold. Insertion delay is at most 350 ps per domain and skew at
most 80 ps outside the planned offsets. CLK_CORE is planned at 330 ps with
its far corners as the critical sinks, and CLK_DEC at 300 ps at the east port
flops.

The final layout (Closure of the Frozen RTL, section 7) achieves the
insertion delays below, on extracted wires without OCV.

============  ============  ============
Clock         SS            FF
============  ============  ============
CLK_CORE      309.8 ps      212.6 ps
CLK_DMP       201.2 ps      139.7 ps
CLK_DEC       215.1 ps      145.4 ps
============  ============  ============

The clock stage replaces the RTL's small clock gates and clock muxes with
stronger cells of the same function before the tree is built, because their
branches were the deepest and set the insertion delay. It then holds them at
SLVT and out of the timing repairs, which would otherwise swap them to slower
cells. In ``scan_shift``, SCAN_CLK reaches the clock muxes through a tree of
its own, built by the shift stage and balanced at FF, and the functional
repairs leave the ``scan_clk`` net alone.

6.2  Resets
===========

Each domain has a reset synchronizer with asynchronous assertion and release
after two edges of its clock. Every other register that needs a reset takes it
synchronously from the synchronized reset, so it maps to a scan flop. Only the
synchronizer flops use an asynchronous clear.

Every domain also receives a copy of each other domain's reset that it needs.
A copy is a two-flop synchronizer of the receiving domain that samples the
other domain's held reset. The held reset is a synchronizer of the other
domain, cleared by its pin and one flop longer than its own, to make even a
pin pulse shorter than a cycle last two cycles of that domain, which the
slower domains cannot miss. A copy releases only after the other domain's own
synchronized release. The copies held in the core domain are cleared by
``rst_core_n`` alone and assert within three CLK_CORE edges after the other
pin falls. The copies of the core reset in the CLK_DMP and CLK_DEC domains
are cleared by the AND of ``rst_core_n`` and their own domain's pin, so they
assert at once with either pin. When ``rst_core_n`` ends that clear, both
flops already sample a low held reset, so the release cannot upset them.

A port's ready or valid is gated by its domain's synchronized reset and by
that domain's copy of the core reset, so both pins behind a port force it low
asynchronously. The FIFO's handshake registers its close request before its
state bits see either reset. The FIFO's ready and valid registers are cleared
at every edge at which either reset is seen low, so a pulse of any length
keeps the port closed until the handshake reopens it.

A FIFO clears its pointers by handshake. A side that sees its own reset or the
other side's closes, showing empty on the read side and full on the write
side, and clears its pointer only after it has seen the other side closed too.
A synchronizer therefore never samples a pointer that changes by more than one
Gray bit, and no stale entry can be replayed. Both sides reopen once every
reset involved has released and twelve edges of quiet time have passed after
the close request ends, and the handshake itself ends within that time. The
effect of each reset alone at the ports is given in section 7 of the
Pipsissewa-UCIDM Port Interface.

Each side of the handshake has the four states below, coded so that each
step changes one bit and the other side, which samples the state through two
synchronizers, never sees two bits change at once.

==========  ======  ==========================================================
State       Code    Meaning
==========  ======  ==========================================================
open        00      transfers allowed
closing     01      closed, pointer frozen, waiting for the other side to close
cleared     11      closed and pointer cleared
opening     10      waiting for the other side to leave cleared
==========  ======  ==========================================================

The state registers have no reset of their own, because a reset of one side
must not move its state past the other side's view of it. Instead, once a
side's own reset has been held for ten edges of its clock, the side loads the
cleared state at every edge. By then the other side has its close request and
this side is closing, cleared or opening towards a cleared peer, so the load
is a single step of the code, which a timed model of the handshake proves.
The load gives the state a known value after power-up, which the four-state
reset check needs.

The edge at which each port output rises again after a release is given
below, with t_core, t_dmp and t_dec the releases of ``rst_core_n``,
``rst_dmp_n`` and ``rst_dec_n``.

=======================  ===================================================================
Port output              Rises at
=======================  ===================================================================
``dmp_ready``            the 16th CLK_DMP edge after the later of t_dmp and the third
                         CLK_CORE edge after t_core
``ldpc_valid``,          the later of two edges. One is the third CLK_DEC edge after the
``polar_valid``          abort beat is written, at the 17th CLK_CORE edge after the later
                         of t_core and the third CLK_DEC edge after t_dec. The other is
                         the 16th CLK_DEC edge after the later of t_dec and the third
                         CLK_CORE edge after t_core.
=======================  ===================================================================

The 16 edges of a side are two for the synchronizer or copy of the reset, one
for the close request, twelve of quiet time and one for the ready or valid
register, and the three edges of the other domain are its held reset. The
abort beat adds one CLK_CORE edge for its write, two CLK_DEC edges for the
pointer synchronizer and one for the output register. With the periods of
section 6.1, ``dmp_ready`` rises by the 19th CLK_DMP edge after the last
release, because 3 x 904.2 + 16 x 1,017.3 ps is 18.99 ns when ``rst_core_n``
is released last. The abort beat is offered by the 21st CLK_DEC edge, when
``rst_dec_n`` is released last. Its write then follows the third CLK_DEC edge
by at most 17 x 904.2 ps (15.37 ns), that is before the 16th CLK_DEC edge
after it, and valid rises two edges later. The earliest edges are the 16th
and the 17th, which gives the ranges of section 7.1 of the Pipsissewa-UCIDM
Port Interface.

The control fields of the east output registers (the upper 28 bits of the LDPC
FIFO word and the upper 12 of the polar FIFO word) reset with the port's own
reset and load 0 whenever no entry is taken, so they are never unknown. The
data lanes below them have no reset.

6.3  Crossings
==============

Each data crossing is a dual-clock FIFO, as in the OpenFibre Architecture,
section "Crossings", and there are three: input, LDPC output and polar output.
Levels cross through ``sync_cell``. The crossings are bounded by
``set_max_delay -ignore_clock_latency`` of at most 0.9 ns with
``set_false_path -hold``, not by clock groups, so every other path between the
domains is still timed.

Every port uses the ordinary valid and ready rule. On the east ports the beat
leaves from the output flops at the pin, and ``*_ready`` drives their load
enable through one gate and its buffer tree, a pin-to-register path within the
500 ps input budget. No input reaches an output without a flop. Each FIFO has
8 entries. The FIFO's own testbench measures one beat per cycle of the slower
clock on all three crossings at that depth, with the far side always ready,
and 16 entries would add about 3,900 flops for no gain in rate.

----------------------------------------------------------------------------
7  Timing structure
----------------------------------------------------------------------------

The budgets below apply at SS, 0.63 V and 100 C, with hold also at FF.

===========================================  ===============================================
Path                                         Budget
===========================================  ===============================================
Bank read, SRAM clock to fetch register      904 ps less 27 ps, 218 ps access, setup and
through bank bus and 16:1 select             5 % derate, bought back by planned offsets
Bank write, address and enable into a bank   904 ps less the bank clock's early offset,
                                             50 ps setup and uncertainty
Accumulation loop, read data through         one cycle, about 590 ps for logic. Launch
forwarding select and 10-bit saturating      and capture are the same macro, so skew
add to write data                            gives nothing.
West ports                                   1,017 ps less 407 ps outside and 30 ps, so
                                             580 ps inside
East ports                                   1,000 ps less 500 ps outside and 30 ps, so
                                             470 ps inside, of which 300 ps is clock
                                             insertion
===========================================  ===============================================

Planned offsets apply only to the CLK_CORE bank clock pins and the fetch
registers that capture their data, at most 120 ps either way, each met within
15 ps. The plan starts with early bank clock pins and the fetch registers at
zero, because a late offset adds to an insertion delay that is already near
its limit. First values come from the trial placement's bank read paths and
are kept in an offset table with planned and achieved arrivals at SS and FF.
Early bank clocks cost hold at FF on the bank inputs, and the 50 ps hold of
every macro input needs room for buffers at the pin edges. Hold buffers stay
under 10 % of the standard-cell area and SLVT under 35 % of the cells.

With every offset at zero, the bank read paths met at SS by 121 to 146 ps and
the bank write paths by 74 to 99 ps, so neither needs an offset to close.
The banks are nevertheless planned 10 ps early, which adds that much read
time and takes it off the hold of the bank inputs at FF, and the fetch
registers stay at 0. The table below gives the plan and what the clock tree
of the run record "Clock tree insertion and bank offsets" achieves, in ps
from the mean arrival of the balanced CLK_CORE sinks.

=================  ========  ======================  ======================
Group              Planned   Worst error at SS       Worst error at FF
=================  ========  ======================  ======================
Banks 0 to 15      -10       11.3                    9.4
Fetch registers    0         6.1                     4.3
=================  ========  ======================  ======================

Every group is within the 15 ps allowed. The same run has 2.2 % of the cell
area in hold buffers, a bank read setup slack of +146.9 ps at SS and an
accumulation loop slack of +30.2 ps at SS. These slacks and the bank
arrivals rest on the macros' typical Liberty (section 3.1) and are estimates.

----------------------------------------------------------------------------
8  Floorplan
----------------------------------------------------------------------------

8.1  Outline
============

The outline is a rectangle of 3:2 with the long side north-south, sized for
48 % utilization (cells and macros over the core) from the trial netlist, and
fixed at RTL freeze. The macro sizes give the following areas.

=====================  ================  =====  ===============
Macro                  Size (um)         Count  Area (um2)
=====================  ================  =====  ===============
``fakeram_256x128``    16.72 x 84.00     16     22,472
``fakeram7_64x256``    33.25 x 46.80     2      3,112
Total                                           25,584
=====================  ================  =====  ===============

With about 8,500 um2 of cells the core is (25,584 + 8,500) / 0.48 = 71,000 um2,
about 216 um by 324 um. Four banks stacked (336 um) would not fit that height,
so the banks sit in two tiers of eight along the north and south edges, and the
logic runs in a band between them in data-flow order, west to east. If the
trial area gives a core of at least 340 um height, columns of four banks
facing a central spine are the alternative to compare.

The outline was fixed at RTL freeze from the frozen netlist, whose cells
take 15,096.7 um2 after synthesis. With the macros that gives a core of
40,680.6 / 0.48 = 84,751 um2, snapped to whole sites and rows. The core is
surrounded by a margin of 2.16 um. The coordinates are listed below.

==================  ===============================  ===================
Outline             Corners (um)                     Area (um2)
==================  ===============================  ===================
Die                 (0, 0) to (242.028, 360.990)     87,369.7
Core                (2.160, 2.160) to                84,783.3
                    (239.868, 358.830)
==================  ===============================  ===================

The core height is above 340 um, and the columns of four banks were not
built for comparison. The tiers of eight were kept.

8.2  Regions
============

The regions of the core are listed below.

=====================  ===================================================================
Region                 Contents
=====================  ===================================================================
North and south tiers  Eight banks each, 84 um deep, in four facing pairs. The pins of a
                       pair face a channel of about 15 um, and the backs of adjacent pairs
                       abut. A tier is 8 x 16.72 + 4 x 15 = 194 um wide.
Band, west             ``dmp_*`` pins, input FIFO, ``slot_config``, ``descrambler``,
                       ``bank_write_ctrl``
Band, centre           ``read_crossbar``, fetch registers, ``corner_turn``,
                       ``field_addr_gen``
Band, east             ``polar_rate_recovery``, the two accumulation buffers with pins
                       facing the logic, output FIFOs, ``ldpc_*`` and ``polar_*`` pins
=====================  ===================================================================

The band is 324 - 2 x 84 = 156 um tall. All pins of both macros are on one
long edge (M4), so a bank's 267 signal pins (128 read data, 128 write data,
address, enables and clock) leave into its channel. A channel carries the two
banks' 534 signals north or south into the band on M3, M5 and M7. At pitches
of 36, 48 and 64 nm a 15 um channel offers about 416, 312 and 156 tracks (the
last after the reserved third of M7), 884 in all, so the buses fill about 60 %
of it before power straps.

8.3  Pins and layers
====================

The west edge carries 131 pins (``dmp_data``, ``dmp_config``, ``dmp_valid``,
``dmp_ready``) and the east edge about 364 (158 for ``ldpc_*``, 206 for
``polar_*``), both within the 156 um of the band. Clocks, resets and scan
ports are on the south edge at the south tier's channels, each clock below its
domain: CLK_DMP west, CLK_CORE centre, CLK_DEC east. CLK_CORE rises on a trunk
up the centre. Signals use M1 to M7, every third M7 track over the whole block
is reserved for the SoC bus, and M8 and M9 carry power. The arrangement, the
channels and the pin order are written as scripts that find macros and ports
by query.

----------------------------------------------------------------------------
9  Power grid
----------------------------------------------------------------------------

The grid uses M1 and M2 rails on the cell rows, M5 and M6 straps (M5 also over
the macros, to reach their M4 pins) and an M8 and M9 mesh fed from the SoC's
bumps. M6 and M8 both run east-west and meet through M7 straps one track
wide, placed on the block's own M7 tracks as a VDD and VSS pair every
1.152 um, so that no supply shape lies on a track reserved for the SoC bus.
The static drop is at most 3 % per rail, 18.9 mV of 0.63 V on VDD and
on VSS each, measured from the M9 pins of the block. The block is flat, so the
whole budget is its own, and the SoC grid above M9 takes a separate share at
the top level.

9.1  Current
============

The load for the static analysis is given below. Every figure in it is an
estimate. The cell figure was made for about 50,000 cells, before the
sustained run gave the activity.

==========================  ==============================  ==========
Load                        Basis                           Power
==========================  ==============================  ==========
Banks                       16 x 4 mW                       64 mW
Accumulation buffers        2 x 3 mW                        6 mW
Standard cells              estimate, about 50,000 cells    40 mW
Total                                                       110 mW
==========================  ==============================  ==========

At 0.63 V this is about 175 mA. A bank draws 6.3 mA over 1,404 um2
(4.5 uA/um2), and the cells about 1.4 uA/um2 over the 44,000 um2 outside the
macros, so the bank tiers set the strap density.

9.2  IR budget
==============

The 18.9 mV of each rail is shared out between the layers as below. The grid
itself is an M1 and M2 rail on every row edge, M5 and M6 straps at a pitch of
10.8 um over the cells, M5 straps at 5.4 um over the macros, and M8 and M9
straps 1.6 um wide at a pitch of 21.6 um.

==============================  ==========  ====================================================
Part                            Budget      Basis
==============================  ==========  ====================================================
M8 and M9 mesh                  4 mV        175 mA spread over the mesh from the M9 pins
M5 to M7 straps, V4 to V7       8 mV        straps at 10.8 um, 5.4 um over the banks
M1 and M2 rails, V1 to V3       4 mV        rails fed at every M5 strap
Reserve                         2.9 mV      hot spots and the sign-off analysis
==============================  ==========  ====================================================

A rail pair (M1 and M2 in parallel, about 28 ohm/um) carries about 0.8 uA/um
and is fed every 10.8 um, so its drop j R P^2 / 8 is about 0.3 mV, and 3 mV at
ten times the average density. An M5 strap over cells collects about
16 uA/um, and with an M6 connection every 10.8 um its drop is near 1 mV. The
banks draw three times the cell density, which is why their M5 straps are at
half the pitch. The static IR analysis at sign-off gives the figure of record.

----------------------------------------------------------------------------
10  Test
----------------------------------------------------------------------------

In ``scan_shift``, ``scan_mode`` selects SCAN_CLK into every domain and
``scan_en`` is high. Flops are swapped to scan flops after the floorplan and
stitched by location after the first global placement into 32 chains from
``scan_in`` to ``scan_out``. Each chain stays inside one functional domain and
no chain holds more than 1,000 flops. The synchronizer stages stay out of the
chains. Clock gates have their test enable tied to ``scan_en``. The functional
mode holds ``scan_mode`` and ``scan_en`` low by case analysis.

The registers of each offset group leave the location order of their domain
and form a chain segment of their own, with a lockup latch (DLLx1,
transparent while its clock is low) at the entry and the exit. Each latch is
clocked by the flop that launches into it, so a bit moves on half a cycle
after that edge whatever the skew to the capturing flop. The fetch
registers are the only group of flops, and they form one segment of 512
flops between two latches (design review, DR-9).

The input FIFO's storage is written on CLK_DMP. With 8 entries the placement
of the current RTL (``make place``) gives the CLK_DMP domain two chains of
about 590 flops and the CLK_DEC domain one of 404. CLK_CORE takes the other
29, the longest at 841 flops.

----------------------------------------------------------------------------
11  Verification
----------------------------------------------------------------------------

The self-checking testbench is written from the Pipsissewa-UCIDM Port
Interface, with a reference model of the slot, and compares every east beat
with the model. Its runs are listed below. The sign-off command's bench check
runs the first twelve, and all of them pass there. The sign-off configuration
also lists reset_dec_polar as an extra bench. reset_release samples the core's
state through a wrapper, which the sign-off bench may not do, so it runs only
in the project's own bench runs.

================  ================================================================
Run               Checks
================  ================================================================
smoke             a few small slots, also with every domain on SCAN_CLK
modulation        every Qm, 1 to 51 PRBs, odd PRBs at QPSK and 64QAM (half beats
                  and the scrambling sequence)
small_ack         1 and 2-bit HARQ-ACK at every Qm with reserved REs, over data and
                  over CSI part 2, placeholders and the lane fold
fields            every field kind, two-segment fields, T = 64 and T = 128, and a sum
                  that saturates
backpressure      full banks, then stalls of each decoder port
illegal           every illegal configuration, stray beats, cut slots, a reset
                  inside the configuration beats
reset_dmp,        each reset alone in mid-traffic, at cycle 2,000 of the second
reset_dec,        workload slot, just before an edge, inside the configuration
reset_core        beats, and while the two east ports carry different slots;
                  reset_dec also resets with every tile buffer full
back_to_back      equal configurations with different UCI payloads, so no stale sum
                  survives from the previous codeword
workload          the sustained run of section 5.4, slot figure and input stall
random            legal configurations drawn at random, with random gaps and
                  back-pressure
reset_dec_polar   ``rst_dec_n`` while polar beats of a released slot are in the
                  drain, and while they wait behind the polar output FIFO
reset_release     ``rst_dec_n`` whose first core cycle is the release cycle of a
                  slot entry, for LDPC tiles, polar beats and a polar field not
                  begun, with the alignment asserted
================  ================================================================

From release 1.1 the bench carries four more runs, which take the wrapper too
and prove at the decoding edge that their case was reached. The two
corner-turn cases also run inside reset_dec, where they are checked at the
ports alone, so that the sign-off bench and the netlist runs take them.

=======================  =========================================================
Run                      Checks
=======================  =========================================================
reset_dec_turn           ``rst_dec_n`` with both decoders stalled, a released slot's
                         one tile in the corner turn behind the slot ahead, its
                         polar tag queued and its entry taken by the slot after
                         next, in each entry
reset_dec_turn_started   the same, with the slot's polar beats begun
reset_dec_take           ``rst_dec_n`` in each of the seven core cycles around the
                         one in which a released entry with tiles in the corner
                         turn takes the slot after next
reset_dec_last_beat      ``rst_dec_n`` with a released slot's last LDPC beat alone
                         in the corner turn's output register and its entry taken
=======================  =========================================================

From release 1.2 the bench carries the runs below as well. The runs of the
first table take the wrapper, which has one version for each release because
the slot state has other names in each. Every case run asserts its case in
the wrapper and has a control run (suffix ``_control``) with the same traffic
and the case just missed. The sweeps of the second table take a wrapper of
their own that reads the release-1.2 state, and early_count takes one that
samples only the input side. The sign-off configuration lists config_index
as an extra bench.

=============================  =========================================================
Run                            Checks
=============================  =========================================================
late_tile_take                 ``rst_dec_n`` after a released slot's first LDPC beat left
                               once its entry had taken the slot after next
tag_generation_wrap            ``rst_dec_n`` with a polar tag queued while its entry was
                               taken twice, also with no reset (``_no_reset``)
tag_queue_overrun              a third slot's first field ready for polar while two tags
                               wait, with and without a reset
turn_unstarted_ahead           ``rst_dec_n`` with a slot not started in the corner turn
                               ahead of a slot started on polar
illegal_take                   ``rst_dec_n`` after a stray beat 0 or a slot cut by a late
                               check in the entry of a queued polar tag
contributions                  the count of contributions at every mother-code position
                               of 22 fields
config_index                   configuration beats with index 2 and 3 at the full
                               demapper rate
stall_limits                   the smallest slots and slots without UCI, each east port
                               and both held until the west port stalls
=============================  =========================================================

======================  ================================================================
Run                     Checks
======================  ================================================================
review_ldpc,            ``rst_dec_n`` in each cycle from two before to two after every
review_polar,           release and take of a sequence of the smallest slots with and
review_both,            without UCI, a cut slot and a stray beat 0, with the LDPC port,
review_ready            the polar port, both or neither stalled
review_hold_workload    the sustained run, with no first field held for a tag place
early_count             a slot started early after one of two data beats, over the
                        nine phases of CLK_DMP against CLK_CORE
======================  ================================================================

Assertions in the testbench hold every port closed under its resets. The
units below have benches of their own.

=========================  =====================================================
Unit bench                 Checks
=========================  =====================================================
``cdc_fifo``               the three FIFOs with the reset control, each reset
                           alone at random phases, a scoreboard for lost and
                           repeated beats, the rate at 8 entries, and the east
                           control fields never unknown (240 seeds)
``reset_ctrl``             own resets, the copies of the other domains' resets
                           and the scan bypass, with each reset alone and
                           overlapping at sweeping phases (30 seeds)
``descrambler``            24,160 beats against a bit-serial Gold model
``bank_write_ctrl``        22,738 rows with wrap, full banks and cut slots
``polar_rate_recovery``    53 fields against its own rate-matching model, cycles
                           per row at T = 64 and T = 128
=========================  =====================================================

The project's own checks add a four-state simulation that no control output
is unknown after reset, on the RTL and on the synthesized netlist, and a scan
shift simulation through every chain.

All fourteen runs also pass in the four-state simulator, with registers and
memories starting unknown (``make bench-sim``, about 20 s). The bank model
there is a copy of the kit's with its write corrected, because the kit's
model ORs the write data into the stored word.
