diff -ruN a/tb/uci_demux_tests.svh b/tb/uci_demux_tests.svh
--- a/tb/uci_demux_tests.svh
+++ b/tb/uci_demux_tests.svh
@@ -3217,9 +3217,9 @@
            + (s.model.field_subcarrier[field_class][re] * s.cfg.qm + position % s.cfg.qm) / 16;
   endfunction
 
-  // Symbols in which the scanner finds the REs of CSI part 2: CSI part 2
-  // beside both the reserved REs of a 0 to 2-bit HARQ-ACK and CSI part 1
-  function automatic bit figure_slow_symbol(slot_record s, int l);
+  // Symbols of CSI part 2 beside both the reserved REs of a 0 to 2-bit
+  // HARQ-ACK and CSI part 1, mapped one RE a group
+  function automatic bit figure_reserved_symbol(slot_record s, int l);
     bit csi2;
     bit csi1;
     bit reserved;
@@ -3234,9 +3234,9 @@
     return csi2 && csi1 && reserved;
   endfunction
 
-  function automatic bit figure_slow_layout(slot_record s);
+  function automatic bit figure_reserved_layout(slot_record s);
     for (int l = 0; l < SYMBOLS; l++) begin
-      if (figure_slow_symbol(s, l)) return 1;
+      if (figure_reserved_symbol(s, l)) return 1;
     end
     return 0;
   endfunction
@@ -3293,6 +3293,7 @@
     end
     if (field_class == FIELD_CSI2 && s.cfg.o_ack > 2 && figure_count(s, l, OWNER_ACK) > 0
         && figure_count(s, l, OWNER_CSI1) > 0) return 1;
+    if (field_class == FIELD_CSI2 && figure_reserved_symbol(s, l)) return 1;
     if (field_class == FIELD_ACK || figure_step(s, l, field_class) == 0) return 0;
     other = figure_step(s, l, FIELD_ACK);
     if (field_class == FIELD_CSI2) other = (figure_step(s, l, FIELD_CSI1) > 0) ? figure_step(s, l, FIELD_CSI1)
@@ -3338,69 +3339,14 @@
     return total;
   endfunction
 
-  // Walker cycles that the slow mapping adds to a segment of CSI part 2.
-  // Within a band of 16 triangle rows the requests rise through the segment,
-  // so the scanner restarts once per band in each slow symbol and crosses it
-  // at two subcarriers a cycle. Each RE that a request reads there costs a
-  // seek and an emit, and each request a repeated find of the RE it shares
-  // with the one before and a cycle in which the request stage is empty.
-  function automatic int figure_slow_cycles(slot_record s, polar_expect_t p);
-    bit slow[SYMBOLS];
-    bit crossed[int];
-    int starts[$];
-    int heights[$];
-    int firsts[$];
-    int counts[$];
-    int bands[$];
-    int column_start;
-    int height;
-    int res;
-    int l;
-    int total;
+  // Whether a segment of CSI part 2 reads a symbol beside the reserved REs
+  // and CSI part 1
+  function automatic bit figure_reads_reserved(slot_record s, polar_expect_t p);
     if (p.field / 2 != FIELD_CSI2) return 0;
-    foreach (slow[i]) slow[i] = figure_slow_symbol(s, i);
-
-    // requests in the order of the walk, band by band
-    if (p.t == 0) begin
-      for (int first = 0; first < p.e; first += 16) begin
-        firsts.push_back(first);
-        counts.push_back((p.e - first < 16) ? p.e - first : 16);
-        bands.push_back(0);
-      end
-    end else begin
-      for (int i = 0; i < p.t; i++) starts.push_back(i * p.t - i * (i - 1) / 2);
-      for (int j = 0; j < p.t; j++) begin
-        height = 0;
-        while (height < p.t - j && starts[height] + j < p.e) height++;
-        heights.push_back(height);
-      end
-      for (int band = 0; 16 * band < heights[0]; band++) begin
-        column_start = 0;
-        foreach (heights[j]) begin
-          if (heights[j] > 16 * band) begin
-            firsts.push_back(column_start + 16 * band);
-            counts.push_back((heights[j] - 16 * band < 16) ? heights[j] - 16 * band : 16);
-            bands.push_back(band);
-          end
-          column_start += heights[j];
-        end
-      end
-    end
-
-    // seeks, emits and gaps per request, one pass per band and slow symbol
-    total = 0;
-    foreach (firsts[r]) begin
-      res = 0;
-      for (int re = (p.offset + firsts[r]) / s.cfg.qm; re <= (p.offset + firsts[r] + counts[r] - 1) / s.cfg.qm; re++) begin
-        l = s.model.field_symbol[FIELD_CSI2][re];
-        if (slow[l]) begin
-          res++;
-          crossed[bands[r] * SYMBOLS + l] = 1;
-        end
-      end
-      if (res > 0) total += 2 * res + 2;
+    for (int re = p.offset / s.cfg.qm; re <= (p.offset + p.e - 1) / s.cfg.qm; re++) begin
+      if (figure_reserved_symbol(s, s.model.field_symbol[FIELD_CSI2][re])) return 1;
     end
-    return total + crossed.num() * (6 * s.cfg.prbs + 1);
+    return 0;
   endfunction
 
   // Walker and step cycles of a segment's requests
@@ -3432,9 +3378,8 @@
     end
     bands = (p.t > 0) ? (p.t + 15) / 16 : 1;
 
