diff -ruN a/tb/uci_demux_tb.sv b/tb/uci_demux_tb.sv
--- a/tb/uci_demux_tb.sv
+++ b/tb/uci_demux_tb.sv
@@ -17,9 +17,6 @@
   localparam int DEC_PERIOD_PS  = 1000;
   localparam int SCAN_PERIOD_PS = 10000;
 
-  // edges a reset of another domain may take to close a port
-  localparam int CLOSE_EDGES = 3;
-
   localparam int PRINT_LIMIT = 40;
 
   localparam real SILENCE_NS = 20000.0;
@@ -242,6 +239,7 @@
       s.first_accept_cycle = core_cycles;
     end
     s.accepted++;
+    s.accept_cycle.push_back(core_cycles);
     if (s.accepted == s.beats.size()) begin
       s.fully_sent  = 1;
       s.accept_mark = west_accepted;
@@ -561,6 +559,7 @@
     if (s.field_next[f] == s.model.polar_beat_count(segment)) begin
       s.field_done[f] = 1;
       s.field_open    = -1;
+      s.field_end_cycle[f] = core_cycles;
       s.fields_done++;
       if (s.fields_done == s.polar_fields) begin
         s.done[PORT_POLAR]      = 1;
@@ -580,12 +579,13 @@
   bit  dmp_core_release   = 1'b0;
   bit  dec_core_release   = 1'b0;
 
+  // No port takes a transfer while the logic behind it is in reset, so none
+  // completes at an edge of its clock while rst_core_n is low, however soon
+  // after it fell.
   always @(posedge dmp_clock) begin : west_rules
     if (dmp_valid && dmp_ready) begin
       if (!rst_dmp_n) error("dmp_*: transfer while rst_dmp_n is low");
-      if (!rst_core_n && dmp_core_low_edges >= CLOSE_EDGES) begin
-        error($sformatf("dmp_*: transfer %0d clk_dmp edges after rst_core_n asserted", dmp_core_low_edges + 1));
-      end
+      if (!rst_core_n) error($sformatf("dmp_*: transfer while rst_core_n is low, at clk_dmp edge %0d after it fell", dmp_core_low_edges + 1));
     end
     if ((dmp_release_edge || dmp_core_release) && dmp_ready) error("dmp_ready high at the first clk_dmp edge after a reset release");
     dmp_release_edge = 1'b0;
@@ -625,10 +625,8 @@
     polar_moves = polar_valid && polar_ready;
     if (ldpc_moves && !rst_dec_n) error("ldpc_*: transfer while rst_dec_n is low");
     if (polar_moves && !rst_dec_n) error("polar_*: transfer while rst_dec_n is low");
-    if (!rst_core_n && dec_core_low_edges >= CLOSE_EDGES) begin
-      if (ldpc_moves) error($sformatf("ldpc_*: transfer %0d clk_dec edges after rst_core_n asserted", dec_core_low_edges + 1));
-      if (polar_moves) error($sformatf("polar_*: transfer %0d clk_dec edges after rst_core_n asserted", dec_core_low_edges + 1));
-    end
+    if (ldpc_moves && !rst_core_n) error($sformatf("ldpc_*: transfer while rst_core_n is low, at clk_dec edge %0d after it fell", dec_core_low_edges + 1));
+    if (polar_moves && !rst_core_n) error($sformatf("polar_*: transfer while rst_core_n is low, at clk_dec edge %0d after it fell", dec_core_low_edges + 1));
     if ((dec_release_edge || dec_core_release) && (ldpc_valid || polar_valid)) begin
       error("ldpc_valid or polar_valid high at the first clk_dec edge after a reset release");
     end
@@ -722,8 +720,8 @@
     end
   endfunction
 
-  // Core and decoder resets are decided at release: the west port may take beats
-  // until it has closed, and every slot taken before release is lost.
+  // Core and decoder resets are decided at release, and every slot taken before
+  // the release of rst_core_n is lost.
   function automatic void classify_at_release(int which);
     slot_record s;
     foreach (slots[k]) begin
diff -ruN a/tb/uci_demux_tests.svh b/tb/uci_demux_tests.svh
--- a/tb/uci_demux_tests.svh
+++ b/tb/uci_demux_tests.svh
@@ -11,6 +11,12 @@
       "review_polar": return 30000.0;
       "review_both":  return 30000.0;
       "review_ready": return 30000.0;
+      "cut_whole_ldpc_abort":        return 1000.0;
+      "cut_whole_polar_abort":       return 1000.0;
+      "dmp_reset_during_derivation": return 1000.0;
+      "cut_waiting_tile_abort":      return 1000.0;
+      "core_reset_short_pulse":      return 1000.0;
+      "release_phase_stall":         return 1000.0;
       default:        return 150.0;
     endcase
   endfunction
@@ -2239,6 +2245,16 @@
       "review_ready": test_review_ready();
       "review_abort_order": review_abort_order();
       "review_hold_workload": review_hold_workload();
