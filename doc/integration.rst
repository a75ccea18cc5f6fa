..
   ----------------------------------------------------------------------------
   integration.rst : datasheet of uci_demux for SoC integration
   ----------------------------------------------------------------------------

=======================================
Pipsissewa-UCIDM Integration Datasheet
=======================================

----------------------------------------------------------------------------
1  Design
----------------------------------------------------------------------------

Pipsissewa-UCIDM (``uci_demux``) is a flat ASAP7 hard macro with 18 SRAM
macros, placed eight times in the SoC, once per uplink carrier. The demapper
cluster feeds it on the west edge and the decoder cluster takes its two
streams on the east edge. Clocks, resets and scan enter on the south edge,
and the north edge has no pins. Port behaviour is given in the
Pipsissewa-UCIDM Port Interface and the design in the Pipsissewa-UCIDM
Specification.

The outline was fixed at RTL freeze. Its coordinates are given below.

=========  ====================================  ===========
Outline    Corners (um)                          Area (um2)
=========  ====================================  ===========
Die        (0, 0) to (242.028, 360.990)          87,369.7
Core       (2.160, 2.160) to (239.868, 358.830)  84,783.3
=========  ====================================  ===========

The block uses M1 to M7 for signals, except one M7 track in three, which is
left to the SoC bus (section 6). M7 also carries thin supply straps on the
block's own tracks. M8 and M9 carry only the block's supply mesh.

Release 1.1 is release 1.0 with ECO 1, an engineering change on the routed
database that corrects which slots a decoder-side reset discards. Section 11
gives what it changes for the integrator. The figures of sections 2 to 10
are those of release 1.0 unless a figure names a run of release 1.1.

Each figure below names the layout or run that gave it. The *layout of commit
dc4f26f* is the one that ``make final`` builds at that commit, with the
engineering-change stage for scan shift hold. The figures of the project's
clock check, the flow logs and the views check are taken from it. The
*sign-off run signoff_d3* is the whole sign-off run of ``make signoff``
from a clean clone of commit 6c640a0, which rebuilt that layout byte for
byte and gave ``SIGNOFF PASS`` (Closure of the Frozen RTL, section 6.1).
Figures
that rest on the typical-only Liberty of the SRAM macros are marked as
estimates.

----------------------------------------------------------------------------
2  Clocks
----------------------------------------------------------------------------

2.1  Clock pins
===============

The block takes four clocks, unrelated to one another. None is divided or
forwarded inside the block.

============  ========  ============  ==========  ==============================
Clock         Pin       Frequency     Period      Uncertainty, setup and hold
============  ========  ============  ==========  ==============================
CLK_CORE      clk_core  1,105.92 MHz  904.2 ps    27 ps, 10 ps
CLK_DMP       clk_dmp   983.04 MHz    1,017.2 ps  30 ps, 10 ps
CLK_DEC       clk_dec   1,000 MHz     1,000.0 ps  30 ps, 10 ps
SCAN_CLK      scan_clk  100 MHz       10,000 ps   30 ps, 10 ps
============  ========  ============  ==========  ==============================

CLK_CORE has no port of its own. CLK_DMP times the ``dmp_*`` port and
CLK_DEC the ``ldpc_*`` and ``polar_*`` ports. SCAN_CLK times the scan ports
and, in scan shift, the tester's view of the functional ports.

2.2  Insertion delay
====================

The SoC clock tree must treat each clock pin as a sink whose latency is the
block's mean arrival below, at SS and at FF. The mean is taken over the
register clock pins of the domain, and the port budgets of section 4 count
from it. The latest sink shows the margin to the specification's limit of
350 ps. Arrivals are in ps from the clock pin, on extracted wires and
without OCV.

==========  ==========  ==========  ==========  ==========  =====================================
Clock       Mean, SS    Mean, FF    Latest, SS  Latest, FF  Source
==========  ==========  ==========  ==========  ==========  =====================================
CLK_CORE    294.0       197.8       309.8       212.6       layout of commit dc4f26f
CLK_DMP     199.7       138.0       201.2       139.7       layout of commit dc4f26f
CLK_DEC     209.3       141.3       215.1       145.4       layout of commit dc4f26f
SCAN_CLK    433.4       287.8       n/a         n/a         sign-off run signoff_d3
==========  ==========  ==========  ==========  ==========  =====================================

The functional rows come from the project's clock check (``make
own-checks``). The CLK_CORE mean excludes the bank clock pins and the fetch
registers, which form the offset groups of section 8. The SCAN_CLK row is
the sign-off command's mean register arrival in ``scan_shift``, midway
between its early and late arrival; the command gives no latest sink, and
the scan port registers lie within 16.2 ps of that mean at SS (section 2.3).
For comparison, the same run's means of the functional clocks over every
register of the domain, offset groups included, are CLK_CORE 286.2 and
193.2 ps, CLK_DMP 193.1 and 134.2 ps, and CLK_DEC 203.6 and 138.4 ps at SS
and FF.

2.3  Clock muxes
================

