..
   ----------------------------------------------------------------------------
   route_signoff.rst : first routed layout and its sign-off run
   ----------------------------------------------------------------------------

=================================
First routed layout and sign-off
=================================

1. Run
======

The full flow ran from synthesis to GDS with the clock stage of the clock
tree record: 96,421 cells synthesized, 110,850 after the tree and repairs,
18,243 um2 of standard cells, global routing without overflow and detailed
routing with no violation left. The full sign-off command then ran on the
layout. A first attempt at eight jobs was killed when the machine's memory
ran out, and the run was repeated at four jobs.

2. Layout figures
=================

Extracted timing from the flow, before sign-off, is given below.

====================================  ==============  ==============
Figure                                SS              FF
====================================  ==============  ==============
Setup slack, all clocks               +14.9 ps        +223.8 ps
Hold slack, all clocks                +17.0 ps        +4.5 ps
Bank read, setup                      +146.9 ps       +334.0 ps
Bank read, hold                       +249.8 ps       +229.0 ps
Bank write, setup                     +160.1 ps       +490.8 ps
Bank write, hold                      +92.2 ps        +17.2 ps
Accumulation loop, setup              +30.2 ps        +282.7 ps
Accumulation loop, hold               +182.7 ps       +164.0 ps
====================================  ==============  ==============

Hold buffers take 2.2% of the standard-cell area and SLVT cells are 7.5%
of all cells. The floorplan check passes orientation, keep-outs, pin
sides, chains and routing layers on the routed DEF (no wire on a reserved
M7 track).

3. Sign-off
===========

Functional timing passed at every corner. The lines below are from the
run's summary.

::

   PASS  crossings    9 of 9 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  clocks       13 of 13 items passed
   PASS  routing      6 of 6 items passed
   FAIL  electrical   8 of 13 items passed
           fail slew/func/SS: 15 pins over; worst u_dec_clock.u_mux/A2 0.4498 ns (at most 0.32)
           fail port_buffers: 3 ports meet logic with no buffer or pad between: ldpc_ready, polar_ready, scan_in[9]
   FAIL  slack        36 of 45 items passed
           fail hold/scan_shift/SS: -0.20307 ns (at least 0), u_reset.u_dmp_hold.stage[2]$_DFF_PN0_/QN
                to u_reset.u_core_dmp_sync.stage[0]$_DFF_PN0_/D; 175 of 54198 endpoints miss
           fail removal/scan_shift/SS: -0.03263 ns (at least 0), rst_core_n to u_reset.u_core_dec_sync.stage[0]$_DFF_PN0_/RESETN

Sign-off's functional slacks were +21.4 ps setup and +16.9 ps hold at SS,
and +4.5 ps hold at FF (+9.6 ps at TT).

The bench, power, IR and gate simulation items failed on the workload
test, because the layout had been built from an older state of the RTL.
The RTL check was killed for memory, and the mutant run failed on the
kit's bank model, which ORs write data into the stored word.

4. Causes and fixes
===================

In scan shift, SCAN_CLK reaches each domain through its own tree, so the
crossings between domains see the difference of two insertion delays as
skew, and nothing repaired hold in that mode. A stage after the clock tree
now repairs hold with the scan shift constraints and keeps those cells
from later removal. The scan shift constraints hold the resets released,
as a tester does.

The clock mux selects and scan_en are static under case analysis, so the
timer saw no transition on them and no repair touched them, while the tree
builder had copied the muxes across the die. The shift stage now repairs
these nets with case analysis lifted. The ready inputs drive the output
flops' enable through a gate, as the interface allows, and now get a
buffer ahead of it; so does every output port driven by a gate.

A second layout from the current RTL with these changes (timing items of
sign-off only) passed the electrical slews and left one port without a
buffer (ldpc_valid, an output, which the output rule above now covers).
Scan shift hold came to -2.3 ps at SS on one endpoint and -7.0 ps at FF
on seven, against +5 ps in the flow. A margin of 15 ps in the shift
repair met 2,795 endpoints instead of 266 and had not finished after ten
minutes, so the margin stays at 5 ps for now. Functional setup was
+4.5 ps at SS.

On 155 of its 185 windows, DRC found these markers beyond the rules that
stock blocks break: V6 spacing (1,926), gate cuts at the edges of decap
fill cells (411), M6 and M7 pads wider across their direction than 640 nm
(182 and 180) in the via stacks from the M5 and M6 straps to the M8/M9
mesh, and a few from signal wiring: M4 width (156), V1 enclosure (43), M2
area (32), and under ten each of M5 and M6 width and M3 area. The grid now
cuts the stacks down to four rows, or one column of wide cuts at 0.34 um
pitch, and the rows are filled with filler cells only. The signal wiring
markers are not yet understood.

5. Open
=======

The scan clock reaches the copies of the clock muxes through whatever the
functional repairs left on its net, where it is plain data. In one run
that was a chain of ten small inverters (about 1 ns), and shift hold then
failed on 6,484 endpoints by up to 458 ps before repair. Building a tree
on the scan clock net in the shift stage cleared that, but the tree
builder also reworked the functional trees behind the muxes (CLK_CORE
insertion 351.4 ps, fetch group 51 ps off plan), so it was not kept.

The grid and fill changes were checked on two DRC windows of a routed
layout (no marker beyond the stock rules, where the first layout had V6
spacing, M7 and M6 width and gate-cut markers), not by a whole sign-off
run. The output port rule ran in the shift stage but has not been through
sign-off, and the shift hold misses of a few ps remain.
