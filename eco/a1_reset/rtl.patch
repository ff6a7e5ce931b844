--- a/rtl/kvsq_apb.sv
+++ b/rtl/kvsq_apb.sv
@@ -162,11 +162,16 @@
     end
   end
 
-  // control, kept through a core reset; stepping a1 leaves a register reset
-  // with forwarding off
+  // control, kept through a core reset
+  // A register reset sets FWD_OFF only while this domain sees the core in
+  // reset too. A core that was not reset keeps the restore rule it had, and
+  // with forwarding off it would replay a load on a chunk of its own
+  // checkpoint for ever.
   always_ff @(posedge apb_clk) begin
     if (!apb_reset_n) begin
-      control_fwd_off <= 1'b1;
+      if (!apb_core_reset_n) begin
+        control_fwd_off <= 1'b1;
+      end
     end else if (transfer_new && apb_write && register_index == INDEX_CONTROL) begin
       control_fwd_off <= apb_wdata[0];
     end