Each functional domain has one clock mux behind its clock pin, which passes
SCAN_CLK in place of the functional clock while ``scan_mode`` is high. The
mux is an AND-OR gate with a static select, without glitch protection. It
leads its domain's tree, and the tree builder may copy it near the register
groups it drives. In the layout of commit dc4f26f the tree builder made no
copies, so each domain has a single mux. The clock muxes and clock gates,
copies included, are held at SLVT and kept out of the timing repairs,
because a repair that swaps one of them to a slower cell delays every sink
behind it.

SCAN_CLK has a balanced tree of its own up to the mux inputs, built by the
shift stage. Its root buffer stands at the ``scan_clk`` pin and drives one
buffer for each domain, placed at the middle of that domain's mux copies,
and each domain buffer drives a tap beside each copy. Relay buffers stand at
equal steps along the way from the root to each domain buffer, so that no
wire of the tree is longer than 30 um, to keep its slew within the limit.
Delay cells ahead of the early taps then bring the registers below every copy
within half a delay cell (7 ps) of the latest copy. The copies are matched at
FF, by the early arrivals, because the deep CLK_CORE tree and the delay cells
scale apart between the corners and shift hold binds at FF. In the layout of
commit dc4f26f the tree has 35 cells: the root, 27 relays (7 towards CLK_CORE
and 10 each towards CLK_DMP and CLK_DEC), three domain buffers, three taps
and one delay cell.

The mean SCAN_CLK arrival at the clock pins below each mux is given below, in
ps from the ``scan_clk`` pin. These are the shift stage's estimates on placed
wires, before routing.

==================  ==========  ==========  ==========  ==========
Mux                 Domain      Clock pins  SS          FF
==================  ==========  ==========  ==========  ==========
u_dmp_clock.u_mux   CLK_DMP     1,204       465.0       269.8
u_dec_clock.u_mux   CLK_DEC     435         459.3       270.0
u_core_clock.u_mux  CLK_CORE    24,438      471.5       274.3
==================  ==========  ==========  ==========  ==========

The arrivals below the three muxes spread by 12.2 ps at SS and 4.5 ps at FF.
In sign-off run signoff_d3 the mean SCAN_CLK register arrival is 433.4 ps
at SS, 339.1 ps at TT and 287.8 ps at FF, and the 564 scan port registers
lie within 16.2 ps (SS), 13.2 ps (TT) and 12.2 ps (FF) of it, against
500 ps allowed.

2.4  Mode pins
==============

The two mode pins are static. They take the values below, and no path from
either is timed against a clock.

=============  ==================  ==================
Pin            ``func``            ``scan_shift``
=============  ==================  ==================
``scan_mode``  0                   1
``scan_en``    0                   1
=============  ==================  ==================

``scan_mode`` may change only while all three resets are asserted, because
the clock muxes are not glitch-free. With ``scan_mode`` high, the reset pins
reach the registers directly, without their synchronizers. ``scan_en`` high
makes every scan flop load from its chain, and it also opens every clock gate
so that gated branches shift.

----------------------------------------------------------------------------
3  Resets
----------------------------------------------------------------------------

Each functional domain has its own active-low reset pin. The pins are
asynchronous and may be asserted and released in any order and at any time
while the clocks run. Each is synchronized inside the block, so the SoC needs
no synchronizer in front of it, and the path from each pin to its
synchronizers is bounded to 900 ps. A domain releases two edges of its own
clock after its pin rises.

At power-up the three pins must be held low together, with the clocks
running, for at least ten edges of each functional clock. The handshake
state of each FIFO side has no reset of its own and takes a known value only
after that time (Pipsissewa-UCIDM Specification, section 6.2).

A port output is forced low at once by each reset behind the port, however
short the pulse, so no port takes a transfer while the logic behind it is in
reset. The effect of each reset asserted alone, in any phase of a slot, is
given below.

==============  ==============================  ==============================  ==============================
Reset           ``dmp_*``                       ``ldpc_*`` and ``polar_*``      Slots
==============  ==============================  ==============================  ==============================
``rst_dmp_n``   Closed at once. The input FIFO  Not closed. One abort beat on   Every slot whose LLR beats
                is emptied, and beats are       each port on which a cut slot   have not all been read from
                dropped up to the next          had sent its start beat.        the input FIFO is cut. Slots
                configuration beat 0.                                           received in full go on.
``rst_dec_n``   Not closed.                     Closed at once. Both output     Every slot that has started on
                                                FIFOs are emptied. The first    either east port is discarded
                                                beat after release is one       and its banks are freed. Slots
                                                abort beat on each port.        not yet started go on.
``rst_core_n``  Closed at once. Beats are       Closed at once. The first beat  The core and all three FIFOs
                dropped up to the next          after release is one abort      are emptied, and every slot
                configuration beat 0.           beat on each port.              held is lost.
==============  ==============================  ==============================  ==============================

A port stays closed until the FIFO behind it has cleared its pointers and
reopened. Section 7.1 of the Pipsissewa-UCIDM Port Interface gives the edges
at which it rises again after the last release of the resets behind it. A
configuration beat 0 offered in the first cycle in which ``dmp_ready`` is
high again is taken. A decoder that raises ready in the first cycle after a
release receives the abort beat first, where one is due. The control fields
of the east ports read 0 while valid is low, except in the first cycles
after a reset that section 4.1 of the Port Interface gives, and the data
lanes may be unknown while valid is low.