+      "shared_symbol_cycles":          test_shared_symbol_cycles();
+      "cut_whole_ldpc_abort":          test_cut_whole_ldpc_abort();
+      "cut_whole_polar_abort":         test_cut_whole_polar_abort();
+      "dmp_reset_during_derivation":   test_dmp_reset_during_derivation();
+      "late_check_next_small_ack":     test_late_check_next_small_ack();
+      "cut_waiting_tile_abort":        test_cut_waiting_tile_abort();
+      "config_index_between_beats":    test_config_index_between_beats();
+      "core_reset_short_pulse":        test_core_reset_short_pulse();
+      "release_phase_stall":           test_release_phase_stall();
+      "core_reset_closes_ports":       test_core_reset_closes_ports();
 `endif
       default:        error($sformatf("unknown test %s", test_name));
     endcase
@@ -3079,5 +3095,685 @@
     if (review_holds != 0) error("review_hold_workload: a first field waited for a tag place with both decoders ready");
   endtask
 
+  // ==========================================================================
+  // Directed sweeps: shared parts
+  // ==========================================================================
+
+  int passes_failed = 0;
+
+  // Waits for the slots of one pass of a sweep. A slot that is not whole in
+  // time is reported, and the block is restarted so that the sweep goes on
+  // from a known state, with the beats still queued dropped. A pass with
+  // errors is named.
+  task automatic settle_pass(string name, int errors_before, int ids[$], real limit_ns);
+    realtime start;
+    bit      open;
+    start = $realtime;
+    do begin
+      open = 0;
+      foreach (ids[i]) begin
+        if (slots[ids[i]].legal && slots[ids[i]].state == SLOT_INTACT && !slots[ids[i]].finished()) open = 1;
+      end
+      if (open) @(posedge dec_clock);
+    end while (open && $realtime - start < limit_ns);
+    if (open) begin
+      foreach (ids[i]) begin
+        if (slots[ids[i]].legal && slots[ids[i]].state == SLOT_INTACT && !slots[ids[i]].finished()) begin
+          error($sformatf("%s: not whole after %0.0f ns (ldpc %0d of %0d beats, polar %0d of %0d fields), block restarted",
+                          slots[ids[i]].label(), limit_ns, slots[ids[i]].ldpc_next, slots[ids[i]].ldpc_expect.size(),
+                          slots[ids[i]].fields_done, slots[ids[i]].polar_fields));
+        end
+      end
+      west_queue.delete();
+      foreach (slots[k]) begin
+        if (slots[k].accepted == 0) slots[k].legal = 0;
+      end
+      fresh_start();
+    end
+    drain(200.0);
+    if (errors > errors_before) begin
+      passes_failed++;
+      note($sformatf("pass %s: %0d errors", name, errors - errors_before));
+    end
+  endtask
+
+  // Cut slots that a port carried whole with no abort beat after them
+  function automatic int whole_unaborted(int port);
+    int count;
+    count = 0;
+    foreach (slots[k]) begin
+      if (slots[k].abort_required && slots[k].done[port] && !slots[k].aborted[port]) count++;
+    end
+    return count;
+  endfunction
+
+  // ==========================================================================
+  // shared_symbol_cycles: CSI part 2 in the symbol of HARQ-ACK and CSI part 1
+  // ==========================================================================
+
+  // 256QAM on 51 PRBs with DMRS on symbols 0 and 11: HARQ-ACK, CSI part 1 and
+  // CSI part 2 take 128 REs each of symbol 1
+  function automatic slot_cfg_t shared_symbol(bit [30:0] c_init);
+    return make_cfg(8, 51, 14'h0801, c_init, 6, 20, 1024, 0, 60, 1024, 100, 1024);
+  endfunction
+
+  // Slot beat that carries the last LLR of a segment
+  function automatic int segment_last_beat(slot_record s, int segment);
+    polar_expect_t x;
+    int            field;
+    int            l;
+    int            k;
+    int            beat;
+    int            latest;
+    x      = s.model.polar[segment];
+    field  = x.field / 2;
+    latest = 0;
+    for (int j = x.offset / s.cfg.qm; j < (x.offset + x.e) / s.cfg.qm; j++) begin
+      l    = s.model.field_symbol[field][j];
+      k    = s.model.field_subcarrier[field][j];
+      beat = 2 + (s.model.symbol_base[l] / s.model.symbol_llrs(s.cfg)) * s.model.beats_per_symbol(s.cfg)
+             + (k * s.cfg.qm + s.cfg.qm - 1) / 16;
+      if (beat > latest) latest = beat;
+    end
+    return latest;
+  endfunction
+
+  // A segment of 8,192 LLRs takes about 640 cycles in the polar path
+  // (Specification section 4.2), and a smaller one no more.
+  localparam int SEGMENT_LIMIT_CYCLES = 640;
+  localparam int SLOT_LIMIT_CYCLES    = 4600;
+
+  // A segment is served from the later of its last LLR taken at dmp_* and
+  // the last beat of the polar run ahead of it, to its own last beat.
+  function automatic void check_segment_cycles(slot_record s);
+    longint ends[$];
+    longint ahead;
+    longint from;
+    longint served;
+    int     last_beat;
+    int     field;
+    string  names[3] = '{"HARQ-ACK", "CSI part 1", "CSI part 2"};
+    foreach (slots[k]) begin
+      for (int f = 0; f < 8; f++) begin
+        if (slots[k].field_done[f]) ends.push_back(slots[k].field_end_cycle[f]);
+      end
+    end
+    foreach (s.model.polar[i]) begin
+      field     = s.model.polar[i].field;
+      last_beat = segment_last_beat(s, i);
+      if (!s.field_done[field] || last_beat >= s.accept_cycle.size()) begin
+        error($sformatf("%s: %s segment %0d never left whole", s.label(), names[field / 2], field % 2));
+        continue;
+      end
+      ahead = 0;
+      foreach (ends[e]) begin
+        if (ends[e] < s.field_end_cycle[field] && ends[e] > ahead) ahead = ends[e];
+      end
+      from   = (s.accept_cycle[last_beat] > ahead) ? s.accept_cycle[last_beat] : ahead;
+      served = s.field_end_cycle[field] - from;
+      note($sformatf("%s: %s segment %0d (E %0d, N %0d, T %0d), last LLR in beat %0d, last polar beat %0d cycles after it, served in %0d cycles",
+                     s.label(), names[field / 2], field % 2, s.model.polar[i].e, s.model.polar[i].n, s.model.polar[i].t,
+                     last_beat, s.field_end_cycle[field] - s.accept_cycle[last_beat], served));
+      if (served > SEGMENT_LIMIT_CYCLES) begin
+        error($sformatf("%s: %s segment %0d served in %0d cycles, %0d allowed", s.label(), names[field / 2], field % 2,
+                        served, SEGMENT_LIMIT_CYCLES));
+      end
+    end
+  endfunction
+
+  // Back-to-back slots at the full input rate with both decoders ready. Every
+  // slot must leave within the slot limit and every segment within its bound,
+  // with no input stall.
+  task automatic test_shared_symbol_cycles();
+    int     ids[$];
+    longint cycles;
+    longint largest;
+    west_gap_percent    = 0;
+    ldpc_ready_percent  = 100;
+    polar_ready_percent = 100;
+    for (int i = 0; i < 4; i++) ids.push_back(add_legal($sformatf("shared_%0d", i), shared_symbol(random_c_init())));
+    wait_accepted(ids[0], 1);
+    west_count_stalls = 1;
+    west_stall_limit  = 0;
+    wait_queue_empty();
+    west_count_stalls = 0;
+    drain(500.0);
+
+    largest = 0;
+    foreach (ids[i]) begin
+      cycles = slots[ids[i]].last_out_cycle - slots[ids[i]].first_accept_cycle;
+      note($sformatf("%s: %0d CLK_CORE cycles from first configuration beat to last east beat", slots[ids[i]].label(), cycles));
+      if (cycles > SLOT_LIMIT_CYCLES) error($sformatf("%s: left %0d cycles after its first configuration beat, %0d allowed",
+                                                      slots[ids[i]].label(), cycles, SLOT_LIMIT_CYCLES));
+      if (cycles > largest) largest = cycles;
+      check_segment_cycles(slots[ids[i]]);
+    end
+    note($sformatf("shared_symbol_cycles: largest slot %0d cycles, input stalled %0d clk_dmp cycles", largest, west_stalls));
+  endtask
+
+  // ==========================================================================
+  // cut_whole_ldpc_abort, cut_whole_polar_abort: a cut slot whose part has left
+  // ==========================================================================
+
+  // QPSK on 1 PRB with symbol 3 reserved for HARQ-ACK (O_ACK 0) and CSI part 1
+  // on every other symbol, so the data REs are those of symbol 3 alone
+  function automatic slot_cfg_t reserved_data(bit [30:0] c_init);
+    return make_cfg(2, 1, 14'h0004, c_init, 3, 0, 0, 24, 20, 288, 0, 0);
+  endfunction
+
+  // 16QAM on 4 PRBs: HARQ-ACK of 4 bits in symbol 3 and CSI part 1 in symbol
+  // 0. On 96 bits CSI part 1 is punctured, and its first beat holds no LLR.
+  function automatic slot_cfg_t early_fields(bit [30:0] c_init);
+    return make_cfg(4, 4, 14'h0004, c_init, 8, 4, 32, 0, 20, 96, 0, 0);
+  endfunction
+
+  // The same with CSI part 1 on 128 bits, whose first beat holds LLRs
+  function automatic slot_cfg_t early_fields_repeated(bit [30:0] c_init);
+    return make_cfg(4, 4, 14'h0004, c_init, 8, 4, 32, 0, 20, 128, 0, 0);
+  endfunction
+
+  // A slot sent up to LLR beat k of 26, then a pause, then the next slot's
+  // beat 0. Once k is past symbol 3 the LDPC part has all been written and
+  // can leave whole before the cut, and it must then be followed by an abort
+  // beat (Port Interface sections 2.6 and 7.2).
+  task automatic test_cut_whole_ldpc_abort();
+    int pauses[6] = '{0, 10, 40, 100, 200, 300};
+    int cut;
+    int total;
+    west_gap_percent    = 0;
+    ldpc_ready_percent  = 100;
+    polar_ready_percent = 100;
+    total = slots[add_legal("whole_first", reserved_data(random_c_init()))].beats.size() - 2;
+    drain(200.0);
+    for (int k = 4; k < total; k++) begin
+      foreach (pauses[p]) begin
+        cut = add_slot($sformatf("cut_%0d_pause_%0d", k, pauses[p]), reserved_data(random_c_init()), AMPLITUDE_SMALL, 2 + k);
+        slots[cut].state          = SLOT_LOST;
+        slots[cut].abort_required = 1;
+        wait_accepted(cut, 2 + k);
+        wait_core_cycles(pauses[p]);
+        new_discard();
+        void'(add_legal($sformatf("after_%0d_pause_%0d", k, pauses[p]), reserved_data(random_c_init())));
+        drain(200.0);
+      end
+    end
+    note($sformatf("cut_whole_ldpc_abort: %0d of %0d cut slots left whole on ldpc with no abort beat after them",
+                   whole_unaborted(PORT_LDPC), (total - 4) * $size(pauses)));
+  endtask
+
+  // Each slot is cut by the next one's beat 0 after 40 to 150 of its 156 LLR
+  // beats, with a pause of 0 to 120 core cycles before the cut. The fields
+  // complete in symbols 0 and 3, so in many cuts the polar part has left
+  // whole, and an abort beat must then follow it. Every second slot has CSI
+  // part 1 on 128 bits, because the scoreboard tells a cut slot that sent
+  // nothing from the next one by the first beat alone, which is the same for
+  // every slot on 96 bits.
+  localparam int POLAR_CUTS = 480;
+
+  task automatic test_cut_whole_polar_abort();
+    int cut;
+    int beats;
+    int pause;
+    int whole;
+    west_gap_percent    = 0;
+    ldpc_ready_percent  = 100;
+    polar_ready_percent = 100;
+    whole = 0;
+    for (int i = 0; i < POLAR_CUTS; i++) begin
+      beats = rng.range(40, 150);
+      pause = rng.range(0, 120);
+      cut = add_slot($sformatf("cut_%0d_at_%0d_pause_%0d", i, beats, pause),
+                     (i % 2) ? early_fields_repeated(random_c_init()) : early_fields(random_c_init()), AMPLITUDE_SMALL, 2 + beats);
+      if (!slots[cut].legal) error($sformatf("testbench case %s is illegal for the model: %s", slots[cut].name, slots[cut].model.reason));
+      slots[cut].state          = SLOT_LOST;
+      slots[cut].abort_required = 1;
+      wait_accepted(cut, 2 + beats);
+      wait_core_cycles(pause);
+      new_discard();
+    end
+    void'(add_legal("after_cuts", early_fields(random_c_init())));
+    drain();
+    foreach (slots[k]) begin
+      if (slots[k].state == SLOT_LOST && slots[k].done[PORT_POLAR]) whole++;
+    end
+    note($sformatf("cut_whole_polar_abort: %0d cut slots, %0d of them whole on polar, %0d of those with no abort beat after them",
+                   POLAR_CUTS, whole, whole_unaborted(PORT_POLAR)));
+    if (whole == 0) error("no cut slot sent its polar part whole, so the case was not reached");
+  endtask
+
+  // ==========================================================================
+  // dmp_reset_during_derivation: the slot after a slot cut by rst_dmp_n
+  // ==========================================================================
+
+  // 16QAM on 10 PRBs, no UCI: a slot started on its first beat
+  function automatic slot_cfg_t derived_early(bit [30:0] c_init);
+    return make_cfg(4, 10, 14'h0804, c_init, 3, 0, 0, 0, 0, 0, 0, 0);
+  endfunction
+
+  // QPSK on 16 PRBs with DMRS mask 0x1aef and all three fields
+  function automatic slot_cfg_t three_fields_after(bit [30:0] c_init);
+    return make_cfg(2, 16, 14'h1aef, c_init, 1, 336, 348, 0, 17, 48, 13, 20);
+  endfunction
+
+  // 16QAM on 8 PRBs with a 1-bit HARQ-ACK, which waits for its derivation
+  function automatic slot_cfg_t one_bit_after(bit [30:0] c_init);
+    return make_cfg(4, 8, 14'h0804, c_init, 2, 1, 32, 48, 30, 512, 0, 0);
+  endfunction
+
+  // rst_dmp_n for 2 ns, k clk_dmp cycles after A's beat 0 was taken, for k
+  // over the whole derivation of A and beyond it. B's beat 0 is offered from
+  // the reset on, so it is taken in the first cycle in which dmp_ready is
+  // high, and B must then leave whole (Port Interface sections 7.2 and 7.3).
+  localparam int DERIVATION_STEPS = 64;
+
+  task automatic test_dmp_reset_during_derivation();
+    slot_record a;
+    slot_cfg_t  after;
+    int         offset;
+    int         ids[$];
+    int         errors_before;
+    west_gap_percent    = 0;
+    ldpc_ready_percent  = 100;
+    polar_ready_percent = 100;
+    for (int k = 1; k <= DERIVATION_STEPS; k++) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        errors_before = errors;
+        a = slots[add_legal($sformatf("cut_%0d_%0d", k, kind), derived_early(random_c_init()))];
+        after = kind ? one_bit_after(random_c_init()) : three_fields_after(random_c_init());
+        wait_accepted(a.id, 1);
+        repeat (k) @(posedge dmp_clock);
+        offset = rng.range(30, DMP_PERIOD_PS - 30);
+        #(offset * 1ps);
+        fork
+          hold_reset(RESET_DMP, 2, 1, $sformatf("%0d clk_dmp cycles after the beat 0 of %s", k, a.label()));
+          begin
+            wait (rst_dmp_n === 1'b0);
+            ids = '{add_legal($sformatf("after_%0d_%0d", k, kind), after)};
+          end
+        join
+        settle_pass($sformatf("k %0d, %s", k, kind ? "1-bit HARQ-ACK" : "three fields"), errors_before, ids, 10000.0);
+      end
+    end
+    note($sformatf("dmp_reset_during_derivation: %0d of %0d passes failed", passes_failed, 2 * DERIVATION_STEPS));
+  endtask
+
+  // ==========================================================================
+  // late_check_next_small_ack: a slot that waits for its derivation after
+  // a slot that failed a late check
+  // ==========================================================================
+
+  // 64QAM on 23 PRBs with DMRS on symbols 2 to 13: no data symbol follows the
+  // first DMRS group, which only the derivation finds
+  function automatic slot_cfg_t late_failing(bit [30:0] c_init);
+    return make_cfg(6, 23, 14'h3ffc, c_init, 4, 175, 192, 0, 0, 0, 0, 0);
+  endfunction
+
+  function automatic slot_cfg_t one_bit_rows(bit [30:0] c_init);
+    return make_cfg(8, 14, 14'h3bfd, c_init, 1, 1, 32, 320, 550, 656, 0, 0);
+  endfunction
+
+  function automatic slot_cfg_t two_bit_rows(bit [30:0] c_init);
+    return make_cfg(2, 12, 14'h0804, c_init, 2, 2, 12, 48, 20, 400, 0, 0);
+  endfunction
+
+  // A fails late after some of its LLR beats, or is cut by the next beat 0
+  // before its derivation ends, and a slot with a 1 or 2-bit HARQ-ACK
+  // follows at once. A sends nothing, the next slot leaves whole.
+  task automatic test_late_check_next_small_ack();
+    int          counts[6] = '{20, 60, 100, 138, 180, 1000};
+    slot_cfg_t   kinds[3];
+    int          id;
+    int          errors_before;
+    west_gap_percent    = 0;
+    ldpc_ready_percent  = 100;
+    polar_ready_percent = 100;
+    foreach (counts[c]) begin
+      kinds[0] = one_bit_rows(random_c_init());
+      kinds[1] = one_bit_after(random_c_init());
+      kinds[2] = two_bit_rows(random_c_init());
+      foreach (kinds[j]) begin
+        errors_before = errors;
+        id = add_slot($sformatf("late_check_%0d_%0d", counts[c], j), late_failing(random_c_init()), AMPLITUDE_SMALL, 2 + counts[c]);
+        if (slots[id].legal) error($sformatf("testbench case %s is legal for the model", slots[id].name));
+        settle_pass($sformatf("%0d beats of the failing slot, next slot %0d", counts[c], j), errors_before,
+                    '{add_legal($sformatf("small_ack_%0d_%0d", counts[c], j), kinds[j])}, 10000.0);
+      end
+    end
+    note($sformatf("late_check_next_small_ack: %0d of %0d passes failed", passes_failed, 3 * $size(counts)));
+  endtask
 
-`endif
\ No newline at end of file
+  // ==========================================================================
+  // cut_waiting_tile_abort: a slot cut while its first tile waits behind a
+  // slow LDPC decoder
+  // ==========================================================================
+
+  function automatic slot_cfg_t eight_blocks(bit [30:0] c_init);
+    return make_cfg(6, 1, 14'h000c, c_init, 8, 0, 0, 0, 0, 0, 0, 0);
+  endfunction
+
+  function automatic slot_cfg_t long_cut(bit [30:0] c_init);
+    return make_cfg(8, 51, 14'h0822, c_init, 1, 8, 8, 0, 0, 0, 0, 0);
+  endfunction
+
+  function automatic slot_cfg_t cutting(bit [30:0] c_init);
+    return make_cfg(4, 14, 14'h0924, c_init, 1, 92, 300, 0, 5, 3360, 0, 0);
+  endfunction
+
+  // P, then A with only 300 to 311 of its LLR beats, then at once B, whose
+  // beat 0 cuts A, with the LDPC decoder ready one cycle in 3 to 6. A's
+  // LDPC part must be absent or end in an abort beat.
+  task automatic test_cut_waiting_tile_abort();
+    int rates[4] = '{33, 25, 20, 17};
+    int cut;
+    int errors_before;
+    west_gap_percent    = 0;
+    polar_ready_percent = 100;
+    foreach (rates[r]) begin
+      ldpc_ready_percent = rates[r];
+      for (int beats = 300; beats <= 311; beats++) begin
+        errors_before = errors;
+        new_discard();
+        void'(add_legal($sformatf("ahead_%0d_%0d", rates[r], beats), eight_blocks(random_c_init())));
+        cut = add_slot($sformatf("cut_%0d_at_%0d", rates[r], beats), long_cut(random_c_init()), AMPLITUDE_SMALL, 2 + beats);
+        if (!slots[cut].legal) error($sformatf("testbench case %s is illegal for the model: %s", slots[cut].name, slots[cut].model.reason));
+        slots[cut].state          = SLOT_LOST;
+        slots[cut].abort_required = 1;
+        settle_pass($sformatf("ldpc ready %0d%%, %0d beats of the cut slot", rates[r], beats), errors_before,
+                    '{add_legal($sformatf("cutting_%0d_%0d", rates[r], beats), cutting(random_c_init()))}, 15000.0);
+      end
+    end
+    note($sformatf("cut_waiting_tile_abort: %0d of %0d passes failed", passes_failed, 12 * $size(rates)));
+  endtask
+
+  // ==========================================================================
+  // config_index_between_beats: a beat of index 2 or 3 after beat 0
+  // ==========================================================================
+
+  // Beat 0, then a configuration beat of index 2 or 3, then the slot's own
+  // beat 1 and LLR beats. The slot is illegal and sends nothing, its beat 1
+  // and LLR beats are dropped, and the next slot leaves whole (Port
+  // Interface section 2.6). The beat between is a copy of beat 0 or beat 1
+  // with its index changed, or a random word.
+  task automatic test_config_index_between_beats();
+    slot_cfg_t    kinds[2];
+    logic [127:0] beat0;
+    logic [127:0] beat1;
+    logic [127:0] between;
+    int           id;
+    int           errors_before;
+    west_gap_percent    = 0;
+    ldpc_ready_percent  = 100;
+    polar_ready_percent = 100;
+    for (int index = 2; index <= 3; index++) begin
+      for (int content = 0; content < 3; content++) begin
+        foreach (kinds[j]) begin
+          errors_before = errors;
+          kinds[0] = small_slot(random_c_init());
+          kinds[1] = one_bit_after(random_c_init());
+          id = add_slot($sformatf("between_%0d_%0d_%0d", index, content, j), kinds[j], AMPLITUDE_SMALL, 0);
+          slots[id].legal = 0;
+          slots[id].state = SLOT_ILLEGAL;
+          slots[id].model.config_beats(kinds[j], beat0, beat1);
+          case (content)
+            0:       between = beat0;
+            1:       between = beat1;
+            default: between = rng.word();
+          endcase
+          between[1:0] = 2'(index);
+          west_queue.push_back(slots[id].beats[0]);
+          add_raw(1'b1, between);
+          add_rest(id, 1);
+          settle_pass($sformatf("index %0d, %s between, %s", index, (content == 0) ? "copy of beat 0" : (content == 1) ? "copy of beat 1" : "random word",
+                                (j == 0) ? "slot started early" : "slot waiting for its derivation"),
+                      errors_before, '{add_legal($sformatf("after_%0d_%0d_%0d", index, content, j), kinds[1 - j])}, 10000.0);
+        end
+      end
+    end
+    note($sformatf("config_index_between_beats: %0d of 12 passes failed", passes_failed));
+    if (dropped_stalls > 0) error($sformatf("beats to be dropped stalled %0d clk_dmp cycles", dropped_stalls));
+  endtask
+
+  // ==========================================================================
+  // core_reset_short_pulse: rst_core_n low for less than a cycle
+  // ==========================================================================
+
+  longint dmp_edge_ps  = 0;
+  longint dec_edge_ps  = 0;
+  longint core_edge_ps = 0;
+
+  always @(posedge dmp_clock) dmp_edge_ps = now_ps();
+  always @(posedge dec_clock) dec_edge_ps = now_ps();
+  always @(posedge core_clock) core_edge_ps = now_ps();
+
+  // first rising edge after time, from the last edge seen
+  function automatic longint edge_after(longint last_ps, longint period, longint time_ps);
+    return last_ps + period * ((time_ps - last_ps) / period + 1);
+  endfunction
+
+  function automatic bit edge_within(longint last_ps, longint period, longint from_ps, longint to_ps);
+    return edge_after(last_ps, period, from_ps - 1) <= to_ps;
+  endfunction
+
+  localparam int PULSE_PS = 25;
+
+  // Slots that a core reset takes from the block: those with a beat taken
+  function automatic void lose_taken_slots();
+    foreach (slots[k]) begin
+      if (slots[k].legal && !slots[k].finished() && slots[k].accepted > 0 && slots[k].state == SLOT_INTACT) begin
+        slots[k].state = SLOT_LOST;
+      end
+    end
+  endfunction
+
+  // One pulse of rst_core_n, falling fall_before ps before a core edge and
+  // rising before it, on the core edge phase of the clk_dmp pattern. Slot A
+  // streams at the full rate and has left beats of its own untaken at the
+  // fall, B follows it at once. The LDPC decoder takes nothing until the
+  // fall, so that beats of A wait at the LDPC port. The west port must close
+  // at one of its first three edges after the fall (Port Interface section
+  // 7.1). A beat taken before it closed is dropped, and a beat 0 taken after
+  // it has closed begins a slot that leaves whole (section 7.3). On each east
+  // port the first beat after its third edge must be the abort beat (section
+  // 7.2).
+  task automatic short_pulse_pass(int fall_before, int phase, int left);
+    slot_record a;
+    slot_record b;
+    longint     start_ps;
+    longint     fall_ps;
+    longint     first_dmp_ps;
+    longint     queue_ps;
+    longint     fall_cycle;
+    uci_model   sizes;
+    int         slot_beats;
+    int         close_edge;
+    int         shift;
+    string      where;
+    realtime    start;
+
+    // No port edge may meet the pulse, so that the run judges the reopening
+    // and not a transfer under rst_core_n
+    start_ps   = now_ps();
+    sizes      = new();
+    slot_beats = 2 + sizes.slot_beats(data_only(0));
+    fall_ps    = edge_after(core_edge_ps, core_period_ps, start_ps + (slot_beats + 8) * DMP_PERIOD_PS)
+                 + phase * core_period_ps - fall_before;
+    shift = 0;
+    while (shift < 400 && (edge_within(dmp_edge_ps, DMP_PERIOD_PS, fall_ps - 10, fall_ps + PULSE_PS + 10)
+                           || edge_within(dec_edge_ps, DEC_PERIOD_PS, fall_ps - 10, fall_ps + PULSE_PS + 10))) begin
+      fall_ps -= 20;
+      shift   += 20;
+    end
+    first_dmp_ps = edge_after(dmp_edge_ps, DMP_PERIOD_PS, fall_ps);
+
+    // A's beat 0 is driven at the edge before the one that takes it
+    queue_ps = first_dmp_ps - (slot_beats - left + 1) * DMP_PERIOD_PS - DMP_PERIOD_PS / 2;
+    #((queue_ps - now_ps()) * 1ps);
+    ldpc_hold = 1'b1;
+    a = slots[add_legal($sformatf("streaming_%0d_%0d_%0d", fall_before, phase, left), data_only(random_c_init()))];
+    b = slots[add_legal($sformatf("behind_%0d_%0d_%0d", fall_before, phase, left), data_only(random_c_init()))];
+    #((fall_ps - now_ps()) * 1ps);
+    where = $sformatf("%0d ps before a clk_core edge, first clk_dmp edge %0d ps and clk_dec edge %0d ps after it, %0d beats of %s left",
+                      fall_before + shift, first_dmp_ps - fall_ps, edge_after(dec_edge_ps, DEC_PERIOD_PS, fall_ps) - fall_ps,
+                      a.beats.size() - a.accepted, a.label());
+    fall_cycle = core_cycles;
+    classify_at_assert(RESET_CORE);
+    lose_taken_slots();
+    ldpc_hold  = 1'b0;
+    rst_core_n = 1'b0;
+    #(PULSE_PS * 1ps);
+    rst_core_n = 1'b1;
+
+    // The ports may still be open at their first edge after so short a
+    // pulse, which the three edges of section 7.1 allow, so the testbench's
+    // check of a port closed at that edge is taken back for this release.
+    #1ps;
+    dmp_core_release = 1'b0;
+    dec_core_release = 1'b0;
+
+    fork
+      begin
+        close_edge = 0;
+        for (int step = 1; step <= 3 && close_edge == 0; step++) begin
+          @(posedge dmp_clock);
+          if (!dmp_ready) close_edge = step;
+        end
+        if (close_edge == 0) error($sformatf("dmp_ready not low at any of the first three clk_dmp edges after rst_core_n fell %s", where));
+        lose_taken_slots();
+      end
+      begin
+        repeat (3) @(posedge dec_clock);
+        #1ps;
+        port_abort_due[PORT_LDPC]  = 1;
+        port_abort_due[PORT_POLAR] = 1;
+        port_abort_any[PORT_LDPC]  = 1;
+        port_abort_any[PORT_POLAR] = 1;
+        foreach (slots[k]) begin
+          if (slots[k].state == SLOT_LOST && slots[k].no_start_after > $realtime) slots[k].no_start_after = $realtime;
+        end
+      end
+    join
+    foreach (slots[k]) begin
+      if (slots[k].state == SLOT_LOST && slots[k].no_start_after > $realtime) slots[k].no_start_after = $realtime;
+    end
+    resets_done++;
+
+    // B whole, or dropped when its beat 0 was taken before the port closed
+    start = $realtime;
+    while (!b.finished() && $realtime - start < 5000.0) @(posedge dec_clock);
+    if (b.state == SLOT_INTACT && !b.finished()) begin
+      error($sformatf("%s: beat 0 taken %0d core cycles after rst_core_n fell %s, after dmp_* had closed at its edge %0d, but the slot never left whole (ldpc %0d of %0d beats, polar %0d beats)",
+                      b.label(), b.first_accept_cycle - fall_cycle, where, close_edge, b.ldpc_next, b.ldpc_expect.size(),
+                      b.beats_received[PORT_POLAR]));
+      b.state = SLOT_LOST;
+    end
+    drain(300.0);
+  endtask
+
+  task automatic test_core_reset_short_pulse();
+    int fall_before[12] = '{30, 50, 70, 90, 110, 130, 147, 170, 190, 210, 450, 870};
+    west_gap_percent    = 0;
+    ldpc_ready_percent  = 100;
+    polar_ready_percent = 100;
+    foreach (fall_before[f]) begin
+      for (int phase = 0; phase < 9; phase++) begin
+        for (int left = 1; left <= 3; left++) short_pulse_pass(fall_before[f], phase, left);
+      end
+    end
+  endtask
+
+  // ==========================================================================
+  // release_phase_stall: the first full-rate slot after a reset of every domain
+  // ==========================================================================
+
+  // 256QAM on 51 PRBs with data on symbols 2 and 3 alone, no UCI
+  function automatic slot_cfg_t two_symbols(bit [30:0] c_init);
+    return make_cfg(8, 51, 14'h3ff3, c_init, 2, 0, 0, 0, 0, 0, 0, 0);
+  endfunction
+
+  // core edges of the clk_dmp pattern times the steps within one core cycle
+  localparam int RELEASE_PHASES = 72;
+
+  // Every reset asserted, then released together at one of 72 phases, 113 ps
+  // apart over the clk_core and clk_dmp pattern. The slot is offered from the
+  // first cycle in which dmp_ready is high, and with the block empty and both
+  // decoders ready none of the four cases of Port Interface section 6 can
+  // stop the input.
+  task automatic test_release_phase_stall();
+    slot_record s;
+    longint     release_ps;
+    int         stalls;
+    int         stalled_at;
+    int         failing;
+    west_gap_percent    = 0;
+    ldpc_ready_percent  = 100;
+    polar_ready_percent = 100;
+    failing = 0;
+    for (int phase = 0; phase < RELEASE_PHASES; phase++) begin
+      east_force_ready = 1'b1;
+      west_force_valid = 1'b1;
+      #(rng.range(1, 999) * 1ps);
+      classify_at_assert(RESET_CORE);
+      drive_reset(RESET_CORE, 1'b0);
+      drive_reset(RESET_DMP, 1'b0);
+      drive_reset(RESET_DEC, 1'b0);
+      s = slots[add_legal($sformatf("phase_%0d", phase), two_symbols(random_c_init()))];
+      #(40ns);
+      release_ps = edge_after(core_edge_ps, core_period_ps, now_ps()) + 50 + phase * 113;
+      #((release_ps - now_ps()) * 1ps);
+      classify_at_release(RESET_CORE);
+      drive_reset(RESET_CORE, 1'b1);
+      drive_reset(RESET_DMP, 1'b1);
+      drive_reset(RESET_DEC, 1'b1);
+      resets_done++;
+
+      // stalls between the first beat taken and the last
+      stalls     = 0;
+      stalled_at = -1;
+      while (s.accepted < s.beats.size()) begin
+        @(posedge dmp_clock);
+        if (dmp_valid && !dmp_ready && s.accepted >= 1 && s.accepted < s.beats.size()) begin
+          stalls++;
+          if (stalled_at < 0) stalled_at = s.accepted;
+        end
+      end
+      west_force_valid = 1'b0;
+      east_force_ready = 1'b0;
+      if (stalls > 0) begin
+        failing++;
+        error($sformatf("%s: released %0d ps after a clk_core edge, dmp_ready low for %0d clk_dmp cycles within the slot, first with LLR beat %0d offered",
+                        s.label(), 50 + phase * 113, stalls, stalled_at - 1));
+      end
+      drain(300.0);
+    end
+    note($sformatf("release_phase_stall: %0d of %0d release phases stalled the input", failing, RELEASE_PHASES));
+  endtask
+
+  // ==========================================================================
+  // core_reset_closes_ports: no transfer under rst_core_n
+  // ==========================================================================
+
+  // rst_core_n falls 300 ps after a clk_dmp edge while the demapper offers a
+  // beat every cycle and both decoders take beats, once in each of several
+  // slots. The port checks of the testbench judge every transfer.
+  task automatic test_core_reset_closes_ports();
+    slot_record s;
+    realtime    start;
+    west_gap_percent    = 0;
+    ldpc_ready_percent  = 100;
+    polar_ready_percent = 100;
+    for (int i = 0; i < 4; i++) begin
+      void'(add_legal($sformatf("ahead_%0d", i), small_slot(random_c_init())));
+      s = slots[add_legal($sformatf("reset_%0d", i), workload_typical(random_c_init()))];
+      start = $realtime;
+      while (s.beats_received[PORT_POLAR] < 8 + 8 * i && $realtime - start < 20000.0) @(posedge dec_clock);
+      if (!s.seen[PORT_POLAR] || !s.seen[PORT_LDPC]) error($sformatf("%s: not on both east ports at the reset", s.label()));
+      @(posedge dmp_clock);
+      #(300ps);
+      hold_reset(RESET_CORE, rng.range(10, 40), 0, "300 ps after a clk_dmp edge");
+      drain(500.0);
+    end
+    void'(add_legal("final", small_slot(random_c_init())));
+    drain();
+  endtask
+
+`endif
diff -ruN a/tb/uci_tb_pkg.sv b/tb/uci_tb_pkg.sv
--- a/tb/uci_tb_pkg.sv
+++ b/tb/uci_tb_pkg.sv
@@ -199,6 +199,7 @@
     longint      first_accept_cycle;
     longint      accept_mark;      // west beats accepted in all when its last one went in
     bit          fully_sent;
+    longint      accept_cycle[$];  // core cycle at which each beat was taken
 
     // expected
     ldpc_beat_t  ldpc_expect[$];
@@ -217,6 +218,7 @@
     bit          field_done[8];
     int          field_open;
     int          fields_done;
+    longint      field_end_cycle[8];
 
     function new(int id, string name, slot_cfg_t cfg);
       this.id             = id;
@@ -247,6 +249,7 @@
         segment_of[f] = -1;
         field_next[f] = 0;
         field_done[f] = 0;
+        field_end_cycle[f] = 0;
       end
     endfunction
 
