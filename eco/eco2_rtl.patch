diff -ruN a/rtl/corner_turn.sv b/rtl/corner_turn.sv
--- a/rtl/corner_turn.sv
+++ b/rtl/corner_turn.sv
@@ -17,10 +17,14 @@
   input  logic [127:0] fetch_first,
   input  logic [127:0] fetch_second,
 
-  // discards
-  input  logic [1:0]   flush_entry,
-  output logic [1:0]   started,
-  output logic [1:0]   holding,
+  // slot tracking and discards
+  input  logic [1:0]      flush_entry,
+  input  logic [1:0]      release_entry,
+  input  logic            discard,
+  input  logic [1:0][2:0] slot_started,
+  output logic            first_valid,
+  output logic            first_entry,
+  output logic [1:0]      first_age,
 
   // LDPC output FIFO
   output logic         out_valid,
@@ -31,8 +35,7 @@
   output logic [4:0]   out_count,
   output logic         out_last,
   output logic         out_start,
-  output logic         out_abort,
-  output logic         out_entry
+  output logic         out_abort
 );
 
   // --------------------------------------------------------------------------
@@ -98,6 +101,8 @@
   logic [TILE_BUFFERS-1:0][15:0][63:0] tiles;
   logic [TILE_BUFFERS-1:0]             full;
   tile_info_t [TILE_BUFFERS-1:0]       tile_info;
