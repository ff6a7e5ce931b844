--- a/model/kvsq_model.sv	2026-12-26 08:30:17.939947744 +0000
+++ b/model/kvsq_model.sv	2026-12-26 08:38:55.885725494 +0000
@@ -187,6 +187,11 @@
     bit fwd_base;
     longint last_change_p;
 
+    // the register domain's two-flop copy of rst_n, and whether the running register reset has set CONTROL
+    bit core_view_1;
+    bit core_view_2;
+    bit reset_set_control;
+
     // queue in program order, with removed and accepted chunks kept while an edge rule still needs them
     kvsq_chunk chunks[$];
     bit [6:0] tail;
@@ -240,6 +245,9 @@
       control = 0;
       fwd_base = 0;
       last_change_p = NEVER;
+      core_view_1 = 1;
+      core_view_2 = 1;
+      reset_set_control = 0;
       errors = 0;
       max_errors = 20;
       quiet = 0;
@@ -814,7 +822,22 @@
                        seen.drn_data !== line.data ? ", data differs" : ""));
     endfunction
 
-    // FWD_OFF changes, by a write taken at W or by the register reset at W
+    // One apb_clk edge. A register reset sets CONTROL from the first edge at which this domain also sees the core
+    // in reset, the W of that change; a register reset alone leaves CONTROL as written.
+    function void apb_step(realtime stamp, bit register_in_reset, bit reset_sample);
+      bit sees_core_reset;
+      sees_core_reset = !core_view_2;
+      core_view_2 = core_view_1;
+      core_view_1 = reset_sample;
+      if (!register_in_reset) begin
+        reset_set_control = 0;
+      end else if (sees_core_reset && !reset_set_control) begin
+        reset_set_control = 1;
+        control_change(stamp, CONTROL_RESET);
+      end
+    endfunction
+
+    // FWD_OFF changes, by a write taken at W or by resets that meet at W
     function void control_change(realtime stamp, bit value);
       kvsq_fwd_change change;
       change.p = edge_stamp >= stamp - 0.0005 ? clock_edge : clock_edge + 1;
