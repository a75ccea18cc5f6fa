diff -ruN a/tb/uci_demux_probe_tb.sv b/tb/uci_demux_probe_tb.sv
--- a/tb/uci_demux_probe_tb.sv
+++ b/tb/uci_demux_probe_tb.sv
@@ -41,7 +41,35 @@
     now.turn_out_abort  = bench.dut.u_corner_turn.out_abort;
     now.turn_out_entry  = bench.dut.u_corner_turn.out_entry;
     now.ldpc_started    = bench.dut.ldpc_started;
+    now.polar_push      = bench.dut.polar_begin;
+    now.push_entry      = bench.dut.polar_begin_entry;
+    now.polar_pop       = bench.dut.polar_take && bench.dut.accum_start;
+    now.polar_started   = bench.dut.polar_started;
+    now.ldpc_begun      = bench.dut.ldpc_begun;
+    now.prior_ldpc_begun  = bench.dut.prior_ldpc_begun;
+    now.prior_polar_begun = bench.dut.prior_polar_begun;
+    now.turn_tiles      = bench.dut.turn_tiles;
     bench.probe_edge(now);
   end
 
+  // Accumulation writes, sampled like the state above: the sum written at
+  // this edge and the contribution that it adds.
+  always @(posedge bench.core_clock) begin : accumulation
+    accumulation_sample_t now;
+    now.accept      = bench.dut.u_polar.accept;
+    now.field       = bench.dut.u_polar.field_desc.field;
+    now.slot_first  = bench.dut.u_polar.field_desc.slot_first;
+    now.accept_half = bench.dut.u_polar.accept_half;
+    now.write       = bench.dut.u_polar.write_sum;
+    now.address     = bench.dut.u_polar.held_address;
+    for (int lane = 0; lane < 16; lane++) begin
+      now.written[10 * lane +: 10] = bench.dut.u_polar.write_sum[1] ? bench.dut.u_polar.write_data[1][16 * lane +: 10]
+                                                                      : bench.dut.u_polar.write_data[0][16 * lane +: 10];
+      now.added[10 * lane +: 10]   = bench.dut.u_polar.contribution[lane];
+    end
+    now.drain_start = bench.dut.u_polar.drain_start;
+    now.drain_half  = bench.dut.u_polar.drain_half;
+    bench.accumulation_edge(now);
+  end
+
 endmodule
diff -ruN a/tb/uci_demux_tb.sv b/tb/uci_demux_tb.sv
--- a/tb/uci_demux_tb.sv
+++ b/tb/uci_demux_tb.sv
@@ -135,6 +135,8 @@
   probe_sample_t probe_resets[$];
   probe_sample_t probe_after_resets[$];
   probe_sample_t probe_begins[$];
+  probe_sample_t probe_pushes[$];
+  probe_sample_t probe_pops[$];
 
   function automatic void probe_edge(probe_sample_t sample);
     sample.cycle  = core_cycles;
