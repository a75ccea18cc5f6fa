..
   ----------------------------------------------------------------------------
   closure.rst : closure of the frozen RTL to a whole sign-off run
   ----------------------------------------------------------------------------

=====================================
Closure of the Frozen RTL
=====================================

1. Functional faults after freeze
=================================

Two directed runs were written for the decoder-side reset windows that the
previous record left open. Both failed on the frozen RTL, so the RTL was
changed, each change naming its failing run.

=====================  =============================================  ===========  ===========
Run                    Case                                           Frozen RTL   Fixed RTL
=====================  =============================================  ===========  ===========
reset_dec_polar        ``rst_dec_n`` mid-drain of the accumulation    102 errors   passes,
                       buffers and with beats behind the polar                     seeds 1-6
                       output FIFO, for a released slot
reset_release          ``rst_dec_n`` first seen in a slot entry's     5 errors     passes,
                       release cycle: LDPC, polar, polar not begun                 seeds 1-6
=====================  =============================================  ===========  ===========

Polar beats were dropped per slot entry, and the drop was masked by the
entry's valid flag, so a released slot was never dropped. They are now
dropped per slot, with a drop bit on each queued polar tag and one for the
slot being sent. A release cleared a discard raised in the same cycle, and a
slot whose LDPC beats had all left counted as not started. Specification
section 2.6 gives the rules. The change adds about four registers.

The mutant check on the fixed RTL left ``polar_started`` held at 0 alive.
A last phase of reset_dec now starts a slot on the polar port while the LDPC
port stalls on the slot before, and the mutant fails it on seeds 1 to 20.
A seed sweep also showed one error ("transfer while rst_X_n is low") on
three seeds, at the instant of the reset's assertion. The bench drove the
resets with blocking assignments, so a check on the same clock edge saw the
new reset level with the old handshake. Resets are now driven as
nonblocking assignments, and all three seeds pass.

2. Scan clock to the clock mux copies
=====================================

The whole run of 14:43 missed scan shift hold by 24.8 ps at SS in the CLK_DEC
domain. SCAN_CLK reached the nine copies of the CLK_DEC clock mux through
buffers that the functional setup repair had placed on ``scan_clk`` as data
(``rebuffer10858`` to ``rebuffer10863``), and the tree builder had put one
more there while it copied the mux. The arrival at the mux inputs ran from
196 ps to 455 ps at SS, and the CLK_DEC leaves from 255 ps to 517 ps.

The clock stage now strips ``scan_clk`` back to a bare net after the tree is
built and keeps it out of the functional repairs. The shift stage builds its
own tree from the port: a root, one buffer for each domain, a tap beside
each mux copy, and delay cells until the registers below every copy are
clocked together at FF, where hold binds. The rest of the shift stage's hold
cells pay for the input budgets, whose minimum delay of 0 against the mean
register arrival needs about 20 ps of data delay at FF on every
``dmp_*`` input, and for paths between domains.

The first two columns below are the same frozen RTL before and after the
change. The third is the layout of the fixed RTL with the later flow.

==============================================  ===========  ===========  ===========
Figure                                          Before       After        Final
==============================================  ===========  ===========  ===========
SCAN_CLK spread below the clock muxes, SS (ps)  255 to 517   459 to 478   459 to 472
Shift hold misses before the shift repair       329          188          165
Hold cells of the shift stage                   1,176        1,051        537
Delay buffers of the change stage, SS + FF      5 + 64       9 + 36       3 + 69
Shift hold after the change stage, SS / FF      +26.1/+10.0  +28.0/+10.0  +10.1/+10.0
==============================================  ===========  ===========  ===========

The before and after columns come from the layouts of the flow at commits
7ca32cf and a01ee0b. The final column is the layout of commit dc4f26f, where
the tree builder made no copies of the muxes, so the figure is the spread of
the three muxes' registers on estimated wires. Shift hold after the change
stage is the flow's own extraction. The last step added relays on the scan
clock tree: the sign-off electrical check of the layout of commit 9c10d81
found the inputs of the CLK_DEC and CLK_DMP scan clock buffers at 350 ps of
slew against 320 ps, because one root at the port drove about 150 um of wire.
A relay every 30 um ends that.

