diff -ruN a/rtl/field_uci_map.sv b/rtl/field_uci_map.sv
--- a/rtl/field_uci_map.sv
+++ b/rtl/field_uci_map.sv
@@ -25,7 +25,32 @@
     .gated_clk   (stage_clk)
   );
 
-  // fields a group still needs after its index is known
+  // fields a group needs after its inner exclusion
+  typedef struct packed {
+    logic              valid;
+    logic [1:0]        mode;
+    logic [9:0]        step;
+    logic [9:0]        divisor;
+    logic [9:0]        reach;
+    logic [9:0]        recip;
+    logic [12:0]       row;
+    logic [3:0]        qm;
+    logic [2:0]        lanes;
+    logic [2:0][3:0]   length;
+    logic [2:0][3:0]   target;
+    logic [2:0]        first_bit;
+    logic              tiny;
+    logic              zero;
+    logic              last;
+  } outer_t;
+
+  function automatic outer_t outer(uci_group_t from);
+    return '{valid: from.valid, mode: from.mode, step: from.step, divisor: from.divisor, reach: from.reach,
+             recip: from.recip, row: from.row, qm: from.qm, lanes: from.lanes, length: from.length,
+             target: from.target, first_bit: from.first_bit, tiny: from.tiny, zero: from.zero, last: from.last};
+  endfunction
+
+  // and after its index is known
   typedef struct packed {
     logic              valid;
     logic [1:0]        mode;
@@ -54,7 +79,7 @@
     logic              last;
   } lanes_t;
 
-  function automatic carry_t carry(uci_group_t from);
+  function automatic carry_t carry(outer_t from);
     return '{valid: from.valid, mode: from.mode, divisor: from.divisor, reach: from.reach, row: from.row,
              qm: from.qm, lanes: from.lanes, length: from.length, target: from.target,
              first_bit: from.first_bit, tiny: from.tiny, zero: from.zero, last: from.last};
@@ -77,6 +102,113 @@
   end
 
   // --------------------------------------------------------------------------
