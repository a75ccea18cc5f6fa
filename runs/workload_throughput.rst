..
   ----------------------------------------------------------------------------
   workload_throughput.rst : slot figure of the sustained testbench run
   ----------------------------------------------------------------------------

==============================
Sustained workload throughput
==============================

1. Cause
========

The first sustained run of the complete RTL (``+test=workload`` of the
testbench, width 4) compared every beat correctly but left the heaviest slot
far over the limit of 4,600 cycles, and the slot after it late too, because
the input had stalled. The run ended as follows.

::

   slot 3 (heaviest): 8434 CLK_CORE cycles from first configuration beat to last east beat
   slot 4 (typical): 7818 CLK_CORE cycles from first configuration beat to last east beat
   FIGURE slot_cycles 8434
   FIGURE input_stall_cycles 3447
   ERROR west port stalled 3447 clk_dmp cycles, 0 allowed

2. Diagnosis
============

Four causes were found, in the order in which they mattered.

- The polar unit allowed 8 requests in flight, but the UCI walker answers a
  request 15 to 16 cycles after taking it. The polar path was therefore held
  to about 0.45 requests per cycle, and each of the five 8,192-LLR segments
  of the heaviest slot took about 1,280 cycles.
- The UCI walker lost many cycles on misses in its symbol cache. A band of
  the triangle sweeps the segment and then returns to its start, so the
  single entry kept losing the symbol needed next. A miss on a symbol whose
  layout needs the RE scanner waited for it, at one subcarrier a cycle.
- A two-segment field was started only once the last LLR of the whole field
  had arrived, so the first segment waited for REs that belong to the second.
- Every slot start held the input for the 48 CLK_DMP cycles of slot
  derivation. In back-to-back slots this was a fixed loss at every slot, and
  the held slot made the next one late in turn.

3. Fix
======

The fix came in two steps. The first raised the polar unit to 24 requests in
flight, let the RE scanner classify two subcarriers a cycle, and let the UCI
walker map ranks to subcarriers directly for the common layouts. The second
keeps the symbol left last as a spare cache entry, walks the two segments of
a field as separate fields so that the first starts once its own REs are
written, releases bank rows symbol by symbol, and starts every slot without a
1 or 2-bit HARQ-ACK with its first configuration beat, so its LLR beats are
written while the rest is derived (Pipsissewa-UCIDM Specification, section
2.5).

4. Figures
==========

The table gives the sustained run before the fix and after each step, slot
by slot. Slot 0 is typical and is not counted in the slot figure.

=================================  ==========  ==========  ==========
Figure                             Before      Step 1      Step 2
=================================  ==========  ==========  ==========
Slot 1, typical                    4,212       4,213       4,159
Slot 2, late HARQ-ACK              4,221       4,222       4,166
Slot 3, heaviest UCI               8,434       5,343       4,451
Slot 4, typical                    7,818       4,654       4,159
Input stall, CLK_DMP cycles        3,447       634         0
Slot figure                        8,434       5,343       4,451
=================================  ==========  ==========  ==========

In the polar unit's own testbench, five fields of E = 8,192 take 3,361 cycles
at a walker latency of 16 with 24 requests in flight, against 6,655 with 8.
Every testbench run passes after the second step, and the sign-off command's
bench check records a slot figure of 4,451 with no input stall. The same run
at width 3 gives 4,505.

5. Not checked
==============

The share of each change within a step was not measured, since the changes
were tried together. The RTL is 182 cycles above the cycle model on the
heaviest kind (4,269), and that difference has not been broken down. The run
covers one rotation of five slots on one seed. A slot with more UCI than the
heaviest kind, up to the 49,152 UCI LLRs that the configuration allows, was
not run, and the cycle model expects it to leave up to 583 cycles late.
