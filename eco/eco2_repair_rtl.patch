diff -ruN a/rtl/cdc_fifo.sv b/rtl/cdc_fifo.sv
--- a/rtl/cdc_fifo.sv
+++ b/rtl/cdc_fifo.sv
@@ -127,8 +127,11 @@
     assign write_room = ({1'b0, write_fill} + PTR_BITS'(push)) < (PTR_BITS + 1)'(DEPTH);
   end
 
+  // Cleared at every edge at which either reset is seen low, because the
+  // close request that stops enable_next lags that edge by one, and a reset
+  // copy may already have risen again by then.
   always_ff @(posedge write_clk) begin
-    write_ready_q <= write_enable_next & write_room;
+    write_ready_q <= write_enable_next & write_room & write_rst_n & write_peer_rst_n;
   end
 
   // Write pointer and storage
@@ -186,7 +189,7 @@
     assign load_data = load;
 
     always_ff @(posedge read_clk) begin
-      if (!read_enable_next) begin
+      if (!read_enable_next || !read_rst_n || !read_peer_rst_n) begin
         read_valid_q <= 1'b0;
       end else if (load) begin
         read_valid_q <= ~read_empty;
diff -ruN a/rtl/corner_turn.sv b/rtl/corner_turn.sv
--- a/rtl/corner_turn.sv
+++ b/rtl/corner_turn.sv
@@ -183,8 +183,12 @@
   logic        emit_abort;
   logic [1:0]  abort_pending;
   logic [1:0]  started;
+  logic [1:0]  ended;
   logic [15:0][7:0] plane_data;
   tile_info_t  emit_info;
+  logic [TILE_BUFFERS-1:0] cut_waiting;
+  logic [TILE_BUFFERS-1:0] cut_older;
+  logic        cut_begun;
 
   // The beat fields follow the tile due whether or not the beat is valid,
   // so only the valid flag and the emission state see discards. Nothing
@@ -212,6 +216,19 @@
 
   assign emit_plane_last = 3'({emit_info.qm_code, 1'b1});
 