-    // walker groups and a step per request, symbol lookups per band, and the
-    // scanner of the slow mapping
-    return (groups + 1) * figure_column_segments(p) + (extra + 15) / 16 + 5 * bands * symbols + figure_slow_cycles(s, p);
+    // walker groups and a step per request, and symbol lookups per band
+    return (groups + 1) * figure_column_segments(p) + (extra + 15) / 16 + 5 * bands * symbols;
   endfunction
 
   // Symbol holding the last LLR of a segment
@@ -3519,17 +3464,17 @@
     longint          largest;
     int              bound;
     int              checked;
-    int              slow_checked;
-    int              slow_part;
+    int              reserved_checked;
+    bit              reserved_part;
     int              exempt;
-    bit              slow;
+    bit              reserved;
     bit              held;
     int              owner;
     longint          gap;
     longint          derivation_wait;
     bit              segment_check;
     real             ratio;
-    real             slow_ratio;
+    real             reserved_ratio;
     real             share;
 
     west_gap_percent    = 0;
@@ -3601,10 +3546,10 @@
     largest  = 0;
     previous = -1;
     checked      = 0;
-    slow_checked = 0;
+    reserved_checked = 0;
     exempt       = 0;
     ratio        = 0.0;
-    slow_ratio   = 0.0;
+    reserved_ratio = 0.0;
     for (int k = start; k < slots.size(); k++) begin
       s = slots[k];
       origin = s.first_accept_cycle;
@@ -3616,7 +3561,7 @@
           if (s.model.owner[l][j] >= OWNER_ACK) last_symbol = l;
         end
       end
-      slow = figure_slow_layout(s);
+      reserved = figure_reserved_layout(s);
 
       // A slot entry that the data path still holds delays the UCI walker as
       // well, so the segment bound is checked only while the input keeps the
@@ -3641,7 +3586,7 @@
       note($sformatf("%s: %0d segments, %0d UCI LLRs, last UCI symbol %0d, last LLR beat at %0d%s%s%s", s.label(),
                      s.model.polar.size(), uci_llrs, last_symbol,
                      figure_accepts[figure_first_beat[k - start] + s.beats.size() - 1] - origin,
-                     slow ? ", CSI part 2 found by the scanner in some symbols" : "", held ? ", input held" : "",
+                     reserved ? ", CSI part 2 beside reserved REs and CSI part 1" : "", held ? ", input held" : "",
                      (derivation_wait > 0) ? $sformatf(", input waited %0d cycles for the derivation", derivation_wait) : ""));
       foreach (figure_order[i]) begin
         x = figure_segments[figure_order[i]];
@@ -3657,20 +3602,21 @@
         reference = symbol_done;
         if (previous >= 0 && figure_segments[previous].last_beat > reference) reference = figure_segments[previous].last_beat;
         bound = figure_segment_bound(s, p);
-        slow_part = figure_slow_cycles(s, p);
-        note($sformatf("%s field %0d: E %0d N %0d T %0d K %0d kind %0d; last LLR in beat %0d at %0d, symbol written at %0d; offered %0d, taken %0d, requests done %0d, steps done %0d, drain %0d to %0d, last beat %0d; %0d cycles after the later of its symbol and the previous segment's last beat, bound %0d, slow mapping %0d of it",
+        reserved_part = figure_reads_reserved(s, p);
+        note($sformatf("%s field %0d: E %0d N %0d T %0d K %0d kind %0d; last LLR in beat %0d at %0d, symbol written at %0d; offered %0d, taken %0d, requests done %0d, steps done %0d, drain %0d to %0d, last beat %0d; %0d cycles after the later of its symbol and the previous segment's last beat, bound %0d%s",
                        s.label(), p.field, p.e, p.n, p.t, p.k, p.kind, beat, last_llr - origin, symbol_done - origin,
                        x.offered - origin, x.taken - origin, x.requested - origin, x.stepped - origin,
-                       x.drain_start - origin, x.drained - origin, x.last_beat - origin, x.last_beat - reference, bound, slow_part));
+                       x.drain_start - origin, x.drained - origin, x.last_beat - origin, x.last_beat - reference, bound,
+                       reserved_part ? ", reads the reserved symbol" : ""));
         if (held) begin
           exempt++;
         end else begin
           checked++;
           share = real'(x.last_beat - reference) / real'(bound);
           if (share > ratio) ratio = share;
-          if (slow_part > 0) begin
-            slow_checked++;
-            if (share > slow_ratio) slow_ratio = share;
+          if (reserved_part) begin
+            reserved_checked++;
+            if (share > reserved_ratio) reserved_ratio = share;
           end
           if (segment_check && x.last_beat - reference > bound) begin
             error($sformatf("%s field %0d: last beat %0d cycles after the later of its symbol and the previous segment's last beat, above the bound of %0d",
@@ -3692,9 +3638,9 @@
     $display("FIGURE slot_cycles %0d", largest);
     $display("FIGURE input_stall_cycles %0d", west_stalls);
     $display("FIGURE segment_bound_ratio %0.3f", ratio);
-    $display("FIGURE slow_segment_bound_ratio %0.3f", slow_ratio);
-    note($sformatf("%0d segments held to the segment bound, %0d of them on the slow mapping, %0d left out with the input held",
-                   checked, slow_checked, exempt));
+    $display("FIGURE reserved_segment_bound_ratio %0.3f", reserved_ratio);
+    note($sformatf("%0d segments held to the segment bound, %0d of them beside reserved REs and CSI part 1, %0d left out with the input held",
+                   checked, reserved_checked, exempt));
     if (slot_bound > 0 && largest > slot_bound) error($sformatf("slot_figure: slot figure %0d above the bound of %0d", largest, slot_bound));
   endtask
 
