..
   ----------------------------------------------------------------------------
   design_review.rst : review findings against the plan and their cover
   ----------------------------------------------------------------------------

=======================================
Pipsissewa-UCIDM Design Review
=======================================

The plan, which is now the Pipsissewa-UCIDM Specification, was reviewed
against the requirements before design work, by reviewers who took no part in
it and worked concrete cases through it. Rows DR-1 to DR-10 come from that
review. Rows DR-11 to DR-16 come from a second reading of the corrected plan, and
rows DR-17 and DR-18 from directed runs written after the RTL freeze. Rows
DR-19 to DR-26 come from ECO 1 on release 1.0. DR-19 and DR-20 are the fault
that the ECO fixes. The others come from a review of the corrected discard
rule, which worked concrete cases through it with no part in the change, and
from the runs written for the ECO. ECO 2 on release 1.1 wrote a run for each
of DR-23 to DR-26 and fixed all four. Rows DR-27 to DR-32 come from its runs
and from reviews of the corrected rules. Rows DR-33 to DR-40 are faults of
the release-1.2 RTL shown at the ports, which its repair fixes before the
release.
Every finding below held for the plan, and the specification and the
Pipsissewa-UCIDM Port Interface have been corrected for each. A row stays open
until the test or run named in it exists and passes.

The status column names the test or run that now covers each row. The
testbench runs are those of section 11 of the Pipsissewa-UCIDM
Specification, and every one named below passes in the sign-off command's
bench check, except reset_dec_polar and reset_release, which the project's
own bench runs carry (DR-17 and DR-18).

----------------------------------------------------------------------------
1  Findings
----------------------------------------------------------------------------

The findings are listed below with their failing case, severity, fix, cover
and status.