+  // The cut slot has begun if a tile of it waits in a buffer, since that
+  // leaves ahead of the abort. started is set by entry, so it stands for
+  // the cut slot only while no tile of an older slot of the entry waits.
+  for (genvar b = 0; b < TILE_BUFFERS; b++) begin : g_cut_tile
+    logic own_entry;
+    assign own_entry      = full[b] && (tile_info[b].entry == stage_three.cut_entry);
+    assign cut_waiting[b] = own_entry && (tile_age[b] == 2'd0) && !tile_drop[b];
+    assign cut_older[b]   = own_entry && (tile_age[b] != 2'd0);
+  end
+
+  assign cut_begun = ended[stage_three.cut_entry] || (cut_waiting != '0)
+                     || (started[stage_three.cut_entry] && (cut_older == '0));
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       full <= '0;
@@ -222,6 +239,7 @@
       plane <= 3'd0;
       buffer_release <= 3'b000;
       started <= 2'b00;
+      ended <= 2'b00;
       abort_pending <= 2'b00;
     end else begin
       buffer_release <= 3'b000;
@@ -248,7 +266,7 @@
                                                  || (discard && slot_started[stage_three.info[r].entry][0]);
         end
       end
-      if (stage_three.cut && started[stage_three.cut_entry]) begin
+      if (stage_three.cut && cut_begun) begin
         abort_pending[stage_three.cut_entry] <= 1'b1;
       end
 
@@ -270,6 +288,7 @@
           emit_buffer <= next_buffer(emit_buffer);
           if (emit_info.slot_last) begin
             started[emit_info.entry] <= 1'b0;
+            ended[emit_info.entry] <= (tile_age[emit_buffer] == 2'd0);
           end
         end else begin
           plane <= plane + 3'd1;
@@ -284,6 +303,14 @@
         end
       end
 
+      // A slot can still be cut after its last beat has left, until its
+      // entry is released.
+      for (int e = 0; e < 2; e++) begin
+        if (release_entry[e]) begin
+          ended[e] <= 1'b0;
+        end
+      end
+
       // discard of the slot being walked
       for (int e = 0; e < 2; e++) begin
         if (flush_entry[e]) begin
diff -ruN a/rtl/field_addr_gen.sv b/rtl/field_addr_gen.sv
--- a/rtl/field_addr_gen.sv
+++ b/rtl/field_addr_gen.sv
@@ -15,6 +15,7 @@
   input  logic [1:0]                    entry_cut,
   input  slot_params_t [1:0]            entry_params,
   input  logic                          write_entry,
+  input  logic                          writing,
   input  logic                          slot_begin,
   output logic [1:0]                    entry_release,
   input  logic [1:0]                    entry_discard,
@@ -87,6 +88,14 @@
     end else begin
       begin_delayed <= slot_begin;
       entry_release <= 2'b00;
+      // A slot begun early and cut before its entry became valid leaves its
+      // base behind, and a slot begun in CHECK only sets its own a cycle
+      // after its entry turns valid, so each begin clears the stale ones.
+      for (int e = 0; e < 2; e++) begin
+        if (slot_begin && !entry_valid[e]) begin
+          base_known[e] <= 1'b0;
+        end
+      end
       if (begin_delayed) begin
         base_known[write_entry] <= 1'b1;
         entry_base[write_entry] <= slot_base_row;
@@ -110,10 +119,13 @@
 
   logic [1:0] data_ready;
   logic [1:0] uci_ready;
+  logic [1:0] entry_writing;
 
   assign data_ready = entry_valid & base_known & ~data_finished & ~entry_release;
   assign uci_ready  = entry_valid & base_known & ~uci_finished & ~entry_release;
 
+  assign entry_writing = writing ? (2'b01 << write_entry) : 2'b00;
+
   // --------------------------------------------------------------------------
   // Walkers
   // --------------------------------------------------------------------------
@@ -130,6 +142,7 @@
     .rst_n          (rst_n),
     .entry_ready    (data_ready),
     .entry_drop     (entry_drop),
+    .entry_writing  (entry_writing),
     .entry_params   (entry_params),
     .entry_base     (entry_base),
     .write_row      (write_row),
diff -ruN a/rtl/field_data_walker.sv b/rtl/field_data_walker.sv
--- a/rtl/field_data_walker.sv
+++ b/rtl/field_data_walker.sv
@@ -10,6 +10,7 @@
   // slots
   input  logic [1:0]          entry_ready,
   input  logic [1:0]          entry_drop,
+  input  logic [1:0]          entry_writing,
   input  slot_params_t [1:0]  entry_params,
   input  logic [1:0][12:0]    entry_base,
   input  logic [12:0]         write_row,
@@ -56,6 +57,7 @@
   logic           zero_second;
   logic [2:0][9:0] unused_rank;
   logic           dropped;
+  logic           receiving;
 
   assign params  = entry_params[entry];
   // The symbol's layout is registered and used from the second cycle in
@@ -83,6 +85,17 @@
     end
   end
 
+  // The slot can be cut until its last beat is taken, also after its last
+  // data RE, so FINISH keeps the entry until then and a cut still sends its
+  // marker. Registered like dropped, so a cut shows before this falls.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      receiving <= 1'b0;
+    end else begin
+      receiving <= entry_writing[entry];
+    end
+  end
+
   re_scanner u_scanner (
     .clk          (clk),
     .rst_n        (rst_n),
@@ -470,7 +483,7 @@
           drain_count <= 3'd0;
           if (dropped) begin
             state <= CUT;
-          end else if (!pair_valid) begin
+          end else if (!pair_valid && !receiving) begin
             state <= DRAIN;
           end
         end
diff -ruN a/rtl/field_uci_walker.sv b/rtl/field_uci_walker.sv
--- a/rtl/field_uci_walker.sv
+++ b/rtl/field_uci_walker.sv
@@ -442,8 +442,12 @@
   logic            found_valid;
   logic [9:0]      found_subcarrier;
   logic            found_zero;
+  logic            found_known;
+  logic [12:0]     found_rank;
   logic [9:0]      seek_rank;
   logic            seeking;
+  logic            seek_again;
+  logic            coasting;
 
   re_scanner u_scanner (
     .clk          (clk),
@@ -491,10 +495,19 @@
   assign hit_first  = member_first && (member_rank == seek_rank);
   assign hit_second = member_second && ((member_rank + 10'(member_first)) == seek_rank);
 
+  // A request that starts in the RE where the one before ended asks for the
+  // rank just found, behind the scanner. The last find is kept and answered
+  // again, because a restart would scan the symbol from its first subcarrier.
+  assign seek_again = found_known && (scanner_symbol == cache_symbol) && (found_rank == cur_rank);
+
+  // Between seeks the scanner moves on to the next RE of the field but never
+  // past it, so that the next seek overlaps the emit of the last find.
+  assign coasting   = found_known && !seeking && (subcarrier < params.subcarriers);
+
   always_comb begin
     scan_restart = 1'b0;
     scan_advance = 2'd0;
-    if (seeking) begin
+    if (seeking && !seek_again) begin
       if (!scanner_ready || (scanner_symbol != cache_symbol) || (member_rank > seek_rank)) begin
         scan_restart = 1'b1;
       end else if (hit_first) begin
@@ -502,6 +515,14 @@
       end else begin
         scan_advance = 2'd2;
       end
+    end else if (coasting) begin
+      if (member_first) begin
+        scan_advance = 2'd0;
+      end else if (member_second) begin
+        scan_advance = 2'd1;
+      end else begin
+        scan_advance = 2'd2;
+      end
     end
   end
 
@@ -611,6 +632,8 @@
       found_valid <= 1'b0;
       found_subcarrier <= 10'd0;
       found_zero <= 1'b0;
+      found_known <= 1'b0;
+      found_rank <= 13'd0;
     end else begin
       if (c_move) begin
         d_busy <= 1'b1;
@@ -630,10 +653,17 @@
       end
       if (emit_slow) begin
         found_valid <= 1'b0;
+      end else if (seeking && seek_again) begin
+        found_valid <= 1'b1;
       end else if (seeking && !scan_restart && (hit_first || hit_second)) begin
         found_valid <= 1'b1;
         found_subcarrier <= hit_first ? subcarrier : (subcarrier + 10'd1);
         found_zero <= (field_class == 2'd2) && (hit_first ? zero_first : zero_second);
+        found_known <= 1'b1;
+        found_rank <= cur_rank;
+      end
+      if (scan_restart || (state != SERVE)) begin
+        found_known <= 1'b0;
       end
       case (lookup_phase)
         2'd0: begin
@@ -905,12 +935,14 @@
             state <= FINISH;
           end
         end
+        // A cut can land on the edge from PICK with no field left, so the
+        // slot stays marked for SETTLE_LEFT unless SETTLE gave its abort.
         default: begin
           done <= 1'b1;
           done_entry <= entry;
           entry <= !entry;
           fields_sent <= 1'b0;
-          left_sent <= fields_sent && !dropped;
+          left_sent <= fields_sent && !polar_cut;
           left_entry <= entry;
           state <= IDLE;
         end
diff -ruN a/rtl/reset_ctrl.sv b/rtl/reset_ctrl.sv
--- a/rtl/reset_ctrl.sv
+++ b/rtl/reset_ctrl.sv
@@ -28,6 +28,8 @@
   logic core_dec_sync_n;
   logic dmp_core_sync_n;
   logic dec_core_sync_n;
+  logic dmp_copy_clear_n;
+  logic dec_copy_clear_n;
 
   // ---------------------------------------------------------------------------
   // Own domain synchronizers
@@ -83,9 +85,9 @@
   // ---------------------------------------------------------------------------
   // Copies of other domains' resets
   // ---------------------------------------------------------------------------
-  // Each copy samples the source domain's held reset, so it asserts through
-  // this domain's own flops and releases only after the source has released.
-  // It is cleared by this domain's own pin alone, never by the source's pin.
+  // Each copy samples the source domain's held reset, so it releases only
+  // after the source has released. The core side copies are cleared by the
+  // core pin alone and assert through their own flops.
   sync_cell #(.STAGES(2)) u_core_dmp_sync (
     .clk     (clk_core),
     .clear_n (rst_core_n),
@@ -100,16 +102,24 @@
     .q       (core_dec_sync_n)
   );
 
+  // The port side copies of the core reset are also cleared by the core pin,
+  // so a port closes as soon as rst_core_n falls. The clear comes from the
+  // two pins through one gate and never from flops. When rst_core_n ends it,
+  // both stages already take 0 from core_hold_n, so that release cannot
+  // upset them.
+  assign dmp_copy_clear_n = rst_dmp_n & rst_core_n;
+  assign dec_copy_clear_n = rst_dec_n & rst_core_n;
+
   sync_cell #(.STAGES(2)) u_dmp_core_sync (
     .clk     (clk_dmp),
-    .clear_n (rst_dmp_n),
+    .clear_n (dmp_copy_clear_n),
     .d       (core_hold_n),
     .q       (dmp_core_sync_n)
   );
 
   sync_cell #(.STAGES(2)) u_dec_core_sync (
     .clk     (clk_dec),
-    .clear_n (rst_dec_n),
+    .clear_n (dec_copy_clear_n),
     .d       (core_hold_n),
     .q       (dec_core_sync_n)
   );
diff -ruN a/rtl/slot_config.sv b/rtl/slot_config.sv
--- a/rtl/slot_config.sv
+++ b/rtl/slot_config.sv
@@ -500,7 +500,7 @@
             state <= DROP;
           end else if (take && beat_second) begin
             state <= BASIC;
-          end else if (take && !in_config) begin
+          end else if (take && !beat_first) begin
             state <= DROP;
           end
         end
@@ -557,8 +557,10 @@
             state <= WAIT_FIRST;
           end
         end
+        // Left once the abort ends, so that a beat 0 finds WAIT_FIRST and is
+        // taken at once. Waiting drops every other beat in both states.
         default: begin
-          if (in_valid && beat_first && !receive_abort) begin
+          if (!receive_abort) begin
             state <= WAIT_FIRST;
           end
         end
@@ -742,6 +744,10 @@
           class_members <= '0;
           class_avail <= '0;
           class_last <= '0;
+          // a walk left for DROP keeps its later stages loaded
+          stage_b_valid <= 1'b0;
+          stage_b_region <= 10'd0;
+          stage_c_valid <= 1'b0;
         end
         RESIDUE: begin
           remaining[residue_class] <= residue_split[14:0];
diff -ruN a/rtl/uci_demux.sv b/rtl/uci_demux.sv
--- a/rtl/uci_demux.sv
+++ b/rtl/uci_demux.sv
@@ -283,6 +283,7 @@
     .entry_cut         (entry_cut),
     .entry_params      (entry_params),
     .write_entry       (write_entry),
+    .writing           (writing),
     .slot_begin        (slot_begin),
     .entry_release     (entry_release),
     .entry_discard     (entry_discard),