3. Power grid and the reserved M7 tracks
========================================

The check of the hand-off abstract found supply shapes on 78 of the 1,260
reserved M7 tracks. The M5 to M8 and M6 to M9 via stacks left M7 pads at
x positions that drift across the track grid (the 10.8 um strap pitch is no
multiple of 0.192 um), and the M6 to M9 pads were 288 nm wide. No signal
wire lay on a reserved track. M6 and M8 now meet only through one-track M7
straps on the kept tracks, a VDD and VSS pair every 1.152 um, with single
cut columns at 80 nm pitch.

==================================  ============  ============  ============
Figure                              Stacks        M7 straps     M7 straps
                                                  2.304 um      1.152 um
==================================  ============  ============  ============
Reserved tracks with a supply pad   78            0             0
Static drop VDD / VSS               2.33 / 2.12%  2.90 / 2.81%  FINAL_IR
Sign-off grid, routing, DRC         pass          pass          FINAL_PHYS
==================================  ============  ============  ============

At 2.304 um the drop came within 0.1% of the limit, so the straps were
doubled before the deciding run.

4. Clock tree
=============

The fixed RTL gave a new netlist, and its first layout missed three of the
clock targets of the project's check: CLK_CORE insertion 359.7 ps at SS
against 350 ps, and the fetch group and two banks more than 15 ps off their
planned offsets. Three causes were found and fixed one at a time. The runs
below share the placement of the fixed RTL, except the first.

=============================================  ==========  ========  =============  ========
Run                                            Insertion   Skew      Worst offset   Missed
                                               SS (ps)     SS (ps)   error (ps)
=============================================  ==========  ========  =============  ========
clock_try1: flow of commit 297021d             359.7       44.0      20.9           5
clock_try2: clock cells held at SLVT           345.2       42.9      20.8           3
clock_try3: M7 straps at 1.152 um              326.3       42.8      19.7           4
clock_try7: fetch leaves moved one at a time   329.8       44.0      19.5           3
clock_try8: both corners judged                307.8       25.2      10.8           0
=============================================  ==========  ========  =============  ========

Leaf clusters of the tree builder are bounded at 24 sinks. Left to itself
it filled them up to 64, and a change of the power grid alone then took
CLK_CORE from 328 ps to 397 ps. The setup repair swapped the CLK_CORE clock
mux to a low-leakage cell (72.8 ps in place of about 30 ps), so clock muxes,
clock gates and their copies are now held at SLVT and kept out of the
repairs. The fetch registers are planned at the mean, but some of their leaf
buffers came out 15 to 25 ps late. Each is now moved to the tree net that
brings its registers nearest the mean. Trying them all at once, as the SRAM
taps were tried, timed each against the others' loads and left branches
100 ps late, so they are tried one at a time. The SRAM taps and the fetch
leaves are judged by the worst pin at SS and FF together, since a tap that
is right at SS was up to 19.5 ps off at FF.

5. Worst paths of the final layout
==================================

The three worst paths of each clock group are listed below, from ``make
report`` on the layout of commit dc4f26f (the flow's extraction, which the
deciding run rebuilt byte for byte): setup at SS and hold at FF, both in
``func``, and SCAN_CLK in ``scan_shift``. Slack is in ps.