----------------------------------------------------------------------------
4  Port timing
----------------------------------------------------------------------------

4.1  Reference of the budgets
=============================

Each input and output delay counts from the mean clock arrival at the
domain's registers inside the block, not from the clock pin. Once the clock
tree is built, the SDC gives each delay a reference pin, the register clock
pin whose arrival stays nearest the mean over the corners. The full outside
budget below is therefore available only when the SoC clocks the
neighbour's port flops at the same instant as the block's mean arrival
(section 2.2), at SS and at FF. Any difference comes off the outside budget.
A block clock later than the neighbour's costs input hold and output setup,
and an earlier one costs input setup and output hold. The sign-off clock
check holds the port registers within 5% of the period of their mean. In
sign-off run signoff_d3 the 133 CLK_DMP port registers lie within 1.3 ps
(SS) and 1.9 ps (FF) of their mean, against 50.9 ps allowed, and the 372
CLK_DEC port registers within 6.6 ps (SS) and 4.4 ps (FF), against 50 ps.

4.2  Functional mode
====================

The budgets of ``func`` are given below. Every minimum delay is 0. The inside
share is the period less the outside budget and the setup uncertainty.

=======================  =========  =========  ==========  ==========
Ports                    Clock      Input      Output      Inside
                                    delay      delay
=======================  =========  =========  ==========  ==========
``dmp_*``                CLK_DMP    407 ps     407 ps      580 ps
``ldpc_*``, ``polar_*``  CLK_DEC    500 ps     500 ps      470 ps
=======================  =========  =========  ==========  ==========

Each of these ports goes straight to or from a flop at the pin, with one
exception. ``ldpc_ready`` and ``polar_ready`` drive the load enable of their
port's output flops through one gate and its buffer tree, and that path is
timed within the same 500 ps input budget.

The other pins of ``func`` are constrained as follows.

==================================  ==================================================
Pins                                Constraint
==================================  ==================================================
``rst_core_n``, ``rst_dmp_n``,      at most 900 ps to the synchronizers, without clock
``rst_dec_n``                       latency, and no hold check
``scan_in``, ``scan_out``           at most 900 ps to or from the chain ends, without
                                    clock latency, and no hold check
``scan_mode``, ``scan_en``          held at 0 by case analysis
==================================  ==================================================

4.3  Scan shift mode
====================

The budgets of ``scan_shift`` are given below, against SCAN_CLK. Every
minimum delay is 0, and the resets are held released by case analysis, as a
tester holds them.

=========================================  =========  ==========  ==========
Ports                                      Input      Output      Inside
                                           delay      delay
=========================================  =========  ==========  ==========
``scan_in`` and the inputs of ``dmp_*``,   4,000 ps               5,970 ps
``ldpc_*`` and ``polar_*``
All outputs, ``scan_out`` included                    4,000 ps    5,970 ps
=========================================  =========  ==========  ==========

4.4  Drivers and loads
======================

The SDC of both modes drives every input, clock pins included, with
``BUFx2_ASAP7_75t_L``. The outputs are loaded with 5 fF, except the
``ldpc_*`` and ``polar_*`` outputs, which are loaded with 10 fF. The SoC must
keep its drivers no weaker and its loads no larger, or time the ports again
with its own.

----------------------------------------------------------------------------
5  Pins
----------------------------------------------------------------------------

The placed pins of the layout of commit dc4f26f are listed below, grouped
by bus. Positions are pin centres in um. They give y on the west (x = 0)
and east (x = 242.028) edges, and x on the south edge (y = 0). The bits of
a bus are not placed in index order, and buses overlap one another, so the
LEF and DEF give the position of each pin.

==========================  =====  =====  =====  =======================
Pins                        Count  Side   Layer  Position (um)
==========================  =====  =====  =====  =======================
``dmp_ready``               1      West   M4     199.308
``dmp_valid``               1      West   M4     199.788
``dmp_data[0..127]``        128    West   M4     201.804 to 252.780
``dmp_config``              1      West   M4     202.764
``polar_data[0..191]``      192    East   M4     121.836 to 206.508
``polar_index[0..5]``       6      East   M4     194.796 to 198.444
``polar_field[0..2]``       3      East   M4     197.484 to 199.692
``polar_last``              1      East   M4     197.868
``polar_start``             1      East   M4     200.364
``polar_abort``             1      East   M4     200.844
``polar_ready``             1      East   M4     205.452
``polar_valid``             1      East   M4     206.604
``ldpc_valid``              1      East   M4     229.644
``ldpc_data[0..127]``       128    East   M4     234.156 to 267.756
``ldpc_ready``              1      East   M4     239.532
``ldpc_start``              1      East   M4     240.780
``ldpc_block[0..3]``        4      East   M4     241.164 to 244.428
``ldpc_abort``              1      East   M4     241.452
``ldpc_position[0..15]``    16     East   M4     242.220 to 252.780
``ldpc_count[0..4]``        5      East   M4     243.852 to 251.340
``ldpc_last``               1      East   M4     245.100
``scan_in[0..31]``          32     South  M5     41.868 to 200.076
``clk_dmp``                 1      South  M5     49.260
``rst_dmp_n``               1      South  M5     52.236
``scan_out[0..31]``         32     South  M5     54.060 to 187.884
``scan_mode``               1      South  M5     90.252
``scan_clk``                1      South  M5     90.348
``clk_core``                1      South  M5     95.820
``rst_core_n``              1      South  M5     97.836
``scan_en``                 1      South  M5     100.524
``clk_dec``                 1      South  M5     192.684
``rst_dec_n``               1      South  M5     194.700
==========================  =====  =====  =====  =======================

