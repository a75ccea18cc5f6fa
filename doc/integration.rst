..
   ----------------------------------------------------------------------------
   integration.rst : notes for placing uci_demux in the SoC
   ----------------------------------------------------------------------------

=======================================
Pipsissewa-UCIDM Integration Notes
=======================================

Pipsissewa-UCIDM (``uci_demux``) is a flat hard block, placed eight times in
the SoC, once per uplink carrier. It sits between the demapper cluster on its
west side and the decoder cluster on its east side. The port behaviour is
given in the Pipsissewa-UCIDM Port Interface and the design in the
Pipsissewa-UCIDM Specification. These notes give what the SoC must provide
and what it may rely on.

----------------------------------------------------------------------------
1  Hand-off views
----------------------------------------------------------------------------

The block is handed over with the views below.

==========================  ===================================================
View                        Content
==========================  ===================================================
GDS                         routed layout, macros merged
LEF                         abstract with pins, obstructions and the M9 supply
                            pins
Liberty                     timing model of the top at SS and FF
Verilog netlist             routed netlist with scan chains
SPEF                        extracted parasitics of the routed block
SDC                         constraints for ``func`` and ``scan_shift``
Offset table                planned and achieved arrivals of the bank clock pins
                            and fetch registers at SS and FF
==========================  ===================================================

----------------------------------------------------------------------------
2  Clocks
----------------------------------------------------------------------------

The block needs four clocks, unrelated to one another. No clock is divided
inside the block, and every port is timed against the clock delivered at the
block's own clock pin.

============  ============  ===============================  ============================
Clock         Frequency     Source                           Uncertainty (setup, hold)
============  ============  ===============================  ============================
CLK_CORE      1,105.92 MHz  nine times the 122.88 MHz        27 ps, 10 ps
                            sample reference
CLK_DMP       983.04 MHz    demapper cluster                 30 ps, 10 ps
CLK_DEC       1,000 MHz     decoder cluster                  30 ps, 10 ps
SCAN_CLK      100 MHz       test controller                  30 ps, 10 ps
============  ============  ===============================  ============================

The clock pins are on the south edge, each below its domain: ``clk_dmp``
west, ``clk_core`` centre and ``clk_dec`` east. The insertion delay inside the
block is at most 350 ps per domain (CLK_CORE planned at 330 ps, CLK_DEC at
300 ps), and the Liberty model carries the achieved values. The clock tree of
the run record "Clock tree insertion and bank offsets" gives 322.6 ps on
CLK_CORE, 161.9 ps on CLK_DMP and 203.8 ps on CLK_DEC at SS. The demapper
and decoder clusters must account for the block's insertion on CLK_DMP and
CLK_DEC when they balance their own trees against the port budgets of
section 4.

----------------------------------------------------------------------------
3  Resets
----------------------------------------------------------------------------

Each functional domain has its own active-low reset pin, and the three may be
asserted and released in any order and at any time, without a clock stopping.
Each pin is synchronized inside the block, so the SoC needs no synchronizer
of its own in front of it. The effect of each reset alone is given in section 7 of the
Pipsissewa-UCIDM Port Interface.

The decoder cluster must be ready for one abort beat on each east port after
``rst_dec_n`` or ``rst_core_n`` and after a slot cut by ``rst_dmp_n``. The
demapper may go on sending after any reset, because the block drops every beat
until the next configuration beat 0. ``scan_mode`` may change only while all
three resets are asserted.

----------------------------------------------------------------------------
4  Port timing
----------------------------------------------------------------------------

Every port goes straight to or from a flop at the pin, and the outside of
each port keeps the budget below, in the functional mode at SS and FF.

=========================  =========  ==========  ===========  ==========  ============
Ports                      Clock      Input       Output       Load        Driver
                                      delay       delay
