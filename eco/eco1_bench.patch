diff --git a/tb/uci_demux_probe_tb.sv b/tb/uci_demux_probe_tb.sv
index 6fc36f6..a8d5d8b 100644
--- a/tb/uci_demux_probe_tb.sv
+++ b/tb/uci_demux_probe_tb.sv
@@ -14,17 +14,33 @@ module uci_demux_probe_tb;
   // value it had before the edge, as the logic that it feeds sees it.
   always @(posedge bench.core_clock) begin : sample
     probe_sample_t now;
-    now.cycle         = 0;
-    now.release_entry = bench.dut.entry_release;
-    now.entry_valid   = bench.dut.entry_valid;
-    now.reset_first   = !bench.dut.core_dec_reset_n && !bench.dut.dec_reset_seen;
-    now.started       = bench.dut.started_any;
-    now.discard       = bench.dut.entry_discard;
-    now.polar_drop    = bench.dut.polar_drop;
-    now.turn_idle     = bench.dut.turn_idle;
-    now.polar_idle    = bench.dut.polar_idle;
-    now.drain_active  = bench.dut.u_polar.drain_active;
-    now.polar_fill    = int'(bench.dut.u_polar_fifo.write_fill);
+    now.cycle           = 0;
+    now.release_entry   = bench.dut.entry_release;
+    now.entry_valid     = bench.dut.entry_valid;
+    now.reset_first     = !bench.dut.core_dec_reset_n && !bench.dut.dec_reset_seen;
+    now.started         = bench.dut.started_any;
+    now.discard         = bench.dut.entry_discard;
+    now.polar_drop      = bench.dut.polar_drop;
+    now.turn_idle       = bench.dut.turn_idle;
+    now.polar_idle      = bench.dut.polar_idle;
+    now.drain_active    = bench.dut.u_polar.drain_active;
+    now.polar_fill      = int'(bench.dut.u_polar_fifo.write_fill);
+    now.ldpc_fill       = int'(bench.dut.u_ldpc_fifo.write_fill);
+    now.slot_begin      = bench.dut.begin_delayed;
+    now.write_entry     = bench.dut.write_entry;
+    now.generation      = bench.dut.entry_generation;
+    now.tag_count       = int'(bench.dut.polar_tag_count);
+    now.tag_entry       = bench.dut.polar_tag_entry;
+    now.tag_generation  = bench.dut.polar_tag_generation;
+    for (int b = 0; b < 3; b++) begin
+      now.tile_full[b]  = bench.dut.u_corner_turn.full[b];
+      now.tile_first[b] = bench.dut.u_corner_turn.tile_info[b].slot_first;
+      now.tile_entry[b] = bench.dut.u_corner_turn.tile_info[b].entry;
+    end
+    now.turn_out_valid  = bench.dut.u_corner_turn.out_valid;
+    now.turn_out_abort  = bench.dut.u_corner_turn.out_abort;
+    now.turn_out_entry  = bench.dut.u_corner_turn.out_entry;
+    now.ldpc_started    = bench.dut.ldpc_started;
     bench.probe_edge(now);
   end
 
diff --git a/tb/uci_demux_tb.sv b/tb/uci_demux_tb.sv
index da929b8..fb74273 100644
--- a/tb/uci_demux_tb.sv
+++ b/tb/uci_demux_tb.sv
@@ -134,6 +134,7 @@ module uci_demux_tb;
   probe_sample_t probe_releases[$];
   probe_sample_t probe_resets[$];
   probe_sample_t probe_after_resets[$];
+  probe_sample_t probe_begins[$];
 
   function automatic void probe_edge(probe_sample_t sample);
     sample.cycle  = core_cycles;
