diff -ruN a/rtl/field_addr_gen.sv b/rtl/field_addr_gen.sv
--- a/rtl/field_addr_gen.sv
+++ b/rtl/field_addr_gen.sv
@@ -14,6 +14,7 @@
   input  logic [1:0]                    entry_valid,
   input  logic [1:0]                    entry_cut,
   input  slot_params_t [1:0]            entry_params,
+  input  reserved_t [1:0]               entry_reserved,
   input  logic                          write_entry,
   input  logic                          writing,
   input  logic                          slot_begin,
@@ -208,6 +209,8 @@
     .test_enable (test_enable),
     .flow        (flow),
     .group     (group),
+    .params    (entry_params[uci_entry]),
+    .reserved  (entry_reserved[uci_entry]),
     .ops_valid (ops_valid),
     .ops       (ops),
     .ops_count (ops_count),
diff -ruN a/rtl/field_uci_map.sv b/rtl/field_uci_map.sv
--- a/rtl/field_uci_map.sv
+++ b/rtl/field_uci_map.sv
@@ -9,6 +9,8 @@
   input  logic             test_enable,
   input  logic             flow,
   input  uci_group_t       group,
+  input  slot_params_t     params,
+  input  reserved_t        reserved,
   output logic             ops_valid,
   output uci_op_t [3:0]    ops,
   output logic [2:0]       ops_count,
@@ -27,6 +29,7 @@
 
   // fields a group needs after its inner exclusion
   typedef struct packed {
+    logic              reduced;
     logic              valid;
     logic [1:0]        mode;
     logic [9:0]        step;
@@ -45,13 +48,15 @@
   } outer_t;
 
   function automatic outer_t outer(uci_group_t from);
-    return '{valid: from.valid, mode: from.mode, step: from.step, divisor: from.divisor, reach: from.reach,
-             recip: from.recip, row: from.row, qm: from.qm, lanes: from.lanes, length: from.length,
-             target: from.target, first_bit: from.first_bit, tiny: from.tiny, zero: from.zero, last: from.last};
+    return '{reduced: 1'b0, valid: from.valid, mode: from.mode, step: from.step, divisor: from.divisor,
+             reach: from.reach, recip: from.recip, row: from.row, qm: from.qm, lanes: from.lanes,
+             length: from.length, target: from.target, first_bit: from.first_bit, tiny: from.tiny,
+             zero: from.zero, last: from.last};
   endfunction
 
   // and after its index is known
   typedef struct packed {
+    logic              reduced;
     logic              valid;
     logic [1:0]        mode;
     logic [9:0]        divisor;
@@ -80,8 +85,8 @@
   } lanes_t;
 
   function automatic carry_t carry(outer_t from);
-    return '{valid: from.valid, mode: from.mode, divisor: from.divisor, reach: from.reach, row: from.row,
-             qm: from.qm, lanes: from.lanes, length: from.length, target: from.target,
+    return '{reduced: from.reduced, valid: from.valid, mode: from.mode, divisor: from.divisor, reach: from.reach,
+             row: from.row, qm: from.qm, lanes: from.lanes, length: from.length, target: from.target,
              first_bit: from.first_bit, tiny: from.tiny, zero: from.zero, last: from.last};
   endfunction
 
@@ -102,6 +107,32 @@
   end
 
   // --------------------------------------------------------------------------
+  // Slot constants
+  // --------------------------------------------------------------------------
+  // Copies of the walker's slot, taken beside the index stage. The walker
+  // moves to another slot only once the polar unit has taken every RE of the
+  // last field, so the copies are settled before a group reaches them, and
+  // the slot select stays off the multiplier paths.
+  logic [9:0] region_step;
+  logic [9:0] region_count;
+  logic [9:0] part1_recip;
+  reserved_t  slot_reserved;
+
+  always_ff @(posedge stage_clk) begin
+    if (!rst_n) begin
+      region_step <= 10'd0;
+      region_count <= 10'd0;
+      part1_recip <= 10'd0;
+      slot_reserved <= '0;
+    end else begin
+      region_step <= params.ack_region.step;
+      region_count <= params.ack_region.count;
+      part1_recip <= params.csi1.recip;
+      slot_reserved <= reserved;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Inner exclusion
   // --------------------------------------------------------------------------
   // The same quotient and skip as the outer exclusion below, on the first
@@ -168,6 +199,7 @@
   logic [9:0]  r_index;
   logic [9:0]  r_quotient;
   logic [1:0]  r_mode;
