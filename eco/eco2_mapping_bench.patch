diff -ruN a/tb/uci_demux_tests.svh b/tb/uci_demux_tests.svh
--- a/tb/uci_demux_tests.svh
+++ b/tb/uci_demux_tests.svh
@@ -3217,25 +3217,21 @@
            + (s.model.field_subcarrier[field_class][re] * s.cfg.qm + position % s.cfg.qm) / 16;
   endfunction
 
-  // Symbols in which the walker maps CSI part 2 one RE at a time: CSI part 2
-  // with REs of a 1 or 2-bit HARQ-ACK, or with the HARQ-ACK region and CSI part 1
+  // Symbols in which the scanner finds the REs of CSI part 2: CSI part 2
+  // beside both the reserved REs of a 0 to 2-bit HARQ-ACK and CSI part 1
   function automatic bit figure_slow_symbol(slot_record s, int l);
     bit csi2;
     bit csi1;
-    bit region;
-    bit overwritten;
-    csi2        = 0;
-    csi1        = 0;
-    region      = 0;
-    overwritten = 0;
+    bit reserved;
+    csi2     = 0;
+    csi1     = 0;
+    reserved = 0;
     for (int k = 0; k < s.model.owner[l].size(); k++) begin
       if (s.model.owner[l][k] == OWNER_CSI2 || s.model.under_owner[l][k] == OWNER_CSI2) csi2 = 1;
       if (s.model.owner[l][k] == OWNER_CSI1) csi1 = 1;
-      if (s.model.owner[l][k] == OWNER_ACK && s.cfg.o_ack > 2) region = 1;
-      if (s.model.reserved[l][k] && s.cfg.o_ack <= 2) region = 1;
-      if (s.model.ack_overwrite[l][k]) overwritten = 1;
+      if (s.model.reserved[l][k] && s.cfg.o_ack <= 2) reserved = 1;
     end
-    return csi2 && (overwritten || (region && csi1));
+    return csi2 && csi1 && reserved;
   endfunction
 
   function automatic bit figure_slow_layout(slot_record s);
@@ -3272,7 +3268,10 @@
         available = subcarriers - reserved - ((s.cfg.o_ack > 2) ? figure_count(s, l, OWNER_ACK) : 0);
       end
       default: begin
-        taken     = figure_count(s, l, OWNER_CSI2);
+        taken = 0;
+        for (int k = 0; k < s.model.owner[l].size(); k++) begin
+          if (s.model.owner[l][k] == OWNER_CSI2 || s.model.under_owner[l][k] == OWNER_CSI2) taken++;
+        end
         available = subcarriers - figure_count(s, l, OWNER_CSI1) - ((s.cfg.o_ack > 2) ? figure_count(s, l, OWNER_ACK) : 0);
       end
     endcase
@@ -3281,9 +3280,19 @@
   endfunction
 
   // The walker maps a field one RE per cycle in a symbol where the field it
-  // skips (HARQ-ACK region, or CSI part 1) is spread.
+  // skips (HARQ-ACK region, or CSI part 1) is spread. CSI part 2 is also
+  // mapped so beside both a HARQ-ACK region and CSI part 1, and beside the
+  // REs of a 1 or 2-bit HARQ-ACK that do not fill the symbol.
   function automatic bit figure_one_lane(slot_record s, int l, int field_class);
     int other;
+    int overwritten;
+    if (field_class == FIELD_CSI2 && figure_count(s, l, OWNER_CSI1) == 0) begin
+      overwritten = 0;
+      for (int k = 0; k < s.model.ack_overwrite[l].size(); k++) overwritten += s.model.ack_overwrite[l][k];
+      if (overwritten > 0) return overwritten < 12 * s.cfg.prbs;
+    end
+    if (field_class == FIELD_CSI2 && s.cfg.o_ack > 2 && figure_count(s, l, OWNER_ACK) > 0
+        && figure_count(s, l, OWNER_CSI1) > 0) return 1;
     if (field_class == FIELD_ACK || figure_step(s, l, field_class) == 0) return 0;
     other = figure_step(s, l, FIELD_ACK);
     if (field_class == FIELD_CSI2) other = (figure_step(s, l, FIELD_CSI1) > 0) ? figure_step(s, l, FIELD_CSI1)
@@ -3632,7 +3641,7 @@
       note($sformatf("%s: %0d segments, %0d UCI LLRs, last UCI symbol %0d, last LLR beat at %0d%s%s%s", s.label(),
                      s.model.polar.size(), uci_llrs, last_symbol,
                      figure_accepts[figure_first_beat[k - start] + s.beats.size() - 1] - origin,
-                     slow ? ", CSI part 2 mapped one RE at a time" : "", held ? ", input held" : "",
+                     slow ? ", CSI part 2 found by the scanner in some symbols" : "", held ? ", input held" : "",
                      (derivation_wait > 0) ? $sformatf(", input waited %0d cycles for the derivation", derivation_wait) : ""));
       foreach (figure_order[i]) begin
         x = figure_segments[figure_order[i]];