=========  =====  ======  ==============================================  ==============================================
Group      Check  Slack   Startpoint                                      Endpoint
=========  =====  ======  ==============================================  ==============================================
CLK_CORE   setup  23.6    u_field_addr_gen.u_map.h_remainder[1]           u_field_addr_gen.u_map.k_subcarrier[27]
CLK_CORE   setup  23.7    u_field_addr_gen.u_map.h_remainder[1]           u_field_addr_gen.u_map.k_subcarrier[28]
CLK_CORE   setup  23.8    u_field_addr_gen.u_uci.cur_bit[0]               u_field_addr_gen.u_uci.cur_left[4]
CLK_DMP    setup  142.3   rst_core_n                                      dmp_ready
CLK_DMP    setup  227.3   u_input_fifo.write_ready_q                      dmp_ready
CLK_DMP    setup  338.7   dmp_data[77]                                    u_input_fifo.g_write_port.pin_data_q[77]
CLK_DEC    setup  82.7    rst_dec_n                                       ldpc_valid
CLK_DEC    setup  82.7    rst_core_n                                      polar_valid
CLK_DEC    setup  124.8   polar_ready                                     u_polar_fifo.g_reset_bits.read_control_q[7]
CLK_CORE   hold   10.0    u_polar.u_drain.field_e[1]                      u_polar.u_drain.field_e[0] (SI)
CLK_CORE   hold   10.1    u_field_addr_gen.response_head[2]               u_field_addr_gen.response_head[0] (SI)
CLK_CORE   hold   10.1    u_polar.u_plain.request_position[1]             u_field_addr_gen.u_data.available_base[1] (SI)
CLK_DMP    hold   12.4    u_input_fifo.write_gray[2]                      u_input_fifo.write_gray[0] (SI)
CLK_DMP    hold   14.6    u_input_fifo.write_gray[1]                      u_input_fifo.storage[4][55] (SI)
CLK_DMP    hold   15.2    u_input_fifo.g_read_pointer_sync[0] stage[0]    u_input_fifo.g_read_pointer_sync[0] stage[1]
CLK_DEC    hold   13.3    u_polar_fifo.g_data_bits.read_data_q[34]        u_polar_fifo.g_data_bits.read_data_q[87] (SI)
CLK_DEC    hold   13.9    u_ldpc_fifo.u_read_clear.u_peer_cleared_sync    same synchronizer, stage[1]
                          stage[0]
CLK_DEC    hold   16.2    u_ldpc_fifo.g_write_pointer_sync[2] stage[0]    u_ldpc_fifo.g_write_pointer_sync[2] stage[1]
SCAN_CLK   setup  4773.4  scan_lockup_fetch_0_entry (SS)                  u_read_crossbar.fetch_data[118] (SI)
SCAN_CLK   setup  4796.3  scan_lockup_fetch_0_exit (SS)                   u_corner_turn.first_held[5] (SI)
SCAN_CLK   setup  4827.4  u_polar.tag_store[0][5] (SS)                    scan_lockup_fetch_0_entry
SCAN_CLK   hold   10.0    u_polar.u_drain.field_e[1]                      u_polar.u_drain.field_e[0] (SI)
SCAN_CLK   hold   10.1    u_field_addr_gen.response_head[2]               u_field_addr_gen.response_head[0] (SI)
SCAN_CLK   hold   10.1    u_polar.u_plain.request_position[1]             u_field_addr_gen.u_data.available_base[1] (SI)
=========  =====  ======  ==============================================  ==============================================

The hold paths at the head of the func list run into scan inputs. The
functional mode holds ``scan_en`` at 0, but the timer still times the SI
arc of the scan flop, so these are the shift links seen again.

Four margins lie under 3% of their period. What would be tried next for
each is given below.

- CLK_CORE setup (23.6 ps, 2.6%): the paths are the configuration
  arithmetic of the mapper and the UCI walker, which the placement keeps in
  only at high synthesis effort. The next step is to split that arithmetic
  over two cycles with a register between, an RTL change that waits for a
  run to need it.
- Hold of CLK_CORE, CLK_DMP and CLK_DEC (10.0 to 13.3 ps at FF) and of
  SCAN_CLK (10.0 ps): these are the repair's own margin of 10 ps, reached by
  delay cells on scan links and synchronizer stages. Shorter scan links by a
  chain order that follows the placement more closely would take cells off
  the links; the functional paths already have more.

6. Sign-off runs on the final layout
====================================

The final layout is the one that ``make final`` builds at commit dc4f26f;
every later commit up to 6c640a0 changed only the bench, documents, run
records and the tools' README, so it builds the same layout.

6.1 The run that decides: ``signoff_d3``
----------------------------------------