@@ -142,6 +143,7 @@ module uci_demux_tb;
     probe_now     = sample;
     if (sample.release_entry != 2'b00) probe_releases.push_back(sample);
     if (sample.reset_first) probe_resets.push_back(sample);
+    if (sample.slot_begin) probe_begins.push_back(sample);
   endfunction
 
   // ==========================================================================
diff --git a/tb/uci_demux_tests.svh b/tb/uci_demux_tests.svh
index 88a2470..3c2cf72 100644
--- a/tb/uci_demux_tests.svh
+++ b/tb/uci_demux_tests.svh
@@ -702,6 +702,363 @@
     drain();
   endtask
 
+  // ==========================================================================
+  // reset_dec_turn: decoder reset while a released slot waits behind the one ahead
+  // ==========================================================================
+
+  // QPSK on 1 PRB: CSI part 1 takes 128 of the 144 REs, so the data is one
+  // tile of 16 REs and one polar field
+  function automatic slot_cfg_t one_tile(bit [30:0] c_init);
+    return make_cfg(2, 1, 14'h0804, c_init, 1, 0, 0, 0, 20, 256, 0, 0);
+  endfunction
+
+  // QPSK on 4 PRBs with CSI part 1 on 490 of the 576 REs: one field of 64
+  // polar beats, and six data tiles (12 LDPC beats), so that its last tile
+  // stays in the corner turn while the LDPC port stalls
+  function automatic slot_cfg_t turn_ahead(bit [30:0] c_init);
+    return make_cfg(2, 4, 14'h0804, c_init, 1, 0, 0, 0, 60, 980, 0, 0);
+  endfunction
+
+  // West beats of the slot after next before the reset. Its entry is taken
+  // once beat 0 has passed the input FIFO and the configuration has been
+  // derived, which takes up to about 48 clk_dmp cycles.
+  localparam int TURN_TAKEN_BEATS = 100;
+
+  // Slots that no port had seen at the reset come out whole on both ports or
+  // on neither.
+  function automatic void check_whole_or_absent(slot_record s);
+    bit whole;
+    bit absent;
+    whole  = s.done[PORT_LDPC] && s.done[PORT_POLAR];
+    absent = !s.seen[PORT_LDPC] && !s.seen[PORT_POLAR];
+    if (!whole && !absent) begin
+      error($sformatf("%s: ldpc %0d of %0d beats, polar %0d of %0d fields, not whole on both ports nor absent from both",
+                      s.label(), s.ldpc_next, s.ldpc_expect.size(), s.fields_done, s.polar_fields));
+    end
+  endfunction
+
+  // The slot N (held) has been read out, its one tile waits in the corner turn
+  // behind the LDPC beats of the slot ahead, and its entry has taken the slot
+  // after next. The polar port either stalls behind the slot ahead too, or has
+  // begun to carry N (polar_running).
+  task automatic reset_turn_case(string suffix, bit polar_running);
+    slot_record    ahead;
+    slot_record    held;
+    slot_record    next;
+    slot_record    after_next;
+    slot_record    touched[$];
+    probe_sample_t state;
+    int            aborts_before[2];
+    int            errors_before;
+    bit            held_entry;
+    bit            ahead_entry;
+    bit            tile_waiting;
+    bit            tag_stale;
+    realtime       start;
+
+    errors_before = errors;
+    printed       = 0;
+
+    // the abort beats of the last reset go first
+    start = $realtime;
+    while ((port_abort_due[PORT_LDPC] || port_abort_due[PORT_POLAR]) && $realtime - start < 2000.0) @(posedge dec_clock);
+    if (port_abort_due[PORT_LDPC] || port_abort_due[PORT_POLAR]) error("the abort beats of the last reset never left");
+    ldpc_hold     = 1;
+    polar_hold    = !polar_running;
+    probe_begins.delete();
+    ahead      = slots[add_legal({"ahead", suffix}, turn_ahead(random_c_init()))];
+    held       = slots[add_legal({"held", suffix}, one_tile(random_c_init()))];
+    next       = slots[add_legal({"next", suffix}, small_slot(random_c_init()))];
+    after_next = slots[add_legal({"after_next", suffix}, small_slot(random_c_init()))];
+    touched    = '{ahead, held, next, after_next};
+
+    // The polar decoder stops once N's first polar beat is in, so that N's
+    // polar beats are in flight at the reset.
+    start = $realtime;
+    while (!(after_next.accepted >= TURN_TAKEN_BEATS && (!polar_running || held.seen[PORT_POLAR]))
+           && $realtime - start < 10000.0) begin
+      @(posedge dec_clock);
+      if (polar_running && held.seen[PORT_POLAR]) polar_hold = 1;
+    end
+    wait_core_cycles(20);
+    @(posedge dec_clock);
+    #(rng.range(30, DEC_PERIOD_PS - 30) * 1ps);
+
+    // the state must be there at the reset, or the case proves nothing
+    if (after_next.accepted < TURN_TAKEN_BEATS) begin
+      error($sformatf("%s: only %0d west beats of the slot after next accepted, so its entry was not taken",
+                      held.label(), after_next.accepted));
+    end
+    if (!held.fully_sent || !next.fully_sent) error($sformatf("%s or %s not accepted in full", held.label(), next.label()));
+    if (held.seen[PORT_LDPC]) error($sformatf("%s: a beat left on ldpc before the reset", held.label()));
+    if (ahead.done[PORT_LDPC] || !ldpc_valid || ldpc_ready || ldpc_abort || !ldpc_matches(ahead, ahead.ldpc_next)) begin
+      error($sformatf("%s: ldpc was not stalled on its beat %0d (ldpc_valid %0d, ldpc_ready %0d)",
+                      ahead.label(), ahead.ldpc_next, ldpc_valid, ldpc_ready));
+    end
+    if (polar_running) begin
+      if (!ahead.done[PORT_POLAR] || !held.seen[PORT_POLAR]) begin
+        error($sformatf("%s: no polar beat out while its tile waits (%0d polar beats, polar of %s done %0d)",
+                        held.label(), held.beats_received[PORT_POLAR], ahead.label(), ahead.done[PORT_POLAR]));
+      end
+    end else begin
+      if (held.seen[PORT_POLAR] || ahead.seen[PORT_POLAR] || !polar_valid || polar_ready || !polar_start
+          || !polar_matches(ahead)) begin
+        error($sformatf("%s: polar was not stalled on the first beat of %s (polar_valid %0d, polar_ready %0d)",
+                        held.label(), ahead.label(), polar_valid, polar_ready));
+      end
+    end
+    note($sformatf("%s: %0d polar beats out, none on ldpc; %s offered on ldpc, %0d west beats of %s in",
+                   held.label(), held.beats_received[PORT_POLAR], ahead.label(), after_next.accepted, after_next.label()));
+
+    aborts_before[PORT_LDPC]  = port_aborts[PORT_LDPC];
+    aborts_before[PORT_POLAR] = port_aborts[PORT_POLAR];
+    probe_resets.delete();
+    hold_reset(RESET_DEC, rng.range(10, 60), 0, $sformatf("%s released, its tile in the corner turn", held.label()));
+    ldpc_hold  = 0;
+    polar_hold = 0;
+
+    // the same from the design's own registers, at the edge that decides
+    if (!probe_present) begin
+      note("internal state not sampled: no probe wrapper around the bench");
+    end else if (probe_resets.size() == 0 || probe_begins.size() < 4) begin
+      error($sformatf("%s: %0d slot begins and %0d reset edges sampled", held.label(), probe_begins.size(), probe_resets.size()));
+    end else begin
+      state       = probe_resets[0];
+      ahead_entry = probe_begins[0].write_entry;
+      held_entry  = probe_begins[1].write_entry;
+      note($sformatf("at the reset: %s in entry %0d, %s in %0d; entries valid %b, generation %b, started %b, %0d polar tags (entry %b, generation %b), tiles full %b first %b entry %b, turn output %0d entry %0d, ldpc FIFO %0d, polar FIFO %0d",
+                     ahead.label(), ahead_entry, held.label(), held_entry,
+                     state.entry_valid, state.generation, state.started, state.tag_count, state.tag_entry,
+                     state.tag_generation, state.tile_full, state.tile_first, state.tile_entry, state.turn_out_valid,
+                     state.turn_out_entry, state.ldpc_fill, state.polar_fill));
+      if (probe_begins[0].cycle > state.cycle || probe_begins[3].cycle > state.cycle
+          || (probe_begins.size() > 4 && probe_begins[4].cycle <= state.cycle)) begin
+        error($sformatf("%s: %0d slot begins, not four, before the reset", held.label(), probe_begins.size()));
+      end
+      if (held_entry == ahead_entry || probe_begins[3].write_entry != held_entry || probe_begins[2].write_entry != ahead_entry) begin
+        error($sformatf("%s: slots began in entries %0d %0d %0d %0d, so the slot after next did not take its entry",
+                        held.label(), probe_begins[0].write_entry, probe_begins[1].write_entry,
+                        probe_begins[2].write_entry, probe_begins[3].write_entry));
+      end
+      if (!state.entry_valid[held_entry]) error($sformatf("%s: its entry was free at the reset", held.label()));
+      tile_waiting = 0;
+      for (int b = 0; b < 3; b++) begin
+        if (state.tile_full[b] && state.tile_first[b] && state.tile_entry[b] == held_entry) tile_waiting = 1;
+      end
+      if (!tile_waiting) error($sformatf("%s: its first tile was not in the corner turn at the reset", held.label()));
+      if (!state.turn_out_valid || state.turn_out_abort || state.turn_out_entry != ahead_entry || state.ldpc_fill < 8) begin
+        error($sformatf("%s: the LDPC FIFO (%0d entries) and the corner turn output were not full with %s",
+                        held.label(), state.ldpc_fill, ahead.label()));
+      end
+      if (!polar_running) begin
+        tag_stale = 0;
+        for (int t = 0; t < 2; t++) begin
+          if (t < state.tag_count && state.tag_entry[t] == held_entry
+              && state.tag_generation[t] != state.generation[held_entry]) begin
+            tag_stale = 1;
+          end
+        end
+        if (!tag_stale) error($sformatf("%s: no polar tag of it queued behind the newer use of its entry", held.label()));
+        if (state.polar_fill < 8) error($sformatf("%s: the polar FIFO held %0d entries", held.label(), state.polar_fill));
+      end
+    end
+
+    void'(add_legal({"after_turn", suffix}, small_slot(random_c_init())));
+    drain(500.0);
+
+    // Slots seen before the reset are lost and follow the bench's own rules.
+    // Every other slot is whole on both ports or on neither, and each port
+    // carries one abort beat first.
+    foreach (touched[i]) begin
+      if (touched[i].state != SLOT_LOST) check_whole_or_absent(touched[i]);
+    end
+    if (polar_running && held.seen[PORT_LDPC]) begin
+      error($sformatf("%s: started on polar before the reset, then sent on ldpc after it", held.label()));
+    end
+    for (int p = 0; p < 2; p++) begin
+      if (port_aborts[p] - aborts_before[p] != 1) begin
+        error($sformatf("%s: %0d abort beats after the reset, expected 1", port_name(p), port_aborts[p] - aborts_before[p]));
+      end
+    end
+    case_result({"turn", suffix}, errors_before);
+  endtask
+
+  task automatic test_reset_dec_turn(bit polar_running);
+    longint edge_ps;
+    longint edge_cycle;
+    west_gap_percent    = 0;
+    ldpc_ready_percent  = 100;
+    polar_ready_percent = 100;
+    reset_turn_case("_0", polar_running);
+
+    // A restart clears whatever the first round left, and one slot after it
+    // puts N of the second round in the other entry.
+    restart_at(now_ps() + 1000, edge_ps, edge_cycle);
+    void'(add_legal("entry_swap", small_slot(random_c_init())));
+    drain(500.0);
+    reset_turn_case("_1", polar_running);
+    void'(add_legal("final", small_slot(random_c_init())));
+    drain();
+    if (resets_done < 3) error("fewer resets than planned");
+  endtask
+
+  // ==========================================================================
+  // reset_dec_take: decoder reset in each cycle around the one in which a
+  // released entry, whose slot still has tiles in the corner turn, takes the
+  // slot after next
+  // ==========================================================================
+
+  function automatic probe_sample_t begin_number(longint cycle, int n);
+    probe_sample_t none;
+    int seen;
+    seen = 0;
+    foreach (probe_begins[i]) begin
+      if (probe_begins[i].cycle > cycle) begin
+        seen++;
+        if (seen == n) return probe_begins[i];
+      end
+    end
+    none.cycle = -1;
+    return none;
+  endfunction
+
+  task automatic reset_on_begin(string name, slot_cfg_t first, slot_cfg_t second, slot_cfg_t third, int shifts[$]);
+    probe_sample_t found;
+    probe_sample_t rel;
+    probe_sample_t seen;
+    longint        first_ps;
+    longint        origin_ps;
+    longint        edge_ps;
+    longint        origin_cycle;
+    longint        offset;
+    longint        release_offset;
+    longint        target;
+    longint        pattern;
+    int            ids[3];
+    int            errors_before;
+    realtime       start;
+
+    pattern = clock_pattern_ps();
+    restart_at(now_ps() + 1000, first_ps, origin_cycle);
+    probe_releases.delete();
+    probe_begins.delete();
+    ids[0] = add_legal({name, "_find_a"}, first);
+    ids[1] = add_legal({name, "_find_b"}, second);
+    ids[2] = add_legal({name, "_find_c"}, third);
+    start = $realtime;
+    while (begin_number(origin_cycle, 3).cycle < 0 && $realtime - start < 30000.0) @(posedge core_clock);
+    found = begin_number(origin_cycle, 3);
+    rel   = release_after(origin_cycle);
+    if (found.cycle < 0 || rel.cycle < 0) begin
+      error($sformatf("%s: no third begin or no release", name));
+      return;
+    end
+    offset = found.cycle - origin_cycle;
+    release_offset = rel.cycle - origin_cycle;
+    note($sformatf("%s: release %0d, third begin %0d (write_entry %0d, ldpc_started %b, turn idle %0d)",
+                   name, release_offset, offset, found.write_entry, found.ldpc_started, found.turn_idle));
+    if (found.ldpc_started == 2'b00) error($sformatf("%s: no slot had tiles in the corner turn at the third begin", name));
+    drain(500.0);
+
+    foreach (shifts[j]) begin
+      errors_before = errors;
+      printed       = 0;
+      origin_ps = first_ps + pattern * ((now_ps() + 1000 - first_ps + pattern - 1) / pattern);
+      restart_at(origin_ps, edge_ps, origin_cycle);
+      probe_releases.delete();
+      probe_begins.delete();
+      probe_resets.delete();
+      probe_after_resets.delete();
+      ids[0] = add_legal($sformatf("%s_a_%0d", name, shifts[j]), first);
+      ids[1] = add_legal($sformatf("%s_b_%0d", name, shifts[j]), second);
+      ids[2] = add_legal($sformatf("%s_c_%0d", name, shifts[j]), third);
+      target = origin_cycle + offset + shifts[j];
+      do @(posedge core_clock); while (core_cycles < target - 3);
+      #((core_period_ps / 2) * 1ps);
+      hold_reset(RESET_DEC, rng.range(10, 60), 0, $sformatf("begin %0d", shifts[j]));
+      found = begin_number(origin_cycle, 3);
+      seen.cycle = -1;
+      if (probe_resets.size() > 0) seen = probe_resets[0];
+      if (seen.cycle < 0 || seen.cycle - origin_cycle != offset + shifts[j]) begin
+        error($sformatf("%s %0d: the reset reached the core at cycle %0d, not at %0d", name, shifts[j],
+                        seen.cycle - origin_cycle, offset + shifts[j]));
+      end
+      note($sformatf("shift %0d: reset seen %0d, third begin %0d, release %0d; at reset started %b discard %b ldpc_started %b entries %b released %b begin %0d",
+                     shifts[j], seen.cycle - origin_cycle, found.cycle - origin_cycle, release_after(origin_cycle).cycle - origin_cycle,
+                     seen.started, seen.discard, seen.ldpc_started, seen.entry_valid, seen.release_entry, seen.slot_begin));
+      if (probe_after_resets.size() > 0)
+        note($sformatf("one edge later: discard %b, polar_drop %b, started %b", probe_after_resets[0].discard,
+                       probe_after_resets[0].polar_drop, probe_after_resets[0].started));
+      void'(add_legal($sformatf("%s_after_%0d", name, shifts[j]), small_slot(random_c_init())));
+      drain(500.0);
+      case_result($sformatf("begin %s %0d", name, shifts[j]), errors_before);
+    end
+  endtask
+
+  task automatic test_reset_dec_take();
+    int shifts[$];
+    west_gap_percent    = 0;
+    ldpc_ready_percent  = 100;
+    polar_ready_percent = 100;
+    wait_core_cycles(4);
+    shifts = '{-3, -2, -1, 0, 1, 2, 3};
+    reset_on_begin("ldpc", data_tail(random_c_init()), make_cfg(2, 1, 14'h0804, random_c_init(), 1, 0, 0, 0, 0, 0, 0, 0),
+                   make_cfg(2, 1, 14'h0804, random_c_init(), 1, 0, 0, 0, 0, 0, 0, 0), shifts);
+    void'(add_legal("final", small_slot(random_c_init())));
+    drain();
+  endtask
+
+
+  // LDPC decoder stalled while the released slot's last beat waits in the
+  // corner turn's output register and its entry takes the next slot
+  task automatic test_reset_dec_last_beat();
+    slot_record a;
+    slot_record c;
+    realtime    start;
+    int         threshold;
+    west_gap_percent    = 0;
+    ldpc_ready_percent  = 100;
+    polar_ready_percent = 100;
+    a = slots[add_legal("held_a", data_tail(random_c_init()))];
+    void'(add_legal("held_b", make_cfg(2, 1, 14'h0804, random_c_init(), 1, 0, 0, 0, 0, 0, 0, 0)));
+    c = slots[add_legal("held_c", make_cfg(2, 1, 14'h0804, random_c_init(), 1, 0, 0, 0, 0, 0, 0, 0))];
+    if (!$value$plusargs("threshold=%d", threshold)) threshold = 421;
+    while (a.beats_received[PORT_LDPC] < threshold) @(posedge dec_clock);
+    ldpc_hold = 1;
+    start = $realtime;
+    while (probe_begins.size() < 3 && $realtime - start < 20000.0) @(posedge core_clock);
+    #(500ns);
+    note($sformatf("before reset: begins %0d, ldpc_started %b, started %b, entries %b, a has %0d ldpc beats",
+                   probe_begins.size(), probe_now.ldpc_started, probe_now.started, probe_now.entry_valid,
+                   a.beats_received[PORT_LDPC]));
+    probe_resets.delete();
+    pulse_reset(RESET_DEC, RESET_CORE, 0, 30, 0);
+    ldpc_hold = 0;
+
+    // Only the last beat of A waits, in the corner turn's output register,
+    // and the third slot has taken A's entry.
+    if (probe_resets.size() == 0 || probe_begins.size() < 3) begin
+      error($sformatf("%s: %0d slot begins and %0d reset edges sampled", a.label(), probe_begins.size(), probe_resets.size()));
+    end else begin
+      probe_sample_t state;
+      bit            tile_left;
+      state = probe_resets[0];
+      tile_left = 0;
+      for (int b = 0; b < 3; b++) begin
+        if (state.tile_full[b] && state.tile_entry[b] == probe_begins[0].write_entry) tile_left = 1;
+      end
+      if (probe_begins[2].write_entry != probe_begins[0].write_entry || probe_begins[2].cycle > state.cycle) begin
+        error($sformatf("%s: the third slot had not taken its entry at the reset", a.label()));
+      end
+      if (!state.turn_out_valid || state.turn_out_abort || state.turn_out_entry != probe_begins[0].write_entry || tile_left
+          || state.ldpc_started[probe_begins[0].write_entry]) begin
+        error($sformatf("%s: its last beat was not alone in the corner turn's output register at the reset", a.label()));
+      end
+    end
+    void'(add_legal("held_after", small_slot(random_c_init())));
+    drain();
+  endtask
+
   // ==========================================================================
   // back_to_back: equal configurations with different UCI payloads
   // ==========================================================================
@@ -879,10 +1236,18 @@
       "backpressure": test_backpressure();
       "illegal":      test_illegal();
       "reset_dmp":    test_reset(RESET_DMP);
-      "reset_dec":    test_reset(RESET_DEC);
+      "reset_dec": begin
+        test_reset(RESET_DEC);
+        test_reset_dec_turn(0);
+        test_reset_dec_turn(1);
+      end
       "reset_core":   test_reset(RESET_CORE);
       "reset_dec_polar": test_reset_dec_polar();
       "reset_release":   test_reset_release();
+      "reset_dec_turn":  test_reset_dec_turn(0);
+      "reset_dec_turn_started": test_reset_dec_turn(1);
+      "reset_dec_take":  test_reset_dec_take();
+      "reset_dec_last_beat": test_reset_dec_last_beat();
       "back_to_back": test_back_to_back();
       "workload":     test_workload();
       "random":       test_random();
diff --git a/tb/uci_tb_pkg.sv b/tb/uci_tb_pkg.sv
index db4c4ee..1806526 100644
--- a/tb/uci_tb_pkg.sv
+++ b/tb/uci_tb_pkg.sv
@@ -37,6 +37,20 @@ package uci_tb_pkg;
     bit         polar_idle;
     bit         drain_active;
     int         polar_fill;     // polar FIFO entries seen by its write side
+    int         ldpc_fill;      // LDPC FIFO entries seen by its write side
+    bit         slot_begin;     // begin_delayed, with write_entry valid
+    bit         write_entry;
+    logic [1:0] generation;     // entry_generation
+    int         tag_count;      // polar_tag_count
+    logic [1:0] tag_entry;      // polar_tag_entry
+    logic [1:0] tag_generation; // polar_tag_generation
+    logic [2:0] tile_full;      // corner turn buffers holding a tile
+    logic [2:0] tile_first;     // the tile is its slot's first
+    logic [2:0] tile_entry;     // slot entry of the tile
+    bit         turn_out_valid; // corner turn output register
+    bit         turn_out_abort;
+    bit         turn_out_entry;
+    logic [1:0] ldpc_started;   // corner turn's started flags
   } probe_sample_t;
 
   // ==========================================================================