=========================  =========  ==========  ===========  ==========  ============
``dmp_*``                  CLK_DMP    407 ps      407 ps       5 fF        BUFx2
``ldpc_*``, ``polar_*``    CLK_DEC    500 ps      500 ps       10 fF       BUFx2
``scan_*``                 SCAN_CLK   4 ns        4 ns         5 fF        BUFx2
=========================  =========  ==========  ===========  ==========  ============

The minimum delays are 0, so the SoC side must hold each input for the hold
time of the pin flop after the clock edge seen at the block's pin. Every port
uses the ordinary rule, a transfer at an edge where valid and ready are both
high. ``ldpc_ready`` and ``polar_ready`` fan out inside the block to the load
enable of about 160 and 210 output flops, which is why the decoder cluster must
keep to its 500 ps budget on these two pins exactly.

The control fields of both east ports read 0 while the port is idle and after
every reset, so a decoder that samples them without valid sees no stray
start, last or abort. The data lanes have no reset and may be unknown while valid is
low.

The SoC constraints should bound the block's crossings no further. Inside the
block they are bounded by ``set_max_delay -ignore_clock_latency`` of at most
0.9 ns with ``set_false_path -hold``, and no clock groups are declared.

----------------------------------------------------------------------------
5  Floorplan and abutment
----------------------------------------------------------------------------

The outline is a rectangle of 3:2 with the long side north-south, fixed at
RTL freeze. The block spans (0, 0) to (242.028, 360.990) um, 87,369.7 um2,
and its core (2.160, 2.160) to (239.868, 358.830) um. The pins are placed as
below.

=============  ============================================  =============================
Edge           Pins                                          Neighbour
=============  ============================================  =============================
West           ``dmp_*`` (131) on M4, within the band        demapper, adjacent
               between the bank tiers
East           ``ldpc_*`` and ``polar_*`` (about 364) on     decoders, across the cluster
               M4, within the band
South          clocks, resets, ``scan_mode``, ``scan_en``,   clock and test distribution
               ``scan_in``, ``scan_out`` (73)
North          none                                          free for abutment
=============  ============================================  =============================

The north and south edges are lined by the bank tiers, with the macros' pins
facing channels inside the block, so the SoC can abut another block on the
north edge. The demapper should sit against the west edge, since its 407 ps
budget leaves little for wire.

5.1  Reserved M7 tracks
=======================

Every third M7 track over the whole block is reserved for the SoC bus. The
block's M7 track grid keeps two tracks of every three, so the block never
draws on the reserved ones. The SoC may route its bus on those tracks across
the block without a keep-out. M1 to M6 and the other M7 tracks belong to the
block, and M8 and M9 carry only power.

----------------------------------------------------------------------------
6  Power
----------------------------------------------------------------------------

The block has one supply, VDD at 0.63 V at the slow corner, and VSS. The
supply pins are the M9 straps of the block's M8 and M9 mesh (1.6 um wide at a
pitch of 21.6 um), which the SoC feeds from its bumps. The load is given below.

==========================  ==============================  ==========
Load                        Basis                           Power
==========================  ==============================  ==========
Banks                       16 x 4 mW                       64 mW
Accumulation buffers        2 x 3 mW                        6 mW
Standard cells              estimate                        40 mW
Total                                                       110 mW
==========================  ==============================  ==========

The cell figure is an estimate until the sustained run gives the activity. The
block keeps its static drop within 3 % per rail (18.9 mV) measured from its M9
pins. The SoC grid above the block's pins takes its own share on top of that,
because the drops of the two levels add.

----------------------------------------------------------------------------
7  Scan
----------------------------------------------------------------------------

In ``scan_shift``, ``scan_mode`` high selects SCAN_CLK into every domain and
``scan_en`` high shifts the 32 chains from ``scan_in[j]`` to
``scan_out[j]``. Each chain lies inside one functional domain and holds at
most 1,000 flops, and every scan flop shifts on SCAN_CLK. In the functional
mode ``scan_mode`` and ``scan_en`` must be tied low.
