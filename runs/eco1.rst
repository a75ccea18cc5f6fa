..
   ----------------------------------------------------------------------------
   eco1.rst : ECO 1 on the release-1.0 layout
   ----------------------------------------------------------------------------

=====================================
ECO 1 on Release 1.0
=====================================

1. Failing runs
===============

Release 1.0 listed one functional weakness found by reading: a decoder-side
reset could drop the polar part of a released slot whose first tile still
waited in the corner turn, while its LDPC part left. Two directed runs were
written from the Pipsissewa-UCIDM Port Interface to reach that case at the
ports, and two more came from the review of the corrected rule (section 4).
The released bench is locked, so the runs are a patch in ``eco/``, applied
with the RTL patch to a copy under ``build/eco1/``. Every run samples the
core's state through the wrapper at the edge that decides the discard and
fails if the case was not reached. Run reset_dec of the patched bench also
takes the two corner-turn cases, checked at the ports alone, so that the
sign-off command's bench and its netlist runs carry them.

``make eco1-bench-released`` runs the patched bench on the released RTL. The
table gives its result (seed 1), and the lines below it are the first errors
of reset_dec_turn, whose state at the reset is printed first.

======================  ================================================  ===========  ===========
Run                     Case                                              Release 1.0  Release 1.1
======================  ================================================  ===========  ===========
reset_dec_turn          both decoders stalled, a released slot's tile     596 errors   passes
                        waits in the corner turn, its polar tag is
                        queued, its entry has taken the slot after next
reset_dec_turn_started  the same, with its polar beats begun              596 errors   passes
reset_dec_take          reset in each of the seven cycles around the      3 errors     passes
                        take of a released entry with tiles in the
                        corner turn
reset_dec_last_beat     a released slot's last beat alone in the corner   1 error      passes
                        turn's output register, its entry taken
reset_dec               the twelve-run bench's run, with both corner-     596 errors   passes
                        turn cases added
======================  ================================================  ===========  ===========

::

   890.288 ns at the reset: slot 0 (ahead_0) in entry 0, slot 1 (held_0) in 1; entries valid 11,
     generation 00, started 01, 1 polar tags (entry 11, generation 11), tiles full 111 first 011
     entry 001, turn output 1 entry 0, ldpc FIFO 8, polar FIFO 8
   950.288 ns ERROR ldpc: beat outside any slot (no start beat before it): beat 8 of slot 3 (after_next_0)
   2888.288 ns ERROR slot 1 (held_0): ldpc 2 of 2 beats, polar 0 of 1 fields, not whole on both
     ports nor absent from both
   28000.001 ns ERROR polar, slot 1 (held_0): partly sent, although the reset came before it started

The other twelve runs, reset_dec_polar and reset_release pass on both.

2. Cause
========

The core judged a slot's start by its slot entry, and cleared that state when
the entry took the next slot. Polar rate recovery therefore dropped any slot
whose entry had moved on, started or not, while the corner turn flushed tiles
only for an entry whose current slot had started. A released slot that had
not started lost its polar part and kept its LDPC part. A released slot that
had started on polar kept its LDPC tiles, and so did one whose last beat
waited in the corner turn's output register, because the corner turn clears
its own state as it loads that beat. A reset in the very cycle of the take
raised the discard flag and cleared it on the same edge. Once one entry was
flushed and the other kept, the corner turn also dropped tiles behind a kept
one, out of the order in which the walker fills its buffers, so the next
slot left with its first beats missing.

3. Fix
======

The RTL patch ``eco/eco1_rtl.patch`` changes the slot tracking of the top and
brings one more output out of the corner turn.

- Two flags per entry keep the start state of the slot that left it (LDPC
  begun, polar begun), and are set when that slot begins later. The entry
  counts as started while that slot's polar beats have begun and its LDPC
  beats have not.
- A polar tag whose entry has moved on is dropped only once its slot's LDPC
  part has begun.
- A beat in the corner turn's output register makes its entry count as
  started, and a flag raised in the cycle of the take stays.
- Once an entry that counts as started has tiles in the corner turn, the
  other entry's tiles there count too, so the corner turn drops all of them
  in order, and their slots are discarded from both ports.

Section 2.6 of the Pipsissewa-UCIDM Specification gives the corrected rule.
On the patched copy, ``make eco1-bench-sim`` passes all 18 runs, and the
sign-off command's function checks on the ECO configuration pass: lock,
design, bench (18 items), coverage (lines 98.7%, branches 97.4%) and mutants
(the two survivors of release 1.0, control 100%), in a run with ``--only``
on the working tree before the layout, and again in the whole run of
section 7.