The west edge carries 131 pins, the east edge 364 and the south edge 73. The
west and east pins lie within the band between the bank tiers. The demapper
should abut the west edge, since the 407 ps budget leaves little for wire.

----------------------------------------------------------------------------
6  Reserved M7 tracks
----------------------------------------------------------------------------

M7 runs north-south at a pitch of 0.064 um, with its first track at
x = 0.016 um. The floorplan rebuilds the M7 track grid of the block as two
patterns at three times that pitch, and the router uses only those. The
tracks are listed below, in the block's coordinates.

================  ==========================  =======  =========
Tracks            x (um)                      Pitch    Count
================  ==========================  =======  =========
Block             0.016 + 0.192k              0.192    1,261
Block             0.080 + 0.192k              0.192    1,261
Reserved for SoC  0.144 + 0.192k              0.192    1,260
================  ==========================  =======  =========

The reserved tracks span the whole height of the die, and each is open over
the whole block. The SoC must place the block so that its bus tracks fall on
x = 0.144 + 0.192k of the block. M1 to M6 and the other M7 tracks belong to
the block.

The M7 straps of the power grid (section 7.1) are one track wide and lie on
the block's tracks only, the VDD straps on x = 0.016 + 0.192k and the VSS
straps on x = 0.080 + 0.192k. In the layout of commit dc4f26f they take 412
of the 2,522 block tracks, and every M7 signal wire of its DEF is centred on
a block track. The views check (section 10) tests that no M7 shape of the
abstract, signal or supply, lies within spacing of any of the 1,260 reserved
tracks, and that every M7 shape of the DEF lies inside an obstruction of the
abstract.

----------------------------------------------------------------------------
7  Power
----------------------------------------------------------------------------

7.1  Supply connection
======================

The block has one supply, VDD and VSS. Its pins are the straps of its M8 and
M9 mesh, 1.6 um wide at a pitch of 21.6 um with 1.0 um between the VDD and
VSS strap of a pair. Below the mesh, M7 straps 0.032 um wide run north-south
over the core, a VDD and VSS pair every 1.152 um. The straps of the layout of
commit dc4f26f are listed below, in the block's coordinates.

=========  =====  ===============  ==========  ==============================  =====
Net        Layer  Direction        Width (um)  Centres (um)                    Count
=========  =====  ===============  ==========  ==============================  =====
VDD        M9     north-south      1.6         x = 7.56 + 21.6k                11
VSS        M9     north-south      1.6         x = 10.16 + 21.6k               11
VDD        M8     east-west        1.6         y = 7.56 + 21.6k                17
VSS        M8     east-west        1.6         y = 10.16 + 21.6k               17
VDD        M7     north-south      0.032       x = 3.280 + 1.152k              206
VSS        M7     north-south      0.032       x = 3.344 + 1.152k              206
=========  =====  ===============  ==========  ==============================  =====

The M9 straps run the full height of the die and are the supply pins. The M8
straps reach the west and east edges, where the DEF also marks their ends as
pins. The M7 straps stay inside the core and are not pins. M6 and M8 both run
east-west, and they meet only through the M7 straps, by vias from M6 to M7
and from M7 to M8. The grid has no stacked vias from M5 or M6 to M8, because
their landing pads on M7 would cover SoC bus tracks. The block's own drop
figure takes each M9 strap as an ideal supply along its whole length, so the
SoC grid must feed every M9 strap.

7.2  Load and static drop
=========================

The power of the sustained workload (``+test=workload`` of the testbench,
19.25 us of slots) at TT in ``func``, from sign-off run signoff_d3, is given
below. Every figure is an estimate, because the SRAM macros have a
typical-only Liberty and the activity comes from a simulation without cell
delays, so glitch power is left out.

==========================  ==========
Part                        Power
==========================  ==========
SRAM macros                 128.1 mW
Sequential cells            29.0 mW
Clock tree                  16.9 mW
Combinational cells         10.2 mW
Total                       184.3 mW
==========================  ==========

The total holds 2.5 mW of leakage and splits into 92.5 mW internal and
19.3 mW switching power of the standard cells besides the macros; the
workload takes 3,548 nJ. The static analysis runs at 0.70 V, where that
total draws 263 mA. The worst static drops of the same run are given below,
against the specification's limit of 3% per rail. The analysis takes each
rail's 33 M9 pin shapes as ideal supplies along their whole length. The
figures are estimates for the same reason as the power. The earlier figures
of the grid with M7 straps at twice the final pitch (run grid_m7_straps of
the runs table: 2.90% and 2.81%) no longer apply.