+  // Inner exclusion
+  // --------------------------------------------------------------------------
+  // The same quotient and skip as the outer exclusion below, on the first
+  // RE's index alone; a group without one passes its index unchanged.
+  outer_t      p_group;
+  logic [9:0]  p_index;
+  logic [19:0] p_product;
+  logic [1:0]  p_mode;
+  logic [9:0]  p_divisor;
+  logic [9:0]  p_reach;
+
+  always_ff @(posedge stage_clk) begin
+    if (!rst_n) begin
+      p_group <= '0;
+      p_index <= 10'd0;
+      p_product <= 20'd0;
+      p_mode <= MAP_PLAIN;
+      p_divisor <= 10'd0;
+      p_reach <= 10'd0;
+    end else begin
+      p_group <= outer(e_group);
+      p_index <= e_index;
+      p_product <= e_index * e_group.inner_recip;
+      p_mode <= e_group.inner_mode;
+      p_divisor <= e_group.inner_divisor;
+      p_reach <= e_group.inner_reach;
+    end
+  end
+
+  outer_t      q_group;
+  logic [9:0]  q_index;
+  logic [9:0]  q_estimate;
+  logic [10:0] q_multiple;
+  logic [1:0]  q_mode;
+  logic [9:0]  q_divisor;
+  logic [9:0]  q_reach;
+
+  always_ff @(posedge stage_clk) begin
+    if (!rst_n) begin
+      q_group <= '0;
+      q_index <= 10'd0;
+      q_estimate <= 10'd0;
+      q_multiple <= 11'd0;
+      q_mode <= MAP_PLAIN;
+      q_divisor <= 10'd0;
+      q_reach <= 10'd0;
+    end else begin
+      q_group <= p_group;
+      q_index <= p_index;
+      if (p_divisor == 10'd1) begin
+        q_estimate <= p_index;
+        q_multiple <= {1'b0, p_index};
+      end else begin
+        q_estimate <= p_product[19:10];
+        q_multiple <= 11'(p_product[19:10] * p_divisor);
+      end
+      q_mode <= p_mode;
+      q_divisor <= p_divisor;
+      q_reach <= p_reach;
+    end
+  end
+
+  outer_t      r_group;
+  logic [9:0]  r_index;
+  logic [9:0]  r_quotient;
+  logic [1:0]  r_mode;
+  logic [9:0]  r_reach;
+  logic [10:0] q_left;
+
+  assign q_left = {1'b0, q_index} - q_multiple;
+
+  always_ff @(posedge stage_clk) begin
+    if (!rst_n) begin
+      r_group <= '0;
+      r_index <= 10'd0;
+      r_quotient <= 10'd0;
+      r_mode <= MAP_PLAIN;
+      r_reach <= 10'd0;
+    end else begin
+      r_group <= q_group;
+      r_index <= q_index;
+      r_quotient <= q_estimate + 10'(q_left >= {1'b0, q_divisor});
+      r_mode <= q_mode;
+      r_reach <= q_reach;
+    end
+  end
+
+  outer_t     s_group;
+  logic [9:0] s_index;
+
+  always_ff @(posedge stage_clk) begin
+    if (!rst_n) begin
+      s_group <= '0;
+      s_index <= 10'd0;
+    end else begin
+      logic [9:0] skipped;
+      case (r_mode)
+        MAP_OFFSET: skipped = r_reach;
+        MAP_SPREAD: skipped = ((r_quotient + 10'd1) < r_reach) ? (r_quotient + 10'd1) : r_reach;
+        default:    skipped = 10'd0;
+      endcase
+      s_group <= r_group;
+      s_index <= r_index + skipped;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Quotient by the exclusion period, from the reciprocal
   // --------------------------------------------------------------------------
   carry_t          f_group;
@@ -89,11 +221,11 @@
       f_index <= '0;
       f_product <= 20'd0;
     end else begin
-      f_group <= carry(e_group);
-      f_index[0] <= e_index;
-      f_index[1] <= e_index + e_group.step;
-      f_index[2] <= e_index + {e_group.step[8:0], 1'b0};
-      f_product <= e_index * e_group.recip;
+      f_group <= carry(s_group);
+      f_index[0] <= s_index;
+      f_index[1] <= s_index + s_group.step;
+      f_index[2] <= s_index + {s_group.step[8:0], 1'b0};
+      f_product <= s_index * s_group.recip;
     end
   end
 
@@ -159,6 +291,8 @@
       k_subcarrier <= '0;
     end else begin
       k_group <= h_group;
+      k_group.zero <= h_group.zero || ((h_group.mode == MAP_ZERO) && (h_remainder == 10'd0)
+                                       && (h_quotient < h_group.reach));
       for (int n = 0; n < 3; n++) begin
         logic [9:0] quotient;
         logic [9:0] skipped;
@@ -305,7 +439,7 @@
     end
   end
 
-  assign busy = e_group.valid || f_group.valid || g_group.valid || h_group.valid || k_group.valid
+  assign busy = e_group.valid || p_group.valid || q_group.valid || r_group.valid || s_group.valid || f_group.valid || g_group.valid || h_group.valid || k_group.valid
                 || l_group.valid || m_valid || ops_valid;
 
 endmodule
diff -ruN a/rtl/field_uci_walker.sv b/rtl/field_uci_walker.sv
--- a/rtl/field_uci_walker.sv
+++ b/rtl/field_uci_walker.sv
@@ -312,6 +312,11 @@
   logic [9:0]  cache_divisor;
   logic [9:0]  cache_reach;
   logic [9:0]  cache_recip;
+  logic [1:0]  cache_inner_mode;
+  logic [9:0]  cache_inner_divisor;
+  logic [9:0]  cache_inner_reach;
+  logic [9:0]  cache_inner_recip;
+  logic        cache_zero;
   logic        cache_slow;
   logic        cache_multi;
   logic [1:0]  lookup_phase;
@@ -329,6 +334,11 @@
   // walk sweeps the segment and then returns to its start; a miss that the
   // spare covers swaps the two in a cycle instead of a lookup.
   typedef struct packed {
+    logic [1:0]  inner_mode;
+    logic [9:0]  inner_divisor;
+    logic [9:0]  inner_reach;
+    logic [9:0]  inner_recip;
+    logic        zero;
     logic        valid;
     logic [3:0]  symbol;
     logic [12:0] start;
@@ -349,7 +359,9 @@
 
   assign current   = '{valid: cache_valid, symbol: cache_symbol, start: cache_start, finish: cache_end,
                        row: cache_row, mode: cache_mode, step: cache_step, divisor: cache_divisor,
-                       reach: cache_reach, recip: cache_recip, slow: cache_slow, multi: cache_multi};
+                       reach: cache_reach, recip: cache_recip, inner_mode: cache_inner_mode,
+                       inner_divisor: cache_inner_divisor, inner_reach: cache_inner_reach,
+                       inner_recip: cache_inner_recip, zero: cache_zero, slow: cache_slow, multi: cache_multi};
   assign spare_hit = spare.valid && (cur_rank >= spare.start) && (cur_rank < spare.finish);
 
   // largest symbol whose first rank is not above the current rank
@@ -369,8 +381,16 @@
   logic [9:0]     fill_step;
   logic [1:0]     fill_mode;
   logic [9:0]     fill_period;
+  logic [9:0]     fill_divisor;
   logic [9:0]     fill_reach;
   logic [9:0]     fill_recip;
+  logic [1:0]     fill_inner_mode;
+  logic [9:0]     fill_inner_period;
+  logic [9:0]     fill_inner_reach;
+  logic [9:0]     fill_inner_recip;
+  logic           fill_single;
+  logic           fill_test;
+  logic           fill_zero;
   logic           fill_slow;
 
   logic [3:0] lookup_before;
@@ -390,6 +410,12 @@
     fill_period = 10'd1;
     fill_reach = 10'd0;
     fill_recip = 10'd0;
+    fill_inner_period = 10'd1;
+    fill_inner_reach = 10'd0;
+    fill_inner_recip = 10'd0;
+    fill_single = 1'b0;
+    fill_test = 1'b0;
+    fill_zero = 1'b0;
     fill_slow = 1'b0;
     case (field_class)
       2'd0: begin
@@ -403,8 +429,28 @@
       end
       default: begin
         fill_step = fill_layout.part2_step;
-        if ((fill_layout.small_count != 10'd0)
-            || ((fill_layout.region_count != 10'd0) && (fill_layout.part1_count != 10'd0))) begin
+        // Beside both HARQ-ACK and CSI part 1 an RE skips CSI part 1 first and
+        // then the HARQ-ACK region. Beside the REs of a 1-2 bit HARQ-ACK alone
+        // its subcarrier is its index, and those REs are zeroed. The scanner
+        // serves CSI part 2 beside both the reserved REs and CSI part 1.
+        if (params.ack_big && (fill_layout.region_count != 10'd0) && (fill_layout.part1_count != 10'd0)) begin
+          fill_inner_period = fill_layout.part1_step;
+          fill_inner_reach = fill_layout.part1_count;
+          fill_inner_recip = params.csi1.recip;
+          fill_period = fill_layout.region_step;
+          fill_reach = fill_layout.region_count;
+          fill_recip = params.ack_region.recip;
+          fill_single = 1'b1;
+        end else if ((fill_layout.small_count != 10'd0) && (fill_layout.part1_count == 10'd0)) begin
+          if (fill_layout.small_count == params.subcarriers) begin
+            fill_zero = 1'b1;
+          end else begin
+            fill_test = 1'b1;
+            fill_reach = fill_layout.small_count;
+            fill_recip = params.small_ack.recip;
+          end
+        end else if ((fill_layout.small_count != 10'd0)
+                     || ((fill_layout.region_count != 10'd0) && (fill_layout.part1_count != 10'd0))) begin
           fill_slow = 1'b1;
         end else if (fill_layout.part1_count != 10'd0) begin
           fill_period = fill_layout.part1_step;
@@ -417,13 +463,23 @@
         end
       end
     endcase
-    if (fill_reach == 10'd0) begin
+    if (fill_test) begin
+      fill_mode = MAP_ZERO;
+    end else if (fill_reach == 10'd0) begin
       fill_mode = MAP_PLAIN;
     end else if (fill_period == 10'd1) begin
       fill_mode = MAP_OFFSET;
     end else begin
       fill_mode = MAP_SPREAD;
     end
+    fill_divisor = fill_test ? fill_layout.small_step : (fill_period - 10'd1);
+    if (fill_inner_reach == 10'd0) begin
+      fill_inner_mode = MAP_PLAIN;
+    end else if (fill_inner_period == 10'd1) begin
+      fill_inner_mode = MAP_OFFSET;
+    end else begin
+      fill_inner_mode = MAP_SPREAD;
+    end
   end
 
   // --------------------------------------------------------------------------
@@ -601,6 +657,10 @@
         group.divisor <= cache_divisor;
         group.reach <= cache_reach;
         group.recip <= cache_recip;
+        group.inner_mode <= emit_slow ? MAP_PLAIN : cache_inner_mode;
+        group.inner_divisor <= cache_inner_divisor;
+        group.inner_reach <= cache_inner_reach;
+        group.inner_recip <= cache_inner_recip;
         group.row <= cache_row;
         group.qm <= field_qm;
         group.lanes <= lanes;
@@ -612,7 +672,7 @@
         group.target[2] <= cur_lane + length_first + length_second;
         group.first_bit <= cur_bit[2:0];
         group.tiny <= tiny_field;
-        group.zero <= emit_slow && found_zero;
+        group.zero <= emit_slow ? found_zero : cache_zero;
         group.last <= finishing;
       end
     end
@@ -697,6 +757,11 @@
       cache_divisor <= 10'd1;
       cache_reach <= 10'd0;
       cache_recip <= 10'd0;
+      cache_inner_mode <= MAP_PLAIN;
+      cache_inner_divisor <= 10'd0;
+      cache_inner_reach <= 10'd0;
+      cache_inner_recip <= 10'd0;
+      cache_zero <= 1'b0;
       cache_slow <= 1'b0;
       cache_multi <= 1'b0;
       scanner_ready <= 1'b0;
@@ -716,6 +781,11 @@
         cache_divisor <= spare.divisor;
         cache_reach <= spare.reach;
         cache_recip <= spare.recip;
+        cache_inner_mode <= spare.inner_mode;
+        cache_inner_divisor <= spare.inner_divisor;
+        cache_inner_reach <= spare.inner_reach;
+        cache_inner_recip <= spare.inner_recip;
+        cache_zero <= spare.zero;
         cache_slow <= spare.slow;
         cache_multi <= spare.multi;
       end else if (lookup_phase == 2'd3) begin
@@ -726,11 +796,16 @@
         cache_row <= entry_base[entry] + 13'(lookup_before) * 13'(params.symbol_beats);
         cache_mode <= fill_mode;
         cache_step <= fill_step;
-        cache_divisor <= fill_period - 10'd1;
+        cache_divisor <= fill_divisor;
         cache_reach <= fill_reach;
         cache_recip <= fill_recip;
+        cache_inner_mode <= fill_inner_mode;
+        cache_inner_divisor <= fill_inner_period - 10'd1;
+        cache_inner_reach <= fill_inner_reach;
+        cache_inner_recip <= fill_inner_recip;
+        cache_zero <= fill_zero;
         cache_slow <= fill_slow;
-        cache_multi <= (fill_mode != MAP_SPREAD) || (fill_step == 10'd1);
+        cache_multi <= !fill_single && !fill_test && ((fill_mode != MAP_SPREAD) || (fill_step == 10'd1));
       end
       if (scan_restart) begin
         scanner_ready <= 1'b1;
diff -ruN a/rtl/slot_config.sv b/rtl/slot_config.sv
--- a/rtl/slot_config.sv
+++ b/rtl/slot_config.sv
@@ -227,9 +227,9 @@
   logic [3:0]              blocks_remainder;
   logic [13:0]             data_res;
   logic                    recip_start;
-  logic [1:0]              recip_busy;
-  logic [1:0][10:0]        recip_quotient;
-  logic [1:0][9:0]         recip_divisor;
+  logic [2:0]              recip_busy;
+  logic [2:0][10:0]        recip_quotient;
+  logic [2:0][9:0]         recip_divisor;
 
   for (genvar c = 0; c < CLASSES; c++) begin : g_step
     logic [9:0] unused_remainder;
@@ -258,8 +258,10 @@
 
   assign recip_divisor[0] = class_spacing[REGION] - 10'd1;
   assign recip_divisor[1] = class_spacing[PART1] - 10'd1;
+  assign recip_divisor[2] = class_spacing[SMALL];
 
-  for (genvar c = 0; c < 2; c++) begin : g_recip
+  // the third is of the 1-2 bit HARQ-ACK spacing itself, to find its REs
+  for (genvar c = 0; c < 3; c++) begin : g_recip
     logic [9:0] unused_remainder;
     slot_divider #(.DIVIDEND_WIDTH(11), .DIVISOR_WIDTH(10)) u_divider (
       .clk       (clk),
@@ -912,7 +914,7 @@
                                                 recip: recip_quotient[0][9:0]};
       entry_params[alloc_entry].small_ack <= '{present: class_present[SMALL], last: class_last[SMALL],
                                            step: class_spacing[SMALL], count: class_members[SMALL],
-                                           recip: 10'd0};
+                                           recip: recip_quotient[2][9:0]};
       entry_params[alloc_entry].csi1 <= '{present: class_present[PART1], last: class_last[PART1],
                                           step: class_spacing[PART1], count: class_members[PART1],
                                           recip: recip_quotient[1][9:0]};
diff -ruN a/rtl/uci_pkg.sv b/rtl/uci_pkg.sv
--- a/rtl/uci_pkg.sv
+++ b/rtl/uci_pkg.sv
@@ -205,12 +205,21 @@
   // Up to three consecutive REs of one field in one symbol. The index of the
   // first in the field's own space is rank * step; an exclusion of reach REs,
   // every (divisor + 1)th from subcarrier 0, is skipped on the way to the
-  // subcarrier (divisor 0 puts all of them first).
+  // subcarrier (divisor 0 puts all of them first). A group of one RE may skip
+  // an inner exclusion first, in the same form, for CSI part 2 beside both
+  // HARQ-ACK and CSI part 1. MAP_ZERO keeps the index as the subcarrier and
+  // zeroes the RE when it is one of reach REs every divisor-th from 0, those
+  // of a 1 or 2-bit HARQ-ACK.
   localparam logic [1:0] MAP_PLAIN  = 2'd0;
   localparam logic [1:0] MAP_OFFSET = 2'd1;
   localparam logic [1:0] MAP_SPREAD = 2'd2;
+  localparam logic [1:0] MAP_ZERO   = 2'd3;
 
   typedef struct packed {
+    logic [1:0]        inner_mode;
+    logic [9:0]        inner_divisor;
+    logic [9:0]        inner_reach;
+    logic [9:0]        inner_recip;
     logic              valid;
     logic [1:0]        mode;
     logic [9:0]        rank;
