diff -ruN a/tb/kvsq_tb.sv b/tb/kvsq_tb.sv
--- a/tb/kvsq_tb.sv	2026-12-25 19:53:48.054966417 +0000
+++ b/tb/kvsq_tb.sv	2026-12-25 20:20:33.589002901 +0000
@@ -305,7 +305,7 @@
     if (register_in_reset)
       register_judged = 1;
     if (!was_in_reset && register_in_reset)
-      model.control_change($realtime, 0);
+      model.control_change($realtime, CONTROL_RESET);
     if (was_in_reset && !register_in_reset)
       register_out_stamp = $realtime;
   end
@@ -901,8 +901,15 @@
     wait (apb_background_idle);
   endtask
 
-  // run start: both resets at their minimum length from whatever state the simulator chose
-  task automatic start_run(longint cycles);
+  // the next search is taken after the window of the last FWD_OFF change
+  task automatic wait_fwd_window();
+    while (model.clock_edge < model.last_change_p)
+      tick();
+  endtask
+
+  // run start: both resets at their minimum length from whatever state the simulator chose.
+  // The register reset sets FWD_OFF, which every run clears unless it tests registers or resets.
+  task automatic start_run(longint cycles, bit keep_fwd_off = 0);
     watchdog_cycles = cycles;
     l1d_mode = L1D_READY;
     rst_n = 0;
@@ -921,6 +928,12 @@
       @(negedge apb_clk);
     @(negedge clk);
     idle_inputs();
+    if (!keep_fwd_off) begin
+      // step to a falling edge of clk, because the write ends on apb_clk and the window may be over
+      register_write(REG_CONTROL, 32'h0);
+      tick();
+      wait_fwd_window();
+    end
   endtask
 
   task automatic finish_run();
diff -ruN a/tb/kvsq_tb_tests.svh b/tb/kvsq_tb_tests.svh
--- a/tb/kvsq_tb_tests.svh	2026-12-25 19:53:48.054785206 +0000
+++ b/tb/kvsq_tb_tests.svh	2026-12-25 20:20:33.589102556 +0000
@@ -1168,7 +1168,7 @@
     bit [11:0] unmapped[9] = '{12'h044, 12'h018, 12'h01C, 12'h03C, 12'h040, 12'h0FC, 12'h108, 12'h800, 12'hFFC};
     bit [11:0] read_only[9] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_ENQ_COUNT, REG_SEARCH_COUNT, REG_HIT_COUNT,
                                 REG_REPLAY_COUNT, REG_DRAIN_COUNT, REG_SQUASH_COUNT};
-    start_run(60000);
+    start_run(60000, 1);
     line = 34'(random.next());
 
     // reset values, with the ignored address bits
@@ -1177,12 +1177,24 @@
       expect_register(REG_CONFIG | 12'(low), 32'(NUM_ENTRIES));
       expect_register(REG_GUARD | 12'(low), 32'd64);
       expect_register(REG_ERROR | 12'(low), 32'd0);