=====  ==============  ================  =================  =====================
Rail   Worst drop      Share of 0.70 V   Share of the 3%    Left for the SoC grid
=====  ==============  ================  =================  =====================
VDD    15.9 mV         2.28%             76%                0.72% (5.1 mV)
VSS    14.8 mV         2.12%             71%                0.88% (6.2 mV)
=====  ==============  ================  =================  =====================

The worst point of both rails lies at the clock buffer ``clkbuf_0__028618_``
near (184.6, 214.0) um, in the middle of the core.

The drop of the SoC grid from its bumps to the block's M9 straps adds to the
block's own. To hold the total within 3%, the SoC grid must keep its share at
the block within the last column.

----------------------------------------------------------------------------
8  Clock offsets
----------------------------------------------------------------------------

The bank clock pins and the fetch registers that capture their data have
planned offsets from the mean arrival of the balanced CLK_CORE sinks. The
specification allows at most 120 ps either way, each met within 15 ps. The
planned offsets are set in ``flow/offsets.tcl``, and the hand-off views
include the offset table as a CSV file.

The table below gives planned and achieved arrivals in the layout of commit
dc4f26f, from the project's clock check, in ps from the clock pin. The
achieved arrival is the mean of the group's pins, and the error is that of
its worst pin. The worst error is 10.7 ps at SS and 7.8 ps at FF. The bank
arrivals rest on the typical-only Liberty of the macros and are estimates.

=========  =====  ========  ========  ========  ======  ========  ========  ======
Group      Pins   Planned   SS        SS        SS      FF        FF        FF
                  offset    planned   achieved  error   planned   achieved  error
=========  =====  ========  ========  ========  ======  ========  ========  ======
bank_0     1      -10       284.0     273.4     10.6    187.8     189.4     1.6
bank_1     1      -10       284.0     273.4     10.7    187.8     189.4     1.6
bank_2     1      -10       284.0     288.5     4.5     187.8     190.5     2.7
bank_3     1      -10       284.0     288.4     4.4     187.8     195.7     7.8
bank_4     1      -10       284.0     281.4     2.7     187.8     189.7     1.8
bank_5     1      -10       284.0     281.6     2.5     187.8     189.9     2.1
bank_6     1      -10       284.0     286.6     2.6     187.8     190.4     2.6
bank_7     1      -10       284.0     275.2     8.8     187.8     183.6     4.2
bank_8     1      -10       284.0     283.7     0.3     187.8     191.9     4.1
bank_9     1      -10       284.0     283.2     0.8     187.8     191.5     3.7
bank_10    1      -10       284.0     282.0     2.0     187.8     191.2     3.4
bank_11    1      -10       284.0     281.5     2.5     187.8     191.3     3.5
bank_12    1      -10       284.0     281.7     2.3     187.8     192.2     4.4
bank_13    1      -10       284.0     280.0     4.0     187.8     188.4     0.6
bank_14    1      -10       284.0     286.9     2.9     187.8     192.5     4.7
bank_15    1      -10       284.0     277.6     6.4     187.8     188.4     0.6
fetch      512    0         294.0     295.4     8.3     197.8     197.9     6.2
=========  =====  ========  ========  ========  ======  ========  ========  ======

The offsets lie inside the block and need nothing from the SoC. They are
listed because the offset table is part of the hand-off.

----------------------------------------------------------------------------
9  Scan
----------------------------------------------------------------------------

The block has 32 scan chains, each inside one functional domain and at most
1,000 flops long. They shift on SCAN_CLK at 100 MHz with ``scan_mode`` and
``scan_en`` high. The chains of the layout of commit dc4f26f are listed
below. A chain does not always end on the ``scan_out`` bit of the same index
as its ``scan_in``. Each scan flop takes its scan input from the inverted
output of the flop before it, so a chain of an odd number of flops delivers
its bits inverted at ``scan_out``.