+  logic [9:0]  r_divisor;
   logic [9:0]  r_reach;
   logic [10:0] q_left;
 
@@ -179,16 +211,124 @@
       r_index <= 10'd0;
       r_quotient <= 10'd0;
       r_mode <= MAP_PLAIN;
+      r_divisor <= 10'd0;
       r_reach <= 10'd0;
     end else begin
       r_group <= q_group;
       r_index <= q_index;
       r_quotient <= q_estimate + 10'(q_left >= {1'b0, q_divisor});
       r_mode <= q_mode;
+      r_divisor <= q_divisor;
       r_reach <= q_reach;
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Reserved RE of a reserved group
+  // --------------------------------------------------------------------------
+  // The index i of a reserved group counts the reserved REs and the REs that
+  // are neither reserved nor CSI part 1. Up to the last CSI part 1 RE the
+  // reserved RE j has index floor(j D / dc), so the last one at or before i
+  // is floor(((i + 1) dc - 1) / D). The slot's reciprocal gives it or one
+  // less, and Y = (dc - 1)(i - j dr) + i - j for the estimate j tells which
+  // and whether i is that reserved RE. Past the last CSI part 1 RE the inner
+  // exclusion alone places the RE. These stages run beside it.
+  logic [9:0] p_number;
+  logic       p_past;
+  logic       p_reserved;
+
+  always_ff @(posedge stage_clk) begin
+    if (!rst_n) begin
+      p_number <= 10'd0;
+      p_past <= 1'b0;
+      p_reserved <= 1'b0;
+    end else begin
+      p_number <= 10'((20'(e_index) * 20'(slot_reserved.recip) + 20'(slot_reserved.recip)) >> 10);
+      p_past <= (e_index >= slot_reserved.past);
+      p_reserved <= e_group.reserved;
+    end
+  end
+
+  logic [9:0]         q_number;
+  logic [9:0]         q_start;
+  logic signed [10:0] q_offset;
+  logic               q_past;
+  logic               q_reserved;
+
+  always_ff @(posedge stage_clk) begin
+    if (!rst_n) begin
+      q_number <= 10'd0;
+      q_start <= 10'd0;
+      q_offset <= 11'sd0;
+      q_past <= 1'b0;
+      q_reserved <= 1'b0;
+    end else begin
+      logic [9:0] start;
+      start = 10'(p_number * region_step);
+      q_number <= p_number;
+      q_start <= start;
+      q_offset <= $signed(11'(p_index) - 11'(start));
+      q_past <= p_past;
+      q_reserved <= p_reserved;
+    end
+  end
+
+  logic [9:0]         r_number;
+  logic [9:0]         r_start;
+  logic signed [17:0] r_balance;
+  logic               r_past;
+  logic               r_reserved;
+  logic signed [17:0] q_scaled;
+
+  assign q_scaled = q_offset * $signed({8'd0, q_divisor});
+
+  always_ff @(posedge stage_clk) begin
+    if (!rst_n) begin
+      r_number <= 10'd0;
+      r_start <= 10'd0;
+      r_balance <= 18'sd0;
+      r_past <= 1'b0;
+      r_reserved <= 1'b0;
+    end else begin
+      r_number <= q_number;
+      r_start <= q_start;
+      r_balance <= q_scaled + $signed({8'd0, q_index - q_number});
+      r_past <= q_past;
+      r_reserved <= q_reserved;
+    end
+  end
+
+  // The estimate is one low when Y + dc - 1 reaches D. For either answer the
+  // reserved REs ahead of the RE (j + 1, at most nr) and the index among the
+  // other REs are formed first, so that the correction only selects.
+  logic            r_above;
+  logic            r_on;
+  logic [1:0]      r_inside;
+  logic [1:0][9:0] r_ahead;
+  logic [1:0][9:0] r_rest;
+
+  assign r_above = ($signed({r_balance[17], r_balance}) + $signed({9'd0, r_divisor}))
+                   >= $signed({2'd0, slot_reserved.spacing});
+  assign r_on    = r_above ? (r_balance <= $signed({1'b0, slot_reserved.spacing})) : (r_balance <= 18'sd0);
+
+  always_comb begin
+    for (int n = 0; n < 2; n++) begin
+      logic [10:0] number;
+      number = 11'(r_number) + 11'(n);
+      r_inside[n] = (number < 11'(region_count));
+      r_ahead[n] = r_inside[n] ? 10'(number + 11'd1) : region_count;
+      r_rest[n] = r_index - r_ahead[n];
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Index after the inner exclusion
+  // --------------------------------------------------------------------------
+  // Before the last CSI part 1 RE, a reserved group that lands on a reserved
+  // RE leaves with that RE's subcarrier, for the HARQ-ACK test. Any other
+  // leaves with its index among the REs that are not reserved, for the outer
+  // stages to skip CSI part 1, and with the reserved REs ahead as its step,
+  // so that lane 1 carries i for the sum.
   outer_t     s_group;
   logic [9:0] s_index;
 
@@ -205,6 +345,19 @@
       endcase
       s_group <= r_group;
       s_index <= r_index + skipped;
+      if (r_reserved && !r_past) begin
+        if (r_on && r_inside[r_above]) begin
+          s_index <= r_above ? (r_start + region_step) : r_start;
+        end else begin
+          s_index <= r_rest[r_above];
+          s_group.reduced <= 1'b1;
+          s_group.mode <= r_mode;
+          s_group.step <= r_ahead[r_above];
+          s_group.divisor <= r_divisor;
+          s_group.reach <= r_reach;
+          s_group.recip <= part1_recip;
+        end
+      end
     end
   end
 
@@ -274,6 +427,10 @@
     end else begin
       h_group <= g_group;
       h_index <= g_index;
+      // a reduced index adds its skip to the full one, carried in lane 1
+      if (g_group.reduced) begin
+        h_index[0] <= g_index[1];
+      end
       h_quotient <= g_estimate + 10'(g_short);
       h_remainder <= g_short ? 10'(g_left - {1'b0, g_group.divisor}) : g_left[9:0];
     end
diff -ruN a/rtl/field_uci_walker.sv b/rtl/field_uci_walker.sv
--- a/rtl/field_uci_walker.sv
+++ b/rtl/field_uci_walker.sv
@@ -317,6 +317,7 @@
   logic [9:0]  cache_inner_reach;
   logic [9:0]  cache_inner_recip;
   logic        cache_zero;
+  logic        cache_reserved;
   logic        cache_slow;
   logic        cache_multi;
   logic [1:0]  lookup_phase;
@@ -334,6 +335,7 @@
   // walk sweeps the segment and then returns to its start; a miss that the
   // spare covers swaps the two in a cycle instead of a lookup.
   typedef struct packed {
+    logic        reserved;
     logic [1:0]  inner_mode;
     logic [9:0]  inner_divisor;
     logic [9:0]  inner_reach;
@@ -361,7 +363,8 @@
                        row: cache_row, mode: cache_mode, step: cache_step, divisor: cache_divisor,
                        reach: cache_reach, recip: cache_recip, inner_mode: cache_inner_mode,
                        inner_divisor: cache_inner_divisor, inner_reach: cache_inner_reach,
-                       inner_recip: cache_inner_recip, zero: cache_zero, slow: cache_slow, multi: cache_multi};
+                       inner_recip: cache_inner_recip, zero: cache_zero, reserved: cache_reserved,
+                       slow: cache_slow, multi: cache_multi};
   assign spare_hit = spare.valid && (cur_rank >= spare.start) && (cur_rank < spare.finish);
 
   // largest symbol whose first rank is not above the current rank
@@ -391,6 +394,7 @@
   logic           fill_single;
   logic           fill_test;
   logic           fill_zero;
+  logic           fill_reserved;
   logic           fill_slow;
 
   logic [3:0] lookup_before;
@@ -416,6 +420,7 @@
     fill_single = 1'b0;
     fill_test = 1'b0;
     fill_zero = 1'b0;
+    fill_reserved = 1'b0;
     fill_slow = 1'b0;
     case (field_class)
       2'd0: begin
@@ -431,8 +436,9 @@
         fill_step = fill_layout.part2_step;
         // Beside both HARQ-ACK and CSI part 1 an RE skips CSI part 1 first and
         // then the HARQ-ACK region. Beside the REs of a 1-2 bit HARQ-ACK alone
-        // its subcarrier is its index, and those REs are zeroed. The scanner
-        // serves CSI part 2 beside both the reserved REs and CSI part 1.
+        // its subcarrier is its index, and those REs are zeroed. Beside the
+        // reserved REs and CSI part 1 the map places the RE from the slot's
+        // reserved constants, skipping CSI part 1, and zeroes it as above.
         if (params.ack_big && (fill_layout.region_count != 10'd0) && (fill_layout.part1_count != 10'd0)) begin
           fill_inner_period = fill_layout.part1_step;
           fill_inner_reach = fill_layout.part1_count;
@@ -449,9 +455,14 @@
             fill_reach = fill_layout.small_count;
             fill_recip = params.small_ack.recip;
           end
-        end else if ((fill_layout.small_count != 10'd0)
-                     || ((fill_layout.region_count != 10'd0) && (fill_layout.part1_count != 10'd0))) begin
-          fill_slow = 1'b1;
+        end else if ((fill_layout.region_count != 10'd0) && (fill_layout.part1_count != 10'd0)) begin
+          fill_inner_period = fill_layout.part1_step;
+          fill_inner_reach = fill_layout.part1_count;
+          fill_inner_recip = params.csi1.recip;
+          fill_test = 1'b1;
+          fill_reach = fill_layout.small_count;
+          fill_recip = params.small_ack.recip;
+          fill_reserved = 1'b1;
         end else if (fill_layout.part1_count != 10'd0) begin
           fill_period = fill_layout.part1_step;
           fill_reach = fill_layout.part1_count;
@@ -485,6 +496,8 @@
   // --------------------------------------------------------------------------
   // Slow path: scan the symbol for the RE of this rank
   // --------------------------------------------------------------------------
+  // No symbol layout selects the scanner any more. The path is kept in this
+  // release so that the placed cells behind it stay as they are.
   logic            scan_restart;
   logic [1:0]      scan_advance;
   logic [9:0]      subcarrier;
@@ -673,6 +686,7 @@
         group.first_bit <= cur_bit[2:0];
         group.tiny <= tiny_field;
         group.zero <= emit_slow ? found_zero : cache_zero;
+        group.reserved <= cache_reserved;
         group.last <= finishing;
       end
     end
@@ -762,6 +776,7 @@
       cache_inner_reach <= 10'd0;
       cache_inner_recip <= 10'd0;
       cache_zero <= 1'b0;
+      cache_reserved <= 1'b0;
       cache_slow <= 1'b0;
       cache_multi <= 1'b0;
       scanner_ready <= 1'b0;
@@ -786,6 +801,7 @@
         cache_inner_reach <= spare.inner_reach;
         cache_inner_recip <= spare.inner_recip;
         cache_zero <= spare.zero;
+        cache_reserved <= spare.reserved;
         cache_slow <= spare.slow;
         cache_multi <= spare.multi;
       end else if (lookup_phase == 2'd3) begin
@@ -804,6 +820,7 @@
         cache_inner_reach <= fill_inner_reach;
         cache_inner_recip <= fill_inner_recip;
         cache_zero <= fill_zero;
+        cache_reserved <= fill_reserved;
         cache_slow <= fill_slow;
         cache_multi <= !fill_single && !fill_test && ((fill_mode != MAP_SPREAD) || (fill_step == 10'd1));
       end
diff -ruN a/rtl/slot_config.sv b/rtl/slot_config.sv
--- a/rtl/slot_config.sv
+++ b/rtl/slot_config.sv
@@ -26,6 +26,7 @@
   output logic [1:0]          entry_valid,
   output logic [1:0]          entry_cut,
   output slot_params_t [1:0]  entry_params,
+  output reserved_t [1:0]     entry_reserved,
   output logic                write_entry,
   output logic                writing,
   input  logic [1:0]          entry_release
@@ -238,6 +239,7 @@
       .rst_n     (rst_n),
       .start     (steps_start),
       .dividend  (class_avail[c]),
+      .upper     (10'd0),
       .divisor   ((class_members[c] == 10'd0) ? 10'd1 : class_members[c]),
       .busy      (step_busy[c]),
       .quotient  (step_quotient[c]),
@@ -250,6 +252,7 @@
     .rst_n     (rst_n),
     .start     (steps_start),
     .dividend  (data_res),
+    .upper     (4'd0),
     .divisor   ((blocks == 4'd0) ? 4'd1 : blocks),
     .busy      (blocks_busy),
     .quotient  (blocks_quotient),
@@ -268,6 +271,7 @@
       .rst_n     (rst_n),
       .start     (recip_start),
       .dividend  (11'd1024),
+      .upper     (10'd0),
       .divisor   ((recip_divisor[c] == 10'd0) ? 10'd1 : recip_divisor[c]),
       .busy      (recip_busy[c]),
       .quotient  (recip_quotient[c]),
@@ -276,6 +280,87 @@
   end
 
   // --------------------------------------------------------------------------
+  // Reserved symbol
+  // --------------------------------------------------------------------------
+  // CSI part 1 keeps its own step in the last reserved symbol only when it
+  // ends there, and otherwise takes every RE left. One multiplier gives D in
+  // SMALL_STEP and (nc - 1)(dc - 1) as the reciprocals start. Both dividers
+  // below take ten steps, one fewer than the reciprocals, so they are done
+  // when RECIPROCAL ends.
+  logic        reserved_shared;
+  logic [9:0]  reserved_part1_step;
+  logic [9:0]  reserved_part1_count;
+  logic [9:0]  reserved_factor;
+  logic [9:0]  reserved_other;
+  logic [19:0] reserved_product;
+  logic [18:0] reserved_spacing;
+  logic [9:0]  reserved_before;
+  logic [9:0]  reserved_recip;
+  logic [9:0]  reserved_quotient;
+  logic [9:0]  reserved_count;
+  logic [1:0]  unused_reserved_busy;
+  logic [18:0] unused_reserved_remainder;
+  logic [9:0]  unused_count_remainder;
+
+  assign reserved_shared      = (class_last[PART1] == class_last[REGION]);
+  assign reserved_part1_step  = reserved_shared ? class_spacing[PART1] : 10'd1;
+  assign reserved_part1_count = reserved_shared ? class_members[PART1] : (subcarriers - class_members[REGION]);
+  assign reserved_factor      = reserved_part1_step - 10'd1;
+  assign reserved_other       = (state == SMALL_STEP) ? class_spacing[REGION] : (reserved_part1_count - 10'd1);
+  assign reserved_product     = 20'(reserved_factor) * 20'(reserved_other);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reserved_spacing <= 19'd1;
+      reserved_before <= 10'd0;
+    end else begin
+      if (state == SMALL_STEP) begin
+        reserved_spacing <= 19'(reserved_product) + 19'd1;
+      end
+      if (recip_start) begin
+        reserved_before <= reserved_product[9:0];
+      end
+    end
+  end
+
+  // floor((1024 dc - 1) / D), with dc - 1 above ten ones
+  slot_divider #(.DIVIDEND_WIDTH(10), .DIVISOR_WIDTH(19)) u_reserved_recip (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .start     (recip_start),
+    .dividend  (10'h3ff),
+    .upper     (19'(reserved_factor)),
+    .divisor   (reserved_spacing),
+    .busy      (unused_reserved_busy[0]),
+    .quotient  (reserved_recip),
+    .remainder (unused_reserved_remainder)
+  );
+
+  // reserved REs ahead of the last CSI part 1 RE, from its index (nc - 1) dc
+  // among the REs that are not reserved
+  slot_divider #(.DIVIDEND_WIDTH(10), .DIVISOR_WIDTH(10)) u_reserved_count (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .start     (recip_start),
+    .dividend  (reserved_product[9:0] + reserved_part1_count - 10'd1),
+    .upper     (10'd0),
+    .divisor   ((class_spacing[REGION] > 10'd1) ? (class_spacing[REGION] - 10'd1) : 10'd1),
+    .busy      (unused_reserved_busy[1]),
+    .quotient  (reserved_quotient),
+    .remainder (unused_count_remainder)
+  );
+
+  always_comb begin
+    if (class_spacing[REGION] == 10'd1) begin
+      reserved_count = class_members[REGION];
+    end else if ((reserved_quotient + 10'd1) < class_members[REGION]) begin
+      reserved_count = reserved_quotient + 10'd1;
+    end else begin
+      reserved_count = class_members[REGION];
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Polar parameters per field
   // --------------------------------------------------------------------------
   logic [2:0][10:0] field_payload;
@@ -896,6 +981,10 @@
 
   always_ff @(posedge clk) begin
     if (state == POLAR) begin
+      entry_reserved[alloc_entry] <= '{recip: reserved_recip,
+                                       spacing: (reserved_spacing[18:17] != 2'd0) ? 17'h1ffff
+                                                                                  : reserved_spacing[16:0],
+                                       past: reserved_before + reserved_count};
       entry_params[alloc_entry].qm <= qm;
       entry_params[alloc_entry].subcarriers <= subcarriers;
       entry_params[alloc_entry].dmrs_mask <= dmrs_mask;
diff -ruN a/rtl/slot_divider.sv b/rtl/slot_divider.sv
--- a/rtl/slot_divider.sv
+++ b/rtl/slot_divider.sv
@@ -9,12 +9,15 @@
   input  logic                      rst_n,
   input  logic                      start,
   input  logic [DIVIDEND_WIDTH-1:0] dividend,
+  input  logic [DIVISOR_WIDTH-1:0]  upper,
   input  logic [DIVISOR_WIDTH-1:0]  divisor,
   output logic                      busy,
   output logic [DIVIDEND_WIDTH-1:0] quotient,
   output logic [DIVISOR_WIDTH-1:0]  remainder
 );
 
+  // upper continues the dividend above its top bit and must be below the
+  // divisor, so the quotient still fits DIVIDEND_WIDTH bits
   localparam int COUNT_WIDTH = $clog2(DIVIDEND_WIDTH + 1);
 
   logic [COUNT_WIDTH-1:0]  steps;
@@ -34,7 +37,7 @@
       busy <= 1'b1;
       steps <= COUNT_WIDTH'(DIVIDEND_WIDTH);
       quotient <= dividend;
-      remainder <= '0;
+      remainder <= upper;
     end else if (busy) begin
       if (difference[DIVISOR_WIDTH]) begin
         remainder <= partial[DIVISOR_WIDTH-1:0];
diff -ruN a/rtl/uci_demux.sv b/rtl/uci_demux.sv
--- a/rtl/uci_demux.sv
+++ b/rtl/uci_demux.sv
@@ -139,6 +139,7 @@
   logic [1:0]          entry_valid;
   logic [1:0]          entry_cut;
   slot_params_t [1:0]  entry_params;
+  reserved_t [1:0]     entry_reserved;
   logic                write_entry;
   logic                writing;
   logic [1:0]          entry_release;
@@ -161,6 +162,7 @@
     .entry_valid   (entry_valid),
     .entry_cut     (entry_cut),
     .entry_params  (entry_params),
+    .entry_reserved (entry_reserved),
     .write_entry   (write_entry),
     .writing       (writing),
     .entry_release (entry_release)
@@ -282,6 +284,7 @@
     .entry_valid       (entry_valid),
     .entry_cut         (entry_cut),
     .entry_params      (entry_params),
+    .entry_reserved    (entry_reserved),
     .write_entry       (write_entry),
     .writing           (writing),
     .slot_begin        (slot_begin),
diff -ruN a/rtl/uci_pkg.sv b/rtl/uci_pkg.sv
--- a/rtl/uci_pkg.sv
+++ b/rtl/uci_pkg.sv
@@ -81,6 +81,18 @@
     logic [9:0]        recip;
   } re_class_t;
 
+  // CSI part 2 beside CSI part 1 and the reserved REs of a HARQ-ACK of at
+  // most 2 bits, which meet only in the last reserved symbol. With the
+  // reserved REs every dr-th subcarrier and CSI part 1 every dc-th of the
+  // other REs there, spacing is D = dr (dc - 1) + 1, held at 2^17 - 1 since
+  // no larger value decides anything, recip is floor((1024 dc - 1) / D), and
+  // past is the first CSI part 2 index after the last CSI part 1 RE.
+  typedef struct packed {
+    logic [9:0]        recip;
+    logic [16:0]       spacing;
+    logic [9:0]        past;
+  } reserved_t;
+
   typedef struct packed {
     logic              present;
     logic              two_segments;
@@ -209,13 +221,16 @@
   // an inner exclusion first, in the same form, for CSI part 2 beside both
   // HARQ-ACK and CSI part 1. MAP_ZERO keeps the index as the subcarrier and
   // zeroes the RE when it is one of reach REs every divisor-th from 0, those
-  // of a 1 or 2-bit HARQ-ACK.
+  // of a 1 or 2-bit HARQ-ACK. A reserved group is CSI part 2 beside the
+  // reserved REs and CSI part 1, with CSI part 1 as its inner exclusion and
+  // the 1-2 bit HARQ-ACK test as its outer one.
   localparam logic [1:0] MAP_PLAIN  = 2'd0;
   localparam logic [1:0] MAP_OFFSET = 2'd1;
   localparam logic [1:0] MAP_SPREAD = 2'd2;
   localparam logic [1:0] MAP_ZERO   = 2'd3;
 
   typedef struct packed {
+    logic              reserved;
     logic [1:0]        inner_mode;
     logic [9:0]        inner_divisor;
     logic [9:0]        inner_reach;
