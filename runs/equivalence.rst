..
   ----------------------------------------------------------------------------
   equivalence.rst : equivalence of RTL, synthesized and placed netlists
   ----------------------------------------------------------------------------

==================================
Equivalence in two paired steps
==================================

1. Cause
========

The equivalence check proved the placed netlist against the RTL in one
step. It ran three times, each for its full budget of 25 minutes, and ended
each time without an answer. The checker found no relation between the
registers of the two sides, and 778 registers of the reference had no
partner in the netlist. Equivalence of the layout was therefore unproven.

2. Diagnosis
============

Two things in the reference kept the proof open.

- The 36 pointer synchronizers of the FIFO clear handshake are ``sync_cell``
  instances with their asynchronous clear tied inactive. The reference kept
  them as registers with a clear, and the checker left those 72 bits open
  across the clocks.
- Some reads in the RTL index past the end of an array. The reference gives
  such a read an unknown value, and the checker treated it as a free value
  that the netlist had to match. Every one of these reads is guarded, or has
  an index that cannot reach the end (a modulo-3 or modulo-6 pointer, a
  symbol number of at most 13), so none is an RTL fault.

The registers without a partner were constant or merged bits, such as parts
of the slot table in ``slot_config``. A single step from the RTL to the
placed netlist had to pair them across synthesis and layout at once.

3. Fix
======

The reference is written with the never-cleared synchronizers as plain
registers, which they are, and an unknown value in the reference may be
matched by any value. The proof runs in two steps. The first proves the
synthesized netlist against the RTL, with the synthesis stages as hints and
registers free to pair by behaviour. The second proves the placed netlist
against the synthesized one register by register. A self-test inverts one
gate in a copy of the placed netlist, and the check must report the
difference.

4. Figures
==========

The table compares the single step with the two steps that replaced it.
Times are wall clock. The runs before the fix were made on an earlier state
of the RTL.

=====================================  ======================  ====================
Step                                   Before                  After
=====================================  ======================  ====================
RTL against placed netlist             no answer, 3 x 25 min   replaced
RTL against synthesized netlist        not run                 equivalent, 36 s
Synthesized against placed netlist     not run                 equivalent, 10 s
Placed netlist with one gate inverted  not run                 difference found at
                                                               ``ldpc_valid``, 7 s
=====================================  ======================  ====================

The reference rewrote 36 registers as plain ones. The three jobs of the new
check take 48 s together when run side by side.

5. Not checked
==============

Both steps hold ``scan_en`` and ``scan_mode`` at 0, so the scan paths are not
proven, and neither step looks for glitches on clocks and resets or checks
the crossings. The RTL step starts from all three resets asserted together,
so it says nothing about a reset of one domain alone, which the testbench
covers instead. The check stops at the placed netlist. The clock stage then
changes the clock gates and muxes to stronger cells and adds clock buffers,
and the routed netlist is left to the sign-off command's own equivalence
check.