================  =================  ==========  =====  =======
Input             Output             Domain      Flops  Inverts
================  =================  ==========  =====  =======
``scan_in[0]``    ``scan_out[6]``    CLK_DMP     593    yes
``scan_in[1]``    ``scan_out[5]``    CLK_CORE    841    yes
``scan_in[2]``    ``scan_out[3]``    CLK_DMP     592    no
``scan_in[3]``    ``scan_out[2]``    CLK_CORE    841    yes
``scan_in[4]``    ``scan_out[1]``    CLK_CORE    841    yes
``scan_in[5]``    ``scan_out[0]``    CLK_CORE    841    yes
``scan_in[6]``    ``scan_out[4]``    CLK_CORE    841    yes
``scan_in[7]``    ``scan_out[7]``    CLK_CORE    841    yes
``scan_in[8]``    ``scan_out[9]``    CLK_CORE    839    yes
``scan_in[9]``    ``scan_out[8]``    CLK_CORE    841    yes
``scan_in[10]``   ``scan_out[10]``   CLK_CORE    841    yes
``scan_in[11]``   ``scan_out[11]``   CLK_CORE    841    yes
``scan_in[12]``   ``scan_out[12]``   CLK_CORE    841    yes
``scan_in[13]``   ``scan_out[13]``   CLK_CORE    841    yes
``scan_in[14]``   ``scan_out[15]``   CLK_CORE    841    yes
``scan_in[15]``   ``scan_out[14]``   CLK_CORE    841    yes
``scan_in[16]``   ``scan_out[17]``   CLK_CORE    841    yes
``scan_in[17]``   ``scan_out[16]``   CLK_CORE    840    no
``scan_in[18]``   ``scan_out[19]``   CLK_CORE    840    no
``scan_in[19]``   ``scan_out[23]``   CLK_CORE    840    no
``scan_in[20]``   ``scan_out[22]``   CLK_CORE    840    no
``scan_in[21]``   ``scan_out[18]``   CLK_CORE    840    no
``scan_in[22]``   ``scan_out[21]``   CLK_CORE    840    no
``scan_in[23]``   ``scan_out[20]``   CLK_CORE    840    no
``scan_in[24]``   ``scan_out[24]``   CLK_CORE    840    no
``scan_in[25]``   ``scan_out[25]``   CLK_CORE    840    no
``scan_in[26]``   ``scan_out[26]``   CLK_CORE    840    no
``scan_in[27]``   ``scan_out[27]``   CLK_CORE    840    no
``scan_in[28]``   ``scan_out[28]``   CLK_DEC     404    no
``scan_in[29]``   ``scan_out[29]``   CLK_CORE    840    no
``scan_in[30]``   ``scan_out[30]``   CLK_CORE    840    no
``scan_in[31]``   ``scan_out[31]``   CLK_CORE    840    no
================  =================  ==========  =====  =======

The chains hold 25,962 scan flops. The longest holds 841 flops, so a full
load takes 841 SCAN_CLK cycles, 8.41 us at 100 MHz. Synchronizer stages
stay out of the chains.

The 512 fetch registers form an offset group (section 8) and their own
segment on the chain from ``scan_in[8]``, between two lockup latches
(``DLLx1``) placed after its 257th and 769th flop. Each latch is transparent
while the clock of the flop before it is low, so a bit moves on half a cycle
after the launching edge. The latches pass a bit on within the same shift
cycle, so that chain shifts and inverts as its 839 flops alone.

In sign-off run signoff_d3 the worst shift slack at 100 MHz is +4,784 ps
for setup at SS and +8.9 ps for hold at FF. The scan
shift simulation of the project's own checks, through all 32 chains with the
polarity of each chain as listed, passes on that layout. Capture is not constrained as a
mode of its own.

----------------------------------------------------------------------------
10  Hand-off views
----------------------------------------------------------------------------

10.1  Views
===========

``make views`` builds the hand-off views into ``build/views/``. They are
listed below.

========================  ============  ============================================
View                      Corners       Content
========================  ============  ============================================
GDS                                     routed layout with the macros merged
Netlist                                 final Verilog of the routed block, with
                                        scan chains and lockup latches
SPEF                      SS, TT, FF    extracted parasitics of the routed block
LEF abstract                            pins, M1 to M6 obstructed, M7 obstructed
                                        only where the block uses it so that the
                                        reserved tracks stay open, VDD and VSS on
                                        the top supply layers
Liberty                   SS, TT, FF    timing model of the block, one corner per
                                        session, from an SDC without the clock
                                        pins' driving cell
SDC                                     standalone constraints for ``func`` and
                                        ``scan_shift``
Offset table                            CSV of planned and achieved arrivals at SS
                                        and FF (section 8)
Routed database and DEF                 the routed block
========================  ============  ============================================

10.2  Check of the views
========================

``make views-check`` checks the views against the final layout. It compares
the setup and hold arcs of the data ports and the clock-to-output and
reset-to-output delays of the timing model with flat timing of the layout, at
SS and FF, within 2% or 5 ps, whichever is larger. Each arc is read at zero
input and clock slew and at the signed-off port load, so the slopes of the
tables are not checked. The delay arcs are written without the 5% derate,
which the top applies to them as to any other cell, and the check applies it
before comparing. The load axis of every output arc starts at the block's own
output net, which is given as the pin capacitance, so the top must count that
capacitance into the load.

The model turns the reset and scan ports, which the signed-off constraints
bound by ``set_max_delay``, into ordinary setup and clock-to-output arcs.
These arcs are not compared, and neither are the early reset-to-output
delays, the clock-tree latency and pulse-width arcs, the TT model and the
``scan_shift`` mode. The hand-off SDC takes as the reference of each port
budget the register nearest the mean clock arrival at SS and FF together,
whereas sign-off chooses one register per corner. The abstract is compared
with the DEF for size, pins and the obstructions of M1 to M7, but not for
antenna data or for DRC at the top.

On the build of sign-off run signoff_d3, after ``make views`` on it, the
check passes. It compares 1,992 arcs
at each corner, and the worst difference of model minus flat timing for each
kind of arc is given below, in ps. The abstract matches the DEF, and no M7
shape of the abstract lies within spacing of a reserved track.