4. Review of the corrected rule
===============================

The corrected rule was worked through concrete cases by a review with no part
in the change: a reset in each cycle from two before a release to two after
it and around the take, slots started on LDPC, on polar, on both, on neither
and wholly sent, either port or both stalled, the entry valid or released,
and the polar tag at the head, second or being sent. Design review rows
DR-19 to DR-26 list what it and the ECO's runs found. The review's first
pass found two faults in the first version of the patch, which release 1.0
shares (DR-21, DR-22), and both are fixed in the patch above. Three faults
were found by reading only and stay open (DR-23 to DR-25), and one case
discards a slot that the Port Interface would keep (DR-26).

5. The change on the routed database
====================================

``make eco1`` starts from the release-1.0 database that ``make final``
rebuilds from the locked RTL. It synthesizes the patched copy with the
release's own script and settings, and derives the netlist change from that
synthesis (``scripts/eco1_patch.py``). Both synthesized netlists are
simulated from the same 4,096 random values at every register, macro output
and port, with half of the runs in the first core cycle of a decoder-side
reset, where the change acts. Each register, macro and port input whose
value differs is a changed endpoint.

The change is made as near its cause as the released netlist allows. A
released net that feeds many changed endpoints is driven from the patched
net nearest to it in value, where that makes every endpoint behind it agree
and breaks none. Three nets were found this way: the two started flags of
the slot tracking and the term of the receive abort, which alone take 164
of the 168 changed endpoints (the input side's cut of a discarded slot). The
four endpoints left, the next states of ``entry_discard[1:0]`` and
``polar_drop[1:0]``, get the patched cone at their pins, and the four new
registers come with theirs. Cones are copied down to registers, ports and
released nets with an identical cone behind them, and a released net is
taken only where the layout's net of that name still has the released value.
A match by value alone, which an earlier version used, left three next
states wrong in states that no random run reached, and the sign-off
command's equiv check found them. A net of the layout whose repair had moved
an inverter across it did the same once, and a simulation of the ECO
layout's netlist against the patched synthesis now ends the stage.

The released netlist with the same edits is simulated again from new random
values and proved equal to the patched synthesis before the layout is
touched, with registers matched by their settled values, because the patched
synthesis drops one register that release 1.0 holds constant
(``u_field_addr_gen.u_map.m_tail[100]``). The sign-off command's equiv check
then proves the layout's netlist register by register.

``flow/eco1.tcl`` applies the change. Released cells are locked and marked
untouchable, so they neither move nor change size. New cells start at the
mean of the cells they connect to and are legalized into free sites. Each new
register takes the CLK_CORE leaf of the nearest released flop that feeds it,
outside the offset groups, and is stitched into the nearest scan link on that
leaf, so the chains keep their order by place. Dead released logic is swept.
The touched paths are repaired by sizing and buffering new cells, only the
touched nets are routed again, and the fill is placed again around the new
cells before the GDS is merged. ``changes.txt`` beside the final database
lists every cell added, removed, resized and moved and every net rerouted.

6. Runs of the change
=====================

Two runs of ``make eco1-signoff`` from clean clones, with ``build/`` an empty
link, make up the record. Both rebuilt the release-1.0 layout with the same
SHA-256 of its change stage's DEF (4b9fe3e2...) and applied the same change.

- ``eco1_e2``, commit 6df599f: the sign-off command stopped at once, since it
  refuses ``--release`` with ``--record``. Its ECO database gave ``make
  eco1-report``, ``make eco1-views``, ``make eco1-views-check`` and a first
  run of the own checks, whose scan shift simulation could not read the
  chains table (names written in Tcl braces). With the braces removed by
  hand, the simulation passed through all 32 chains. Commit 9cb4b79 writes the
  table plainly, and its layout is otherwise the same.
- ``eco1_e4``, commit 9cb4b79: the run that decides, section 7.
- ``eco1_r5``, commit 8079a2b, which holds the record of ``eco1_e4``:
  ``make eco1-release``, the sign-off with ``--release`` (section 7).

The change itself, as the layout stage and the sign-off command's frozen
check count it, is given below.

==========================  ===========  ============================================
Figure                      ``eco1_e4``  Counted by
==========================  ===========  ============================================
Gates copied                142          the change (``change/patch.log``)
Registers added             4            the change
Released nets driven anew   3            the change
Register inputs rewired     4            the change
Cells added                 193          the layout stage's record (``changes.txt``)
Cells removed               32           the layout stage's record
Cells resized, moved        0, 0         the layout stage's record
Nets routed again           187          the layout stage's record
==========================  ===========  ============================================

7. The run that decides
=======================

Run ``eco1_e4`` is ``make eco1-signoff SIGNOFF_JOBS=4`` from a clean clone
of commit 9cb4b79 with ``build/`` an empty link, from 09:21 to 11:57 (9,327 s) on
2026-12-21. It rebuilt release 1.0 (``release-check``: the change stage's DEF
has the SHA-256 4b9fe3e2... of run ``signoff_d3``), applied the change with
the same ECO DEF as run ``eco1_e2`` (SHA-256 55e1f3c0...), ran the whole
sign-off of ``signoff/uci_demux_eco1.toml`` with ``--record``, and then the
own checks on the ECO layout. Its sign-off lines are below.

::

   PASS  frozen       6 of 6 items passed, 443 s
           note: placement: frozen.except allows 32 changes
   PASS  equiv        6 of 6 items passed, 1338 s
   PASS  slack        39 of 39 items passed, 4856 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_slot_cycles=4451 bench_input_stall_cycles=0 synth_cells=98330
     die_area_um2=87370 core_area_um2=84783 cell_area_um2=18293 wire_length_um=1.307e+06
     power_mw=184.28 period_ns=0.9042 setup_slack_ns=0.029497 hold_slack_ns=0.005891
     timed_endpoints=1.0999e+05 exceptions=19 excepted_endpoints=1408 max_delays_ns=0.9
   SIGNOFF PASS uci_demux_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed too: lock, design, bench (18 items, the corner-turn
cases inside reset_dec), coverage (lines 98.66%, branches 97.43%), mutants
(93.3% and 100%, the two survivors of release 1.0), gatesim (24 of 24), size,
rtl, structure, crossings, placement, macros, grid, routing (no router
violation), power (184.3 mW at TT, estimate), IR (2.28% VDD and 2.12% VSS,
estimates), DRC, LVS, corners, parasitics, clocks, electrical, sdc,
constrained and exceptions. The kit has no antenna rules, and no view,
hardened block or fault entry is listed. The frozen check counts 193 cells
added, 32 removed, none resized or moved, and 406 nets rerouted, all within
the configuration's goals. It counts every net whose wiring differs, where
the layout stage's record counts 187 released nets that the edits touched.

The slack figures are below, in ps, with release 1.0's run ``signoff_d3``.

=====================  =========  =========  ===========  ===========
Mode and check         SS 1.0     SS 1.1     FF 1.0       FF 1.1
=====================  =========  =========  ===========  ===========
func setup             +29.5      +29.5      +214.6       +194.0
func hold              +27.2      +21.2      +8.9         +5.9
scan_shift setup       +4,784.5   +4,784.3   +4,887.7     +4,887.6
scan_shift hold        +27.2      +21.2      +8.9         +5.9
=====================  =========  =========  ===========  ===========

The hold minimum in both modes is the new scan link from
``prior_ldpc_begun[1]`` into ``entry_generation[0]`` (section 8). The port
register skews are 1.3 ps (CLK_DMP) and 6.6 ps (CLK_DEC) at SS, and SCAN_CLK
16.2 ps with a mean arrival of 433.4 ps, as in release 1.0.

The own checks passed on the ECO layout: the clock check (insertion and
skew as in section 8, and the offset table within 10.7 ps at SS and 7.8 ps
at FF), hold cells 1.71% of the cell area, SLVT 7.15% of the cells,
utilization 52.2%, the scan shift simulation through all 32 chains of the
ECO's chains table, and the four-state reset check on the patched RTL and on
its synthesized netlist.

The release run
---------------

Run ``eco1_r5`` is ``make eco1-release SIGNOFF_JOBS=4`` from a clean clone
of commit 8079a2b, which records run ``eco1_e4``, with the lock copied in
(no file changed) and ``build/`` an empty link, from 12:41 to 17:00 (15,488
s) on 2026-12-21. It rebuilt release 1.0 with the same SHA-256 of the change
stage's DEF (4b9fe3e2...), applied the change with the same ECO DEF
(55e1f3c0...), and ran the whole sign-off of ``signoff/uci_demux_eco1.toml``
with ``--release``, which applies the release bars and compares the run's
figures with the committed record. Its closing lines are below.

::

   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_slot_cycles=4451 bench_input_stall_cycles=0 synth_cells=98330
     die_area_um2=87370 core_area_um2=84783 cell_area_um2=18293 wire_length_um=1.307e+06
     power_mw=184.28 period_ns=0.9042 setup_slack_ns=0.029497 hold_slack_ns=0.005891
     timed_endpoints=1.0999e+05 exceptions=19 excepted_endpoints=1408 max_delays_ns=0.9
   SIGNOFF PASS uci_demux_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal those of run ``eco1_e4``, and every check of that run
passed again, with ``record`` now compared (17 items). Four checks had
nothing to judge: the kit has no antenna rules, and no view, hardened block
or fault entry is listed. The ``rtl`` check settled 113 of its 81,258
compare points by 20,000 random cycles rather than by proof; DRC ran on 185
of the die's 925 windows. The target runs no own checks; those of run
``eco1_e4`` were made on the same ECO DEF.

8. Before and after
===================

Each clock group's worst setup slack at SS and worst hold slack at FF are
compared below with release 1.0, from ``make report`` on the layout of
release 1.0 (run ``signoff_d3``) and ``make eco1-report`` on the ECO layout
(run ``eco1_e2``, the same layout as ``eco1_e4``). Slack is in ps, on the
flow's extraction. The constraints are those of release 1.0: uncertainty,
OCV, the SRAM derate, the port budgets, loads and driver are unchanged.

==========  ============  ============  ===========  ===========
Group       Setup SS 1.0  Setup SS 1.1  Hold FF 1.0  Hold FF 1.1
==========  ============  ============  ===========  ===========
CLK_CORE    23.6          23.6          10.0         5.9
CLK_DMP     142.3         131.1         12.4         12.4
CLK_DEC     82.7          41.5          13.3         13.3
SCAN_CLK    4,773.4       4,773.2       10.0         5.9
==========  ============  ============  ===========  ===========

Two margins fell. The CLK_CORE and SCAN_CLK hold minimum is now the scan
link out of the new register ``prior_ldpc_begun[1]`` into
``entry_generation[0]`` (5.9 ps at FF), a link that the ECO stitched between
neighbours and whose hold it did not pad, since the ECO repairs hold only
where it is negative. The release's repair held 10 ps on every link. The
bounded paths from ``rst_dec_n`` to ``polar_valid`` and ``ldpc_valid`` lost
41 ps and the one from ``rst_core_n`` to ``dmp_ready`` 11 ps, because the
new logic reads the core's copies of the resets and loads their nets.

The clock figures of the project's clock check are compared below (run
``eco1_e2``; insertion delay and skew in ps).

