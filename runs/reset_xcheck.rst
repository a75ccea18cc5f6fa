..
   ----------------------------------------------------------------------------
   reset_xcheck.rst : control outputs unknown after reset
   ----------------------------------------------------------------------------

===================================
Control outputs unknown after reset
===================================

1. Cause
========

The project's four-state reset check simulates the block from an unknown
start through resets of every domain and samples every control output. It
failed on both inputs. On the RTL, the 11 control fields of the east ports
were unknown after every reset. On the synthesized netlist the same 11 were
unknown, and so were ``dmp_ready``, ``ldpc_valid`` and ``polar_valid``.

::

   xcheck: ldpc_block unknown at 35000 ps on clk_dec, after power-on reset
   ...
   xcheck: ldpc_valid unknown at 1354000 ps on clk_dec, during and after a reset of every domain
   xcheck: polar_valid unknown at 1354000 ps on clk_dec, during and after a reset of every domain
   xcheck: dmp_ready unknown at 1355000 ps on clk_dmp, during and after a reset of every domain

2. Diagnosis
============

The east control fields come from the output register of the LDPC and polar
FIFOs, which had no reset, so they stayed unknown until the first beat
passed. The valids and ``dmp_ready`` were traced to the FIFO side registers
(``write_ready`` of the input FIFO, then the state of its clear handshake).
The handshake state had no reset, by design, because a reset of one side must
not move it past the other side's view. In the RTL an unknown state falls
into the default branch of the state update and converges to closing, but
in the gate netlist the unknown value never resolves. Silicon converges in
both cases, but a four-state simulation cannot show it, and the check needs
every control output known.

3. Fix
======

The FIFO has a new parameter ``RESET_BITS``. The upper ``RESET_BITS`` bits of
the output register reset with the read side's reset and load 0 whenever no
entry is taken, so they read 0 while the port is idle. The top sets 28 on the
LDPC FIFO (abort, start, last, count, position and block) and 12 on the polar
FIFO (abort, start, last, index and field). The data lanes keep no reset.
This costs about 40 reset gates and 40 mask gates.

Each side of the clear handshake now loads the cleared state at every edge
once its own reset has been held for ten edges, counted by a 10-flop shift
register (60 flops in the top). After ten edges the other side has its close
request, so the load is always a single step of the state code. A timed model
of the handshake proves it. The port behaviour is in the Pipsissewa-UCIDM
Port Interface, sections 4.1 and 7.1, and the handshake in the
Pipsissewa-UCIDM Specification, section 6.2.

4. Figures
==========

The table gives the reset check and the unit benches before and after the
fix.

========================================  ==============  ==============
Check                                     Before          After
========================================  ==============  ==============
Reset check on the RTL                    11 unknown      passes
Reset check on the synthesized netlist    14 unknown      passes
FIFO unit bench                           120 seeds pass  240 seeds pass
Reset unit bench                          30 seeds pass   30 seeds pass
========================================  ==============  ==============

The RTL check now reports 3,188 samples with no unknown control output. The
FIFO unit bench also checks that the east control fields are never unknown
after reset.

5. Not checked
==============

The reset check ran on the RTL and the synthesized netlist, not on the placed
or routed netlist. The held-reset load needs a power-up reset of at least ten
edges of each clock, and a shorter one leaves the handshake state unknown in a
four-state simulation, although the block still works. The data lanes of the
east ports stay unknown until their first beat, which the port interface
allows.
