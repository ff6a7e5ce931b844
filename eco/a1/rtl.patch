--- a/rtl/kvsq_apb.sv
+++ b/rtl/kvsq_apb.sv
@@ -162,10 +162,11 @@
     end
   end
 
-  // control, kept through a core reset
+  // control, kept through a core reset; stepping a1 leaves a register reset
+  // with forwarding off
   always_ff @(posedge apb_clk) begin
     if (!apb_reset_n) begin
-      control_fwd_off <= 1'b0;
+      control_fwd_off <= 1'b1;
     end else if (transfer_new && apb_write && register_index == INDEX_CONTROL) begin
       control_fwd_off <= apb_wdata[0];
     end
@@ -273,7 +274,7 @@
   // read data, status also for unused codes
   logic [31:0] status_word;
 
-  assign status_word = {7'd0, status_drained, 6'd0, status_buffer, 1'b0, status_committed, 1'b0, status_occupancy};
+  assign status_word = {6'd0, forward_off, status_drained, 6'd0, status_buffer, 1'b0, status_committed, 1'b0, status_occupancy};
 
   always_comb begin
     case (core_index)