==============================  ==========  ==========
Arc                             SS          FF
==============================  ==========  ==========
Setup                           0.0         0.0
Hold                            0.0         0.0
Clock to output, late           +0.7        +0.3
Clock to output, early          -0.6        -0.3
Reset to output, late           +0.4        +0.2
==============================  ==========  ==========

----------------------------------------------------------------------------
11  Changes in release 1.1
----------------------------------------------------------------------------

Release 1.1 changes the function of the block only at a decoder-side reset.
A slot that had not started on either east port when ``rst_dec_n`` was
asserted now comes out whole on both ports or on neither, and a slot that
had started on one port is discarded from both (section 7.2 of the
Pipsissewa-UCIDM Port Interface, section 2.6 of the Pipsissewa-UCIDM
Specification). Release 1.0 could send such a slot's LDPC part without its
polar part, or after its abort beat. Decoders need no change.

The ports, pins, pin order, outline, power grid and the reserved M7 tracks
are those of release 1.0, as the sign-off command's frozen check confirms.
The ECO added 193 cells and removed 32, moved and resized no released
cell, and routed 187 nets again. Four registers were added to
CLK_CORE and stitched into its scan chains, which keep their ends: the
chains from ``scan_in[13]`` and ``scan_in[14]`` grew from 841 to 842 and 844
flops, and the 32 chains hold 25,966 scan flops.

The hand-off views must be taken again from the release-1.1 database
(``make eco1-views``). Against release 1.0, the abstract differs only in its
M7 obstructions (98 rectangles added and 10 removed, of 7,489), the timing
models in three figures each, and the offset table by 0.1 ps in the mean
CLK_CORE arrival. ``make eco1-views-check`` passes on them: 1,992 arcs per
corner, worst difference 0.3 ps (run ``eco1_e2``).

Two margins at the ports fell. With the flow's extraction, the bounded
paths from ``rst_dec_n`` to ``polar_valid`` and ``ldpc_valid`` have 41.5 and
48.5 ps left at SS (82.7 ps in release 1.0), and the one from
``rst_core_n`` to ``dmp_ready`` 131.1 ps (142.3 ps). The figures that
the integrator uses are given below for both releases, from the sign-off
runs ``signoff_d3`` (release 1.0) and ``eco1_e4`` (release 1.1).

===================================  ==================  ==================
Figure                               Release 1.0         Release 1.1
===================================  ==================  ==================
Setup slack, func, SS                +29.5 ps            +29.5 ps
Hold slack, func and scan_shift, FF  +8.9 ps             +5.9 ps
Reset to valid, bounded, SS          +78.9 ps            +45.0 ps
Port register skew, CLK_DMP, SS      1.3 ps              1.3 ps
Port register skew, CLK_DEC, SS      6.6 ps              6.6 ps
SCAN_CLK mean arrival, SS and FF     433.4 and 287.8 ps  433.4 and 287.8 ps
Clock slew, TT                       25.3 ps             25.3 ps
Power, workload at TT (estimate)     184.3 mW            184.3 mW
Static IR drop, VDD and VSS          2.28% and 2.12%     2.28% and 2.12%
Cells placed                         107,488             107,649
===================================  ==================  ==================

The release-1.1 hold minimum is the scan link out of the new register
``prior_ldpc_begun[1]``, inside the block. The reset-to-valid figure is the
sign-off command's worst output setup slack in ``func`` at SS, from
``rst_core_n`` to ``polar_valid`` in release 1.0 and from ``rst_dec_n`` to
``polar_valid`` in release 1.1.

Both hold figures are those of the block timed alone, with its clock ports
driven as the signed-off constraints state. Inside a top, the clock that
reaches the ports has the top's slew and the top's wiring, and internal hold
can come out lower than alone. The timing models carry no internal path, so
a top that keeps less than the block's hold margin between its clock and the
model's should time the block flat with its parasitics (section 10) before
it counts on the +5.9 ps.


----------------------------------------------------------------------------
12  Changes in release 1.2
----------------------------------------------------------------------------

Release 1.2 changes the function of the block at resets, at cuts and at
the end of a slot that starts early. A slot that had not started on either
east port when ``rst_dec_n`` was asserted always comes out whole on both
ports, also when it waits behind a started slot's tiles or a started slot
follows it on the other port. Such a slot can follow the abort beat although
a discarded slot that started only on the polar port is younger (section 5
of the Pipsissewa-UCIDM Port Interface). A slot started early after a slot
of two data beats, or whose last data beat arrives late, no longer loses
beats or hangs the block. A slot cut by a beat 0 gets an abort beat on
every port on which its start beat went out, also when its part there had
already left whole. A beat of index 2 or 3 after beat 0 makes the slot
illegal. Every port closes in the cycle in which a reset behind it asserts,
``rst_core_n`` included (section 3), and reopens as section 7.1 of the Port
Interface gives. A CSI part 2 segment that shares its symbol with the
HARQ-ACK region and CSI part 1 no longer restarts its scan at every column,
but a large one still takes thousands of cycles (section 13). Decoders need
no change.

The ports, pins, pin order, outline, power grid and the reserved M7 tracks
are those of release 1.1, as the sign-off command's frozen check confirms.
The ECO added 5,257 cells and removed 3,924 released cells (run
``eco2_l5``), moved and resized none, and 43 registers were added to
CLK_CORE and stitched into its scan chains, while 15 were dropped. The 32
chains hold 25,994 scan flops, and the longest holds 850.

