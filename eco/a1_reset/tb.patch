--- a/tb/kvsq_tb.sv	2026-12-26 08:30:17.939555869 +0000
+++ b/tb/kvsq_tb.sv	2026-12-26 08:39:08.139522131 +0000
@@ -304,8 +304,7 @@
     apb_sample_1 = apb_rst_n === 1'b1;
     if (register_in_reset)
       register_judged = 1;
-    if (!was_in_reset && register_in_reset)
-      model.control_change($realtime, CONTROL_RESET);
+    model.apb_step($realtime, register_in_reset, rst_n === 1'b1);
     if (was_in_reset && !register_in_reset)
       register_out_stamp = $realtime;
   end
@@ -542,6 +541,19 @@
     return stamp;
   endfunction
 
+  // A time for a reset pin at least 0.1 ns from every rising edge of both clocks. At an edge the bench and the
+  // design may sample the pin apart, and the register domain's view of rst_n decides whether FWD_OFF is set.
+  function realtime clear_of_all_edges(realtime stamp);
+    realtime moved;
+    realtime phase;
+    moved = clear_of_edges(stamp);
+    phase = moved - apb_phase - apb_period / 2;
+    phase = phase - apb_period * $floor(phase / apb_period);
+    if (phase < 0.1 || phase > apb_period - 0.1)
+      moved = clear_of_edges(moved + 0.25);
+    return moved;
+  endfunction
+
   task automatic core_reset_pulse(realtime delay, realtime length = 80.0);
     realtime fall;
     fall = clear_of_edges($realtime + delay);
@@ -908,7 +920,7 @@
   endtask
 
   // run start: both resets at their minimum length from whatever state the simulator chose.
-  // The register reset sets FWD_OFF, which every run clears unless it tests registers or resets.
+  // Resets that meet set FWD_OFF, which every run clears unless it tests registers or resets.
   task automatic start_run(longint cycles, bit keep_fwd_off = 0);
     watchdog_cycles = cycles;
     l1d_mode = L1D_READY;
--- a/tb/kvsq_tb_tests.svh	2026-12-26 08:30:17.939707766 +0000
+++ b/tb/kvsq_tb_tests.svh	2026-12-26 08:39:08.138872780 +0000
@@ -1807,14 +1807,22 @@
   task automatic test_reset_register();
     bit [11:0] address;
     bit [31:0] data;
+    bit written;
     start_run(60000, 1);
+
+    // a load on a chunk of its own checkpoint after a register reset alone
+    register_reset_alone_forwards();
+
     l1d_mode = L1D_RANDOM;
     l1d_ready_rate = 700;
+    written = 0;
     for (int offset = 0; offset < 96; offset += 2) begin
       bit access_done;
       run_traffic(10);
-      if (offset % 4 == 0)
-        register_write(REG_CONTROL, control_value(0));
+      if (offset % 4 == 0) begin
+        written = offset % 8 == 4;
+        register_write(REG_CONTROL, control_value(written));
+      end
       access_done = 0;
       register_pulse_active = 0;
       case (offset % 8)
@@ -1863,20 +1871,96 @@
       register_read(REG_GUARD, data);
       register_read(REG_ENQ_COUNT, data);
       register_read(REG_ERROR, data);
-      expect_register(REG_CONTROL, 32'h1);
+      expect_register(REG_CONTROL, 32'(written));
       register_read(REG_STATUS, data);
-      if (data[25] !== 1'b1)
-        fail($sformatf("STATUS %h after a register reset: bit 25 must read FWD_OFF set", data));
+      if (data[25] !== written)
+        fail($sformatf("STATUS %h after a register reset alone: bit 25 must read FWD_OFF %0d as written", data,
+                       written));
       tick();
     end
     settle();
 
-    // FWD_OFF set by the register reset with a search in every cycle
+    // FWD_OFF kept through the register reset with a search in every cycle
     reset_register_forwarding_off();
     settle();
 
     // a store and a younger load of one checkpoint after a register reset in mid-traffic
     reset_register_own_checkpoint();
+
+    // a core reset and a register reset that overlap or follow one another
+    reset_overlap_forwarding_off();
+    settle();
+  endtask
+
+  // The core writes 0 to FWD_OFF and forwards from a chunk, then the register domain alone is reset. A load on a
+  // chunk of its own checkpoint must forward afterwards, since the core did not see the reset and keeps no
+  // restore rule for it. A replay means it would be replayed for ever, so the first one ends the case.
+  task automatic register_reset_alone_forwards();
+    bit [33:0] first_line;
+    bit [33:0] second_line;
+    bit [511:0] first_data;
+    bit [511:0] second_data;
+    bit [31:0] data;
+    bit [6:0] age;
+    int forwarded;
+    l1d_mode = L1D_READY;
+    first_line = 34'(random.next());
+    second_line = first_line ^ 34'h1;
+
+    // bring-up
+    register_write(REG_CONTROL, 32'h0);
+    wait_cycles(4);
+
+    // forwarding works
+    offer(first_line, '1, 1);
+    first_data = enq_data;
+    scenario(enq_ready === 1'b1, "the first chunk after bring-up is taken at once");
+    tick();
+    age = model.tail;
+    forwarded = 0;
+    expect_forward(first_line, age, first_data, "before the register reset", forwarded);
+    commit(1);
+    drain_all();
+
+    // the register domain alone, no access during it
+    register_reset_pulse(0.37);
+    wait_register_out();
+    wait_cycles(10);
+
+    // a chunk at edge u, then a search every 6th edge from u+1 with the load younger than the chunk
+    offer(second_line, '1, 2);
+    second_data = enq_data;
+    scenario(enq_ready === 1'b1, "the chunk after the register reset is taken at once");
+    tick();
+    age = model.tail;
+    forwarded = 0;
+    for (int i = 0; i < 8 && forwarded == i; i++) begin
+      expect_forward(second_line, age, second_data, "after a register reset alone", forwarded);
+      tick();
+    end
+    register_read(REG_STATUS, data);
+    if (data[25] !== 1'b0)
+      fail($sformatf("STATUS %h after a register reset alone: bit 25 must read 0 as the core wrote it", data));
+    expect_register(REG_CONTROL, 32'h0);
+    commit(2);
+    drain_all();
+    $display("register reset alone: %0d of 8 loads on a chunk of their own checkpoint forwarded", forwarded);
+  endtask
+
+  // One search, taken at the next edge k, answered in the cycle after edge k+4 with every byte of the chunk.
+  // Ends at the falling edge in that cycle.
+  task automatic expect_forward(bit [33:0] line, bit [6:0] age, bit [511:0] data, string where, ref int forwarded);
+    longint search_edge;
+    present(line, '1, age);
+    tick();
+    search_edge = model.clock_edge;
+    wait_cycles(4);
+    if (fwd_valid !== 1'b1 || fwd_replay !== 1'b0 || fwd_hit !== '1 || fwd_data !== data) begin
+      fail($sformatf("%s: the load at edge %0d on a chunk of its own checkpoint answered valid %b replay %b hit %h%s, it must forward every byte",
+                     where, search_edge, fwd_valid, fwd_replay, fwd_hit, fwd_data !== data ? " and other data" : ""));
+      return;
+    end
+    forwarded++;
   endtask
 
   // both resets together at their minimum length
@@ -2163,7 +2247,7 @@
     register_read(REG_REPLAY_COUNT, data);
   endtask
 
-  // FWD_OFF set by the register reset alone, with a search in every cycle around it
+  // FWD_OFF kept through a register reset alone, with a search in every cycle around it
   task automatic reset_register_forwarding_off();
     bit [33:0] line;
     bit [31:0] data;
@@ -2171,8 +2255,7 @@
     for (int round = 0; round < 16; round++) begin
       bit set;
       bit pulse_done;
-      int covered[5];
-      set = round % 4 == 3;
+      set = round % 2 == 1;
       line = 34'(random.next());
       register_write(REG_CONTROL, control_value(set));
       tick();
@@ -2198,27 +2281,19 @@
       join
       wait_answers();
       model.record_results = 0;
-      covered = '{default: 0};
+      scenario(model.results.size() >= int'(80.0 / period), "a search in every cycle through the register reset");
       foreach (model.results[i]) begin
-        longint offset;
         result = model.results[i];
-        offset = result.search_edge - model.last_change_p;
-        if (offset <= -3)
-          scenario(result.fwd_off == int'(set), "a search before the register reset takes the old value");
-        if (offset >= -2 && offset <= 0)
-          scenario(result.fwd_off == (set ? FWD_SET : FWD_EITHER),
-                   "a search in the window of the register reset may take either value");
-        if (offset >= 1)
-          scenario(result.fwd_off == FWD_SET, "a search after the register reset takes FWD_OFF set");
-        if (offset >= -2 && offset <= 2)
-          covered[offset + 2]++;
+        scenario(result.forwards, $sformatf("the search at edge %0d has one winner", result.search_edge));
+        scenario(result.fwd_off == int'(set),
+                 $sformatf("the search at edge %0d takes FWD_OFF %0d, as written before the register reset",
+                           result.search_edge, set));
       end
-      for (int e = 0; e < 5; e++)
-        scenario(covered[e] == 1, $sformatf("a search at edge p%s%0d of the register reset", e < 2 ? "" : "+", e - 2));
-      expect_register(REG_CONTROL, 32'h1);
+      expect_register(REG_CONTROL, 32'(set));
       register_read(REG_STATUS, data);
-      if (data[25] !== 1'b1)
-        fail($sformatf("STATUS %h after a register reset: bit 25 must read FWD_OFF set", data));
+      if (data[25] !== set)
+        fail($sformatf("STATUS %h after a register reset alone: bit 25 must read FWD_OFF %0d as written", data,
+                       set));
       tick();
       commit(1);
     end
@@ -2227,6 +2302,145 @@
     register_read(REG_REPLAY_COUNT, data);
   endtask
 
+  // A core reset and a register reset whose apb_rst_n falls lead ns before rst_n rises, or after it where lead
+  // is negative, with a search in every cycle from the first chunk after the core reset. Overlaps of two
+  // apb_clk cycles or more set FWD_OFF from 0 by the window, and a register reset more than three apb_clk
+  // cycles after rst_n rises keeps it as written. The first eight rounds step both resets through one apb_clk
+  // period, so that in some the window opens after the core has left reset.
+  task automatic reset_overlap_forwarding_off();
+    bit [33:0] line;
+    bit [31:0] data;
+    kvsq_result result;
+    int covered[5];
+    int set_rounds;
+    int kept_rounds;
+    covered = '{default: 0};
+    set_rounds = 0;
+    kept_rounds = 0;
+    l1d_mode = L1D_READY;
+    for (int round = 0; round < 12; round++) begin
+      bit old;
+      bit overlap;
+      bit released;
+      bit pulses_done;
+      realtime lead;
+      realtime start;
+      longint p_before;
+      longint p;
+      case (round)
+        8: lead = 50.0;
+        9: lead = -(3 * apb_period + 0.5);
+        10: lead = -(3 * apb_period + 4.7);
+        11: lead = -(6 * apb_period + 2.3);
+        default: lead = 2 * apb_period + 0.8;
+      endcase
+      overlap = lead > 0;
+      old = !overlap && round % 2 == 0;
+      start = round < 8 ? 0.5 + round * apb_period / 8 : 0.5;
+      line = 34'(random.next());
+      register_write(REG_CONTROL, control_value(old));
+      tick();
+      wait_fwd_window();
+      p_before = model.last_change_p;
+      released = 0;
+      pulses_done = 0;
+      model.results.delete();
+      model.record_results = 1;
+      fork
+        begin
+          realtime fall;
+          realtime rise;
+          realtime register_fall;
+          realtime register_rise;
+          @(posedge apb_clk);
+          fall = clear_of_all_edges($realtime + start);
+          rise = clear_of_all_edges(fall + 80.0);
+          register_fall = clear_of_all_edges(rise - lead);
+          register_rise = clear_of_all_edges(register_fall + 80.0);
+          #(fall - $realtime);
+          rst_n = 0;
+          rst_fall_stamp = $realtime;
+          if (overlap) begin
+            #(register_fall - $realtime);
+            apb_rst_n = 0;
+            register_pulse_active = 1;
+          end
+          #(rise - $realtime);
+          rst_n = 1;
+          rst_rise_stamp = $realtime;
+          released = 1;
+          if (!overlap) begin
+            #(register_fall - $realtime);
+            apb_rst_n = 0;
+            register_pulse_active = 1;
+          end
+          #(register_rise - $realtime);
+          apb_rst_n = 1;
+          wait_register_out();
+          pulses_done = 1;
+        end
+        begin
+          while (!(released && model.leaving_reset()))
+            tick();
+
+          // the first edge out of reset takes no chunk, the next takes one and a search that selects it
+          tick();
+          offer(line, '1, 0);
+          present(line, '1, model.next_position(model.tail));
+          tick();
+          while (!pulses_done) begin
+            present(line, '1, youngest_age());
+            tick();
+          end
+          repeat (4) begin
+            present(line, '1, youngest_age());
+            tick();
+          end
+        end
+      join
+      wait_answers();
+      model.record_results = 0;
+      core.reset();
+
+      p = model.last_change_p;
+      if (overlap)
+        scenario(p != p_before && model.control, $sformatf("resets that overlap by %0.2f ns set FWD_OFF", lead));
+      else
+        scenario(p == p_before && model.control == old,
+                 $sformatf("a register reset %0.2f ns after rst_n rises keeps FWD_OFF", -lead));
+      foreach (model.results[i]) begin
+        longint offset;
+        result = model.results[i];
+        offset = result.search_edge - p;
+        scenario(result.forwards, $sformatf("the search at edge %0d has one winner", result.search_edge));
+        if (!overlap || offset <= -3)
+          scenario(result.fwd_off == int'(old), $sformatf("the search at edge %0d takes the old value", result.search_edge));
+        else if (offset <= 0)
+          scenario(result.fwd_off == FWD_EITHER, $sformatf("the search at p%0d may take either value", offset));
+        else
+          scenario(result.fwd_off == FWD_SET, $sformatf("the search at p+%0d takes FWD_OFF set", offset));
+        if (overlap && offset >= -2 && offset <= 2)
+          covered[offset + 2]++;
+      end
+      expect_register(REG_CONTROL, 32'(overlap || old));
+      register_read(REG_STATUS, data);
+      if (data[25] !== (overlap || old))
+        fail($sformatf("STATUS %h after a register reset %s: bit 25 must read %0d", data,
+                       overlap ? "that overlaps a core reset" : "after a core reset", overlap || old));
+      if (overlap)
+        set_rounds++;
+      else
+        kept_rounds++;
+      commit(0);
+      drain_all();
+    end
+    for (int e = 0; e < 5; e++)
+      scenario(covered[e] > 0, $sformatf("a search at edge p%s%0d of the resets that overlap", e < 2 ? "" : "+", e - 2));
+    register_write(REG_CONTROL, control_value(0));
+    $display("core and register resets: %0d overlaps set FWD_OFF, %0d register resets after the core's kept it, searches at p-2..p+2 %0d %0d %0d %0d %0d",
+             set_rounds, kept_rounds, covered[0], covered[1], covered[2], covered[3], covered[4]);
+  endtask
+
   // FWD_OFF set: hitting searches leave the banks to the drain, which reads its own lines
   task automatic drain_forwarding_off();
     bit [33:0] target[4];
@@ -2555,10 +2769,10 @@
     return count;
   endfunction
 
-  // a store S and a younger load L of one checkpoint while FWD_OFF is set by a register reset, with no
-  // write by the core since. The core restores the checkpoint after L's second replay and executes again
-  // with a new checkpoint opened directly before L. L then completes with no winner once S has drained, or
-  // forwards once the core's write of 0 has completed.
+  // a store S and a younger load L of one checkpoint while FWD_OFF is set, by resets that met or by the core's
+  // own write. The core restores the checkpoint after L's second replay and executes again with a new
+  // checkpoint opened directly before L. L then completes with no winner once S has drained, or forwards once
+  // the core's write of 0 has completed.
   task automatic own_checkpoint_load(bit [2:0] tag, bit forward, bit at_once, string where);
     bit [33:0] line;
     bit [63:0] store_mask;
@@ -2726,15 +2940,18 @@
     register_write(REG_CONTROL, control_value(0));
   endtask
 
-  // a register reset alone in mid-traffic from FWD_OFF clear, S and L once the searches take it
+  // a register reset alone in mid-traffic, S and L during it: with FWD_OFF written 1 the core restores as
+  // before the reset, and with 0 L forwards from S at once
   task automatic reset_register_own_checkpoint();
     bit [31:0] data;
     int enter_rate;
     enter_rate = core.runahead_enter_rate;
     core.runahead_enter_rate = 0;
     for (int round = 0; round < 6; round++) begin
+      bit written;
+      written = round % 3 != 0;
       settle();
-      register_write(REG_CONTROL, control_value(0));
+      register_write(REG_CONTROL, control_value(written));
       l1d_mode = L1D_RANDOM;
       l1d_ready_rate = 700;
       fork
@@ -2743,15 +2960,16 @@
           tick();
           while (!register_in_reset)
             traffic_cycle();
-          while (model.clock_edge < model.last_change_p)
-            traffic_cycle();
           idle_inputs();
           l1d_mode = L1D_READY;
           while ((queue_free_tags() < 1 || model.queued_count() >= model.entries - 1) && model.uncommitted_count() > 0)
             commit_oldest();
           for (int t = 0; t < 8; t++)
             if (!model.tag_in_queue(3'(t))) begin
-              own_checkpoint_load(3'(t), round % 2 == 1, 0, $sformatf("register reset, round %0d", round));
+              if (written)
+                own_checkpoint_load(3'(t), round % 3 == 2, 0, $sformatf("register reset, round %0d", round));
+              else
+                own_checkpoint_forward(3'(t), $sformatf("register reset, round %0d", round));
               break;
             end
         end
@@ -2764,6 +2982,50 @@
     settle();
   endtask
 
+  // S, and L at the edge that takes S, with FWD_OFF clear: L forwards every byte of S with no replay
+  task automatic own_checkpoint_forward(bit [2:0] tag, string where);
+    bit [33:0] line;
+    bit [63:0] store_mask;
+    bit taken;
+    int waited;
+    longint load_edge;
+    kvsq_chunk store;
+    kvsq_result result;
+    line = 34'(random.next());
+    store_mask = random.store_mask();
+    model.results.delete();
+    model.record_results = 1;
+    waited = 0;
+    do begin
+      offer(line, store_mask, tag);
+      taken = enq_ready === 1'b1;
+      if (taken)
+        present(line, '1, model.next_position(model.tail));
+      tick();
+      waited++;
+    end while (!taken && waited < 2000);
+    if (!taken) begin
+      fail($sformatf("%s: S not taken within 2000 cycles", where));
+      return;
+    end
+    store = model.chunks[$];
+    load_edge = model.last_answer.search_edge;
+    wait_answers();
+    model.record_results = 0;
+    if (!result_at(load_edge, result)) begin
+      fail($sformatf("%s: no answer to L's search", where));
+      return;
+    end
+    scenario(result.forwards && result.fwd_off == FWD_CLEAR,
+             $sformatf("%s: L's search at edge %0d has S as its winner and FWD_OFF clear", where, load_edge));
+    if (result.replay || !result.hit)
+      fail($sformatf("%s: L's search at edge %0d on S of its own checkpoint answered replay %0d hit %0d, FWD_OFF is clear",
+                     where, load_edge, result.replay, result.hit));
+    while (!store.committed && model.uncommitted_count() > 0)
+      commit_oldest();
+    $display("%s: L forwarded from S of its own checkpoint", where);
+  endtask
+
   // recoveries on a full or nearly full queue from every entry, the committed lines waiting at the head
   // carrying a squashed tag, which their commit had freed for reuse
   task automatic recovery_full_queue();