-      expect_register(REG_STATUS | 12'(low), 32'h0100_0000);
-      expect_register(REG_CONTROL | 12'(low), 32'd0);
+      expect_register(REG_STATUS | 12'(low), 32'h0300_0000);
+      expect_register(REG_CONTROL | 12'(low), 32'h1);
     end
     for (bit [11:0] address = REG_ENQ_COUNT; address <= REG_SQUASH_COUNT; address += 4)
       expect_register(address, 32'd0);
 
+    // STATUS bit 25 after each completed write of FWD_OFF
+    register_write(REG_CONTROL, 32'h0);
+    expect_register(REG_STATUS, 32'h0100_0000);
+    register_write(REG_CONTROL, 32'h1);
+    expect_register(REG_STATUS | 12'h2, 32'h0300_0000);
+    register_write(REG_CONTROL | 12'h1, 32'hFFFF_FFFE);
+    expect_register(REG_STATUS, 32'h0100_0000);
+    register_write(REG_CONTROL | 12'h3, 32'h0000_0003);
+    expect_register(REG_STATUS | 12'h1, 32'h0300_0000);
+    register_write(REG_STATUS, 32'h0);
+    expect_register(REG_STATUS, 32'h0300_0000);
+
     // GUARD
     register_write(REG_GUARD, 1);
     expect_register(REG_GUARD, 1);
@@ -1335,6 +1347,7 @@
     join
     wait_cycles(40);
     expect_register(REG_CONTROL, 32'h1);
+    expect_register(REG_STATUS, 32'h0300_0000);
     register_write(REG_CONTROL, 32'h0);
     expect_register(REG_GUARD, 64);
     expect_register(REG_ERROR, 0);
@@ -1342,6 +1355,69 @@
     expect_register(REG_STATUS, 32'h0100_0000);
 
     registers_back_to_back();
+
+    // STATUS read straight after a write of FWD_OFF, with its sample inside the window
+    status_forwarding_window();
+  endtask
+
+  // A write of FWD_OFF with two STATUS reads straight behind it. clk runs at an odd multiple of its period
+  // just under 40 ns here, because at its own period the first read reaches the core domain two apb_clk
+  // cycles after W, long after the window has closed. Under 40 ns the reads stay within 16 apb_clk cycles,
+  // and the odd multiple leaves every later clk edge where the normal clock would have put it.
+  task automatic status_forwarding_window();
+    realtime normal;
+    int windowed;
+    int window_only;
+    int exact_reads;
+    windowed = 0;
+    window_only = 0;
+    exact_reads = 0;
+    normal = period;
+    tick();
+    period = normal * (2 * $floor(20.0 / normal) - 1);
+    for (int round = 0; round < 20; round++) begin
+      bit old;
+      bit value;
+      old = model.control;
+      value = round % 5 == 4 ? old : !old;
+      repeat (round % 3)
+        @(negedge apb_clk);
+      plan.delete();
+      plan_write(REG_CONTROL | 12'(round % 4), control_value(value));
+      plan_read(REG_STATUS);
+      plan_read(REG_STATUS | 12'(round % 4));
+      apb_burst(plan);
+
+      // either value of bit 25 only for a read that spans a cycle of the window
+      for (int i = 1; i < 3; i++) begin
+        bit [1:0] exact;
+        bit window;
+        bit seen;
+        exact = model.status_fwd_off_between(plan[i].started, plan[i].ended, window);
+        seen = plan[i].rdata[25];
+        if (window) begin
+          windowed++;
+          if (!exact[seen])
+            window_only++;
+        end else begin
+          exact_reads++;
+          if (seen !== value)
+            fail($sformatf("STATUS %h read after the window of a write of %0d: bit 25 must read %0d",
+                           plan[i].rdata, value, value));
+        end
+        if (i == 1)
+          scenario(window == (value != old), $sformatf("the first STATUS read after a write of %0d over %0d %s",
+                                                       value, old, value != old ? "spans the window" : "sees no window"));
+        else
+          scenario(!window, "the second STATUS read after the write lies after the window");
+      end
+    end
+    tick();
+    period = normal;
+    tick();
+    scenario(window_only > 0, "a STATUS read whose bit 25 only the window allows");
+    $display("STATUS behind a write of FWD_OFF: %0d reads in the window, %0d of them on a value only the window allows, %0d after it",
+             windowed, window_only, exact_reads);
   endtask
 
   // transfer plans for back-to-back bursts
@@ -1588,6 +1664,28 @@
     expect_step(10, 0, 32'h0);
     expect_step(11, 0, ID_VALUE);
 
+    // STATUS read straight after each CONTROL write
+    plan.delete();
+    plan_write(REG_CONTROL, 32'h1);
+    plan_read(REG_STATUS);
+    plan_write(REG_CONTROL | 12'h1, 32'hFFFF_FFF0);
+    plan_read(REG_STATUS | 12'h3);
+    plan_read(REG_CONTROL);
+    plan_write(REG_CONTROL, 32'h8000_0001);
+    plan_read(REG_STATUS);
+    plan_write(REG_STATUS, 32'h0);
+    plan_read(REG_STATUS);
+    plan_write(REG_CONTROL, 32'h0);
+    plan_read(REG_STATUS);
+    apb_burst(plan);
+    expect_step(1, 0, 32'h0300_0000);
+    expect_step(3, 0, 32'h0100_0000);
+    expect_step(4, 0, 32'h0);
+    expect_step(6, 0, 32'h0300_0000);
+    expect_step(8, 0, 32'h0300_0000);
+    expect_step(10, 0, 32'h0100_0000);
+    tick();
+
     // random bursts in a quiet queue, with new flags between them
     for (int round = 0; round < 24; round++) begin
       if (random.chance(400)) begin
@@ -1630,7 +1728,7 @@
     bit [31:0] data;
     bit [33:0] stale_line;
     kvsq_answer answer;
-    start_run(60000);
+    start_run(60000, 1);
     core.commit_rate = 150;
     for (int offset = 0; offset < 64; offset++) begin
       bit reset_done;
@@ -1695,6 +1793,11 @@
     end
     settle();
 
+    // FWD_OFF as the run's register reset left it, through every core reset
+    expect_register(REG_CONTROL, 32'h1);
+    expect_register(REG_STATUS, 32'h0300_0000);
+    tick();
+
     // FWD_OFF written in the core reset or kept through it
     reset_core_forwarding_off();
     settle();
@@ -1704,14 +1807,14 @@
   task automatic test_reset_register();
     bit [11:0] address;
     bit [31:0] data;
-    start_run(60000);
+    start_run(60000, 1);
     l1d_mode = L1D_RANDOM;
     l1d_ready_rate = 700;
     for (int offset = 0; offset < 96; offset += 2) begin
       bit access_done;
       run_traffic(10);
       if (offset % 4 == 0)
-        register_write(REG_CONTROL, control_value(1));
+        register_write(REG_CONTROL, control_value(0));
       access_done = 0;
       register_pulse_active = 0;
       case (offset % 8)
@@ -1760,26 +1863,33 @@
       register_read(REG_GUARD, data);
       register_read(REG_ENQ_COUNT, data);
       register_read(REG_ERROR, data);
-      expect_register(REG_CONTROL, 32'h0);
+      expect_register(REG_CONTROL, 32'h1);
+      register_read(REG_STATUS, data);
+      if (data[25] !== 1'b1)
+        fail($sformatf("STATUS %h after a register reset: bit 25 must read FWD_OFF set", data));
+      tick();
     end
     settle();
 
-    // FWD_OFF cleared by the register reset with a search in every cycle
+    // FWD_OFF set by the register reset with a search in every cycle
     reset_register_forwarding_off();
     settle();
+
+    // a store and a younger load of one checkpoint after a register reset in mid-traffic
+    reset_register_own_checkpoint();
   endtask
 
   // both resets together at their minimum length
   task automatic test_reset_both();
     bit [11:0] address;
-    start_run(60000);
+    start_run(60000, 1);
     l1d_mode = L1D_RANDOM;
     l1d_ready_rate = 600;
     for (int offset = 0; offset < 64; offset += 2) begin
       bit core_over;
       run_traffic(30);
       if (offset % 4 == 0)
-        register_write(REG_CONTROL, control_value(1));
+        register_write(REG_CONTROL, control_value(0));
       core_over = 0;
       case (offset % 6)
         0: address = REG_STATUS;
@@ -1830,8 +1940,8 @@
       scenario(model.now.guard == 64 || address == REG_GUARD, "GUARD changed only by a waiting write");
       expect_register(REG_GUARD, 32'(model.now.guard));
       expect_register(REG_ERROR, 0);
-      expect_register(REG_STATUS, 32'h0100_0000);
-      expect_register(REG_CONTROL, 0);
+      expect_register(REG_STATUS, 32'h0300_0000);
+      expect_register(REG_CONTROL, 32'h1);
       for (bit [11:0] counter = REG_ENQ_COUNT; counter <= REG_SQUASH_COUNT; counter += 4)
         expect_register(counter, 0);
       if (model.now.guard != 64)
@@ -1844,6 +1954,10 @@
     reset_both_bring_up();
     settle();
 
+    // a store and a younger load of one checkpoint from the first chunk after both resets
+    reset_both_own_checkpoint();
+    settle();
+
     // FWD_OFF written around searches, at every phase of apb_clk against clk
     forwarding_off_window(48, 500);
     register_write(REG_CONTROL, 32'h0);
@@ -1918,8 +2032,11 @@
         result = model.results[i];
         offset = result.search_edge - p;
         scenario(result.forwards, $sformatf("the search at edge %0d has one winner", result.search_edge));
-        if (offset <= -2)
+        if (offset <= -3)
           scenario(result.fwd_off == int'(old), $sformatf("the search at p%0d takes the old value", offset));
+        if (offset >= -2 && offset <= 0)
+          scenario(result.fwd_off == (old == value ? int'(old) : FWD_EITHER),
+                   $sformatf("the search at p%s may take either value", offset < 0 ? $sformatf("%0d", offset) : ""));
         if (offset >= 1)
           scenario(result.fwd_off == int'(value), $sformatf("the search at p+%0d takes the new value", offset));
         if (offset >= -2 && offset <= 2) begin
@@ -1941,9 +2058,9 @@
     register_read(REG_HIT_COUNT, data);
     register_read(REG_REPLAY_COUNT, data);
     register_read(REG_GUARD_COUNT, data);
-    $display("FWD_OFF window, %0d rounds: forwarding searches at p-2..p+2 %0d %0d %0d %0d %0d, new value taken at p-1 %0d, at p %0d",
+    $display("FWD_OFF window, %0d rounds: forwarding searches at p-2..p+2 %0d %0d %0d %0d %0d, new value taken at p-2 %0d, at p-1 %0d, at p %0d",
              window_rounds, window_covered[0], window_covered[1], window_covered[2], window_covered[3],
-             window_covered[4], window_new[1], window_new[2]);
+             window_covered[4], window_new[0], window_new[1], window_new[2]);
   endtask
 
   // FWD_OFF across a core reset: written at each apb_clk cycle of the reset, or kept from before it
@@ -2046,7 +2163,7 @@
     register_read(REG_REPLAY_COUNT, data);
   endtask
 
-  // FWD_OFF cleared by the register reset alone, with a search in every cycle around it
+  // FWD_OFF set by the register reset alone, with a search in every cycle around it
   task automatic reset_register_forwarding_off();
     bit [33:0] line;
     bit [31:0] data;
@@ -2055,10 +2172,10 @@
       bit set;
       bit pulse_done;
       int covered[5];
-      set = round % 4 != 3;
+      set = round % 4 == 3;
       line = 34'(random.next());
-      if (set)
-        register_write(REG_CONTROL, control_value(1));
+      register_write(REG_CONTROL, control_value(set));
+      tick();
       for (int i = 0; i < 3; i++)
         enqueue(34'(random.next()), '1, 0);
       enqueue(line, random.store_mask(), 1);
@@ -2086,16 +2203,23 @@
         longint offset;
         result = model.results[i];
         offset = result.search_edge - model.last_change_p;
-        if (offset <= -2)
+        if (offset <= -3)
           scenario(result.fwd_off == int'(set), "a search before the register reset takes the old value");
+        if (offset >= -2 && offset <= 0)
+          scenario(result.fwd_off == (set ? FWD_SET : FWD_EITHER),
+                   "a search in the window of the register reset may take either value");
         if (offset >= 1)
-          scenario(result.fwd_off == FWD_CLEAR, "a search after the register reset takes FWD_OFF clear");
+          scenario(result.fwd_off == FWD_SET, "a search after the register reset takes FWD_OFF set");
         if (offset >= -2 && offset <= 2)
           covered[offset + 2]++;
       end
       for (int e = 0; e < 5; e++)
         scenario(covered[e] == 1, $sformatf("a search at edge p%s%0d of the register reset", e < 2 ? "" : "+", e - 2));
-      expect_register(REG_CONTROL, 32'h0);
+      expect_register(REG_CONTROL, 32'h1);
+      register_read(REG_STATUS, data);
+      if (data[25] !== 1'b1)
+        fail($sformatf("STATUS %h after a register reset: bit 25 must read FWD_OFF set", data));
+      tick();
       commit(1);
     end
     drain_all();
@@ -2329,14 +2453,19 @@
     register_read(REG_HIT_COUNT, data);
   endtask
 
-  // bring-up: both resets, the register domain released first and FWD_OFF written before the core leaves reset
+  // bring-up: both resets, the register domain released first and FWD_OFF written before the core leaves
+  // reset, or left as the register reset set it
   task automatic reset_both_bring_up();
     bit [33:0] line;
     kvsq_result result;
-    for (int round = 0; round < 8; round++) begin
+    for (int round = 0; round < 9; round++) begin
       bit reset_done;
       bit write_done;
+      bit write;
+      bit value;
       longint first_edge;
+      write = round % 3 != 2;
+      value = round % 3 != 1;
       line = 34'(random.next());
       run_traffic(20);
       idle_inputs();
@@ -2368,8 +2497,9 @@
           repeat (round % 3)
             @(negedge apb_clk);
           scenario(rst_n === 1'b0, "CONTROL written while the core is in reset");
-          register_write(REG_CONTROL | 12'(round % 4), control_value(1));
-          expect_register(REG_CONTROL, 32'h1);
+          if (write)
+            register_write(REG_CONTROL | 12'(round % 4), control_value(value));
+          expect_register(REG_CONTROL, 32'(value));
           write_done = 1;
         end
         begin
@@ -2394,16 +2524,246 @@
       scenario(write_done, "the CONTROL write completed");
       if (!result_at(first_edge, result))
         fail("scenario: no answer recorded for the first search with a winner after the bring-up resets");
-      else if (!(result.forwards && result.fwd_off == FWD_SET && result.replay && !result.hit))
-        fail($sformatf("bring-up, CONTROL written between the register and core releases: the first search with a winner (edge %0d) answered replay %0d hit %0d, FWD_OFF 1 holds for it",
-                       first_edge, result.replay, result.hit));
-      expect_register(REG_CONTROL, 32'h1);
+      else if (!(result.forwards && result.fwd_off == int'(value) && result.replay == value && result.hit != value))
+        fail($sformatf("bring-up, CONTROL %s between the register and core releases: the first search with a winner (edge %0d) answered replay %0d hit %0d, FWD_OFF %0d holds for it",
+                       write ? "written" : "left at its reset value", first_edge, result.replay, result.hit, value));
+      expect_register(REG_CONTROL, 32'(value));
       register_write(REG_CONTROL, control_value(0));
       commit(0);
       drain_all();
     end
   endtask
 
+  // commits the oldest uncommitted checkpoint of the queue, or ends its runahead
+  task automatic commit_oldest();
+    foreach (model.chunks[i])
+      if (model.chunks[i].in_queue() && !model.chunks[i].committed) begin
+        if (model.chunks[i].runahead)
+          present_recovery(8'd0, 2);
+        else
+          present_commit(model.chunks[i].ckpt);
+        tick();
+        return;
+      end
+  endtask
+
+  function int queue_free_tags();
+    int count = 0;
+    for (int t = 0; t < 8; t++)
+      if (!model.tag_in_queue(3'(t)))
+        count++;
+    return count;
+  endfunction
+
+  // a store S and a younger load L of one checkpoint while FWD_OFF is set by a register reset, with no
+  // write by the core since. The core restores the checkpoint after L's second replay and executes again
+  // with a new checkpoint opened directly before L. L then completes with no winner once S has drained, or
+  // forwards once the core's write of 0 has completed.
+  task automatic own_checkpoint_load(bit [2:0] tag, bit forward, bit at_once, string where);
+    bit [33:0] line;
+    bit [63:0] store_mask;
+    bit [7:0] value;
+    bit taken;
+    bit resolved;
+    bit write_done;
+    int waited;
+    int replays;
+    longint load_edges[$];
+    kvsq_chunk store;
+    kvsq_result result;
+    line = 34'(random.next());
+    store_mask = random.store_mask();
+    value = 8'(random.next());
+    model.results.delete();
+    model.record_results = 1;
+
+    // S taken at the edge of L's first search
+    waited = 0;
+    do begin
+      offer_value(line, store_mask, tag, value);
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
+    if (at_once)
+      scenario(waited == 1, $sformatf("%s: S taken at the first edge that can take a chunk", where));
+    store = model.chunks[$];
+    load_edges.push_back(model.last_answer.search_edge);
+
+    // L replayed twice on S
+    for (int attempt = 0; attempt < 2; attempt++) begin
+      if (attempt > 0) begin
+        present(line, '1, youngest_age());
+        tick();
+        load_edges.push_back(model.last_answer.search_edge);
+      end
+      wait_answers();
+      if (!result_at(load_edges.pop_front(), result)) begin
+        fail($sformatf("%s: no answer to L's search", where));
+        return;
+      end
+      scenario(result.forwards && result.fwd_off == FWD_SET,
+               $sformatf("%s: L's search at edge %0d has S as its winner and FWD_OFF set", where, result.search_edge));
+      if (!result.replay || result.hit)
+        fail($sformatf("%s: L's search at edge %0d on S of its own checkpoint answered replay %0d hit %0d, FWD_OFF is set",
+                       where, result.search_edge, result.replay, result.hit));
+    end
+
+    // restore, S executed again, L in a new checkpoint
+    recover(8'b1 << tag, 0);
+    scenario(model.tail == store.position && !store.in_queue(), $sformatf("%s: the restore removes S", where));
+    enqueue_value(line, store_mask, tag, value);
+    store = model.chunks[$];
+    resolved = 0;
+    replays = 0;
+    if (forward) begin
+      // present L from a falling edge of clk, because the wait can end on a falling edge of apb_clk
+      // that is also a rising edge of clk
+      wait_register_out();
+      tick();
+      write_done = 0;
+      fork
+        begin
+          register_write(REG_CONTROL, control_value(0));
+          write_done = 1;
+        end
+        begin
+          while (!write_done) begin
+            present(line, '1, youngest_age());
+            tick();
+          end
+        end
+      join
+      present(line, '1, youngest_age());
+      tick();
+      load_edges.push_back(model.last_answer.search_edge);
+      wait_answers();
+      if (!result_at(load_edges[0], result)) begin
+        fail($sformatf("%s: no answer to L's search after the write of 0", where));
+      end else begin
+        scenario(result.forwards && result.fwd_off == FWD_CLEAR,
+                 $sformatf("%s: L's search after the write of 0 has S as its winner and FWD_OFF clear", where));
+        if (result.replay || !result.hit)
+          fail($sformatf("%s: L's search at edge %0d after the write of 0 completed answered replay %0d hit %0d, S forwards",
+                         where, result.search_edge, result.replay, result.hit));
+      end
+      while (!store.committed && model.uncommitted_count() > 0)
+        commit_oldest();
+    end else begin
+      while (!store.committed && model.uncommitted_count() > 0)
+        commit_oldest();
+      for (int k = 0; k < 600 && !resolved; k++) begin
+        present(line, '1, youngest_age());
+        tick();
+        load_edges.push_back(model.last_answer.search_edge);
+        if (load_edges[0] + 5 > model.clock_edge)
+          continue;
+        if (!result_at(load_edges.pop_front(), result)) begin
+          fail($sformatf("%s: no answer to L's search", where));
+          break;
+        end
+        if (result.replay) begin
+          replays++;
+        end else begin
+          resolved = 1;
+          if (result.hit)
+            fail($sformatf("%s: L completed at edge %0d with forwarded bytes, FWD_OFF is set", where,
+                           result.search_edge));
+          if (store.accepted_edge == NEVER || result.search_edge < store.accepted_edge + 3)
+            fail($sformatf("%s: L completed at edge %0d before S left the queue", where, result.search_edge));
+        end
+      end
+      if (!resolved)
+        fail($sformatf("%s: L executed again after the restore never completed, a livelock under the restore rule",
+                       where));
+      scenario(replays > 0, $sformatf("%s: L executed again is replayed until S drains", where));
+    end
+    wait_answers();
+    model.record_results = 0;
+    $display("%s: L replayed twice on S, restored, then %s", where,
+             forward ? "forwarded from S after the write of 0" :
+             $sformatf("replayed %0d times and completed with no winner once S drained", replays));
+  endtask
+
+  // both resets at their minimum length from FWD_OFF clear, S and L from the first chunk after them
+  task automatic reset_both_own_checkpoint();
+    bit [31:0] data;
+    for (int round = 0; round < 6; round++) begin
+      bit core_over;
+      l1d_mode = L1D_RANDOM;
+      l1d_ready_rate = 600;
+      register_write(REG_CONTROL, control_value(0));
+      tick();
+      run_traffic(20);
+      core_over = 0;
+      fork
+        begin
+          both_reset_pulse(round * 1.37 + 0.4);
+          core_over = 1;
+        end
+        begin
+          while (!(core_over && model.leaving_reset()))
+            traffic_cycle();
+          idle_inputs();
+        end
+      join
+      core.reset();
+      l1d_mode = L1D_READY;
+
+      // the first edge out of reset takes no chunk, the next takes S
+      tick();
+      own_checkpoint_load(3'(round), round % 2 == 1, 1, $sformatf("both resets, round %0d", round));
+      settle();
+      register_read(REG_REPLAY_COUNT, data);
+      register_read(REG_HIT_COUNT, data);
+    end
+    register_write(REG_CONTROL, control_value(0));
+  endtask
+
+  // a register reset alone in mid-traffic from FWD_OFF clear, S and L once the searches take it
+  task automatic reset_register_own_checkpoint();
+    bit [31:0] data;
+    int enter_rate;
+    enter_rate = core.runahead_enter_rate;
+    core.runahead_enter_rate = 0;
+    for (int round = 0; round < 6; round++) begin
+      settle();
+      register_write(REG_CONTROL, control_value(0));
+      l1d_mode = L1D_RANDOM;
+      l1d_ready_rate = 700;
+      fork
+        register_reset_pulse(30.0 + 7.3 * round + 0.37);
+        begin
+          tick();
+          while (!register_in_reset)
+            traffic_cycle();
+          while (model.clock_edge < model.last_change_p)
+            traffic_cycle();
+          idle_inputs();
+          l1d_mode = L1D_READY;
+          while ((queue_free_tags() < 1 || model.queued_count() >= model.entries - 1) && model.uncommitted_count() > 0)
+            commit_oldest();
+          for (int t = 0; t < 8; t++)
+            if (!model.tag_in_queue(3'(t))) begin
+              own_checkpoint_load(3'(t), round % 2 == 1, 0, $sformatf("register reset, round %0d", round));
+              break;
+            end
+        end
+      join
+      register_read(REG_REPLAY_COUNT, data);
+      register_read(REG_HIT_COUNT, data);
+    end
+    core.runahead_enter_rate = enter_rate;
+    register_write(REG_CONTROL, control_value(0));
+    settle();
+  endtask
+
   // recoveries on a full or nearly full queue from every entry, the committed lines waiting at the head
   // carrying a squashed tag, which their commit had freed for reuse
   task automatic recovery_full_queue();
