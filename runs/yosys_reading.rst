..
   ----------------------------------------------------------------------------
   yosys_reading.rst : slot table written from two processes
   ----------------------------------------------------------------------------

==================================
Slot table read wrongly by Yosys
==================================

1. Cause
========

The sign-off command's mutant check failed before it drew a single mutant.
The check first runs the testbench on the design as Yosys reads it, with no
mutant applied, and that run already failed.

::

   with no mutant on, run test=smoke of uci_demux_tb does not pass on the RTL
   as Yosys reads it: BENCH FAIL 1602 errors, after: 130.385 ns ERROR ldpc,
   slot 0 (small_a): beat 0 (block 0 position 0): lane 0 is 15, expected -15

Every testbench run passed on the RTL itself, and every run failed on the
Yosys reading of it, from the first LDPC beat on.

2. Diagnosis
============

The failure was bisected module by module. Each module in turn was replaced
by its Yosys reading inside the otherwise unchanged RTL, and the smoke run was
repeated. Only ``slot_config`` failed, with the same 1,602 errors as the whole
design. The descrambler, the bank write control, the corner turn with the
read crossbar, and the field address generator with its walkers all passed.

``slot_config`` wrote its slot table (``entry_params``) from two
``always_ff`` processes, each setting different fields of the entry chosen by
a variable index. With a variable index the longest static prefix of each
write is the whole array, so two processes drove one variable, which
IEEE 1800-2017 section 9.2.2.4 does not allow. Verilator ran each process on
its own fields and simulated as intended. Yosys built each process as a flop
over all 740 bits of the table, so each bit had two drivers and one process
restored the other's fields to their old values. The walkers then saw stale
slot parameters. Yosys ``check`` after ``proc`` and ``flatten`` reported the
conflict, and nothing else in the design.

::

   Warning: multiple conflicting drivers for uci_demux.\u_slot_config.entry_params [369]:
       port Q[3] of cell $driver$u_slot_config.entry_params[0].qm_1 ($dff)
       port Q[3] of cell $driver$u_slot_config.entry_params[0].qm ($dff)
   ...
   Found and reported 764 problems.

3. Fix
======

The two processes were merged into one, which writes every field of the
entry. No other line changed. Yosys ``check`` finds no other variable with
more than one driver in the design.

4. Figures
==========

The table compares the Yosys reading of the design before and after the fix.

======================================  ==============  ==============
Figure                                  Before          After
======================================  ==============  ==============
Yosys ``check``, conflicting drivers    764             0
Smoke run on the Yosys reading          1,602 errors    passes
Testbench runs on the Yosys reading     fail            11 of 11 pass
Smoke run on the RTL                    passes          passes
======================================  ==============  ==============

5. Not checked
==============

The Yosys reader accepted the two processes without an error or a warning,
and only a simulation of its output showed the fault. This is a weakness of
the tool, and no step of the flow runs Yosys ``check`` on the design, so a
similar fault would again show first in the mutant check. With the fix the
mutant check ran to its end. It caught 24 of 30 mutants, which is 80 %
against the 85 % required, so that check still fails, for reasons outside
this record.