``make signoff SIGNOFF_JOBS=4`` ran alone on the machine from a fresh clone
of commit 6c640a0, with ``build/`` a link to an empty folder, from 22:59 on
2026-12-20 to 01:45 on 2026-12-21 (9,897 s). It rebuilt every stage from the
committed files: synthesis, floorplan with the grid and the scan swap,
placement with the chains, clock trees, the shift stage, routing, the
change stage and the GDS merge. The change stage's DEF had the same SHA-256
(4b9fe3e2...) as the working build of commit dc4f26f, so the layout is
byte-identical to the one of sections 2 to 5. The sign-off command then ran
every check with ``--record``, and ``make own-checks`` ran on the same
layout. Its last line:

::

   SIGNOFF PASS uci_demux: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks and their times from the start of the run's sign-off part are
listed below, as printed (excerpt).

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 779 s
   PASS  lvs          7 of 7 items passed, 911 s
   PASS  crossings    9 of 9 items passed, 1249 s
   PASS  bench        18 of 18 items passed, 1526 s
   PASS  coverage     3 of 3 items passed, 1754 s
   PASS  grid         7 of 7 items passed, 1859 s
   PASS  placement    4 of 4 items passed, 2091 s
   PASS  power        6 of 6 items passed, 3536 s
   PASS  gatesim      24 of 24 items passed, 3575 s
   PASS  rtl          7 of 7 items passed, 3748 s
   PASS  mutants      2 of 2 items passed, 6051 s
   PASS  drc          3 of 3 items passed, 6066 s
   PASS  ir           2 of 2 items passed, 6186 s
   PASS  electrical   13 of 13 items passed, 6676 s
   PASS  parasitics   3 of 3 items passed, 6684 s
   PASS  corners      11 of 11 items passed, 6692 s
   PASS  slack        39 of 39 items passed, 6693 s
   PASS  macros       11 of 11 items passed, 6778 s
   PASS  exceptions   3 of 3 items passed, 8900 s
   PASS  constrained  19 of 19 items passed, 8901 s
   PASS  clocks       13 of 13 items passed, 8901 s
   PASS  sdc          25 of 25 items passed, 8901 s
   PASS  routing      6 of 6 items passed, 9148 s
   PASS  goals        3 of 3 items passed, 0 s

The figures that the run printed or wrote into its report are given below;
``runs/signoff.csv`` holds the fifteen that it recorded.

======================================  ==============================================
Figure                                  Value
======================================  ==============================================
Setup slack, func, SS / TT / FF         +29.5 / +165.8 / +214.6 ps
Hold slack, func, SS / TT / FF          +27.2 / +16.3 / +8.9 ps
Setup slack, scan_shift, SS             +4,784 ps
Hold slack, scan_shift, SS / TT / FF    +27.2 / +16.3 / +8.9 ps
Mean register arrival, SS / FF          CLK_CORE 286.2 / 193.2 ps, CLK_DMP 193.1 /
                                        134.2 ps, CLK_DEC 203.6 / 138.4 ps,
                                        SCAN_CLK 433.4 / 287.8 ps
Port register skew to the mean          CLK_DMP 1.3 / 1.9 ps (SS / FF, 50.9 allowed),
                                        CLK_DEC 6.6 / 4.4 ps (50 allowed), SCAN_CLK
                                        16.2 / 12.2 ps (500 allowed)
Clock slew                              25.3 ps at TT (60 allowed), no pin over
Static IR drop                          VDD 2.28% (15.9 mV), VSS 2.12% (14.8 mV),
                                        at most 3%; estimates
Power, workload at TT, func             184.3 mW: SRAM macros 128.1, sequential
                                        29.0, clock 16.9, combinational 10.2 mW;
                                        leakage 2.5 mW; estimate
Cells: synthesis / placed               93,713 / 107,488
Cell area, utilization                  18,274.7 um2, 52.2%
Wire length, vias                       1,303,560 um, 1,250,626
Router violations, DRC violations       0, 0 (90,960 markers in 14 rules that
                                        stock blocks break too, not judged)
