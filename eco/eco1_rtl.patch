diff --git a/rtl/corner_turn.sv b/rtl/corner_turn.sv
index 8a1c1f1..41d47ec 100644
--- a/rtl/corner_turn.sv
+++ b/rtl/corner_turn.sv
@@ -20,6 +20,7 @@ module corner_turn
   // discards
   input  logic [1:0]   flush_entry,
   output logic [1:0]   started,
+  output logic [1:0]   holding,
 
   // LDPC output FIFO
   output logic         out_valid,
@@ -30,7 +31,8 @@ module corner_turn
   output logic [4:0]   out_count,
   output logic         out_last,
   output logic         out_start,
-  output logic         out_abort
+  output logic         out_abort,
+  output logic         out_entry
 );
 
   // --------------------------------------------------------------------------
@@ -284,8 +286,6 @@ module corner_turn
   // --------------------------------------------------------------------------
   // Output register
   // --------------------------------------------------------------------------
-  logic out_entry;
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       out_entry <= 1'b0;
@@ -318,6 +318,13 @@ module corner_turn
     end
   end
 
+  always_comb begin
+    holding = 2'b00;
+    for (int b = 0; b < TILE_BUFFERS; b++) begin
+      if (full[b]) holding[tile_info[b].entry] = 1'b1;
+    end
+  end
+
   assign idle = (full == '0) && (abort_pending == 2'b00) && !stage_one.valid && !stage_two.valid
                 && !stage_three.valid && !stage_one.cut && !stage_two.cut && !stage_three.cut
                 && !tile_write.valid && !tile_write.cut;
diff --git a/rtl/uci_demux.sv b/rtl/uci_demux.sv
index 8595593..0454bcd 100644
--- a/rtl/uci_demux.sv
+++ b/rtl/uci_demux.sv
@@ -336,6 +336,8 @@ module uci_demux
   logic         turn_start;
   logic         turn_abort;
   logic [1:0]   ldpc_started;
+  logic         turn_entry;
+  logic [1:0]   turn_tiles;
 
   corner_turn u_corner_turn (
     .clk            (core_clk),
@@ -348,6 +350,7 @@ module uci_demux
     .fetch_second   (fetch_data[1]),
     .flush_entry    (entry_discard),
     .started        (ldpc_started),
+    .holding        (turn_tiles),
     .out_valid      (turn_valid),
     .out_ready      (turn_ready),
     .out_data       (turn_data),
@@ -356,7 +359,8 @@ module uci_demux
     .out_count      (turn_count),
     .out_last       (turn_last),
     .out_start      (turn_start),
-    .out_abort      (turn_abort)
+    .out_abort      (turn_abort),
+    .out_entry      (turn_entry)
   );
 
   // --------------------------------------------------------------------------
@@ -424,21 +428,42 @@ module uci_demux
   logic       polar_slot_drop;
   logic [1:0] polar_drop;
   logic       polar_dropping;
+  logic [1:0] prior_ldpc_begun;
+  logic [1:0] prior_polar_begun;
+  logic [1:0] prior_held;
+  logic [1:0] turn_holding;
+  logic [1:0] started_own;
+  logic       turn_dropping;
 
   // A slot counts as started from its first beat on either port until its
   // entry takes the next slot, so one whose LDPC beats have all left but
-  // whose polar beats have not begun is still discarded.
-  assign started_any     = ldpc_started | ldpc_begun | polar_started;
+  // whose polar beats have not begun is still discarded. The entry's prior
+  // slot counts too while its polar beats have begun and its first LDPC tile
+  // still waits in the corner turn, because flushing those tiles also drops
+  // the entry's current slot.
+  // A beat in the corner turn's output register belongs to a started slot,
+  // also after the corner turn has cleared the slot's own started flag.
+  assign prior_held      = prior_polar_begun & ~prior_ldpc_begun;
+  assign turn_holding[0] = turn_valid && !turn_abort && !turn_entry;
+  assign turn_holding[1] = turn_valid && !turn_abort && turn_entry;
+  assign started_own     = ldpc_started | ldpc_begun | polar_started | prior_held | turn_holding;
+
+  // The corner turn drops tiles in emission order only, so once a started
+  // entry has tiles there, the other entry's tiles there go with them.
+  assign turn_dropping   = |(started_own & (turn_tiles | turn_holding));
+  assign started_any     = started_own | (turn_tiles & {2{turn_dropping}});
   assign dec_reset_first = !core_dec_reset_n && !dec_reset_seen;
-  assign discard_raise   = (started_any & entry_valid) | (ldpc_started & ~entry_valid);
+  assign discard_raise   = started_any;
 
   // Polar beats are dropped by slot, not by entry, because a released entry
   // can take the next slot while the polar path still holds the last one. A
-  // tag whose entry has moved on belongs to a released slot, which is dropped.
+  // tag whose entry has moved on is dropped only once its LDPC part has begun,
+  // so that a slot not started leaves whole on both ports.
   for (genvar t = 0; t < 2; t++) begin : g_polar_tag
     assign polar_tag_raise[t] = dec_reset_first
-                                && ((polar_tag_generation[t] != entry_generation[polar_tag_entry[t]])
-                                    || started_any[polar_tag_entry[t]]);
+                                && (started_any[polar_tag_entry[t]]
+                                    || ((polar_tag_generation[t] != entry_generation[polar_tag_entry[t]])
+                                        && prior_ldpc_begun[polar_tag_entry[t]]));
   end
 
   assign polar_begin_drop = entry_discard[polar_begin_entry]
@@ -462,6 +487,8 @@ module uci_demux
       ldpc_begun <= 2'b00;
       polar_slot_drop <= 1'b0;
       polar_drop <= 2'b00;
+      prior_ldpc_begun <= 2'b00;
+      prior_polar_begun <= 2'b00;
     end else begin
       dec_reset_seen <= !core_dec_reset_n;
       begin_delayed <= slot_begin;
@@ -470,6 +497,9 @@ module uci_demux
         if (ldpc_started[e] && !ldpc_started_last[e]) begin
           ldpc_begun[e] <= 1'b1;
         end
+        if (ldpc_started[e]) begin
+          prior_ldpc_begun[e] <= 1'b1;
+        end
       end
 
       // Decoder-side reset: drop every slot started on either port. A slot
@@ -495,16 +525,23 @@ module uci_demux
 
       // A start beat marks its entry only while the entry still holds that
       // slot, so a late first beat of an older slot marks nothing.
+      // The start state of the slot that leaves the entry is kept as its
+      // prior slot's, since its beats may still be in either path. A flag
+      // raised in this cycle stays, for the same reason.
       if (begin_delayed) begin
         polar_started[write_entry] <= 1'b0;
         ldpc_begun[write_entry] <= 1'b0;
-        entry_discard[write_entry] <= 1'b0;
+        entry_discard[write_entry] <= dec_reset_first && discard_raise[write_entry];
         entry_generation[write_entry] <= !entry_generation[write_entry];
+        prior_ldpc_begun[write_entry] <= ldpc_started[write_entry] || ldpc_begun[write_entry];
+        prior_polar_begun[write_entry] <= polar_started[write_entry];
       end
       if (polar_take && accum_start) begin
         polar_slot_drop <= polar_drop[0] || polar_tag_raise[0];
         if (polar_tag_generation[0] == entry_generation[polar_tag_entry[0]]) begin
           polar_started[polar_tag_entry[0]] <= 1'b1;
+        end else begin
+          prior_polar_begun[polar_tag_entry[0]] <= 1'b1;
         end
       end
       case ({polar_begin, polar_take && accum_start})
