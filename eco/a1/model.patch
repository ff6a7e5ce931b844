diff -ruN a/model/kvsq_model.sv b/model/kvsq_model.sv
--- a/model/kvsq_model.sv	2026-12-25 19:53:48.054281889 +0000
+++ b/model/kvsq_model.sv	2026-12-25 20:20:33.588500121 +0000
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
@@ -821,16 +825,22 @@
       control_history.push_back('{stamp, value});
       if (control_history.size() > 16)
         void'(control_history.pop_front());
+
+      // a change at the clk edge just stepped reaches that edge's STATUS entry
+      if (change.p == clock_edge) begin
+        now.fwd_off = fwd_off_for(clock_edge - 2);
+        touch_history();
+      end
     endfunction
 
-    // the value of FWD_OFF for a search taken at edge k
+    // the value of FWD_OFF for a search taken at edge k, either value from edge p-2 to p
     function int fwd_off_for(longint k);
       bit value;
       value = fwd_base;
       foreach (fwd_changes[i]) begin
         if (k >= fwd_changes[i].p + 1)
           value = fwd_changes[i].value;
-        else if (k >= fwd_changes[i].p - 1)
+        else if (k >= fwd_changes[i].p - 2)
           return value == fwd_changes[i].value ? int'(value) : FWD_EITHER;
         else
           break;
@@ -870,7 +880,11 @@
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
@@ -879,7 +893,8 @@
       case (word)
         REG_GUARD: return value == {24'd0, entry.guard};
         REG_ERROR: return value == {28'd0, entry.error};
-        REG_STATUS: return (value & 32'h0100_7F7F) == status_value(entry) && (value & 32'hFEFC_8080) == 0 &&
+        REG_STATUS: return (value & 32'h0100_7F7F) == (status_value(entry) & 32'h0100_7F7F) &&
+                           (value & 32'hFCFC_8080) == 0 && status_fwd_off_holds(entry, value[25]) &&
                            32'(value[17:16]) <= 32'(entry.waiting);
         REG_ENQ_COUNT: return value == entry.enq_count;
         REG_SEARCH_COUNT: return value == entry.search_count;
@@ -907,6 +922,27 @@
       return 0;
     endfunction
 
+    // STATUS bit 25 over a read between two times: bit v of the result set if value v was taken outside a
+    // window, and window set if the span holds a cycle inside one
+    function bit [1:0] status_fwd_off_between(realtime from, realtime till, output bit window);
+      bit [1:0] exact;
+      int index;
+      exact = 0;
+      window = 0;
+      for (int k = 1; k <= history_count; k++) begin
+        index = (history_next + HISTORY - k) % HISTORY;
+        if (history[index].stamp > till)
+          continue;
+        if (history[index].fwd_off == FWD_EITHER)
+          window = 1;
+        else
+          exact[history[index].fwd_off] = 1;
+        if (history[index].stamp <= from)
+          break;
+      end
+      return exact;
+    endfunction
+
     function string held_range(bit [11:0] address, realtime from, realtime till);
       int index;
       string text;
@@ -929,7 +965,9 @@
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