Coverage, lines and branches            98.66%, 97.26% (the design's own bench)
Mutants, all and control                93.3%, 100% (the design's own bench)
Gate-level runs                         24 of 24
Slot figure                             4,451 cycles, no input stall
======================================  ==============================================

The sign-off clock arrivals are means over every register of a domain, the
offset groups included, and midway between the early and late arrival; the
own check's figures of section 7 exclude the offset groups and are taken at
the nominal arrival, so the two differ by a few ps. The IR figures are taken
with ideal supplies on the 33 M9 pin shapes of each rail, and the power of
the macros is what their typical Liberty states, so both are estimates, as
the command notes. The run's notes also say that the equivalence and the
``rtl`` comparison hold ``scan_en`` at 0 and leave the 32 scan outputs out,
and that 107 of the ``rtl`` check's 81,246 compare points rest on 20,000
random cycles.

``make report`` ran on the same build after the sign-off run and gave the
paths of section 5 unchanged (CLK_CORE setup +23.6 ps at SS, hold 10.0 ps
at FF), and ``make views`` and ``make views-check`` ran on it too
(``doc/integration.rst``, section 10).

The run was not made with the command's ``--release`` switch. Its coverage
and mutant figures are already those of the design's own bench alone, and
no fault entry is listed.

6.2 Earlier runs on the same layout
-----------------------------------

=============================================  ===========================================
Run                                            Result
=============================================  ===========================================
``make signoff``, clean clone of commit        lock, size, structure, design, equiv and
dc4f26f, 20:08                                 LVS pass; the run was then killed at
                                               20:38, when other runs on the machine had
                                               used up its memory
Sign-off slack and electrical on the           39 of 39 slack items and every electrical
``make final`` layout of commit dc4f26f        item pass: func setup +29.5 ps at SS, hold
                                               +8.9 ps at FF in both modes
Sign-off grid, DRC, IR, routing, clocks and    grid (7 of 7), power (6 of 6) and DRC
power on the same layout                       (3 of 3) pass; IR, routing and clocks
                                               had not finished when the session ended
``make ci`` on commit dc4f26f, clean clone,    passes in 20 min 4 s; mutants 93.3% of all
empty HOME                                     and 95.0% of control, coverage 98.66% of
                                               lines and 97.26% of branches
``make ci`` on commit 024b5a2 (the last         passes in 20 min 39 s; mutants 93.3% of
survivor's test added)                         all and 100% of control
=============================================  ===========================================

A first clean-clone run, on commit 9c10d81, passed ten checks (size,
structure, design, equiv, grid, coverage, bench, placement, crossings and
gatesim with 24 of 24 runs) before it was stopped: the slack and electrical
check of that layout had found the scan clock slew misses of section 2, and
its pending list still named the misses of the run of 14:43, which the
record check would have failed. The layout of commit dc4f26f differs from
that one only in the scan clock tree and the hold cells behind it.

7. Own checks on the final layout
=================================

``make own-checks`` in run ``signoff_d3`` (the layout of commit dc4f26f,
rebuilt at commit 6c640a0) reported the figures below; the figures are
the same as those of the working build of commit dc4f26f.

=================================  ===============================================
Check                              Result
=================================  ===============================================
Insertion delay, SS and FF         CLK_CORE 309.8 and 212.6 ps, CLK_DMP 201.2 and
                                   139.7 ps, CLK_DEC 215.1 and 145.4 ps
Skew outside planned offsets       CLK_CORE 25.4 and 23.6 ps, CLK_DMP 3.0 and
(SS and FF)                        3.6 ps, CLK_DEC 12.0 and 9.5 ps
Planned offsets                    every bank and the fetch group within 10.7 ps
                                   at SS and 7.8 ps at FF (limit 15 ps)
Hold cells                         3,999 cells, 1.71% of standard-cell area
SLVT cells                         7.10% of cells
Utilization                        52.2% of the core
Scan shift simulation              32 chains, 25,962 flops, 2 lockup latches
Four-state reset check             passes on the RTL and the synthesized netlist
=================================  ===============================================