.. list-table::
   :header-rows: 1
   :widths: 5 26 6 22 21 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - Typical slot with one walker taking the fields one after another. Data
       starts near cycle 2,000, its 2,976 LDPC beats need 3,291 cycles, the
       slot leaves near 5,290 and the backlog grows by about 420 cycles a
       slot.
     - high
     - Two concurrent walkers sharing the fetch width, data first. A symbol
       is freed once both have passed it.
     - Cycle model (typical 4,155). Sustained run, slot figure at most 4,600
       with no input stall.
     - Passes in run workload, typical 4,159 cycles with no input stall.
   * - DR-2
     - Polar accumulation at one row every two cycles, with unaligned
       triangle rows touching two rows each, gives about 4 LLRs per cycle.
       The heaviest slot needs over 5,000 cycles and the late HARQ-ACK slot
       about 4,830.
     - high
     - Even rows in one buffer and odd rows in the other at one row per
       cycle, halves used as ping-pong, tiles with a carry register per row,
       segments started in completion order.
     - Cycle model (heaviest 4,284 at fetch width 3). Polar unit test at
       T = 64 and T = 128 measuring cycles per row. Directed field with
       E = 8,192 against the reference model. Sustained run.
     - Passes. The polar unit bench gives 1.27 cycles per row at T = 128, and
       runs fields and workload pass (heaviest 4,483).
   * - DR-3
     - CSI part 2 of the typical slot (E 6,144, N 1,024, T 111). Tiles break
       codeword order, so 318 to 825 positions take a repeat before their
       first pass and keep the previous codeword's sum.
     - high
     - The drain writes 0 behind every row it reads and both buffers are
       cleared after reset, so every codeword starts from 0.
     - Two back-to-back slots with different CSI payloads against the
       reference model. Assertion on the count of contributions per position.
     - Passes in run back_to_back. From release 1.2, run contributions
       asserts the count at every position of 22 fields, and fails with 22
       errors when the expected count of position 0 is raised by one.
   * - DR-4
     - A port completes a handshake after its reset has asserted, and a
       pointer reset from Gray 0111 to 0 can be sampled as 0011, which
       replays 15 stale entries.
     - high
     - Valid and ready forced low by the port's own reset, and by other
       resets through the port's synchronizer (DR-12). Pointers cleared by
       handshake.
     - Bench assertion of no transfer under reset. Each reset alone at random
       phases, an access in the first cycle after release, scoreboard for lost
       and repeated beats.
     - Passes in runs reset_dmp, reset_dec and reset_core, and in the FIFO and
       reset unit benches (240 and 30 seeds).
   * - DR-5
     - 1-bit HARQ-ACK at 256QAM has N = 8, so a 16-lane row holds each
       position twice and a row write keeps one. Half the energy is lost, and
       seven eighths at QPSK.
     - medium
     - A lane fold before the loop sums the lanes that share a position.
     - Directed 1 and 2-bit HARQ-ACK at Qm 2, 4, 6 and 8 with reserved REs,
       against the reference model.
     - Passes in run small_ack.
   * - DR-6
     - ``rst_dmp_n`` at cycle 2,000 of slot 2. Blocks 0 and 1 have left and
       part of block 2 without a last flag, then slot 3 starts again at block
       0, and the decoders cannot separate the slots.
     - medium
     - Slot-start flag on each slot's first beat and an abort beat on each
       port after a discard.
     - Each reset alone at cycle 2,000 of slot 2 of the sustained run. The
       scoreboard separates slots by port signals and checks slot 3 complete.
     - Passes in runs reset_dmp, reset_dec and reset_core.
   * - DR-7
     - Columns of four banks (336 um) do not fit the 324 um height of a 48 %
       outline at 3:2.
     - medium
     - Banks in north and south tiers of eight, logic in a band between.
       Columns only if the core reaches 340 um.
     - Trial synthesis area and the floorplan from it. CI floorplan check of
       utilization, outline, keep-outs and macro orientation.
     - Passes in the CI floorplan check. The core is 237.9 x 356.9 um, and
       columns were not compared.
   * - DR-8
     - The far north-west sink is about 446 um from a south-centre clock pin,
       284 to 460 ps of insertion against 350 ps. CLK_DEC at 350 ps leaves no
       room in the 470 ps east output budget.
     - medium
     - Early bank clock offsets with the fetch registers at zero. CLK_CORE
       planned at 330 ps on a central trunk, CLK_DEC at 300 ps.
     - Clock tree trial reporting latency per sink at SS and FF against the
       offset table, and east output timing at SS.
     - Passes in the run record "Clock tree insertion and bank offsets".
       CLK_CORE 322.6 ps and CLK_DEC 203.8 ps at SS, offsets within 11.3 ps,
       setup met at SS. Bank figures are estimates.
   * - DR-9
     - Scan links between balanced flops and a fetch register clocked 135 ps
       late need about 100 ps each at FF, up to 5,400 buffers when stitched
       by location.
     - medium
     - Offset groups stitched as their own segments in arrival order, with a
       lockup latch at each entry and exit.
     - Scan shift hold at FF after the clock tree with the count of hold
       cells on scan nets. Scan shift simulation through every chain.
     - Passes in sign-off run signoff_d3 (Closure of the Frozen RTL,
       section 6.1): shift hold +8.9 ps at FF, 537 hold cells in the shift
       stage. The fetch registers form one segment between two lockup
       latches, and every chain shifts in the scan shift simulation
       (section 2).
   * - DR-10
     - The tail after the last input beat was given as 470 cycles without the
       configuration beats. It is 469 - 1.125 C.
     - low
     - The specification counts C, 467 cycles for C = 2.
     - Sustained run.
     - Passes in run workload, 4,483 at most.
   * - DR-11
     - One HARQ-ACK bit on 23 REs at 256QAM, 51 PRBs, DMRS on 2 and 11. The
       standard reserves 45 REs of symbol 3 (every 13th) and puts the bit on
       the first 23 (0 to 286). From the coded length alone the block reads
       every 26th RE (0 to 572), and 11 of the 23 hold data. CSI part 1 is
       misplaced wherever reserved REs exist, even with no HARQ-ACK.
     - high
     - G_ACK_rvd added to configuration beat 0 and used whenever O_ACK is 0,
       1 or 2. The reference model and the cycle model place the fields from
       the standard, not from the plan.
     - Directed 1 and 2-bit HARQ-ACK and no HARQ-ACK with reserved REs, with
       CSI part 1 reaching the reserved symbol, against the reference model.
     - Passes in run small_ack, which includes this case.
   * - DR-12
     - Input FIFO empty with both pointers at 5. ``rst_dmp_n`` falls 20 ps
       before a CLK_CORE edge, the core's pointer synchronizer clears at once
       and its empty flag changes inside the setup window of live flops.
       Likewise ``rst_core_n`` drops ``dmp_ready`` in mid-cycle while the
       demapper samples it.
     - high
     - A port is forced low asynchronously by every reset behind it, since
       no port may take a transfer while the logic behind it is in reset.
       The port-side copy of the core reset is cleared by the two reset pins
       through one gate and released through the port's own synchronizer.
       FIFO pointers clear only after both sides have closed (DR-39).
     - Each reset alone just before an edge of every other clock, with a
       bench check that no port completes a transfer at an edge while a reset
       behind it is low. Sign-off crossing check of the reset paths.
     - Passes in the FIFO and reset unit benches, in runs reset_dmp, reset_dec,
       reset_core and core_reset_closes_ports, and in the crossing check of the
       last full sign-off run.
   * - DR-13
     - A segment of 8,192 LLRs (T = 128) walked by 16 x 16 tiles. The first
       tile hits mother rows 0, 8, 15, 23, 31 and on, and eight of fifteen
       successive steps fall on the same buffer. The heaviest slot then leaves
       near 5,400.
     - high
     - Tiles of 16 x 32, so each triangle row gives two adjacent mother rows,
       one per buffer, issued in the order that keeps the buffers
       alternating.
     - Cycle model at fetch width 4 gives 5,591 with 16 x 16 tiles and
       4,269 with 16 x 32. Polar unit test at T = 128. Sustained run.
     - Passes in the polar unit bench at T = 128 and in run workload (heaviest
       4,483).
   * - DR-14
     - 51 PRBs at 64QAM give 229.5 beats per symbol. A demapper that packs the
       next symbol into the half beat shifts every second symbol by 8 LLRs,
       and one that pads meets a descrambler 8 bits ahead.
     - high
     - Every symbol starts a new beat, a final half beat uses lanes 0 to 7,
       and the scrambling sequence advances by 8 on it.
     - Directed slots with odd PRBs at QPSK and 64QAM against the reference
       model.
     - Passes in run modulation.
   * - DR-15
     - ``rst_core_n`` between configuration beats 0 and 1 with the demapper
       running. The core takes beat 1 as the first beat of a slot and decodes
       lengths and scrambling bits as modulation, PRBs and DMRS mask.
     - medium
     - Each configuration beat carries its index in bits 1:0. After reset or
       discard a slot starts only on index 0, and a beat 0 not followed by
       beat 1 makes the slot illegal.
     - Each reset inside the configuration beats with the demapper going on.
       Stray beat 1 and beats with index 2 or 3.
     - Passes in run illegal. From release 1.2, run config_index sends beats
       with index 2 and 3 at the full demapper rate, while a slot waits for
       beat 0 and in place of beat 1, and run config_index_between_beats sends
       one between beat 0 and beat 1 (DR-38). Both pass. A beat of index 1 to
       3 among a slot's LLR beats, which the Port Interface now drops, is sent
       by no run.
   * - DR-16
     - Slot N still on the polar port while slot N + 1 is on the LDPC port.
       ``rst_dec_n`` then empties both FIFOs with N + 1's start beat, and the
       plan's single "slot being sent" leaves either N + 1 without its start
       or a gap in N. ``rst_dmp_n`` cutting N + 1 sent an abort to both
       ports, dropping N's intact codeword.
     - medium
     - ``rst_dec_n`` discards every slot started on either port. An abort beat
       is queued behind every beat of earlier intact slots on its port and
       cancels only the slot last started there. ``rst_dmp_n`` aborts only on
       ports where the cut slot had started.
     - Each reset while the two ports carry different slots, with the
       scoreboard checking every slot complete or aborted on each port.
     - Passes in runs reset_dec and reset_dmp.
   * - DR-17
     - ``rst_dec_n`` while polar beats of a slot whose entry is already
       released are still in polar rate recovery, once mid-drain of the
       accumulation buffers and once with beats waiting in the polar output
       FIFO. The drop was kept per entry and masked by the entry's valid
       flag, so the rest of the mother code left after the abort beat.
     - high
     - Polar beats are dropped by slot: a drop bit on each queued polar tag
       and one for the slot being sent (Specification section 2.6).
     - Run reset_dec_polar, which proves at the ports that the state was
       reached and checks that nothing of the slot follows its abort beat
       and that the next slot comes out whole.
     - Passes in run reset_dec_polar (seeds 1 to 6) in the project's bench
       runs (``make bench-sim``). The sign-off configuration lists it as an
       extra bench, but the bench check's items name only the twelve runs of
       the bench. It failed with 102 errors before the fix.
   * - DR-18
     - A slot entry released in exactly the CLK_CORE cycle in which the core
       first sees ``rst_dec_n``. The release cleared the discard raised in
       that cycle, so corner turn tiles left after the abort beat. A slot
       whose LDPC beats had all left but whose polar field had not begun was
       not discarded at all.
     - high
     - A release clears only a discard raised earlier. A slot counts as
       started from its first beat on either port until its entry is reused.
     - Run reset_release at both east ports and for a slot whose polar field
       has not begun. A wrapper samples the core's state on RTL and fails the
       run if the reset's first cycle drifts off the release cycle.
     - Passes in run reset_release (seeds 1 to 6) in the project's bench
       runs (``make bench-sim``). The sign-off command's bench may not reach
       inside the design, so it does not run it. It failed with 5 errors
       before the fix.
   * - DR-19
     - ``rst_dec_n`` with both decoders stalled, after a slot was released
       with its one tile still in the corner turn behind the slot ahead, its
       polar tag queued, and its entry taken by the slot after next. The tag
       was dropped because its entry had moved on, while the tile left after
       the abort beat. The corner turn then dropped the other entry's tiles
       behind the kept one, out of the walker's fill order.
     - high
     - A tag whose entry has moved on is dropped only once its slot's LDPC
       part has begun. When an entry that counts as started has tiles in the
       corner turn, the other entry's tiles there go with them (Specification
       section 2.6).
     - Run reset_dec_turn in the wrapper, with the state asserted at the
       decoding edge, and its two cases inside run reset_dec, checked at the
       ports.
     - Passes from release 1.1 (ECO 1). Fails on release 1.0 with 596
       errors, in both runs.
   * - DR-20
     - As DR-19, with the slot's polar beats begun before the reset. The rest
       of its polar part was dropped and its LDPC part left whole after the
       abort beat.
     - high
     - Two flags per entry keep the state of the slot that left it, and the
       entry counts as started while that slot's polar beats have begun and
       its LDPC beats have not.
     - Run reset_dec_turn_started in the wrapper, and inside run reset_dec.
     - Passes from release 1.1. Fails on release 1.0 with 596 errors.
   * - DR-21
     - ``rst_dec_n`` whose first core cycle is the one in which a released
       entry takes the slot after next, while its started slot still has
       tiles in the corner turn. The discard flag was raised and cleared on
       the same edge, so the tiles left after the abort beat.
     - high
     - A flag raised in the cycle of the take stays with the new slot, which
       is discarded with the old one.
     - Run reset_dec_take, with the reset in each of the seven cycles around
       the take and the cycle asserted.
     - Passes from release 1.1. Fails on release 1.0 with 3 errors (the take
       cycle and the one after).
   * - DR-22
     - ``rst_dec_n`` with the LDPC decoder stalled and a released slot's last
       beat alone in the corner turn's output register, after its entry was
       taken. The corner turn had cleared the slot's started flag as it loaded
       the beat, so the beat left after the abort beat.
     - high
     - A beat in the output register makes its entry count as started.
     - Run reset_dec_last_beat, with the state asserted at the reset.
     - Passes from release 1.1. Fails on release 1.0 with 1 error.
   * - DR-23
     - A released slot whose first LDPC tile leaves after its entry was taken
       marks the entry's new slot as begun. The new slot can then be
       discarded later with no started slot ahead, and at the next take its
       prior-slot flag reads begun, so the fault of DR-20 can come back two
       slots later. It needs small slots and a long LDPC stall.
     - medium
     - The start state is kept by slot age in each entry, and every tile
       carries the age of its slot, so a first beat marks only its own slot
       (Specification section 2.6).
     - Run late_tile_take and its control, with the late first beat asserted
       in the wrapper and the new slot checked whole at the ports.
     - Passes from release 1.2 (ECO 2). Fails on release 1.1 with 2 errors.
   * - DR-24
     - A polar tag waits while its entry is taken twice (polar port stalled,
       slots without UCI in between). The one-bit generation then matches
       again, and the tag is judged by the newest slot of the entry, so a
       started slot's polar part leaves after the abort beat. Without a
       reset the ports are not affected.
     - medium
     - Each tag counts the releases of its entry up to three, and a tag
       three or more releases old counts as started.
     - Run tag_generation_wrap and its control, and the same traffic with no
       reset (tag_generation_wrap_no_reset).
     - Passes from release 1.2. Fails on release 1.1 with 1 error. The run
       with no reset passes on both.
   * - DR-25
     - With the polar port stalled, three slots of one two-beat field each
       can be handed to polar rate recovery before the first is sent. The
       two-place tag queue then overwrites its head, a started slot's polar
       part leaves after the abort beat and a slot not started is split
       across the ports. Without a reset the ports are not affected.
     - medium
     - A slot's first field waits in the UCI walker while both tag places
       are taken. The wait never occurs in the sustained run.
     - Run tag_queue_overrun and its control, and the same traffic with no
       reset (tag_queue_overrun_no_reset).
     - Passes from release 1.2. Fails on release 1.1 with 2 errors. The run
       with no reset passes on both.
   * - DR-26
     - A slot with no polar part whose tiles wait in the corner turn ahead of
       those of a later slot that has begun on polar, with no beat of the
       slot ahead at a port. The fix of DR-19 discards both from both ports,
       although no slot ahead of the first had started on a port, which the
       condition of section 7.2 of the Port Interface on slots not started
       does not allow.
     - low
     - A tile of a started slot is marked at the decision and dropped when it
       is due, so the tiles of a slot not started ahead of it leave whole.
       Only started slots are discarded.
     - Run turn_unstarted_ahead and its control, checked at the ports.
     - Passes from release 1.2. Fails on release 1.1 with 1 error.
   * - DR-27
     - A slot begun early that fails a later check, or a stray configuration
       beat 0, counts as a take of its entry although no slot then holds it.
       The generation and the prior-slot flags move, so the faults of DR-20
       and DR-24 come back through an illegal slot.
     - medium
     - Ages count releases of the entry, not slot begins.
     - Run illegal_take and its control, for a stray beat 0 and for a slot
       cut by a late check.
     - Passes from release 1.2. Fails on release 1.1 with 2 errors.
   * - DR-28
     - With the fix of DR-26, the LDPC decoder stalled on a started slot Z,
       a slot P without UCI kept whole and a started slot Q behind it, the
       abort beat after the reset comes before every beat of P, which is
       older than the discarded Q. Section 5 of the Port Interface said that
       an abort beat follows every beat of the earlier intact slots.
     - low
     - None in the RTL. The abort beat after a reset is the first beat on
       each port (Port Interface section 7.2), and it cancels nothing of P,
       which had not started. Section 5 of the Port Interface now states the
       order after a reset.
     - Run review_abort_order, written against the former wording of
       section 5.
     - Closed by the corrected Port Interface. The run is kept as written and
       fails with 1 error, against the former wording.
   * - DR-29
     - A slot started early after a slot of two data beats (the smallest
       legal slot), with its configuration beats apart and its data beats
       back to back. The end of its early beats was judged against the
       length of the slot before, so its last data beats were dropped as
       beats outside a slot and the data walker waited for them for ever.
     - high
     - The end of an early slot is judged only once its own length is loaded,
       and also when every beat was taken before that.
     - Runs early_count and early_shorter (a slot of two data beats after a
       longer one) with their controls, in an input-side wrapper, over the
       nine phases of CLK_DMP against CLK_CORE, with the deciding edge
       asserted and every slot checked whole at the ports.
     - Passes from release 1.2. On release 1.1 early_count fails with 1
       error and early_shorter with 57, and early_count fails on release
       1.0 too.
   * - DR-30
     - The sustained run drawn from another seed (``workload`` with
       ``+seed=504697117``) stalls the input for one CLK_DMP cycle, with a
       slot figure of 4,483.
     - low
     - After any reset slot_config waited in DROP for a beat 0 and held it
       a cycle, and the descrambler's two start cycles then brought the input
       FIFO to its limit at the tenth LLR beat. slot_config now leaves DROP as
       soon as the receive abort ends, so a beat 0 is taken at once.
     - Run release_phase_stall (every reset released at 72 phases, no stall
       in the first full-rate slot) and the sustained run at that seed.
     - Passes from the repair of release 1.2. Both runs fail on release 1.2
       before it (9 of 72 phases, and 1 error).
   * - DR-31
     - A slot started early whose last data beat is taken in the cycle in
       which its derivation ends (CHECK), after gaps in its input. The slot
       went on to FORWARD with every beat counted, the end test never
       matched, and the next slot's beat 0 cut it: its LDPC beats left with
       wrong LLRs and no abort, and the next slot never left.
     - high
     - A last beat taken in CHECK ends the slot there, and FORWARD ends on
       the count reaching the length rather than on equality.
     - Run early_check_edge and its control, with gaps of 36 to 56 CLK_DMP
       cycles before the last data beat.
     - Passes from release 1.2. Fails on release 1.1 with 5 errors.
   * - DR-32
     - A slot of two data beats started early, both taken before its length
       is loaded, and a stray data beat right behind it. Forwarding stays on
       for one more cycle and takes the stray beat as a third row of the
       slot, where section 2.6 of the Port Interface drops it.
     - low
     - None in this release. The fix needs a compare in the input
       handshake path, which the change on the routed database does not take
       on for a malformed input stream. No effect was seen at the ports.
     - Run early_stray and its control (``make eco2-open-runs``).
     - Open. early_stray fails with 5 errors on the state in the wrapper
       and passes at the ports on release 1.2, and passes on release 1.1.
   * - DR-33
     - A slot with CSI part 2 in a symbol that also holds the HARQ-ACK region
       and CSI part 1 (256QAM, 51 PRBs, DMRS on symbols 0 and 11, C 6, each
       field 1,024 LLRs, all in symbol 1). The slow mapping restarted its
       scan from the first subcarrier whenever the rank sought lay behind the
       scanner, which the triangle walk does at nearly every column: CSI part
       2 took about 5,030 cycles and the slot about 5,900.
     - high
     - CSI part 2 is mapped by arithmetic, one RE a group, beside both the
       HARQ-ACK region and CSI part 1 and beside both REs reserved for a
       HARQ-ACK of at most 2 bits and CSI part 1 (Specification section
       2.3). No symbol is scanned.
     - Run shared_symbol_cycles: four such slots back to back, each within
       4,600 cycles, each segment within its bound, no input stall. Runs
       slot_figure of slow_shared and of the pair slow_pair_first and
       slow_pair_second (``make eco2-bench-unmapped``), and of
       reserved_spread_no_ack_qm4 and reserved_step_one_qm2 (``make
       eco2-bench-unreserved``), each held to 4,600.
     - Passes with ECO 2's mapping and reserved patches (slot figures
       4,163, 4,274, 3,715 and 4,360). shared_symbol_cycles fails before
       the repair of release 1.2 with 9 errors (5,912 to 7,426 cycles), the
       first two slot_figure runs fail on the RTL of release 1.2 (6,713 and
       6,696 cycles) and the last two without the reserved patch (6,535 and
       5,340).
   * - DR-34
     - A slot cut by a beat 0 after its data walk had left the entry (QPSK,
       1 PRB, every data RE in symbol 3), or after its last LDPC beat had
       left, and a polar cut landing on the edge on which the walker passed
       from PICK to FINISH. The part that had left got no abort beat.
     - high
     - The data walker keeps the entry until the slot's input has ended, the
       corner turn marks an entry whose slot has ended until it is
       released, and the UCI walker keeps a slot marked unless its abort was
       already raised.
     - Runs cut_whole_ldpc_abort (cuts after 4 to 25 of 26 beats, pauses up
       to 300 cycles) and cut_whole_polar_abort (480 cuts).
     - Passes from the repair of release 1.2. Fails before it with 60 and 3
       errors.
   * - DR-35
     - ``rst_dmp_n`` while slot_config walks a slot's allocation, then a
       slot with UCI. The walk's later stages kept the abandoned slot's
       symbols and their counts went into the next slot's.
     - high
     - The later stages of the walk are cleared when a derivation starts.
     - Run dmp_reset_during_derivation (the reset at 1 to 64 cycles after
       beat 0, two kinds of next slot).
     - Passes from the repair of release 1.2. Fails before it in 55 of 128
       passes.
   * - DR-36
     - A slot started early that fails a late check, then a slot with a 1 or
       2-bit HARQ-ACK. The stale base row of the failed slot's entry was used
       for one cycle, and the next slot was read from its rows.
     - high
     - Each slot begin clears the base row flag of every entry that is not
       valid.
     - Run late_check_next_small_ack.
     - Passes from the repair of release 1.2. Fails before it in 18 of 18
       passes.
   * - DR-37
     - LDPC decoder ready one cycle in three to six. A slot cut while its
       first tile waited, closed, behind the tiles of the slot ahead. The
       tile left later with no abort beat.
     - high
     - The cut counts as begun when a tile of the cut slot waits, when the
       slot has ended, or when it has started and no older tile of its entry
       waits. The last case also keeps an abort from following another
       entry's intact slot.
     - Run cut_waiting_tile_abort.
     - Passes from the repair of release 1.2. Fails before it in 6 of 48
       passes.
   * - DR-38
     - A configuration beat of index 2 or 3 between beat 0 and beat 1. The
       slot was taken and delivered whole.
     - medium
     - Any beat after beat 0 other than beat 1 makes the slot illegal.
     - Run config_index_between_beats.
     - Passes from the repair of release 1.2. Fails before it in 12 of 12
       passes.
   * - DR-39
     - ``rst_core_n`` falling 300 ps after a CLK_DMP edge with every port
       moving. Beats were taken at the next two edges of each port's clock
       with the core in reset, and then dropped.
     - high
     - As DR-12: the port-side copies of the core reset are cleared by
       ``rst_core_n`` at once.
     - Run core_reset_closes_ports, and the bench's reset check in every run.
     - Passes from the repair of release 1.2. Fails before it with 20 errors,
       and run reset_core with 12.
   * - DR-40
     - A ``rst_core_n`` pulse of 25 ps, 147 ps before a CLK_CORE edge. The
       port-side copies were low for one cycle and rose before the clear
       handshake had closed the ports, which reopened for a cycle.
     - high
     - The ready and valid registers of each FIFO are cleared at every edge
       at which a reset is seen, and stay low until the handshake reopens
       the port.
     - Run core_reset_short_pulse (12 offsets, 9 clock phases).
     - Passes from the repair of release 1.2. Fails before it with 9 errors.