The hand-off views must be taken again from the release-1.2 database
(``make eco2-views``). Against release 1.1 the abstract has 9,304 M7
obstructions instead of 7,489, and the timing models differ by fractions of
a ps on the port arcs. ``make eco2-views-check`` passes on them: 1,992 arcs
per corner, worst difference 0.8 ps. The path from ``rst_core_n`` through
the asynchronous clear of a port-side copy to the port's ready or valid is
not in the timing models, because the timer propagates no clear-to-output
arc. The same holds for the paths of each port's own reset in every
release.

The figures below are the flow's extraction of the release-1.1 and
release-1.2 layouts (``make eco2-report-base`` and ``make eco2-report``,
run ``eco2_l5``). Release 1.2's release run on the same layout (run
``eco2_r15``, SIGNOFF PASS with ``--release``) gives setup +13.9 ps at SS
and hold +8.84 ps at FF in both modes, static IR drop 2.28% on VDD and
2.12% on VSS and 184.8 mW, as the sign-off run with ``--record`` before it
(run ``eco2_e10``) did.

===================================  ==================  ==================
Figure                               Release 1.1         Release 1.2
===================================  ==================  ==================
Setup slack, func, SS, CLK_CORE      +23.6 ps            +0.2 ps
Hold slack, func, FF                 +5.9 ps             +9.0 ps
Hold slack, scan_shift, FF           +5.9 ps             +8.2 ps
Reset to valid, bounded, SS          +41.50 ps           +41.49 ps
``rst_dec_n`` to ldpc_valid, SS      +48.46 ps           +48.30 ps
``rst_core_n`` to polar_valid, SS    +64.35 ps           +62.73 ps
``rst_dmp_n`` to dmp_ready, SS       +140.82 ps          +144.41 ps
Cells added by the ECO               193                 5,257
===================================  ==================  ==================


----------------------------------------------------------------------------
13  Changes in release 1.3
----------------------------------------------------------------------------

Release 1.3 adds to release 1.2 the mapping and reserved patches of ECO 2. They change no port, timing budget or
function at the ports. CSI part 2 is mapped by arithmetic in every symbol
layout, including a symbol that also holds the HARQ-ACK region and CSI part
1, one with REs of a 1 or 2-bit HARQ-ACK and no CSI part 1, and the last
symbol with REs reserved for such a HARQ-ACK when it also holds CSI part 1
(section 2.3 of the Pipsissewa-UCIDM Specification), so such slots leave
sooner: slots whose CSI part 2 shares symbol 1 with HARQ-ACK and CSI part 1
leave within 4,163 cycles back to back, against 6,713 in release 1.2. The
UCI walker answers a polar request four cycles later, which moves only the
cycles in which polar beats leave. Decoders need no change.

The ports, pins, pin order, outline, power grid and the reserved M7 tracks
are those of release 1.1, as the sign-off command's frozen check confirms
(run ``eco2_e30``). The ECO added 11,266 cells and removed 4,658 released
cells, moved and resized none, and 995 registers were added to CLK_CORE and
stitched into its scan chains, while 15 were dropped. The 32 chains hold
27,013 scan flops, and the longest holds 1,427. The new registers hang on
84 copies of CLK_CORE tree buffers, so the tree's insertion delay is that of
release 1.2 (310.0 ps at SS, 212.6 ps at FF), and its skew outside the
planned offsets is 51.2 ps at SS and 39.2 ps at FF.

The hand-off views must be taken again from the release-1.3 database
(``make eco2-views``). Against release 1.2 the abstract has 7,882 M7 obstructions
instead of 9,304, and ``make eco2-views-check`` passes on the views of the
build of run ``eco2_e30``: 1,992 arcs per corner, worst difference 0.8 ps.

The figures below are the flow's extraction of the release-1.2 and
release-1.3 layouts (``make eco2-report``, run ``eco2_l28``). Release 1.3's
release run on the same layout (run ``eco2_r33``, SIGNOFF PASS with
``--release``) gives setup +8.1 ps at SS and hold +6.7 ps at FF in both
modes, static IR drop 2.28% on VDD and 2.12% on VSS and 187.2 mW, as the
sign-off run with ``--record`` before it (run ``eco2_e30``) did.

===================================  ==================  ==================
Figure                               Release 1.2         Release 1.3
===================================  ==================  ==================
Setup slack, func, SS, CLK_CORE      +0.2 ps             +1.7 ps
Hold slack, func, FF                 +9.0 ps             +6.8 ps
Hold slack, scan_shift, FF           +8.2 ps             +1.3 ps
Reset to valid, bounded, SS          +41.49 ps           +41.49 ps
``rst_dec_n`` to ldpc_valid, SS      +48.30 ps           +48.40 ps
``rst_core_n`` to polar_valid, SS    +62.73 ps           +64.34 ps
``rst_dmp_n`` to dmp_ready, SS       +144.41 ps          +143.69 ps
Cells added by the ECO               5,257               11,266
===================================  ==================  ==================