+  logic [TILE_BUFFERS-1:0][1:0]        tile_age;
+  logic [TILE_BUFFERS-1:0]             tile_drop;
 
   function automatic logic [1:0] next_buffer(logic [1:0] buffer);
     return (buffer == 2'(TILE_BUFFERS - 1)) ? 2'd0 : (buffer + 2'd1);
@@ -169,17 +174,33 @@
   logic [1:0]  emit_buffer;
   logic [2:0]  plane;
   logic [15:0] position;
+  logic        output_free;
+  logic        emit_fields;
+  logic        abort_fields;
   logic        load;
   logic        emit_beat;
+  logic        emit_drop;
   logic        emit_abort;
   logic [1:0]  abort_pending;
+  logic [1:0]  started;
   logic [15:0][7:0] plane_data;
   tile_info_t  emit_info;
 
-  assign load        = !out_valid || out_ready;
+  // The beat fields follow the tile due whether or not the beat is valid,
+  // so only the valid flag and the emission state see discards. Nothing
+  // valid is loaded in the cycle of a discard, so the output register holds
+  // only beats that were there before it.
+  assign output_free  = !out_valid || out_ready;
+  assign emit_fields  = output_free && full[emit_buffer];
+  assign abort_fields = output_free && (full == '0) && (abort_pending != 2'b00);
+  assign load         = output_free && !discard;
   assign emit_info   = tile_info[emit_buffer];
-  assign emit_beat   = load && full[emit_buffer];
+  assign emit_drop   = full[emit_buffer] && tile_drop[emit_buffer];
+  assign emit_beat   = load && full[emit_buffer] && !tile_drop[emit_buffer];
   assign emit_abort  = load && (full == '0) && (abort_pending != 2'b00);
+  assign first_valid = emit_beat && (plane == 3'd0) && emit_info.slot_first;
+  assign first_entry = emit_info.entry;
+  assign first_age   = tile_age[emit_buffer];
 
   always_comb begin
     for (int c = 0; c < 16; c++) begin
@@ -195,33 +216,50 @@
     if (!rst_n) begin
       full <= '0;
       tile_info <= '0;
+      tile_age <= '0;
+      tile_drop <= '0;
       emit_buffer <= 2'd0;
       plane <= 3'd0;
-      position <= 16'd0;
       buffer_release <= 3'b000;
       started <= 2'b00;
       abort_pending <= 2'b00;
     end else begin
       buffer_release <= 3'b000;
 
+      // Age and discard by slot. A tile is at most two releases of its entry
+      // old. A marked tile is dropped only when it is due, which keeps the
+      // walker's fill order and lets the tiles of a kept slot ahead leave.
+      for (int b = 0; b < TILE_BUFFERS; b++) begin
+        if (full[b] && release_entry[tile_info[b].entry] && (tile_age[b] != 2'd2)) begin
+          tile_age[b] <= tile_age[b] + 2'd1;
+        end
+        if (full[b] && discard && slot_started[tile_info[b].entry][tile_age[b]]) begin
+          tile_drop[b] <= 1'b1;
+        end
+      end
+
       // close
       for (int r = 0; r < 2; r++) begin
         if (stage_three.valid && stage_three.re_close[r]) begin
           full[stage_three.re_buffer[r]] <= 1'b1;
           tile_info[stage_three.re_buffer[r]] <= stage_three.info[r];
+          tile_age[stage_three.re_buffer[r]] <= 2'd0;
+          tile_drop[stage_three.re_buffer[r]] <= flush_entry[stage_three.info[r].entry]
+                                                 || (discard && slot_started[stage_three.info[r].entry][0]);
         end
       end
       if (stage_three.cut && started[stage_three.cut_entry]) begin
         abort_pending[stage_three.cut_entry] <= 1'b1;
       end
 
-      // emit
-      if (emit_beat) begin
-        if (plane == 3'd0) begin
-          position <= 16'(emit_info.start) + 16'(emit_info.block_res);
-        end else begin
-          position <= position + 16'(emit_info.block_res);
-        end
+      // emit, or drop the tile due
+      if (emit_drop) begin
+        plane <= 3'd0;
+        full[emit_buffer] <= 1'b0;
+        buffer_release[emit_buffer] <= 1'b1;
+        emit_buffer <= next_buffer(emit_buffer);
+        started[emit_info.entry] <= 1'b0;
+      end else if (emit_beat) begin
         if (emit_info.slot_first && (plane == 3'd0)) begin
           started[emit_info.entry] <= 1'b1;
         end
@@ -246,39 +284,24 @@
         end
       end
 
-      // discard
-      for (int b = 0; b < TILE_BUFFERS; b++) begin
-        if (full[b] && flush_entry[tile_info[b].entry]) begin
-          full[b] <= 1'b0;
-          buffer_release[b] <= 1'b1;
-        end
-      end
+      // discard of the slot being walked
       for (int e = 0; e < 2; e++) begin
         if (flush_entry[e]) begin
           started[e] <= 1'b0;
           abort_pending[e] <= 1'b0;
         end
       end
-      // Dropped tiles are always the next ones due, so skipping them keeps
-      // the emission order aligned with the walker's fill order. When every
-      // buffer is dropped the skip wraps to the same buffer, so the plane is
-      // restarted whenever the buffer due is dropped.
-      begin
-        logic [1:0] skip;
-        logic       chain;
-        skip = emit_buffer;
-        chain = 1'b1;
-        for (int j = 0; j < TILE_BUFFERS; j++) begin
-          if (chain && full[skip] && flush_entry[tile_info[skip].entry]) begin
-            skip = next_buffer(skip);
-          end else begin
-            chain = 1'b0;
-          end
-        end
-        if (full[emit_buffer] && flush_entry[tile_info[emit_buffer].entry]) begin
-          plane <= 3'd0;
-          emit_buffer <= skip;
-        end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      position <= 16'd0;
+    end else if (emit_fields) begin
+      if (plane == 3'd0) begin
+        position <= 16'(emit_info.start) + 16'(emit_info.block_res);
+      end else begin
+        position <= position + 16'(emit_info.block_res);
       end
     end
   end
@@ -288,15 +311,16 @@
   // --------------------------------------------------------------------------
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      out_entry <= 1'b0;
-    end else if (load && emit_beat) begin
-      out_entry <= emit_info.entry;
+      out_valid <= 1'b0;
+    end else if (load) begin
+      out_valid <= emit_beat || emit_abort;
+    end else if (discard && out_valid && !out_abort) begin
+      out_valid <= 1'b0;
     end
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      out_valid <= 1'b0;
       out_data <= 128'd0;
       out_block <= 4'd0;
       out_position <= 16'd0;
@@ -304,24 +328,14 @@
       out_last <= 1'b0;
       out_start <= 1'b0;
       out_abort <= 1'b0;
-    end else if (load) begin
-      out_valid <= emit_beat || emit_abort;
-      out_data <= emit_beat ? plane_data : 128'd0;
-      out_block <= emit_beat ? emit_info.block : 4'd0;
-      out_position <= emit_beat ? ((plane == 3'd0) ? 16'(emit_info.start) : position) : 16'd0;
-      out_count <= emit_beat ? emit_info.count : 5'd0;
-      out_last <= emit_beat && (plane == emit_plane_last) && emit_info.block_last;
-      out_start <= emit_beat && (plane == 3'd0) && emit_info.slot_first;
-      out_abort <= emit_abort;
-    end else if (out_valid && !out_abort && flush_entry[out_entry]) begin
-      out_valid <= 1'b0;
-    end
-  end
-
-  always_comb begin
-    holding = 2'b00;
-    for (int b = 0; b < TILE_BUFFERS; b++) begin
-      if (full[b]) holding[tile_info[b].entry] = 1'b1;
+    end else if (output_free) begin
+      out_data <= emit_fields ? plane_data : 128'd0;
+      out_block <= emit_fields ? emit_info.block : 4'd0;
+      out_position <= emit_fields ? ((plane == 3'd0) ? 16'(emit_info.start) : position) : 16'd0;
+      out_count <= emit_fields ? emit_info.count : 5'd0;
+      out_last <= emit_fields && (plane == emit_plane_last) && emit_info.block_last;
+      out_start <= emit_fields && (plane == 3'd0) && emit_info.slot_first;
+      out_abort <= abort_fields;
     end
   end
 
diff -ruN a/rtl/slot_config.sv b/rtl/slot_config.sv
--- a/rtl/slot_config.sv
+++ b/rtl/slot_config.sv
@@ -86,6 +86,7 @@
   // once the slot before has no beat left.
   logic        early;
   logic        early_full;
+  logic        beats_known;
   logic        early_armed;
   logic        early_capture;
   logic        early_begin;
@@ -453,6 +454,7 @@
       early <= 1'b0;
       early_full <= 1'b0;
       early_armed <= 1'b0;
+      beats_known <= 1'b0;
     end else begin
       if (take && beat_first) begin
         early_armed <= early_capture;
@@ -465,7 +467,17 @@
       end else if ((state == CHECK) || receive_abort) begin
         early <= 1'b0;
       end
-      if (early && take && !in_config && (beat_count == slot_beats - 12'd1)) begin
+      // The slot's length is written in its first RESIDUE cycle and still
+      // holds the last slot's before, while early beats already flow. The
+      // end is judged only once the length is this slot's, and also when
+      // every beat has been taken by then. A last beat taken in CHECK ends
+      // the slot there.
+      if ((state == WAIT_FIRST) || (state == WAIT_SECOND)) begin
+        beats_known <= 1'b0;
+      end else if (state == RESIDUE) begin
+        beats_known <= 1'b1;
+      end
+      if (early && beats_known && (beat_count + 12'(take && !in_config) >= slot_beats)) begin
         early_full <= 1'b1;
       end
     end
@@ -532,7 +544,7 @@
         CHECK: begin
           if (receive_abort || !legal) begin
             state <= DROP;
-          end else if (early && early_full) begin
+          end else if (early && (early_full || (beat_count + 12'(take && !in_config) >= slot_beats))) begin
             state <= WAIT_FIRST;
           end else begin
             state <= FORWARD;
@@ -541,7 +553,7 @@
         FORWARD: begin
           if (cut_now) begin
             state <= receive_abort ? DROP : WAIT_FIRST;
-          end else if (take && !in_config && (beat_count == slot_beats - 12'd1)) begin
+          end else if (take && !in_config && (beat_count + 12'd1 >= slot_beats)) begin
             state <= WAIT_FIRST;
           end
         end
diff -ruN a/rtl/uci_demux.sv b/rtl/uci_demux.sv
--- a/rtl/uci_demux.sv
+++ b/rtl/uci_demux.sv
@@ -256,6 +256,8 @@
   logic                          turn_idle;
   logic                          field_valid;
   logic                          field_ready;
+  logic                          polar_field_valid;
+  logic                          polar_field_ready;
   field_desc_t                   field_desc;
   logic                          request_valid;
   logic                          request_ready;
@@ -335,9 +337,11 @@
   logic         turn_last;
   logic         turn_start;
   logic         turn_abort;
-  logic [1:0]   ldpc_started;
-  logic         turn_entry;
-  logic [1:0]   turn_tiles;
+  logic         dec_reset_first;
+  logic [1:0][2:0] slot_started;
+  logic         ldpc_first;
+  logic         ldpc_first_entry;
+  logic [1:0]   ldpc_first_age;
 
   corner_turn u_corner_turn (
     .clk            (core_clk),
@@ -349,8 +353,12 @@
     .fetch_first    (fetch_data[0]),
     .fetch_second   (fetch_data[1]),
     .flush_entry    (entry_discard),
-    .started        (ldpc_started),
-    .holding        (turn_tiles),
+    .release_entry  (entry_release),
+    .discard        (dec_reset_first),
+    .slot_started   (slot_started),
+    .first_valid    (ldpc_first),
+    .first_entry    (ldpc_first_entry),
+    .first_age      (ldpc_first_age),
     .out_valid      (turn_valid),
     .out_ready      (turn_ready),
     .out_data       (turn_data),
@@ -359,8 +367,7 @@
     .out_count      (turn_count),
     .out_last       (turn_last),
     .out_start      (turn_start),
-    .out_abort      (turn_abort),
-    .out_entry      (turn_entry)
+    .out_abort      (turn_abort)
   );
 
   // --------------------------------------------------------------------------
@@ -378,8 +385,8 @@
     .clk              (core_clk),
     .rst_n            (core_reset_n),
     .test_enable      (scan_en),
-    .field_valid      (field_valid),
-    .field_ready      (field_ready),
+    .field_valid      (polar_field_valid),
+    .field_ready      (polar_field_ready),
     .field_desc       (field_desc),
     .request_valid    (request_valid),
     .request_ready    (request_ready),
@@ -406,64 +413,57 @@
   // Abort beats after a reset of the core or the decoder side go out ahead of
   // anything else. A cut slot's LDPC abort comes from the corner turn behind
   // its tiles, and its polar abort from the walker once polar has gone idle.
-  logic       ldpc_write_ready;
-  logic       polar_write_ready;
-  logic       ldpc_abort_due;
-  logic       polar_abort_due;
-  logic       dec_reset_seen;
-  logic [1:0] polar_started;
-  logic [1:0] entry_generation;
-  logic [1:0] polar_tag_entry;
-  logic [1:0] polar_tag_generation;
-  logic [1:0] polar_tag_count;
-  logic [1:0] started_any;
-  logic       polar_take;
-  logic       begin_delayed;
-  logic [1:0] ldpc_started_last;
-  logic [1:0] ldpc_begun;
-  logic       dec_reset_first;
-  logic [1:0] discard_raise;
-  logic [1:0] polar_tag_raise;
-  logic       polar_begin_drop;
-  logic       polar_slot_drop;
-  logic [1:0] polar_drop;
-  logic       polar_dropping;
-  logic [1:0] prior_ldpc_begun;
-  logic [1:0] prior_polar_begun;
-  logic [1:0] prior_held;
-  logic [1:0] turn_holding;
-  logic [1:0] started_own;
-  logic       turn_dropping;
-
-  // A slot counts as started from its first beat on either port until its
-  // entry takes the next slot, so one whose LDPC beats have all left but
-  // whose polar beats have not begun is still discarded. The entry's prior
-  // slot counts too while its polar beats have begun and its first LDPC tile
-  // still waits in the corner turn, because flushing those tiles also drops
-  // the entry's current slot.
-  // A beat in the corner turn's output register belongs to a started slot,
-  // also after the corner turn has cleared the slot's own started flag.
-  assign prior_held      = prior_polar_begun & ~prior_ldpc_begun;
-  assign turn_holding[0] = turn_valid && !turn_abort && !turn_entry;
-  assign turn_holding[1] = turn_valid && !turn_abort && turn_entry;
-  assign started_own     = ldpc_started | ldpc_begun | polar_started | prior_held | turn_holding;
-
-  // The corner turn drops tiles in emission order only, so once a started
-  // entry has tiles there, the other entry's tiles there go with them.
-  assign turn_dropping   = |(started_own & (turn_tiles | turn_holding));
-  assign started_any     = started_own | (turn_tiles & {2{turn_dropping}});
+  logic            ldpc_write_ready;
+  logic            polar_write_ready;
+  logic            ldpc_abort_due;
+  logic            polar_abort_due;
+  logic            dec_reset_seen;
+  logic [1:0]      polar_tag_entry;
+  logic [1:0][1:0] polar_tag_age;
+  logic [1:0][1:0] polar_tag_aged;
+  logic [1:0][3:0] polar_tag_started;
+  logic [1:0]      polar_tag_count;
+  logic            polar_tag_hold;
+  logic [1:0]      started_any;
+  logic            polar_take;
+  logic            begin_delayed;
+  logic [1:0]      discard_raise;
+  logic [1:0]      polar_tag_raise;
+  logic            polar_begin_drop;
+  logic            polar_slot_drop;
+  logic [1:0]      polar_drop;
+  logic            polar_dropping;
+  logic [1:0][2:0] slot_ldpc_begun;
+  logic [1:0][2:0] slot_polar_begun;
+  logic [1:0][2:0] ldpc_begin_now;
+  logic [1:0][2:0] polar_begin_now;
+
+  // Each entry keeps the start state of its slot (age 0) and of the last two
+  // slots released from it (ages 1 and 2), since their beats can still be in
+  // either path. A tile in the corner turn is at most two releases old, and a
+  // polar tag three or more releases old belongs to a slot whose LDPC beats
+  // have begun. Ages count releases, not slot begins, because a slot begun
+  // early that fails its checks never holds the entry.
+  for (genvar e = 0; e < 2; e++) begin : g_slot_begin
+    for (genvar a = 0; a < 3; a++) begin : g_age
+      assign ldpc_begin_now[e][a]  = ldpc_first && (ldpc_first_entry == 1'(e)) && (ldpc_first_age == 2'(a));
+      assign polar_begin_now[e][a] = polar_take && accum_start && (polar_tag_entry[0] == 1'(e))
+                                     && (polar_tag_age[0] == 2'(a));
+    end
+  end
+
+  assign slot_started    = slot_ldpc_begun | slot_polar_begun;
+  assign started_any     = {slot_started[1][0], slot_started[0][0]};
   assign dec_reset_first = !core_dec_reset_n && !dec_reset_seen;
-  assign discard_raise   = started_any;
+  assign discard_raise   = started_any & entry_valid;
 
   // Polar beats are dropped by slot, not by entry, because a released entry
-  // can take the next slot while the polar path still holds the last one. A
-  // tag whose entry has moved on is dropped only once its LDPC part has begun,
-  // so that a slot not started leaves whole on both ports.
+  // can take further slots while a tag still waits for its slot's first beat.
+  // Each tag counts the releases of its entry up to three.
   for (genvar t = 0; t < 2; t++) begin : g_polar_tag
-    assign polar_tag_raise[t] = dec_reset_first
-                                && (started_any[polar_tag_entry[t]]
-                                    || ((polar_tag_generation[t] != entry_generation[polar_tag_entry[t]])
-                                        && prior_ldpc_begun[polar_tag_entry[t]]));
+    assign polar_tag_aged[t]    = polar_tag_age[t] + 2'(entry_release[polar_tag_entry[t]] && (polar_tag_age[t] != 2'd3));
+    assign polar_tag_started[t] = {1'b1, slot_started[polar_tag_entry[t]]};
+    assign polar_tag_raise[t]   = dec_reset_first && polar_tag_started[t][polar_tag_age[t]];
   end
 
   assign polar_begin_drop = entry_discard[polar_begin_entry]
@@ -471,41 +471,46 @@
   assign polar_take       = accum_valid && accum_ready;
   assign polar_dropping   = accum_start ? polar_drop[0] : polar_slot_drop;
 
+  // The tag queue has two places, while polar rate recovery can hold fields
+  // of four slots behind a stalled port. A slot's first field therefore waits
+  // while both places are taken.
+  assign polar_tag_hold    = polar_tag_count[1] && field_desc.slot_first;
+  assign polar_field_valid = field_valid && !polar_tag_hold;
+  assign field_ready       = polar_field_ready && !polar_tag_hold;
+
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
       ldpc_abort_due <= 1'b1;
       polar_abort_due <= 1'b1;
       dec_reset_seen <= 1'b0;
       entry_discard <= 2'b00;
-      polar_started <= 2'b00;
-      entry_generation <= 2'b00;
       polar_tag_entry <= 2'b00;
-      polar_tag_generation <= 2'b00;
+      polar_tag_age <= '0;
       polar_tag_count <= 2'd0;
       begin_delayed <= 1'b0;
-      ldpc_started_last <= 2'b00;
-      ldpc_begun <= 2'b00;
+      slot_ldpc_begun <= '0;
+      slot_polar_begun <= '0;
       polar_slot_drop <= 1'b0;
       polar_drop <= 2'b00;
-      prior_ldpc_begun <= 2'b00;
-      prior_polar_begun <= 2'b00;
     end else begin
       dec_reset_seen <= !core_dec_reset_n;
       begin_delayed <= slot_begin;
-      ldpc_started_last <= ldpc_started;
+
+      // A release makes the entry's slot one age older
       for (int e = 0; e < 2; e++) begin
-        if (ldpc_started[e] && !ldpc_started_last[e]) begin
-          ldpc_begun[e] <= 1'b1;
-        end
-        if (ldpc_started[e]) begin
-          prior_ldpc_begun[e] <= 1'b1;
+        if (entry_release[e]) begin
+          slot_ldpc_begun[e] <= {slot_ldpc_begun[e][1:0] | ldpc_begin_now[e][1:0], 1'b0};
+          slot_polar_begun[e] <= {slot_polar_begun[e][1:0] | polar_begin_now[e][1:0], 1'b0};
+        end else begin
+          slot_ldpc_begun[e] <= slot_ldpc_begun[e] | ldpc_begin_now[e];
+          slot_polar_begun[e] <= slot_polar_begun[e] | polar_begin_now[e];
         end
       end
 
-      // Decoder-side reset: drop every slot started on either port. A slot
-      // already released can still hold LDPC tiles in the corner turn, so
-      // its entry is dropped too while those tiles are there. The polar
-      // slot being sent has started, so the rest of it is dropped.
+      // Decoder-side reset: drop every slot started on either port, here
+      // for the slots still held in their entries, and by slot in the
+      // corner turn and the polar tags. The polar slot being sent has
+      // started, so the rest of it is dropped.
       if (dec_reset_first) begin
         entry_discard <= entry_discard | discard_raise;
         polar_slot_drop <= 1'b1;
@@ -514,62 +519,37 @@
       end
       polar_drop <= polar_drop | polar_tag_raise;
 
-      // A release ends the discard of a slot that the walkers have dropped,
-      // but one raised in the release cycle stays until the entry is reused,
-      // because the corner turn may still hold the slot's tiles.
+      // The walkers have dropped a slot by its release
       for (int e = 0; e < 2; e++) begin
-        if (entry_release[e] && !(dec_reset_first && discard_raise[e])) begin
+        if (entry_release[e]) begin
           entry_discard[e] <= 1'b0;
         end
       end
-
-      // A start beat marks its entry only while the entry still holds that
-      // slot, so a late first beat of an older slot marks nothing.
-      // The start state of the slot that leaves the entry is kept as its
-      // prior slot's, since its beats may still be in either path. A flag
-      // raised in this cycle stays, for the same reason.
       if (begin_delayed) begin
-        polar_started[write_entry] <= 1'b0;
-        ldpc_begun[write_entry] <= 1'b0;
-        entry_discard[write_entry] <= dec_reset_first && discard_raise[write_entry];
-        entry_generation[write_entry] <= !entry_generation[write_entry];
-        prior_ldpc_begun[write_entry] <= ldpc_started[write_entry] || ldpc_begun[write_entry];
-        prior_polar_begun[write_entry] <= polar_started[write_entry];
+        entry_discard[write_entry] <= 1'b0;
       end
+
       if (polar_take && accum_start) begin
         polar_slot_drop <= polar_drop[0] || polar_tag_raise[0];
-        if (polar_tag_generation[0] == entry_generation[polar_tag_entry[0]]) begin
-          polar_started[polar_tag_entry[0]] <= 1'b1;
-        end else begin
-          prior_polar_begun[polar_tag_entry[0]] <= 1'b1;
-        end
       end
+      polar_tag_age <= polar_tag_aged;
       case ({polar_begin, polar_take && accum_start})
         2'b10: begin
           polar_tag_entry[polar_tag_count[0]] <= polar_begin_entry;
-          polar_tag_generation[polar_tag_count[0]] <= entry_generation[polar_begin_entry];
+          polar_tag_age[polar_tag_count[0]] <= 2'd0;
           polar_drop[polar_tag_count[0]] <= polar_begin_drop;
           polar_tag_count <= polar_tag_count + 2'd1;
         end
         2'b01: begin
           polar_tag_entry[0] <= polar_tag_entry[1];
-          polar_tag_generation[0] <= polar_tag_generation[1];
+          polar_tag_age[0] <= polar_tag_aged[1];
           polar_drop[0] <= polar_drop[1] || polar_tag_raise[1];
           polar_tag_count <= polar_tag_count - 2'd1;
         end
         2'b11: begin
-          if (polar_tag_count == 2'd1) begin
-            polar_tag_entry[0] <= polar_begin_entry;
-            polar_tag_generation[0] <= entry_generation[polar_begin_entry];
-            polar_drop[0] <= polar_begin_drop;
-          end else begin
-            polar_tag_entry[0] <= polar_tag_entry[1];
-            polar_tag_generation[0] <= polar_tag_generation[1];
-            polar_drop[0] <= polar_drop[1] || polar_tag_raise[1];
-            polar_tag_entry[1] <= polar_begin_entry;
-            polar_tag_generation[1] <= entry_generation[polar_begin_entry];
-            polar_drop[1] <= polar_begin_drop;
-          end
+          polar_tag_entry[0] <= polar_begin_entry;
+          polar_tag_age[0] <= 2'd0;
+          polar_drop[0] <= polar_begin_drop;
         end
         default: begin
         end
@@ -587,7 +567,7 @@
   end
 
   assign receive_abort = !core_dmp_reset_n
-                         || (writing && dec_reset_first && started_any[write_entry] && entry_valid[write_entry]);
+                         || (writing && dec_reset_first && discard_raise[write_entry]);
 
   // --------------------------------------------------------------------------
   // Output FIFOs