==========  ======  ===============  ===============  ===============  ===============
Group       Corner  Insertion 1.0    Insertion 1.1    Skew 1.0         Skew 1.1
==========  ======  ===============  ===============  ===============  ===============
CLK_CORE    SS      309.8            309.8            25.4             25.5
CLK_CORE    FF      212.6            212.6            23.6             23.6
CLK_DMP     SS      201.2            201.2            3.0              3.0
CLK_DMP     FF      139.7            139.7            3.6              3.6
CLK_DEC     SS      215.1            215.1            12.0             12.0
CLK_DEC     FF      145.4            145.4            9.5              9.5
==========  ======  ===============  ===============  ===============  ===============

The offset table holds every group within 10.7 ps at SS and 7.8 ps at FF, as
in release 1.0; the mean CLK_CORE arrival moved by 0.1 ps with the four new
sinks.

9. Hand-off views
=================

``make eco1-views`` and ``make eco1-views-check`` ran on the ECO database of
run ``eco1_e2`` and pass: 1,992 arcs per corner compared at SS and FF,
worst difference 0.3 ps, and the abstract agrees with the DEF, with no M7
shape on a reserved track. Against release 1.0 the pins, the outline and the
stand-alone constraints are unchanged. The abstract differs only in its M7
obstructions (98 rectangles added and 10 removed, of 7,489), because nets
that the ECO routed again use other M7 segments. The timing models differ
in three figures each, and the offset table by 0.1 ps in the mean arrival.

10. What failed or went unchecked
=================================

- The sign-off command refuses ``--release`` together with ``--record``, so
  the decisive target (``make eco1-signoff``) records and runs the own
  checks, and a second whole run (``make eco1-release``, run ``eco1_r5``)
  applies the release bars against the committed record. Both passed, on
  the same ECO DEF, but no single run did both.
- The netlist change was found by random simulation, and checked before the
  layout by a proof with registers matched by their settled values. Only the
  sign-off command's equiv check proves it register by register.
- The ECO repairs hold only where it is negative, so the two scan links of
  the new registers keep 5.9 and 6.8 ps at FF, under the 10 ps that the
  release's repair left on every link.
- Design review rows DR-23 to DR-26 are open, found by reading, with no run.