----------------------------------------------------------------------------
2  Open points and notes
----------------------------------------------------------------------------

DR-9 is closed. The flops of each offset group in the offset table are
taken out of the location order of their clock domain and stitched as a
segment of their own inside one chain, next to the balanced flops nearest
its ends. A lockup latch (DLLx1, transparent while its clock is low) is
placed at the entry and the exit of every segment, clocked and placed with
the flop that launches into it. The fetch registers are the only group of
flops, so no order of segments by arrival arises. The placement of the
final layout (Closure of the Frozen RTL, section 6) has one segment of 512
flops in a CLK_CORE chain of 839 flops and 2 latches, and the longest chain
holds 841 flops. The layout check follows every chain through the latches,
and the scan shift simulation passes through all 32 chains of the routed
netlist. The shift stage now builds a balanced tree for SCAN_CLK, and the whole
sign-off run of the final layout (Closure of the Frozen RTL, section 6.1,
run signoff_d3) passes shift hold at every corner (+8.9 ps at FF) and the
scan port skew (16.2 ps at SS, 500 ps allowed), with 537 hold cells in the
shift stage and 72 delay buffers in the change stage.

One row passes with a part of its cover still missing: DR-7 compared no
columns of four banks, although the core came out taller than 340 um. The
covers that DR-3 and DR-15 lacked are the runs contributions and
config_index of release 1.2.