@@ -144,6 +146,8 @@
     if (sample.release_entry != 2'b00) probe_releases.push_back(sample);
     if (sample.reset_first) probe_resets.push_back(sample);
     if (sample.slot_begin) probe_begins.push_back(sample);
+    if (sample.polar_push) probe_pushes.push_back(sample);
+    if (sample.polar_pop) probe_pops.push_back(sample);
   endfunction
 
   // ==========================================================================
diff -ruN a/tb/uci_demux_tests.svh b/tb/uci_demux_tests.svh
--- a/tb/uci_demux_tests.svh
+++ b/tb/uci_demux_tests.svh
@@ -1060,6 +1060,746 @@
   endtask
 
   // ==========================================================================
+  // Open review rows: shared parts
+  // ==========================================================================
+
+  // QPSK on 1 PRB with CSI part 1 of 5 bits on the 12 REs of symbol 0: a
+  // Reed-Muller field of two polar beats ahead of 132 data REs (9 tiles)
+  function automatic slot_cfg_t two_beat(bit [30:0] c_init);
+    return make_cfg(2, 1, 14'h0804, c_init, 1, 0, 0, 0, 5, 24, 0, 0);
+  endfunction
+
+  // QPSK on 1 PRB, data alone (9 tiles)
+  function automatic slot_cfg_t data_only(bit [30:0] c_init);
+    return make_cfg(2, 1, 14'h0804, c_init, 1, 0, 0, 0, 0, 0, 0, 0);
+  endfunction
+
+  // west beats of two_beat up to the end of its field: configuration and symbol 0
+  localparam int FIELD_WRITTEN_BEATS = 4;
+
+  task automatic fresh_start();
+    longint edge_ps;
+    longint edge_cycle;
+    restart_at(now_ps() + 1000, edge_ps, edge_cycle);
+    probe_begins.delete();
+    probe_pushes.delete();
+    probe_pops.delete();
+    probe_resets.delete();
+    probe_after_resets.delete();
+  endtask
+
+  function automatic string tag_text(probe_sample_t state);
+    return $sformatf("%0d polar tags (entry %b, generation %b), entries valid %b, generation %b, started %b, polar_started %b, ldpc_begun %b, prior ldpc %b polar %b",
+                     state.tag_count, state.tag_entry, state.tag_generation, state.entry_valid, state.generation,
+                     state.started, state.polar_started, state.ldpc_begun, state.prior_ldpc_begun, state.prior_polar_begun);
+  endfunction
+
+  // The run's modes: the case with a decoder reset, the same traffic with the
+  // case just missed, and the case with no reset at all
+  localparam int MODE_CASE    = 0;
+  localparam int MODE_CONTROL = 1;
+  localparam int MODE_QUIET   = 2;
+
+  function automatic string mode_name(int mode);
+    case (mode)
+      MODE_CASE:    return "case";
+      MODE_CONTROL: return "control";
+      default:      return "no reset";
+    endcase
+  endfunction
+
+  // Port Interface, section 7.2: a slot accepted at dmp_* but not started
+  // can be discarded only while a started slot ahead of it still has beats
+  // in the block. Started means here that a beat of it has left a port.
+  function automatic bit started_ahead_holding(slot_record s);
+    for (int k = 0; k < s.id; k++) begin
+      if (slots[k].legal && (slots[k].seen[PORT_LDPC] || slots[k].seen[PORT_POLAR]) && !slots[k].finished()) return 1;
+    end
+    return 0;
+  endfunction
+
+  // Decided just before a reset: the slot must then come out whole
+  function automatic bit must_stay_whole(slot_record s);
+    return s.legal && s.accepted > 0 && !s.seen[PORT_LDPC] && !s.seen[PORT_POLAR] && !started_ahead_holding(s);
+  endfunction
+
+  function automatic void check_stayed_whole(slot_record s);
+    for (int p = 0; p < 2; p++) begin
+      if (s.expects(p) && !s.done[p]) begin
+        error($sformatf("%s: %s %0d beats, not whole, although it had not started and no started slot ahead of it had beats in the block at the reset",
+                        s.label(), port_name(p), s.beats_received[p]));
+      end
+    end
+  endfunction
+
+  function automatic bit tile_waiting(probe_sample_t state, bit entry, bit first);
+    for (int b = 0; b < 3; b++) begin
+      if (state.tile_full[b] && state.tile_entry[b] == entry && (!first || state.tile_first[b])) return 1;
+    end
+    return 0;
+  endfunction
+
+  function automatic string turn_text(probe_sample_t state);
+    return $sformatf("tiles full %b first %b entry %b, turn output %0d entry %0d, ldpc FIFO %0d, polar FIFO %0d",
+                     state.tile_full, state.tile_first, state.tile_entry, state.turn_out_valid, state.turn_out_entry,
+                     state.ldpc_fill, state.polar_fill);
+  endfunction
+
+  task automatic wait_abort_beats();
+    realtime start;
+    start = $realtime;
+    while ((port_abort_due[PORT_LDPC] || port_abort_due[PORT_POLAR]) && $realtime - start < 2000.0) @(posedge dec_clock);
+    if (port_abort_due[PORT_LDPC] || port_abort_due[PORT_POLAR]) error("the abort beats of the last reset never left");
+  endtask
+
+  // ==========================================================================
+  // tag_queue_overrun: three slots handed to polar before the first is sent
+  // ==========================================================================
+
+  // With the polar port stalled, one slot of a single polar beat and four of two
+  // fill the polar FIFO and the port flops. Slot B then waits whole in the
+  // drain's output queue, its tag at the head, C accumulates, and D, which
+  // takes B's entry, is handed over with two tags queued. Only the field
+  // symbol of D is sent before the reset, so D has no data tile.
+  task automatic tag_queue_overrun(int mode);
+    slot_record    fill[$];
+    slot_record    b;
+    slot_record    c;
+    slot_record    d;
+    probe_sample_t push;
+    probe_sample_t state;
+    int            d_beats;
+    int            errors_before;
+    bit            overrun;
+    realtime       start;
+
+    errors_before = errors;
+    printed       = 0;
+    west_gap_percent    = 0;
+    ldpc_ready_percent  = 100;
+    polar_ready_percent = 100;
+    fresh_start();
+    polar_hold = 1;
+    fill.push_back(slots[add_legal("one_beat", make_cfg(2, 1, 14'h0804, random_c_init(), 1, 1, 4, 4, 0, 0, 0, 0))]);
+    for (int i = 0; i < 4; i++) fill.push_back(slots[add_legal($sformatf("two_beat_%0d", i), two_beat(random_c_init()))]);
+    b = slots[add_legal("b", two_beat(random_c_init()))];
+    c = slots[add_legal("c", two_beat(random_c_init()))];
+    d_beats = (mode == MODE_CONTROL) ? FIELD_WRITTEN_BEATS - 1 : FIELD_WRITTEN_BEATS;
+    d = slots[add_slot("d", two_beat(random_c_init()), AMPLITUDE_SMALL, d_beats)];
+
+    // D's field is handed over within about 120 core cycles of C's, if it is
+    // complete
+    start = $realtime;
+    overrun = 0;
+    while (!(d.accepted >= d_beats && probe_pushes.size() >= ((mode == MODE_CONTROL) ? 7 : 8) && probe_begins.size() >= 8) && $realtime - start < 20000.0) begin
+      @(posedge core_clock);
+    end
+    wait_core_cycles(300);
+    foreach (probe_pushes[i]) begin
+      if (probe_pushes[i].tag_count == 2) begin
+        overrun = 1;
+        push = probe_pushes[i];
+      end
+    end
+    note($sformatf("%s, %s: %0d slots handed to polar, %0d sent, %s", b.label(), mode_name(mode), probe_pushes.size(),
+                   probe_pops.size(), tag_text(probe_now)));
+
+    // the state must be there, or the run proves nothing
+    if (!probe_present) begin
+      error("tag_queue_overrun samples the tag queue and needs the wrapper uci_demux_probe_tb");
+      return;
+    end
+    if (b.seen[PORT_POLAR] || !b.done[PORT_LDPC] || probe_pops.size() != 5) begin
+      error($sformatf("%s: not waiting whole for polar behind the full FIFO with its LDPC beats sent (%0d polar beats, ldpc done %0d, %0d slots sent on polar)",
+                      b.label(), b.beats_received[PORT_POLAR], b.done[PORT_LDPC], probe_pops.size()));
+    end
+    if (mode == MODE_CONTROL) begin
+      if (overrun || probe_pushes.size() != 7) begin
+        error($sformatf("%s: %0d slots handed to polar, so the control reached the case", d.label(), probe_pushes.size()));
+      end
+    end else if (!overrun) begin
+      error($sformatf("%s: handed to polar with fewer than two tags queued, so the tag queue was not overrun", d.label()));
+    end else begin
+      note($sformatf("%s handed to polar in core cycle %0d with two tags queued: pushed entry %0d, %s", d.label(), push.cycle,
+                     push.push_entry, tag_text(push)));
+      if (push.push_entry != probe_begins[5].write_entry || probe_begins[7].write_entry != probe_begins[5].write_entry) begin
+        error($sformatf("%s: not in the entry of %s", d.label(), b.label()));
+      end
+      if (d.seen[PORT_LDPC] || tile_waiting(probe_now, probe_begins[7].write_entry, 0)) begin
+        error($sformatf("%s: a data tile of it is in the block", d.label()));
+      end
+    end
+
+    if (mode == MODE_QUIET) begin
+      // Two more slots, handed over with three tags counted, before the
+      // polar decoder starts again
+      add_rest(d.id, d_beats);
+      void'(add_legal("e", two_beat(random_c_init())));
+      void'(add_legal("f", two_beat(random_c_init())));
+      wait_queue_empty();
+      wait_core_cycles(600);
+      note($sformatf("before the polar decoder starts: %0d slots handed to polar, %0d sent, %s", probe_pushes.size(),
+                     probe_pops.size(), tag_text(probe_now)));
+      polar_hold = 0;
+      drain(500.0);
+      note($sformatf("idle: %0d slots handed to polar, %0d sent, %s", probe_pushes.size(), probe_pops.size(), tag_text(probe_now)));
+    end else begin
+      probe_resets.delete();
+      hold_reset(RESET_DEC, rng.range(10, 60), 0, $sformatf("%s waiting whole for polar, %s", b.label(), mode_name(mode)));
+      polar_hold = 0;
+      if (probe_resets.size() == 0) begin
+        error("no reset edge sampled");
+      end else begin
+        state = probe_resets[0];
+        note($sformatf("at the reset: %s, %s", tag_text(state), turn_text(state)));
+        if (mode == MODE_CASE && (state.tag_count != 3 || state.tag_entry[0] != probe_begins[5].write_entry
+                                  || state.tag_generation[0] != state.generation[state.tag_entry[0]])) begin
+          error($sformatf("%s: its tag was not replaced at the head by that of %s at the reset", b.label(), d.label()));
+        end
+      end
+      add_rest(d.id, d_beats);
+      void'(add_legal("after", two_beat(random_c_init())));
+      drain(500.0);
+    end
+    case_result({"tag_queue_overrun ", mode_name(mode)}, errors_before);
+  endtask
+
+  // ==========================================================================
+  // tag_generation_wrap: a queued polar tag whose entry is taken twice
+  // ==========================================================================
+
+  // A slot with 64 polar beats fills the polar FIFO and stalls the drain, so
+  // B's field waits in the other half with its tag queued. Three slots of
+  // data alone follow, and F takes B's entry for the second time, which
+  // brings the one-bit generation back to B's. F sends only its
+  // configuration beats before the reset, so it has not started.
+  task automatic tag_generation_wrap(int mode);
+    slot_record    filler;
+    slot_record    b;
+    slot_record    f;
+    probe_sample_t state;
+    probe_sample_t pop;
+    bit            b_entry;
+    int            errors_before;
+    realtime       start;
+
+    errors_before = errors;
+    printed       = 0;
+    west_gap_percent    = 0;
+    ldpc_ready_percent  = 100;
+    polar_ready_percent = 100;
+    fresh_start();
+    polar_hold = 1;
+    filler = slots[add_legal("filler", polar_tail(random_c_init()))];
+    b      = slots[add_legal("b", two_beat(random_c_init()))];
+    for (int i = 0; i < 3; i++) void'(add_legal($sformatf("data_%0d", i), data_only(random_c_init())));
+    f = slots[add_slot("f", data_only(random_c_init()), AMPLITUDE_SMALL, (mode == MODE_CONTROL) ? 0 : 2)];
+
+    start = $realtime;
+    while (!(probe_begins.size() >= ((mode == MODE_CONTROL) ? 5 : 6) && probe_pushes.size() >= 2) && $realtime - start < 20000.0) begin
+      @(posedge core_clock);
+    end
+    wait_core_cycles(200);
+    if (!probe_present) begin
+      error("tag_generation_wrap samples the tag queue and needs the wrapper uci_demux_probe_tb");
+      return;
+    end
+    state = probe_now;
+    b_entry = probe_begins[1].write_entry;
+    note($sformatf("%s, %s: %0d slot begins, %s in entry %0d, %s", b.label(), mode_name(mode), probe_begins.size(), b.label(),
+                   b_entry, tag_text(state)));
+    if (b.seen[PORT_POLAR] || !b.done[PORT_LDPC] || state.tag_count != 1 || state.tag_entry[0] != b_entry) begin
+      error($sformatf("%s: its tag was not alone at the head of the queue with its LDPC beats sent", b.label()));
+    end
+    if (mode == MODE_CONTROL) begin
+      if (probe_begins.size() != 5 || state.tag_generation[0] == state.generation[b_entry]) begin
+        error($sformatf("%s: its entry was taken %0d times, so the control reached the case", b.label(), (probe_begins.size() - 2) / 2));
+      end
+    end else begin
+      if (probe_begins.size() != 6 || probe_begins[5].write_entry != b_entry || state.tag_generation[0] != state.generation[b_entry]) begin
+        error($sformatf("%s: its entry was not taken twice with the generation back at its tag's", b.label()));
+      end
+      if (f.seen[PORT_LDPC] || state.turn_tiles[b_entry] || state.turn_out_valid) error($sformatf("%s has data in the block", f.label()));
+    end
+
+    if (mode == MODE_QUIET) begin
+      add_rest(f.id, 2);
+      wait_queue_empty();
+      wait_core_cycles(300);
+      probe_pops.delete();
+      polar_hold = 0;
+      drain(500.0);
+
+      // B's first polar beat marks the entry's newest slot, F
+      pop.cycle = -1;
+      foreach (probe_pops[i]) begin
+        if (pop.cycle < 0 && probe_pops[i].tag_entry[0] == b_entry) pop = probe_pops[i];
+      end
+      if (pop.cycle < 0) begin
+        error($sformatf("%s: no first polar beat with its tag seen", b.label()));
+      end else begin
+        note($sformatf("first polar beat of %s taken: %s", b.label(), tag_text(pop)));
+        if (pop.tag_generation[0] != pop.generation[b_entry]) error($sformatf("%s: judged as an older slot of its entry", b.label()));
+      end
+    end else begin
+      probe_resets.delete();
+      hold_reset(RESET_DEC, rng.range(10, 60), 0, $sformatf("%s waiting for polar, %s", b.label(), mode_name(mode)));
+      polar_hold = 0;
+      if (probe_resets.size() == 0) begin
+        error("no reset edge sampled");
+      end else begin
+        state = probe_resets[0];
+        note($sformatf("at the reset: %s, %s", tag_text(state), turn_text(state)));
+      end
+      add_rest(f.id, (mode == MODE_CONTROL) ? 0 : 2);
+      void'(add_legal("after", two_beat(random_c_init())));
+      drain(500.0);
+    end
+    case_result({"tag_generation_wrap ", mode_name(mode)}, errors_before);
+  endtask
+
+  // ==========================================================================
+  // late_tile_take: a released slot's first tile leaves after its entry is taken
+  // ==========================================================================
+
+  // As in reset_dec_turn, the LDPC decoder stops on the slot ahead, the one
+  // tile of the held slot waits in the corner turn, and the slot after next
+  // takes its entry with only its configuration beats sent. In the control
+  // the tile has left before those beats are offered. The LDPC decoder then
+  // goes on until every slot ahead of the last one has left both ports.
+  task automatic late_tile_take(int mode);
+    slot_record    ahead;
+    slot_record    held;
+    slot_record    next;
+    slot_record    last;
+    probe_sample_t taken;
+    probe_sample_t state;
+    bit            held_entry;
+    bit            keep;
+    int            errors_before;
+    realtime       start;
+
+    errors_before = errors;
+    printed       = 0;
+    west_gap_percent    = 0;
+    ldpc_ready_percent  = 100;
+    polar_ready_percent = 100;
+    fresh_start();
+    ldpc_hold = 1;
+    ahead = slots[add_legal("ahead", turn_ahead(random_c_init()))];
+    held  = slots[add_legal("held", one_tile(random_c_init()))];
+    next  = slots[add_legal("next", small_slot(random_c_init()))];
+    last  = slots[add_slot("last", small_slot(random_c_init()), AMPLITUDE_SMALL, 0)];
+
+    // the held slot read out, its tile waiting behind the slot ahead
+    start = $realtime;
+    while (!(probe_begins.size() >= 3 && probe_releases.size() >= 2 && tile_waiting(probe_now, probe_begins[1].write_entry, 1))
+           && $realtime - start < 20000.0) begin
+      @(posedge core_clock);
+    end
+    wait_core_cycles(100);
+    if (!probe_present) begin
+      error("late_tile_take samples the corner turn and needs the wrapper uci_demux_probe_tb");
+      return;
+    end
+    held_entry = probe_begins[1].write_entry;
+    if (mode == MODE_CONTROL) begin
+      ldpc_hold = 0;
+      start = $realtime;
+      while (!held.done[PORT_LDPC] && $realtime - start < 20000.0) @(posedge dec_clock);
+    end
+    for (int k = 0; k < 2; k++) west_queue.push_back(last.beats[k]);
+    wait_accepted(last.id, 2);
+    wait_core_cycles(200);
+    ldpc_hold = 0;
+
+    // the take of the held slot's entry decides
+    if (probe_begins.size() < 4) begin
+      error($sformatf("%s: %0d slot begins, so it took no entry", last.label(), probe_begins.size()));
+    end else begin
+      taken = probe_begins[3];
+      note($sformatf("%s takes entry %0d of %s (%s): %s, %s", last.label(), taken.write_entry, held.label(), mode_name(mode),
+                     tag_text(taken), turn_text(taken)));
+      if (taken.write_entry != held_entry) error($sformatf("%s: took entry %0d, not that of %s", last.label(), taken.write_entry, held.label()));
+      if (mode == MODE_CASE && !tile_waiting(taken, held_entry, 1)) begin
+        error($sformatf("%s: its first tile was not in the corner turn when its entry was taken", held.label()));
+      end
+      if (mode == MODE_CONTROL && (tile_waiting(taken, held_entry, 0) || !held.done[PORT_LDPC])) begin
+        error($sformatf("%s: its tile was still in the block when its entry was taken, so the control reached the case", held.label()));
+      end
+    end
+
+    // every slot ahead out of both ports, the last one with no data tile
+    start = $realtime;
+    while (!(ahead.finished() && held.finished() && next.finished()) && $realtime - start < 20000.0) @(posedge dec_clock);
+    wait_core_cycles(100);
+    keep = must_stay_whole(last);
+    state = probe_now;
+    note($sformatf("before the reset: %s %0d beats in, kept whole %0d; %s, %s", last.label(), last.accepted, keep,
+                   tag_text(state), turn_text(state)));
+    if (!keep) error($sformatf("%s: started, or a started slot ahead of it still had beats in the block", last.label()));
+    if (state.turn_tiles[held_entry] || state.turn_out_valid) error($sformatf("%s has a tile in the corner turn", last.label()));
+    if (mode == MODE_CASE && !state.ldpc_begun[held_entry]) begin
+      error($sformatf("%s: not marked as begun by the tile of %s", last.label(), held.label()));
+    end
+    probe_resets.delete();
+    hold_reset(RESET_DEC, rng.range(10, 60), 0, $sformatf("%s not started, nothing ahead of it in the block", last.label()));
+    if (probe_resets.size() > 0) note($sformatf("at the reset: %s", tag_text(probe_resets[0])));
+    add_rest(last.id, 2);
+    void'(add_legal("after", small_slot(random_c_init())));
+    drain(500.0);
+    if (keep) check_stayed_whole(last);
+    case_result({"late_tile_take ", mode_name(mode)}, errors_before);
+  endtask
+
+  // ==========================================================================
+  // turn_unstarted_ahead: a slot not started, its tiles ahead of a started one
+  // ==========================================================================
+
+  // QPSK on 1 PRB, data alone on 8 symbols: 6 tiles, 12 LDPC beats
+  function automatic slot_cfg_t six_tiles(bit [30:0] c_init);
+    return make_cfg(2, 1, 14'h003f, c_init, 1, 0, 0, 0, 0, 0, 0, 0);
+  endfunction
+
+  // QPSK on 1 PRB, data alone on symbol 13: one tile of 12 REs
+  function automatic slot_cfg_t single_tile(bit [30:0] c_init);
+    return make_cfg(2, 1, 14'h1fff, c_init, 1, 0, 0, 0, 0, 0, 0, 0);
+  endfunction
+
+  // The LDPC decoder is stopped before the first beat of Z, so Z fills the
+  // LDPC FIFO and the corner turn's output register without a beat at the
+  // port. P, with no polar part, waits in the corner turn ahead of the one
+  // tile of Q, which begins on the polar port. In the control the LDPC
+  // decoder stops only after Z's first beat has left, so Z has started.
+  task automatic turn_unstarted_ahead(int mode);
+    slot_record    z;
+    slot_record    p;
+    slot_record    q;
+    probe_sample_t state;
+    bit            keep;
+    int            errors_before;
+    realtime       start;
+
+    errors_before = errors;
+    printed       = 0;
+    west_gap_percent    = 0;
+    ldpc_ready_percent  = 100;
+    polar_ready_percent = 100;
+    fresh_start();
+    ldpc_hold = (mode == MODE_CASE);
+    z = slots[add_legal("z", six_tiles(random_c_init()))];
+    p = slots[add_legal("p", single_tile(random_c_init()))];
+    q = slots[add_legal("q", one_tile(random_c_init()))];
+    if (mode == MODE_CONTROL) begin
+      while (!z.seen[PORT_LDPC]) @(posedge dec_clock);
+      ldpc_hold = 1;
+    end
+    start = $realtime;
+    while (!q.seen[PORT_POLAR] && $realtime - start < 20000.0) @(posedge dec_clock);
+    wait_core_cycles(20);
+    if (!probe_present) begin
+      error("turn_unstarted_ahead samples the corner turn and needs the wrapper uci_demux_probe_tb");
+      return;
+    end
+
+    // P's tile and Q's first tile wait, and nothing of P is at the port or
+    // in the register ahead of the LDPC FIFO
+    state = probe_now;
+    keep = must_stay_whole(p);
+    note($sformatf("%s: %0d west beats in, %s kept whole %0d; %s %0d polar beats out, %s %0d ldpc beats out; %s, %s",
+                   mode_name(mode), p.accepted, p.label(), keep, q.label(), q.beats_received[PORT_POLAR], z.label(),
+                   z.beats_received[PORT_LDPC], tag_text(state), turn_text(state)));
+    if (probe_begins.size() < 3) begin
+      error($sformatf("%0d slot begins, not three", probe_begins.size()));
+    end else begin
+      if (!tile_waiting(state, probe_begins[1].write_entry, 1) || !tile_waiting(state, probe_begins[2].write_entry, 1)) begin
+        error($sformatf("the first tiles of %s and %s were not in the corner turn", p.label(), q.label()));
+      end
+      if (!state.turn_out_valid || state.turn_out_abort || state.turn_out_entry != probe_begins[0].write_entry) begin
+        error($sformatf("the corner turn's output register did not hold a beat of %s", z.label()));
+      end
+    end
+    if (!q.seen[PORT_POLAR] || q.seen[PORT_LDPC] || p.seen[PORT_LDPC]) begin
+      error($sformatf("%s has not begun on polar alone, or %s has begun", q.label(), p.label()));
+    end
+    if (mode == MODE_CASE && (z.seen[PORT_LDPC] || !keep)) error($sformatf("%s started on the LDPC port", z.label()));
+    if (mode == MODE_CONTROL && (!z.seen[PORT_LDPC] || z.done[PORT_LDPC] || keep)) begin
+      error($sformatf("%s was not started with beats in the block, so the control reached the case", z.label()));
+    end
+
+    probe_resets.delete();
+    hold_reset(RESET_DEC, rng.range(10, 60), 0, $sformatf("%s waiting in the corner turn, %s", p.label(), mode_name(mode)));
+    ldpc_hold = 0;
+    if (probe_resets.size() > 0) note($sformatf("at the reset: %s, %s", tag_text(probe_resets[0]), turn_text(probe_resets[0])));
+    void'(add_legal("after", one_tile(random_c_init())));
+    drain(500.0);
+    if (keep) check_stayed_whole(p);
+    case_result({"turn_unstarted_ahead ", mode_name(mode)}, errors_before);
+  endtask
+
+  // ==========================================================================
+  // contributions: count of contributions per mother-code position
+  // ==========================================================================
+
+  // With every LLR +1 after descrambling, each sum that the accumulation loop
+  // writes is the number of contributions its position has taken so far.
+  // The wrapper reports every field taken and every sum written. Each write
+  // must equal the running count from 0, and when the drain starts every
+  // position must hold the count that rate matching gives it.
+  bit counting       = 1'b0;
+  int counted_fields = 0;
+  int count_slot     = -1;
+  int count_offset   = 0;
+  int count_printed  = 0;
+  int half_slot[2];
+  int half_segment[2];
+  bit half_armed[2]  = '{1'b0, 1'b0};
+  int half_count[2][1024];
+
+  function automatic void count_error(string message);
+    count_printed++;
+    if (count_printed <= 12) error(message);
+    else errors++;
+  endfunction
+
+  // contributions that rate matching gives position n of a half, which
+  // holds the mother code before the sub-block deinterleave
+  function automatic int expected_count(polar_expect_t field, int n);
+    int expected;
+    if (field.kind == KIND_REPETITION || field.kind == KIND_PUNCTURING || field.kind == KIND_SHORTENING) begin
+      expected = field.count[uci_model::subblock_j(n, field.n)];
+    end else begin
+      expected = field.count[n];
+    end
+    return (n == 0) ? expected + count_offset : expected;
+  endfunction
+
+  function automatic void accumulation_edge(accumulation_sample_t sample);
+    polar_expect_t field;
+    int            k;
+    int            segment;
+    int            row;
+    int            position;
+    int            value;
+    int            expected;
+    int            wrong;
+    bit            half;
+
+    if (!counting) return;
+
+    // a field taken: its slot, and a count from 0 in its half
+    if (sample.accept) begin
+      half = sample.accept_half;
+      half_armed[half] = 0;
+      if (sample.slot_first) begin
+        k = count_slot + 1;
+        while (k < slots.size() && !(slots[k].legal && slots[k].polar_fields > 0)) k++;
+        count_slot = k;
+      end
+      segment = (count_slot < slots.size()) ? slots[count_slot].segment_of[sample.field] : -1;
+      if (segment < 0) begin
+        count_error($sformatf("polar took field %0d that no slot sent", sample.field));
+      end else begin
+        half_slot[half]    = count_slot;
+        half_segment[half] = segment;
+        half_armed[half]   = 1;
+        for (int n = 0; n < 1024; n++) half_count[half][n] = 0;
+      end
+    end
+
+    // a sum written
+    for (int buffer = 0; buffer < 2; buffer++) begin
+      if (!sample.write[buffer]) continue;
+      half = sample.address[5];
+      row  = 2 * int'(sample.address[4:0]) + buffer;
+      if (!half_armed[half]) begin
+        count_error($sformatf("a sum written into row %0d of half %0d, which holds no field", row, half));
+        continue;
+      end
+      for (int lane = 0; lane < 16; lane++) begin
+        position = 16 * row + lane;
+        half_count[half][position] += int'($signed(sample.added[10 * lane +: 10]));
+        value = int'($signed(sample.written[10 * lane +: 10]));
+        if (value != half_count[half][position]) begin
+          count_error($sformatf("%s field %0d: position %0d of the half written as %0d after %0d contributions",
+                                slots[half_slot[half]].label(), slots[half_slot[half]].model.polar[half_segment[half]].field,
+                                position, value, half_count[half][position]));
+          half_count[half][position] = value;
+        end
+      end
+    end
+
+    // the drain starts: every position against rate matching
+    if (sample.drain_start) begin
+      half = sample.drain_half;
+      if (!half_armed[half]) begin
+        count_error($sformatf("half %0d drained with no field counted", half));
+      end else begin
+        field = slots[half_slot[half]].model.polar[half_segment[half]];
+        wrong = 0;
+        for (int n = 0; n < field.n; n++) begin
+          expected = expected_count(field, n);
+          if (half_count[half][n] != expected) begin
+            wrong++;
+            if (wrong <= 2) begin
+              count_error($sformatf("%s field %0d (kind %0d, E %0d, N %0d): position %0d of the half took %0d contributions, rate matching gives %0d",
+                                    slots[half_slot[half]].label(), field.field, field.kind, field.e, field.n, n,
+                                    half_count[half][n], expected));
+            end
+          end
+        end
+        counted_fields++;
+        half_armed[half] = 0;
+      end
+    end
+  endfunction
+
+  task automatic test_contributions();
+    slot_case_t list[$];
+    slot_cfg_t  cfg;
+    int         fields;
+    west_gap_percent    = 0;
+    ldpc_ready_percent  = 100;
+    polar_ready_percent = 100;
+    if (!probe_present) begin
+      error("contributions counts the accumulation writes and needs the wrapper uci_demux_probe_tb");
+      return;
+    end
+    void'($value$plusargs("contribution_offset=%d", count_offset));
+    if (count_offset != 0) note($sformatf("expected count of position 0 raised by %0d in every field", count_offset));
+    fresh_start();
+    counting = 1;
+    field_cases(list);
+    saturation_cases(list);
+    foreach (list[i]) void'(add_legal(list[i].name, list[i].cfg, AMPLITUDE_UNIT));
+
+    // the case of the plan's review: two typical slots back to back
+    cfg = workload_typical(random_c_init());
+    void'(add_legal("typical_a", cfg, AMPLITUDE_UNIT));
+    cfg.c_init = random_c_init();
+    void'(add_legal("typical_b", cfg, AMPLITUDE_UNIT));
+    drain();
+    counting = 0;
+
+    fields = 0;
+    foreach (slots[k]) if (slots[k].legal) fields += slots[k].polar_fields;
+    note($sformatf("%0d fields counted at the accumulation loop, %0d sent", counted_fields, fields));
+    if (counted_fields != fields) error($sformatf("%0d fields counted, %0d expected", counted_fields, fields));
+  endtask
+
+  // ==========================================================================
+  // config_index: configuration beats with index 2 and 3, demapper running
+  // ==========================================================================
+
+  // A beat 0 followed by a beat of index 2 or 3 makes its slot illegal, and a
+  // beat of index 2 or 3 while the block waits for a beat 0 is dropped. One
+  // slot starts on its first beat, the other (1-bit HARQ-ACK) waits for its
+  // derived configuration.
+  task automatic test_config_index();
+    slot_cfg_t    kinds[2];
+    logic [127:0] beat0;
+    logic [127:0] beat1;
+    int           id;
+    west_gap_percent    = 0;
+    ldpc_ready_percent  = 100;
+    polar_ready_percent = 100;
+    kinds[0] = small_slot(random_c_init());
+    kinds[1] = make_cfg(4, 8, 14'h0804, random_c_init(), 2, 1, 32, 48, 30, 512, 0, 0);
+    for (int index = 2; index <= 3; index++) begin
+      foreach (kinds[j]) begin
+        // while waiting for a beat 0: before the first slot and after a slot's last beat
+        kinds[j].c_init = random_c_init();
+        slots[add_legal($sformatf("before_%0d_%0d", index, j), kinds[j])].model.config_beats(kinds[j], beat0, beat1);
+        beat0[1:0] = 2'(index);
+        add_raw(1'b1, beat0);
+        beat1[1:0] = 2'(index);
+        add_raw(1'b1, beat1);
+
+        // in place of beat 1
+        kinds[j].c_init = random_c_init();
+        id = add_slot($sformatf("index_%0d_%0d", index, j), kinds[j], AMPLITUDE_SMALL, 0);
+        slots[id].beats[1].data[1:0] = 2'(index);
+        slots[id].legal = 0;
+        slots[id].state = SLOT_ILLEGAL;
+        add_rest(id, 0);
+        void'(add_legal($sformatf("after_%0d_%0d", index, j), kinds[1 - j]));
+      end
+    end
+    drain();
+    if (dropped_stalls > 0) error($sformatf("beats to be dropped stalled %0d clk_dmp cycles", dropped_stalls));
+  endtask
+
+  // ==========================================================================
+  // stall_limits: each east port stopped until the west port stalls
+  // ==========================================================================
+
+  // The smallest slots: one data symbol of 12 REs (a full and a half beat), and
+  // two symbols with a Reed-Muller field of 3 bits on 12 REs
+  function automatic slot_cfg_t smallest(bit [30:0] c_init);
+    return make_cfg(2, 1, 14'h1fff, c_init, 1, 0, 0, 0, 0, 0, 0, 0);
+  endfunction
+
+  function automatic slot_cfg_t smallest_uci(bit [30:0] c_init);
+    return make_cfg(2, 1, 14'h0fff, c_init, 1, 0, 0, 0, 3, 24, 0, 0);
+  endfunction
+
+  // clk_dmp cycles with no west beat taken, after which every buffer
+  // ahead of the stopped port is taken as full
+  localparam int SATURATED_CYCLES = 1000;
+
+  task automatic stall_port(int port, int slots_sent);
+    probe_sample_t state;
+    longint        accepted_before;
+    int            quiet;
+    realtime       start;
+    if (port == PORT_LDPC) ldpc_hold = 1;
+    else polar_hold = 1;
+    for (int i = 0; i < slots_sent; i++) begin
+      // slots with no UCI between those with a field
+      if (i % 3 == 1) void'(add_legal($sformatf("%s_uci_%0d", port_name(port), i), smallest_uci(random_c_init())));
+      else void'(add_legal($sformatf("%s_data_%0d", port_name(port), i), smallest(random_c_init())));
+    end
+    quiet = 0;
+    start = $realtime;
+    while (quiet < SATURATED_CYCLES && $realtime - start < 30000.0) begin
+      accepted_before = west_accepted;
+      @(posedge dmp_clock);
+      quiet = (west_accepted == accepted_before && west_queue.size() > 0) ? quiet + 1 : 0;
+    end
+    state = probe_now;
+    note($sformatf("%s stopped: no west beat taken for %0d clk_dmp cycles, %0d west beats queued, %0d slots handed to polar, %0d sent; %s, %s",
+                   port_name(port), quiet, west_queue.size(), probe_pushes.size(), probe_pops.size(), tag_text(state), turn_text(state)));
+    if (quiet < SATURATED_CYCLES) error($sformatf("%s stopped: the west port kept taking beats", port_name(port)));
+    if (port == PORT_LDPC && (state.ldpc_fill < 8 || !state.turn_out_valid || state.entry_valid != 2'b11)) begin
+      error("ldpc stopped: the LDPC FIFO, the corner turn's output and both slot entries were not all taken");
+    end
+    if (port == PORT_POLAR && (state.polar_fill < 8 || state.entry_valid != 2'b11)) begin
+      error("polar stopped: the polar FIFO and both slot entries were not all taken");
+    end
+    if (port == PORT_LDPC) ldpc_hold = 0;
+    else polar_hold = 0;
+    drain(500.0);
+  endtask
+
+  task automatic test_stall_limits();
+    west_gap_percent    = 0;
+    ldpc_ready_percent  = 100;
+    polar_ready_percent = 100;
+    stall_port(PORT_LDPC, 40);
+    stall_port(PORT_POLAR, 40);
+
+    // both ports stopped, then started in the other order
+    ldpc_hold  = 1;
+    polar_hold = 1;
+    for (int i = 0; i < 12; i++) void'(add_legal($sformatf("both_%0d", i), (i % 2) ? smallest_uci(random_c_init()) : smallest(random_c_init())));
+    #(3us);
+    polar_hold = 0;
+    #(1us);
+    ldpc_hold = 0;
+    drain();
+  endtask
+
+  // ==========================================================================
   // back_to_back: equal configurations with different UCI payloads
   // ==========================================================================
 
@@ -1248,6 +1988,19 @@
       "reset_dec_turn_started": test_reset_dec_turn(1);
       "reset_dec_take":  test_reset_dec_take();
       "reset_dec_last_beat": test_reset_dec_last_beat();
+      "tag_queue_overrun":              tag_queue_overrun(MODE_CASE);
+      "tag_queue_overrun_control":      tag_queue_overrun(MODE_CONTROL);
+      "tag_queue_overrun_no_reset":     tag_queue_overrun(MODE_QUIET);
+      "tag_generation_wrap":            tag_generation_wrap(MODE_CASE);
+      "tag_generation_wrap_control":    tag_generation_wrap(MODE_CONTROL);
+      "tag_generation_wrap_no_reset":   tag_generation_wrap(MODE_QUIET);
+      "late_tile_take":                 late_tile_take(MODE_CASE);
+      "late_tile_take_control":         late_tile_take(MODE_CONTROL);
+      "turn_unstarted_ahead":           turn_unstarted_ahead(MODE_CASE);
+      "turn_unstarted_ahead_control":   turn_unstarted_ahead(MODE_CONTROL);
+      "contributions":                  test_contributions();
+      "config_index":                   test_config_index();
+      "stall_limits":                   test_stall_limits();
       "back_to_back": test_back_to_back();
       "workload":     test_workload();
       "random":       test_random();
diff -ruN a/tb/uci_tb_pkg.sv b/tb/uci_tb_pkg.sv
--- a/tb/uci_tb_pkg.sv
+++ b/tb/uci_tb_pkg.sv
@@ -24,6 +24,9 @@
   localparam int AMPLITUDE_SMALL = 15;
   localparam int AMPLITUDE_FULL  = 127;
 
+  // every LLR is +1 once descrambled, so that each sum counts its contributions
+  localparam int AMPLITUDE_UNIT  = 0;
+
   // internal state of the design at one core edge, from the probe wrapper
   typedef struct {
     longint     cycle;          // core_cycles at the edge
@@ -51,8 +54,30 @@
     bit         turn_out_abort;
     bit         turn_out_entry;
     logic [1:0] ldpc_started;   // corner turn's started flags
+    bit         polar_push;     // polar_begin, a slot handed to polar
+    bit         push_entry;     // polar_begin_entry
+    bit         polar_pop;      // a slot's first polar beat taken
+    logic [1:0] polar_started;
+    logic [1:0] ldpc_begun;
+    logic [1:0] prior_ldpc_begun;
+    logic [1:0] prior_polar_begun;
+    logic [1:0] turn_tiles;     // entries with tiles in the corner turn
   } probe_sample_t;
 
+  // accumulation loop of polar rate recovery at one core edge
+  typedef struct {
+    bit           accept;       // a field taken, into half accept_half
+    logic [2:0]   field;
+    bit           slot_first;
+    bit           accept_half;
+    logic [1:0]   write;        // a sum written into buffer 0 or 1
+    logic [5:0]   address;      // half and row pair of the write
+    logic [159:0] written;      // 10-bit sums written, per lane
+    logic [159:0] added;        // contributions added, per lane
+    bit           drain_start;
+    bit           drain_half;
+  } accumulation_sample_t;
+
   // ==========================================================================
   // Random source
   // ==========================================================================
@@ -270,7 +295,12 @@
     low = (amplitude >= 127) ? -127 : -amplitude - 1;
     if (cfg.prbs >= 1 && cfg.prbs <= 51 && (cfg.qm == 2 || cfg.qm == 4 || cfg.qm == 6 || cfg.qm == 8)) begin
       total = s.model.llr_count(cfg);
-      for (int i = 0; i < total; i++) llr.push_back(8'(rng.range(low, amplitude)));
+      if (amplitude == AMPLITUDE_UNIT) begin
+        s.model.make_gold(cfg.c_init, total);
+        for (int i = 0; i < total; i++) llr.push_back(s.model.gold[i] ? -8'sd1 : 8'sd1);
+      end else begin
+        for (int i = 0; i < total; i++) llr.push_back(8'(rng.range(low, amplitude)));
+      end
       s.model.llr_beats(cfg, llr, data);
       per_symbol   = s.model.symbol_llrs(cfg);
       symbol_beats = s.model.beats_per_symbol(cfg);
