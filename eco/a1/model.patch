diff -ruN a/model/kvsq_model.sv b/model/kvsq_model.sv
--- a/model/kvsq_model.sv	2026-12-25 06:22:46.898629836 +0000
+++ b/model/kvsq_model.sv	2026-12-25 06:22:46.900048778 +0000
@@ -19,6 +19,7 @@
 
   localparam bit [31:0] ID_VALUE = 32'h4B565351;
   localparam bit [7:0] GUARD_RESET = 8'd64;
+  localparam bit CONTROL_RESET = 1'b1;
 
   // error flags
   localparam int ERROR_ALIGN = 0;
@@ -84,6 +85,7 @@
     bit [31:0] guard_high;
     bit [31:0] drain_count;
     bit [31:0] squash_count;
+    int fwd_off;
   } kvsq_registers;
 
   typedef struct {
@@ -634,6 +636,8 @@
       now.chunks = 7'(queued_count());
       now.waiting = 7'(waiting_count());
       now.drained = expected_drained;
+      // STATUS bit 25 is the value taken in stage A, that of the search two edges back
+      now.fwd_off = fwd_off_for(clock_edge - 2);
       history[history_next] = now;
       history_next = (history_next + 1) % HISTORY;
       if (history_count < HISTORY)
@@ -870,7 +874,11 @@
     endfunction
 
     function bit [31:0] status_value(kvsq_registers entry);
-      return {7'd0, entry.drained, 8'd0, 1'b0, entry.waiting, 1'b0, entry.chunks};
+      return {6'd0, entry.fwd_off == FWD_SET, entry.drained, 8'd0, 1'b0, entry.waiting, 1'b0, entry.chunks};
+    endfunction
+
+    function bit status_fwd_off_holds(kvsq_registers entry, bit value);
+      return entry.fwd_off == FWD_EITHER || value == (entry.fwd_off == FWD_SET);
     endfunction
 
     function bit holds_value(kvsq_registers entry, bit [11:0] address, bit [31:0] value);
@@ -879,7 +887,8 @@
       case (word)
         REG_GUARD: return value == {24'd0, entry.guard};
         REG_ERROR: return value == {28'd0, entry.error};
-        REG_STATUS: return (value & 32'h0100_7F7F) == status_value(entry) && (value & 32'hFEFC_8080) == 0 &&
+        REG_STATUS: return (value & 32'h0100_7F7F) == (status_value(entry) & 32'h0100_7F7F) &&
+                           (value & 32'hFCFC_8080) == 0 && status_fwd_off_holds(entry, value[25]) &&
                            32'(value[17:16]) <= 32'(entry.waiting);
         REG_ENQ_COUNT: return value == entry.enq_count;
         REG_SEARCH_COUNT: return value == entry.search_count;
@@ -929,7 +938,9 @@
       case (word)
         REG_GUARD: return $sformatf("%0d", entry.guard);
         REG_ERROR: return $sformatf("%h", entry.error);
-        REG_STATUS: return $sformatf("%h", status_value(entry));
+        REG_STATUS: return entry.fwd_off == FWD_EITHER ? $sformatf("%h/%h", status_value(entry),
+                                                                   status_value(entry) | 32'h0200_0000) :
+                                                     $sformatf("%h", status_value(entry));
         REG_ENQ_COUNT: return $sformatf("%0d", entry.enq_count);
         REG_SEARCH_COUNT: return $sformatf("%0d", entry.search_count);
         REG_HIT_COUNT: return $sformatf("%0d", entry.hit_count);
