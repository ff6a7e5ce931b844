--- a/rtl/kvsq.sv
+++ b/rtl/kvsq.sv
@@ -89,6 +89,7 @@
   logic [7:0]             found;
   logic [7:0]             conflict;
   logic [7:0]             guard_limit;
+  logic                   forward_off;
   logic                   take;
   logic                   drain_read;
   logic [5:0]             drain_index;
@@ -212,6 +213,7 @@
     .found                 (found),
     .conflict              (conflict),
     .guard_limit           (guard_limit),
+    .forward_off           (forward_off),
     .take                  (take),
     .drain_read            (drain_read),
     .drain_index           (drain_index),
@@ -305,7 +307,8 @@
     .status_committed      (status_committed),
     .status_buffer         (status_buffer),
     .status_drained        (status_drained),
-    .guard_limit           (guard_limit)
+    .guard_limit           (guard_limit),
+    .forward_off           (forward_off)
   );
 
 endmodule
--- a/rtl/kvsq_apb.sv
+++ b/rtl/kvsq_apb.sv
@@ -39,7 +39,8 @@
   input  logic [1:0]  status_buffer,
   input  logic        status_drained,
 
-  output logic [7:0]  guard_limit
+  output logic [7:0]  guard_limit,
+  output logic        forward_off
 );
 
   localparam logic [31:0] IDENTIFIER = 32'h4B56_5351;
@@ -50,6 +51,7 @@
   localparam logic [9:0] INDEX_GUARD = 10'd2;
   localparam logic [9:0] INDEX_ERROR = 10'd3;
   localparam logic [9:0] INDEX_STATUS = 10'd4;
+  localparam logic [9:0] INDEX_CONTROL = 10'd5;
   localparam logic [9:0] INDEX_ENQUEUE = 10'd8;
   localparam logic [9:0] INDEX_SEARCH = 10'd9;
   localparam logic [9:0] INDEX_HIT = 10'd10;
@@ -89,11 +91,21 @@
   logic        local_select;
   logic        core_select;
   logic [31:0] local_data;
+  logic        control_fwd_off;
 
   assign register_index = apb_addr[11:2];
-  assign local_select = register_index inside {INDEX_ID, INDEX_CONFIG};
+  assign local_select = register_index inside {INDEX_ID, INDEX_CONFIG, INDEX_CONTROL};
   assign core_select = register_index inside {INDEX_GUARD, INDEX_ERROR, INDEX_STATUS, [INDEX_ENQUEUE:INDEX_SQUASH]};
-  assign local_data = register_index[0] ? 32'(NUM_ENTRIES) : IDENTIFIER;
+
+  always_comb begin
+    if (register_index[2]) begin
+      local_data = {31'd0, control_fwd_off};
+    end else if (register_index[0]) begin
+      local_data = 32'(NUM_ENTRIES);
+    end else begin
+      local_data = IDENTIFIER;
+    end
+  end
 
   // transfer control
   logic        waiting;
@@ -150,6 +162,21 @@
     end
   end
 
+  // control, kept through a core reset
+  always_ff @(posedge apb_clk) begin
+    if (!apb_reset_n) begin
+      control_fwd_off <= 1'b0;
+    end else if (transfer_new && apb_write && register_index == INDEX_CONTROL) begin
+      control_fwd_off <= apb_wdata[0];
+    end
+  end
+
+  kvsq_sync u_forward_off_sync (
+    .clk (clk),
+    .d   (control_fwd_off),
+    .q   (forward_off)
+  );
+
   // crossing
   logic        core_access;
   logic [3:0]  core_index;
--- a/rtl/kvsq_ctl.sv
+++ b/rtl/kvsq_ctl.sv
@@ -40,6 +40,7 @@
   input  logic [7:0]             found,
   input  logic [7:0]             conflict,
   input  logic [7:0]             guard_limit,
+  input  logic                   forward_off,
   output logic                   take,
   output logic                   drain_read,
   output logic [5:0]             drain_index,
@@ -91,6 +92,8 @@
   logic                   select_valid;
   logic                   arbitrate_valid;
   logic                   memory_valid;
+  logic                   forwards;
+  logic                   forward_replay;
   logic                   needs;
   logic                   limit_reached;
   logic                   fire;
@@ -249,7 +252,7 @@
       arbitrate_valid <= select_valid;
       memory_valid <= arbitrate_valid;
       event_hit <= take;
-      event_replay <= (|conflict) | fire;
+      event_replay <= (|conflict) | fire | forward_replay;
       event_guard <= fire;
       fwd_valid <= memory_valid;
       fwd_replay <= event_replay;
@@ -258,8 +261,12 @@
 
   assign fwd_load = memory_valid | fwd_valid | reset;
 
-  // stage a: the search takes the banks unless the guard gives them to the drain
-  assign needs = (|found) & ~(|conflict);
+  // stage a: the search takes the banks unless the guard gives them to the
+  // drain. forward_off is sampled here alone, so that slot, answer and
+  // counters of one search agree.
+  assign forwards = (|found) & ~(|conflict);
+  assign forward_replay = forwards & forward_off;
+  assign needs = forwards & ~forward_off;
   assign limit_reached = guard_count >= guard_limit;
   assign fire = needs & limit_reached;
   assign take = needs & ~limit_reached;
