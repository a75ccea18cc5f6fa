..
   ----------------------------------------------------------------------------
   clock_tree.rst : insertion delay, SRAM taps and planned offsets
   ----------------------------------------------------------------------------

=====================================
Clock tree insertion and bank offsets
=====================================

1. Cause
========

The first clock tree met setup and hold on estimated wires, but CLK_CORE
reached its last registers 390 to 399 ps after the clock pin by the tree
builder's estimate, and 373.9 ps at SS once routed and extracted, against
the limit of 350 ps. Three things set that figure:

- The RTL's clock gates and clock muxes are small RVT cells (``ICGx2``,
  ``AO22x2``). Three gates drive 4,103, 2,049 and 1,136 registers, so
  their branches were the deepest, and the tree builder padded every other
  branch to match them.
- Leaves aimed at a 33 ps clock slew, which takes about twelve levels of
  BUFx12 from the pin to the far corners.
- The SRAM clock pins were on the register tree as plain sinks. Each has
  25 fF of input capacitance, so it slowed the leaf that it shared and
  came out 17 to 31 ps late of the registers.

Moving each clock mux to its clock pin was tried first and made every
domain slower (CLK_CORE 400.1 ps, CLK_DMP 225 ps against 163 ps), since
the mux's copies near the register groups act as the first levels of the
tree. That change was dropped.

2. Fix
======

The clock stage now takes the muxes to ``AO22x2_ASAP7_75t_SL`` and every
clock gate to ``ICGx5_ASAP7_75t_SL`` before the tree, lets the tree
builder copy gates and muxes, aims the leaves at a 55 ps slew at SS and
builds from BUFx12, BUFx16f and BUFx24 on M5 estimates. The SRAM clock pins
are taken off before the tree. Afterwards each gets a BUFx16f of its own
beside the pin, fed from the tap of the ungated CLK_CORE tree that comes
nearest to the registers' mean arrival plus the offset planned in
``flow/offsets.tcl``. Up to 16 of the likeliest taps are timed, early ones
are preferred, and BUFx2 delay cells make up what an early tap lacks.
Taps far from the pin were seen to track the tree badly across corners
(up to 22 ps off at FF for 9 ps at SS), because their wire delay does not
scale with the cells, so the search widens its reach only when it has too
few taps near the pin.

The bank read paths, first timed with every offset at zero, met at SS by
121 to 146 ps, and the bank write paths by 74 to 99 ps, so no offset is
needed to close either. The banks are planned 10 ps early, which buys
that much read time and takes it off the 50 ps hold of every bank input at
FF, while the write paths keep their margin. The fetch registers stay at
zero, and the accumulation buffers are balanced with the registers.

3. Figures
==========

The table compares the first tree, routed, with the run that followed the
fix. Arrivals are from the project's clock check on extracted wires,
without OCV; slacks are from extracted timing with the 5% derates.

===================================  ============  ============
Figure                               Before        After
===================================  ============  ============
CLK_CORE insertion at SS             373.9 ps      322.6 ps
CLK_CORE skew at SS, balanced sinks  17.6 ps       37.4 ps
CLK_DMP / CLK_DEC insertion at SS    162.9 / 180.8 161.9 / 203.8
CLK_CORE insertion at FF             248.7 ps      219.8 ps
Worst bank offset error, SS / FF     not planned   11.3 / 9.4 ps
Fetch group error, SS / FF           not planned   6.1 / 4.3 ps
Setup slack at SS                    +5.0 ps       +14.9 ps
Hold slack at SS / FF                +4.1 / -9.6   +17.0 / +4.5
Bank read setup at SS                +137.7 ps     +146.9 ps
Accumulation loop setup at SS        +72.8 ps      +30.2 ps
Hold buffers, share of cell area     not counted   2.2%
===================================  ============  ============

The first tree was repaired at SS only, hence its hold miss at FF. The
repair now runs at SS and FF together.

The achieved offsets of the run after the fix are below, in ps from the
mean arrival of the balanced CLK_CORE sinks. The fetch row gives the
group's mean; its worst pin lies 6.1 ps (SS) and 4.3 ps (FF) from plan.

==========  =======  ======  ======
Group       Planned  SS      FF
==========  =======  ======  ======
bank_0      -10      -8.2    -9.5
bank_1      -10      -5.0    -2.2
bank_2      -10      -14.3   -9.7
bank_3      -10      -14.1   -9.6
bank_4      -10      -8.9    -6.1
bank_5      -10      -3.7    -5.4
bank_6      -10      -21.1   -15.9
bank_7      -10      -21.2   -15.9
bank_8      -10      -14.4   -7.4
bank_9      -10      -12.5   -8.7
bank_10     -10      -10.8   -9.3
bank_11     -10      -7.7    -5.8
bank_12     -10      -11.4   -2.6
bank_13     -10      -11.3   -2.4
bank_14     -10      -13.7   -4.9
bank_15     -10      -4.3    -0.6
fetch       0        +1.2    +1.0
==========  =======  ======  ======

4. Not checked
==============

The figures come from the flow's own extraction and the project's clock
check. Sign-off's own timing of the same layout is in the sign-off run
record. Scan shift timing after the tree was not looked at here.
