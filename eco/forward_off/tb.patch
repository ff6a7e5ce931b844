diff -ru a/tb/kvsq_tb.sv b/tb/kvsq_tb.sv
--- a/tb/kvsq_tb.sv	2026-12-24 16:48:17.800208320 +0000
+++ b/tb/kvsq_tb.sv	2026-12-24 16:48:17.802669107 +0000
@@ -163,9 +163,11 @@
 
   // background register traffic
   event apb_setup_edge;
+  event control_taken;
   bit register_pulse_active;
   bit apb_background_on;
   bit apb_background_idle;
+  int apb_control_rate;
   int apb_accesses;
 
   typedef struct {
@@ -302,6 +304,8 @@
     apb_sample_1 = apb_rst_n === 1'b1;
     if (register_in_reset)
       register_judged = 1;
+    if (!was_in_reset && register_in_reset)
+      model.control_change($realtime, 0);
     if (was_in_reset && !register_in_reset)
       register_out_stamp = $realtime;
   end
@@ -619,6 +623,15 @@
     @(posedge apb_clk);
     r.started = $realtime;
     -> apb_setup_edge;
+
+    // a CONTROL write is taken at the edge that ends its setup cycle
+    if (r.write && {r.address[11:2], 2'b00} == REG_CONTROL) begin
+      if (register_in_reset)
+        fail("bench: a CONTROL write set up while the register domain is in reset has no stated edge W");
+      else
+        model.control_change(r.started, r.wdata[0]);
+      -> control_taken;
+    end
     r.cycles = 0;
     r.waited_reset = 0;
     r.timed_out = 0;
@@ -691,7 +704,8 @@
       if (r.slverr !== (region == UNMAPPED))
         fail($sformatf("%s: apb_slverr expected %0d seen %b", what, region == UNMAPPED, r.slverr));
       if (!r.write) begin
-        expected = region == UNMAPPED ? 32'd0 : word == REG_ID ? ID_VALUE : 32'(model.entries);
+        expected = region == UNMAPPED ? 32'd0 : word == REG_ID ? ID_VALUE :
+                   word == REG_CONTROL ? 32'(model.control_at(r.ended)) : 32'(model.entries);
         if (r.rdata !== expected)
           fail($sformatf("%s: apb_rdata expected %h seen %h", what, expected, r.rdata));
       end
@@ -734,13 +748,38 @@
                      model.held_range(r.address, r.started, r.ended)));
   endfunction
 
+  // single transfers are made by one process, so that the simulator builds their code once and not at every
+  // call
+  apb_record port_record;
+  bit port_busy;
+  event port_start;
+  event port_done;
+
+  initial
+    forever begin
+      @(port_start);
+      apb_transfer(port_record);
+      apb_judge(port_record);
+      -> port_done;
+    end
+
+  task automatic port_transfer(ref apb_record r);
+    if (port_busy)
+      fail("bench: two single register transfers at once");
+    port_busy = 1;
+    port_record = r;
+    -> port_start;
+    @(port_done);
+    r = port_record;
+    port_busy = 0;
+  endtask
+
   task automatic register_read(bit [11:0] address, output bit [31:0] data);
     apb_record r;
     r.write = 0;
     r.address = address;
     r.wdata = 0;
-    apb_transfer(r);
-    apb_judge(r);
+    port_transfer(r);
     data = r.rdata;
   endtask
 
@@ -755,15 +794,18 @@
       model.guard_pending = data[7:0];
       model.guard_write_open = 1;
     end
-    if (word == REG_ERROR)
+    // a flag raised while its clear crosses may end set or clear, so no flag is raised during the write
+    if (word == REG_ERROR) begin
       core.misalign_enabled = 0;
-    apb_transfer(r);
-    apb_judge(r);
+      core.cause_three_enabled = 0;
+    end
+    port_transfer(r);
     model.guard_write_open = 0;
     if (word == REG_ERROR) begin
       repeat (4)
         @(negedge clk);
       core.misalign_enabled = 1;
+      core.cause_three_enabled = 1;
     end
   endtask
 
@@ -842,11 +884,14 @@
       if (!apb_background_on)
         break;
       apb_background_idle = 0;
-      case (random.below(10))
-        0: register_write(REG_GUARD, 32'(random.between(guard_low, guard_high)));
-        1: register_write(REG_ERROR, 32'(random.next()));
-        default: register_read(random_register() | 12'(random.below(4)), data);
-      endcase
+      if (apb_control_rate > 0 && random.chance(apb_control_rate))
+        register_write(REG_CONTROL | 12'(random.below(4)), 32'(random.next()));
+      else
+        case (random.below(10))
+          0: register_write(REG_GUARD, 32'(random.between(guard_low, guard_high)));
+          1: register_write(REG_ERROR, 32'(random.next()));
+          default: register_read(random_register() | 12'(random.below(4)), data);
+        endcase
     end
     apb_background_idle = 1;
   endtask
@@ -886,6 +931,8 @@
     $display("run %s seed %0d: %0d cycles, %0d searches answered (%0d with hits, %0d replays, %0d by the guard), %0d lines drained, %0d register accesses",
              test_name, seed, cycle_number, model.searches_answered, model.hits_seen, model.replays_seen,
              model.guard_replays, model.lines_accepted, apb_accesses);
+    $display("run %s: %0d replays with FWD_OFF set, %0d forwarding answers in a FWD_OFF window, %0d of them replays",
+             test_name, model.fwd_off_replays, model.window_answers, model.window_new);
     if (model.errors > 0) begin
       $display("BENCH FAIL %s: %0d errors", test_name, model.errors);
     end else begin
@@ -962,6 +1009,7 @@
     core.idle_recover_rate = 300;
     core.misalign_rate = 3;
     apb_background_on = 1;
+    apb_control_rate = 200;
     fork
       apb_background(40, 150, 1, 12);
     join_none
@@ -974,7 +1022,7 @@
     settle();
   endtask
 
-  `include "tb/kvsq_tb_tests.svh"
+  `include "kvsq_tb_tests.svh"
 
   initial begin
     period = 1.25;
@@ -1013,6 +1061,7 @@
     register_pulse_active = 0;
     apb_background_on = 0;
     apb_background_idle = 1;
+    apb_control_rate = 0;
     apb_accesses = 0;
     apb_watch = 0;
     apb_held = 0;
diff -ru a/tb/kvsq_tb_pkg.sv b/tb/kvsq_tb_pkg.sv
--- a/tb/kvsq_tb_pkg.sv	2026-12-24 16:48:17.800282074 +0000
+++ b/tb/kvsq_tb_pkg.sv	2026-12-24 16:48:17.802627233 +0000
@@ -123,6 +123,7 @@
     bit commits_enabled;
     bit searches_enabled;
     bit misalign_enabled;
+    bit cause_three_enabled;
     int pool_size;
     bit [33:0] pool[16];
 
@@ -160,6 +161,7 @@
       commits_enabled = 1;
       searches_enabled = 1;
       misalign_enabled = 1;
+      cause_three_enabled = 1;
       pool_size = 6;
       for (int i = 0; i < 16; i++)
         pool[i] = 34'(random.next());
@@ -317,14 +319,14 @@
               squash[t] = 1;
           drive.rcv_valid = 1;
           drive.rcv_squash = squash;
-          drive.rcv_cause = random.chance(cause_three_rate) ? 2'd3 : 2'(random.below(2));
+          drive.rcv_cause = random.chance(cause_three_rate) ? (cause_three_enabled ? 2'd3 : 2'd0) : 2'(random.below(2));
           idle_recoveries++;
         end else begin
           int index;
           index = random.below(live.size());
           drive.rcv_valid = 1;
           drive.rcv_squash = squash_from(index);
-          drive.rcv_cause = random.chance(cause_three_rate) ? 2'd3 : 2'(random.below(2));
+          drive.rcv_cause = random.chance(cause_three_rate) ? (cause_three_enabled ? 2'd3 : 2'd0) : 2'(random.below(2));
           if (index == 0)
             live.delete();
           else
diff -ru a/tb/kvsq_tb_tests.svh b/tb/kvsq_tb_tests.svh
--- a/tb/kvsq_tb_tests.svh	2026-12-24 16:48:17.800317592 +0000
+++ b/tb/kvsq_tb_tests.svh	2026-12-24 16:48:17.802731670 +0000
@@ -540,6 +540,14 @@
       drain_all();
     end
     settle();
+
+    // a full or nearly full queue restored from every entry
+    recovery_full_queue();
+    settle();
+
+    // FWD_OFF set: loads on their own checkpoint's stores and on runahead stores
+    recovery_forwarding_off();
+    recovery_forwarding_off_livelock();
   endtask
 
   // forwarding and ordering
@@ -765,14 +773,21 @@
     commit(3);
     drain_all();
 
-    // random forwarding traffic on two lines
+    // FWD_OFF written with a search in every cycle around the write
+    forwarding_off_window(20, 300);
+    register_write(REG_CONTROL, 32'h0);
+
+    // random forwarding traffic on two lines, the last part with FWD_OFF set
     core.pool_size = 2;
     core.hot_rate = 900;
     core.commit_rate = 40;
     core.recover_rate = 8;
     l1d_mode = L1D_RANDOM;
     l1d_ready_rate = 800;
-    run_traffic(6000);
+    run_traffic(4500);
+    register_write(REG_CONTROL, 32'h1);
+    run_traffic(1500);
+    register_write(REG_CONTROL, 32'h0);
     settle();
   endtask
 
@@ -868,6 +883,9 @@
     core.offer_rate = 1000;
     core.searches_enabled = 1;
     settle();
+
+    // FWD_OFF set: the drain reads its own lines in the slots of hitting searches
+    drain_forwarding_off();
   endtask
 
   // starvation guard
@@ -919,6 +937,8 @@
   endtask
 
   task automatic test_guard();
+    int limits[4] = '{64, 5, 1, 255};
+    int quiet_limits[2] = '{1, 5};
     bit [33:0] target;
     bit [33:0] line;
     bit [31:0] data;
@@ -953,10 +973,8 @@
     drain_all();
 
     // continuous hitting searches: the guard fires at its limit
-    guard_at_limit(64, 10);
-    guard_at_limit(5, 10);
-    guard_at_limit(1, 10);
-    guard_at_limit(255, 8);
+    foreach (limits[i])
+      guard_at_limit(limits[i], limits[i] == 255 ? 8 : 10);
 
     // drn_ready low for 300 cycles under hitting searches: the buffer is full, so no guard replay
     target = 34'(random.next());
@@ -1059,6 +1077,10 @@
     commit(3);
     drain_all();
 
+    // FWD_OFF set: the guard stays quiet, then fires at its limit once clear
+    foreach (quiet_limits[i])
+      guard_forwarding_off(quiet_limits[i]);
+
     // random traffic with a small guard limit
     register_write(REG_GUARD, 3);
     core.young_rate = 800;
@@ -1143,7 +1165,7 @@
   task automatic test_registers();
     bit [31:0] data;
     bit [33:0] line;
-    bit [11:0] unmapped[9] = '{12'h014, 12'h018, 12'h01C, 12'h03C, 12'h040, 12'h0FC, 12'h108, 12'h800, 12'hFFC};
+    bit [11:0] unmapped[9] = '{12'h044, 12'h018, 12'h01C, 12'h03C, 12'h040, 12'h0FC, 12'h108, 12'h800, 12'hFFC};
     bit [11:0] read_only[9] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_ENQ_COUNT, REG_SEARCH_COUNT, REG_HIT_COUNT,
                                 REG_REPLAY_COUNT, REG_DRAIN_COUNT, REG_SQUASH_COUNT};
     start_run(60000);
@@ -1156,6 +1178,7 @@
       expect_register(REG_GUARD | 12'(low), 32'd64);
       expect_register(REG_ERROR | 12'(low), 32'd0);
       expect_register(REG_STATUS | 12'(low), 32'h0100_0000);
+      expect_register(REG_CONTROL | 12'(low), 32'd0);
     end
     for (bit [11:0] address = REG_ENQ_COUNT; address <= REG_SQUASH_COUNT; address += 4)
       expect_register(address, 32'd0);
@@ -1171,6 +1194,19 @@
     expect_register(REG_GUARD, 32'h11);
     register_write(REG_GUARD, 64);
 
+    // CONTROL, bit 0 alone is writable
+    register_write(REG_CONTROL, 32'h1);
+    expect_register(REG_CONTROL, 32'h1);
+    register_write(REG_CONTROL, 32'hFFFF_FFFE);
+    expect_register(REG_CONTROL, 32'h0);
+    register_write(REG_CONTROL | 12'h3, 32'hFFFF_FFFF);
+    expect_register(REG_CONTROL | 12'h2, 32'h1);
+    register_write(REG_CONTROL | 12'h1, 32'h1);
+    expect_register(REG_CONTROL, 32'h1);
+    register_write(REG_CONTROL, 32'h8000_0000);
+    expect_register(REG_CONTROL, 32'h0);
+    register_write(REG_CONTROL, 32'h5A5A_A5A5);
+
     // unmapped addresses and read-only registers
     foreach (unmapped[i]) begin
       register_read(unmapped[i], data);
@@ -1179,6 +1215,11 @@
     expect_register(REG_GUARD, 64);
     foreach (read_only[i])
       register_write(read_only[i], 32'hFFFF_FFFF);
+    expect_register(REG_CONTROL, 32'h1);
+    register_write(REG_CONTROL, 32'h0);
+    foreach (read_only[i])
+      register_write(read_only[i], 32'hFFFF_FFFF);
+    expect_register(REG_CONTROL, 32'h0);
     expect_register(REG_ID, ID_VALUE);
     expect_register(REG_CONFIG, 32'(NUM_ENTRIES));
     for (bit [11:0] address = REG_ENQ_COUNT; address <= REG_SQUASH_COUNT; address += 4)
@@ -1252,8 +1293,9 @@
     drain_all();
     expect_register(REG_STATUS, 32'h0100_0000);
 
-    // counters under traffic, then exact when quiet
+    // counters under traffic with FWD_OFF written now and then, exact when quiet
     apb_background_on = 1;
+    apb_control_rate = 150;
     fork
       apb_background(20, 80, 2, 200);
     join_none
@@ -1263,12 +1305,15 @@
     l1d_ready_rate = 800;
     run_traffic(5000);
     stop_background();
+    apb_control_rate = 0;
     settle();
     wait_cycles(10);
     for (bit [11:0] address = REG_ENQ_COUNT; address <= REG_SQUASH_COUNT; address += 4)
       register_read(address, data);
     scenario(model.now.squash_count > 0 && model.now.hit_count > 0 && model.now.replay_count > 0,
              "traffic exercised the counters");
+    scenario(model.fwd_off_replays > 0, "traffic saw replays with FWD_OFF set");
+    register_write(REG_CONTROL, 32'h0);
 
     // accesses during a core reset
     fork
@@ -1282,11 +1327,15 @@
         register_write(REG_ERROR, 1);
         expect_register(REG_ID, ID_VALUE);
         expect_register(REG_CONFIG, 32'(NUM_ENTRIES));
+        register_write(REG_CONTROL, 32'hFFFF_FFFF);
+        expect_register(REG_CONTROL, 32'h1);
         register_read(12'h020, data);
       end
       run_traffic(320);
     join
     wait_cycles(40);
+    expect_register(REG_CONTROL, 32'h1);
+    register_write(REG_CONTROL, 32'h0);
     expect_register(REG_GUARD, 64);
     expect_register(REG_ERROR, 0);
     expect_register(REG_ENQ_COUNT, 0);
@@ -1456,7 +1505,7 @@
     plan_write(REG_GUARD, 32'h0);
     plan_read(REG_ENQ_COUNT);
     plan_write(REG_GUARD, 32'h0);
-    plan_read(12'h014);
+    plan_read(12'h018);
     plan_read(REG_GUARD);
     apb_burst(plan);
     expect_step(0, 1);
@@ -1511,6 +1560,34 @@
     scenario(model.now.guard == 8'h40 && model.now.error == 4'h0 && model.now.hit_count > 0,
              "the directed bursts left GUARD at 64 and no flag set, with hits counted");
 
+    // CONTROL among the other registers, each write read back at once
+    plan.delete();
+    plan_write(REG_CONTROL, 32'h1);
+    plan_read(REG_CONTROL);
+    plan_read(REG_GUARD);
+    plan_write(REG_CONTROL, 32'hFFFF_FFFE);
+    plan_read(REG_CONTROL);
+    plan_write(REG_CONTROL | 12'h2, 32'h3);
+    plan_write(REG_GUARD, 32'h0);
+    plan_read(REG_CONTROL);
+    plan_read(REG_HIT_COUNT);
+    plan_write(REG_CONTROL, 32'h0);
+    plan_read(REG_CONTROL | 12'h1);
+    plan_read(REG_ID);
+    apb_burst(plan);
+    expect_step(0, 0);
+    expect_step(1, 0, 32'h1);
+    expect_step(2, 0, 32'h40);
+    expect_step(3, 0);
+    expect_step(4, 0, 32'h0);
+    expect_step(5, 0);
+    expect_step(6, 1);
+    expect_step(7, 0, 32'h1);
+    expect_step(8, 0, model.now.hit_count);
+    expect_step(9, 0);
+    expect_step(10, 0, 32'h0);
+    expect_step(11, 0, ID_VALUE);
+
     // random bursts in a quiet queue, with new flags between them
     for (int round = 0; round < 24; round++) begin
       if (random.chance(400)) begin
@@ -1617,6 +1694,10 @@
       register_read(REG_DRAIN_COUNT, data);
     end
     settle();
+
+    // FWD_OFF written in the core reset or kept through it
+    reset_core_forwarding_off();
+    settle();
   endtask
 
   // register reset alone, swept across a register transfer, with the queue running on
@@ -1629,6 +1710,8 @@
     for (int offset = 0; offset < 96; offset += 2) begin
       bit access_done;
       run_traffic(10);
+      if (offset % 4 == 0)
+        register_write(REG_CONTROL, control_value(1));
       access_done = 0;
       register_pulse_active = 0;
       case (offset % 8)
@@ -1677,8 +1760,13 @@
       register_read(REG_GUARD, data);
       register_read(REG_ENQ_COUNT, data);
       register_read(REG_ERROR, data);
+      expect_register(REG_CONTROL, 32'h0);
     end
     settle();
+
+    // FWD_OFF cleared by the register reset with a search in every cycle
+    reset_register_forwarding_off();
+    settle();
   endtask
 
   // both resets together at their minimum length
@@ -1690,6 +1778,8 @@
     for (int offset = 0; offset < 64; offset += 2) begin
       bit core_over;
       run_traffic(30);
+      if (offset % 4 == 0)
+        register_write(REG_CONTROL, control_value(1));
       core_over = 0;
       case (offset % 6)
         0: address = REG_STATUS;
@@ -1741,6 +1831,7 @@
       expect_register(REG_GUARD, 32'(model.now.guard));
       expect_register(REG_ERROR, 0);
       expect_register(REG_STATUS, 32'h0100_0000);
+      expect_register(REG_CONTROL, 0);
       for (bit [11:0] counter = REG_ENQ_COUNT; counter <= REG_SQUASH_COUNT; counter += 4)
         expect_register(counter, 0);
       if (model.now.guard != 64)
@@ -1748,4 +1839,777 @@
     end
     run_traffic(500);
     settle();
+
+    // FWD_OFF written in the bring-up order of the resets
+    reset_both_bring_up();
+    settle();
+
+    // FWD_OFF written around searches, at every phase of apb_clk against clk
+    forwarding_off_window(48, 500);
+    register_write(REG_CONTROL, 32'h0);
+    settle();
+  endtask
+
+  // FWD_OFF of CONTROL
+  function bit [31:0] control_value(bit fwd_off);
+    return {31'(random.next()) & 31'h7FFF_FFFF, fwd_off};
+  endfunction
+
+  function bit result_at(longint search_edge, output kvsq_result found);
+    foreach (model.results[i])
+      if (model.results[i].search_edge == search_edge) begin
+        found = model.results[i];
+        return 1;
+      end
+    return 0;
+  endfunction
+
+  // a search in every cycle while FWD_OFF is written, each with one winner and committed lines waiting
+  int window_covered[5];
+  int window_new[5];
+  int window_rounds;
+
+  task automatic forwarding_off_window(int rounds, int ready_rate);
+    bit [33:0] line;
+    bit old;
+    bit value;
+    bit write_done;
+    bit [31:0] data;
+    longint p;
+    kvsq_result result;
+    l1d_mode = L1D_RANDOM;
+    l1d_ready_rate = ready_rate;
+    for (int round = 0; round < rounds; round++) begin
+      int covered[5];
+      line = 34'(random.next());
+      old = model.control;
+      value = round % 5 == 4 ? old : !old;
+      for (int i = 0; i < 4; i++)
+        enqueue(34'(random.next()), random.store_mask(), 0);
+      enqueue(line, random.store_mask(), 1);
+      commit(0);
+      model.results.delete();
+      model.record_results = 1;
+      write_done = 0;
+      fork
+        begin
+          repeat (round % 7)
+            @(negedge clk);
+          register_write(REG_CONTROL | 12'(round % 4), control_value(value));
+          write_done = 1;
+        end
+        begin
+          while (!write_done) begin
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
+      p = model.last_change_p;
+      covered = '{default: 0};
+      foreach (model.results[i]) begin
+        longint offset;
+        result = model.results[i];
+        offset = result.search_edge - p;
+        scenario(result.forwards, $sformatf("the search at edge %0d has one winner", result.search_edge));
+        if (offset <= -2)
+          scenario(result.fwd_off == int'(old), $sformatf("the search at p%0d takes the old value", offset));
+        if (offset >= 1)
+          scenario(result.fwd_off == int'(value), $sformatf("the search at p+%0d takes the new value", offset));
+        if (offset >= -2 && offset <= 2) begin
+          covered[offset + 2]++;
+          window_covered[offset + 2]++;
+          if (result.replay == value && result.fwd_off == FWD_EITHER)
+            window_new[offset + 2]++;
+        end
+      end
+      for (int e = 0; e < 5; e++)
+        scenario(covered[e] == 1, $sformatf("a search at edge p%s%0d of the write", e < 2 ? "" : "+", e - 2));
+      commit(1);
+      expect_register(REG_CONTROL, 32'(value));
+      window_rounds++;
+    end
+    l1d_mode = L1D_READY;
+    drain_all();
+    wait_cycles(4);
+    register_read(REG_HIT_COUNT, data);
+    register_read(REG_REPLAY_COUNT, data);
+    register_read(REG_GUARD_COUNT, data);
+    $display("FWD_OFF window, %0d rounds: forwarding searches at p-2..p+2 %0d %0d %0d %0d %0d, new value taken at p-1 %0d, at p %0d",
+             window_rounds, window_covered[0], window_covered[1], window_covered[2], window_covered[3],
+             window_covered[4], window_new[1], window_new[2]);
+  endtask
+
+  // FWD_OFF across a core reset: written at each apb_clk cycle of the reset, or kept from before it
+  task automatic reset_core_forwarding_off();
+    bit [33:0] line;
+    bit [31:0] data;
+    kvsq_answer answer;
+    kvsq_result result;
+    int replays_first;
+    replays_first = 0;
+    for (int round = 0; round < 36; round++) begin
+      bit kept;
+      bit write;
+      bit value;
+      int delay;
+      bit reset_done;
+      bit write_done;
+      longint first_edge;
+      kept = (round / 12) % 2 == 1;
+      write = round % 12 != 11;
+      value = round % 3 == 2 ? kept : !kept;
+      delay = round % 12;
+      line = 34'(random.next());
+      run_traffic(20);
+      if (model.control != kept)
+        register_write(REG_CONTROL, control_value(kept));
+      reset_done = 0;
+      write_done = 0;
+      first_edge = NEVER;
+      model.results.delete();
+      model.record_results = 1;
+      fork
+        begin
+          core_reset_pulse(0.0);
+          reset_done = 1;
+        end
+        begin
+          // the first write sets up in the apb_clk cycle after rst_n falls plus delay cycles
+          @(negedge apb_clk);
+          repeat (delay)
+            @(negedge apb_clk);
+          if (write)
+            register_write(REG_CONTROL | 12'(round % 4), control_value(value));
+          expect_register(REG_CONTROL, 32'(write ? value : kept));
+          write_done = 1;
+        end
+        begin
+          while (!(reset_done && model.leaving_reset()))
+            traffic_cycle();
+
+          // first edge out of reset: a search that sees no chunk
+          idle_inputs();
+          present(line, '1, 7'd0);
+          tick();
+          scenario(model.last_answer != null && model.last_answer.winners.size() == 0,
+                   "a search taken at the first edge out of core reset");
+
+          // the first chunk, and a search at its edge that selects it
+          offer(line, '1, 0);
+          scenario(enq_ready === 1'b1, "enq_ready high in the cycle after the first edge out of reset");
+          present(line, '1, model.next_position(model.tail));
+          tick();
+          answer = model.last_answer;
+          scenario(answer != null && answer.forwards, "the first search with a winner after the core reset");
+          if (answer != null)
+            first_edge = answer.search_edge;
+          for (int k = 0; k < 4 || !write_done; k++) begin
+            present(line, '1, youngest_age());
+            tick();
+          end
+        end
+      join
+      wait_answers();
+      model.record_results = 0;
+
+      // a write that completed well inside the reset holds for the first search after it
+      if (result_at(first_edge, result)) begin
+        bit expected;
+        expected = write ? value : kept;
+        if (!write || delay <= 5) begin
+          scenario(result.fwd_off == int'(expected),
+                   $sformatf("FWD_OFF %0d taken by the first search after the core reset", expected));
+          if (result.replay !== expected || result.hit === expected)
+            fail($sformatf("core reset, CONTROL %s: the first search with a winner after it (edge %0d) answered replay %0d hit %0d, FWD_OFF %0d holds for it",
+                           write ? $sformatf("written %0d apb_clk cycles into the reset", delay + 1) : "kept",
+                           first_edge, result.replay, result.hit, expected));
+          if (expected)
+            replays_first++;
+        end
+      end else begin
+        fail("scenario: no answer recorded for the first search with a winner after the core reset");
+      end
+      expect_register(REG_CONTROL, 32'(write ? value : kept));
+      commit(0);
+      drain_all();
+    end
+    scenario(replays_first >= 10, "first searches after the core reset replayed for FWD_OFF");
+    register_write(REG_CONTROL, 32'h0);
+    register_read(REG_HIT_COUNT, data);
+    register_read(REG_REPLAY_COUNT, data);
+  endtask
+
+  // FWD_OFF cleared by the register reset alone, with a search in every cycle around it
+  task automatic reset_register_forwarding_off();
+    bit [33:0] line;
+    bit [31:0] data;
+    kvsq_result result;
+    for (int round = 0; round < 16; round++) begin
+      bit set;
+      bit pulse_done;
+      int covered[5];
+      set = round % 4 != 3;
+      line = 34'(random.next());
+      if (set)
+        register_write(REG_CONTROL, control_value(1));
+      for (int i = 0; i < 3; i++)
+        enqueue(34'(random.next()), '1, 0);
+      enqueue(line, random.store_mask(), 1);
+      commit(0);
+      model.results.delete();
+      model.record_results = 1;
+      pulse_done = 0;
+      fork
+        begin
+          register_reset_pulse(round * 1.37 + 0.21);
+          wait_register_out();
+          pulse_done = 1;
+        end
+        begin
+          while (!pulse_done) begin
+            present(line, '1, youngest_age());
+            tick();
+          end
+        end
+      join
+      wait_answers();
+      model.record_results = 0;
+      covered = '{default: 0};
+      foreach (model.results[i]) begin
+        longint offset;
+        result = model.results[i];
+        offset = result.search_edge - model.last_change_p;
+        if (offset <= -2)
+          scenario(result.fwd_off == int'(set), "a search before the register reset takes the old value");
+        if (offset >= 1)
+          scenario(result.fwd_off == FWD_CLEAR, "a search after the register reset takes FWD_OFF clear");
+        if (offset >= -2 && offset <= 2)
+          covered[offset + 2]++;
+      end
+      for (int e = 0; e < 5; e++)
+        scenario(covered[e] == 1, $sformatf("a search at edge p%s%0d of the register reset", e < 2 ? "" : "+", e - 2));
+      expect_register(REG_CONTROL, 32'h0);
+      commit(1);
+    end
+    drain_all();
+    register_read(REG_HIT_COUNT, data);
+    register_read(REG_REPLAY_COUNT, data);
+  endtask
+
+  // FWD_OFF set: hitting searches leave the banks to the drain, which reads its own lines
+  task automatic drain_forwarding_off();
+    bit [33:0] target[4];
+    bit [31:0] count_start;
+    bit [31:0] count_end;
+    int lines;
+    int gaps;
+    int accepted_first;
+    longint accepted;
+    register_write(REG_CONTROL, control_value(1));
+    register_read(REG_GUARD_COUNT, count_start);
+    for (int round = 0; round < 4; round++) begin
+      l1d_mode = L1D_STALL;
+      lines = model.entries - 8;
+      for (int i = 0; i < lines; i++)
+        enqueue(34'(random.next()), random.store_mask(), 3'(2 + i / 32));
+      for (int t = 0; t < 4; t++) begin
+        target[t] = 34'(random.next());
+        enqueue(target[t], '1, 1);
+      end
+      for (int i = 0; i <= (lines - 1) / 32; i++)
+        commit(3'(2 + i));
+      wait_cycles(20);
+
+      // one line accepted at every edge, a search with a winner at every edge
+      l1d_mode = round % 2 ? L1D_RANDOM : L1D_READY;
+      l1d_ready_rate = 500;
+      gaps = 0;
+      accepted_first = 0;
+      for (int k = 0; k < 400 && model.waiting_count() > 0; k++) begin
+        bit waiting;
+        waiting = model.waiting_count() > 0;
+        accepted = model.lines_accepted;
+        present(target[k % 4], k % 3 ? '1 : 64'h00FF_FF00, youngest_age());
+        tick();
+        if (model.lines_accepted > accepted)
+          accepted_first = 1;
+        else if (accepted_first && waiting && l1d_mode == L1D_READY)
+          gaps++;
+      end
+      scenario(model.waiting_count() == 0, "every committed line drains under hitting searches with FWD_OFF set");
+      if (gaps > 0)
+        fail($sformatf("FWD_OFF set, drn_ready high, committed lines waiting: %0d edges without an accepted line under searches that do not need the banks",
+                       gaps));
+      commit(1);
+      l1d_mode = L1D_READY;
+      drain_all();
+    end
+    register_read(REG_GUARD_COUNT, count_end);
+    if (count_end != count_start)
+      fail($sformatf("GUARD_COUNT went from %0d to %0d with FWD_OFF set", count_start, count_end));
+    register_write(REG_CONTROL, control_value(0));
+  endtask
+
+  // FWD_OFF set: the guard neither counts nor fires under continuous hitting searches
+  task automatic guard_forwarding_off(int limit);
+    bit [33:0] target;
+    bit [31:0] count_start;
+    bit [31:0] count_end;
+    int replays;
+    kvsq_result result;
+    register_write(REG_GUARD, limit);
+    register_write(REG_CONTROL, control_value(1));
+    register_read(REG_GUARD_COUNT, count_start);
+    target = 34'(random.next());
+    l1d_mode = L1D_STALL;
+    for (int i = 0; i < 30; i++)
+      enqueue(34'(random.next()), '1, 0);
+    enqueue(target, '1, 1);
+    l1d_mode = L1D_SCRIPT;
+    model.results.delete();
+    model.record_results = 1;
+    replays = 0;
+    for (int k = 0; k < 400; k++) begin
+      if (k == 0)
+        present_commit(0);
+      drn_ready = k % 20 == 19;
+      present(target, '1, youngest_age());
+      tick();
+    end
+    drn_ready = 0;
+    scenario(model.waiting_count() > 0, "committed lines wait through the hitting searches");
+    wait_answers();
+    model.record_results = 0;
+    while (model.results.size() > 0) begin
+      result = model.results.pop_front();
+      if (result.forwards && result.fwd_off == FWD_SET && result.replay && !result.hit)
+        replays++;
+      if (result.guard)
+        fail($sformatf("a guard replay for the search at edge %0d with FWD_OFF set", result.search_edge));
+    end
+    scenario(replays >= 390, $sformatf("%0d hitting searches replayed with FWD_OFF set", replays));
+    register_read(REG_GUARD_COUNT, count_end);
+    if (count_end != count_start)
+      fail($sformatf("guard limit %0d: GUARD_COUNT went from %0d to %0d under hitting searches with FWD_OFF set",
+                     limit, count_start, count_end));
+    register_write(REG_CONTROL, control_value(0));
+    commit(1);
+    l1d_mode = L1D_READY;
+    drain_all();
+
+    // clear again: the guard fires at its limit
+    guard_at_limit(limit, 10);
+    if (limit != 64)
+      register_write(REG_GUARD, 64);
+  endtask
+
+  // FWD_OFF set: a load on a chunk of its own checkpoint, resolved by the restore rule for the core
+  task automatic recovery_forwarding_off();
+    bit [33:0] line;
+    bit [63:0] store_mask;
+    bit [31:0] data;
+    kvsq_result result;
+    int replays;
+    bit resolved;
+    kvsq_chunk store;
+    register_write(REG_CONTROL, control_value(1));
+    l1d_mode = L1D_READY;
+    for (int round = 0; round < 4; round++) begin
+      bit [2:0] tag;
+      bit [2:0] reopened;
+      tag = 3'(2 * round);
+      reopened = tag + 3'd1;
+      line = 34'(random.next());
+      store_mask = round % 2 ? 64'h0F : random.store_mask();
+
+      // the load is replayed for its own store, twice
+      enqueue(34'(random.next()), '1, tag);
+      enqueue(line, store_mask, tag);
+      model.results.delete();
+      model.record_results = 1;
+      replays = 0;
+      for (int attempt = 0; attempt < 2; attempt++) begin
+        present(line, '1, youngest_age());
+        tick();
+        wait_answers();
+        result = model.results.pop_front();
+        if (!(result.forwards && result.fwd_off == FWD_SET))
+          fail("scenario: the own-checkpoint load has one winner and FWD_OFF set");
+        if (result.replay && !result.hit)
+          replays++;
+      end
+      if (replays != 2)
+        fail($sformatf("FWD_OFF set: the load on its own checkpoint's store answered %0d replays of 2", replays));
+
+      // restore the checkpoint, execute again with a new checkpoint directly before the load
+      recover(8'b1 << tag, 0);
+      scenario(model.uncommitted_count() == 0, "the restore removes the load's checkpoint");
+      enqueue(34'(random.next()), '1, tag);
+      enqueue(line, store_mask, tag);
+      store = model.chunks[$];
+      commit(tag);
+      resolved = 0;
+      replays = 0;
+      for (int k = 0; k < 80 && !resolved; k++) begin
+        present(line, '1, youngest_age());
+        tick();
+        while (model.results.size() > 0) begin
+          result = model.results.pop_front();
+          if (!result.replay) begin
+            resolved = 1;
+            if (result.hit)
+              fail("FWD_OFF set: the load completed with forwarded bytes");
+            if (store.accepted_edge == NEVER || result.search_edge < store.accepted_edge + 3)
+              fail("scenario: the load completed before its store left the queue");
+          end else begin
+            replays++;
+          end
+        end
+      end
+      if (!resolved)
+        fail("FWD_OFF set: the load executed again after the restore never completed");
+      scenario(replays > 0, "the load executed again is replayed until its store drains");
+      model.record_results = 0;
+      commit(reopened);
+      wait_answers();
+    end
+    drain_all();
+
+    // runahead stores: the load is replayed until the runahead exit removes them
+    for (int round = 0; round < 3; round++) begin
+      line = 34'(random.next());
+      enqueue(line, 64'hFF, 5);
+      commit(5);
+      enqueue(line, 64'hFF00, 6, 1);
+      enqueue(34'(random.next()), '1, 6, 1);
+      enqueue(line, 64'hFF_0000, 7, 1);
+      model.results.delete();
+      model.record_results = 1;
+      for (int k = 0; k < 40; k++) begin
+        present(line, '1, youngest_age());
+        tick();
+      end
+      scenario(model.waiting_count() == 0, "the committed store drained, the runahead stores wait");
+      present_recovery(round == 1 ? 8'b1000_0000 : 8'b0000_0000, 2);
+      present(line, '1, youngest_age());
+      tick();
+      resolved = 0;
+      for (int k = 0; k < 10 && !resolved; k++) begin
+        present(line, '1, youngest_age());
+        tick();
+      end
+      wait_answers();
+      model.record_results = 0;
+      replays = 0;
+      while (model.results.size() > 0) begin
+        result = model.results.pop_front();
+        if (result.unspecified)
+          continue;
+        if (result.forwards) begin
+          if (!(result.replay && !result.hit))
+            fail($sformatf("FWD_OFF set: the load on runahead stores at edge %0d was not replayed", result.search_edge));
+          replays++;
+        end else if (!result.replay && !result.hit) begin
+          resolved = 1;
+        end
+      end
+      scenario(replays >= 38, "the load on runahead stores is replayed until the exit");
+      if (!resolved)
+        fail("FWD_OFF set: the load on runahead stores did not complete after the runahead exit");
+    end
+    register_write(REG_CONTROL, control_value(0));
+    register_read(REG_REPLAY_COUNT, data);
+    register_read(REG_HIT_COUNT, data);
+  endtask
+
+  // bring-up: both resets, the register domain released first and FWD_OFF written before the core leaves reset
+  task automatic reset_both_bring_up();
+    bit [33:0] line;
+    kvsq_result result;
+    for (int round = 0; round < 8; round++) begin
+      bit reset_done;
+      bit write_done;
+      longint first_edge;
+      line = 34'(random.next());
+      run_traffic(20);
+      idle_inputs();
+      reset_done = 0;
+      write_done = 0;
+      first_edge = NEVER;
+      model.results.delete();
+      model.record_results = 1;
+      fork
+        begin
+          realtime fall;
+          fall = clear_of_edges($realtime + 0.4);
+          #(fall - $realtime);
+          rst_n = 0;
+          apb_rst_n = 0;
+          register_pulse_active = 1;
+          rst_fall_stamp = $realtime;
+          #(80.0);
+          apb_rst_n = 1;
+          #(140.0 + 10.0 * round);
+          rst_n = 1;
+          rst_rise_stamp = $realtime;
+          reset_done = 1;
+        end
+        begin
+          wait (apb_rst_n === 1'b0);
+          wait (apb_rst_n === 1'b1);
+          wait_register_out();
+          repeat (round % 3)
+            @(negedge apb_clk);
+          scenario(rst_n === 1'b0, "CONTROL written while the core is in reset");
+          register_write(REG_CONTROL | 12'(round % 4), control_value(1));
+          expect_register(REG_CONTROL, 32'h1);
+          write_done = 1;
+        end
+        begin
+          while (!(reset_done && model.leaving_reset()))
+            traffic_cycle();
+          idle_inputs();
+          present(line, '1, 7'd0);
+          tick();
+          offer(line, '1, 0);
+          present(line, '1, model.next_position(model.tail));
+          tick();
+          if (model.last_answer != null)
+            first_edge = model.last_answer.search_edge;
+          repeat (4) begin
+            present(line, '1, youngest_age());
+            tick();
+          end
+        end
+      join
+      wait_answers();
+      model.record_results = 0;
+      scenario(write_done, "the CONTROL write completed");
+      if (!result_at(first_edge, result))
+        fail("scenario: no answer recorded for the first search with a winner after the bring-up resets");
+      else if (!(result.forwards && result.fwd_off == FWD_SET && result.replay && !result.hit))
+        fail($sformatf("bring-up, CONTROL written between the register and core releases: the first search with a winner (edge %0d) answered replay %0d hit %0d, FWD_OFF 1 holds for it",
+                       first_edge, result.replay, result.hit));
+      expect_register(REG_CONTROL, 32'h1);
+      register_write(REG_CONTROL, control_value(0));
+      commit(0);
+      drain_all();
+    end
+  endtask
+
+  // recoveries on a full or nearly full queue from every entry, the committed lines waiting at the head
+  // carrying a squashed tag, which their commit had freed for reuse
+  task automatic recovery_full_queue();
+    bit [33:0] committed_line;
+    bit [33:0] kept_line;
+    bit [33:0] removed_line;
+    bit covered[64];
+    bit committed_covered[64];
+    bit idle_covered[64];
+    bit edge_covered[64];
+    kvsq_answer answer;
+    committed_line = 34'(random.next());
+    kept_line = 34'(random.next());
+    removed_line = 34'(random.next());
+    covered = '{default: 0};
+    committed_covered = '{default: 0};
+    idle_covered = '{default: 0};
+    edge_covered = '{default: 0};
+    for (int round = 0; round < 2 * model.entries; round++) begin
+      int committed;
+      int kept;
+      int behind;
+      int ahead;
+      int free;
+      int pass;
+      bit same_edge;
+      bit removes;
+      bit [6:0] first_removed;
+      bit [6:0] tail;
+      pass = round / model.entries;
+      removes = (round + pass) % 2 == 0;
+      same_edge = round % 4 >= 2;
+      if (removes) begin
+        ahead = ((29 * round) % model.entries - int'(model.tail[5:0]) + model.entries) % model.entries;
+        case (round % 3)
+          0: committed = 0;
+          1: committed = ahead < 31 ? ahead : 31;
+          default: committed = random.between(0, ahead < 16 ? ahead : 16);
+        endcase
+        for (int d = (ahead < 31 ? ahead : 31) - 1; d >= 0 && round % 3 == 2; d--)
+          if (!committed_covered[(int'(model.tail[5:0]) + d) % model.entries])
+            committed = d + 1;
+        free = round % 5 == 0 ? 0 : random.between(1, 20);
+      end else begin
+        // the recovery finds no uncommitted chunk of its tags, and the committed ones carry them
+        ahead = model.entries - 1 - random.below(12);
+        committed = random.between(1, 32);
+        for (int d = 31; d >= 0; d--)
+          if (!idle_covered[(int'(model.tail[5:0]) + d) % model.entries])
+            committed = d + 1;
+        if (round % 6 == 5)
+          committed = 32;
+        if (same_edge && round % 8 >= 4)
+          committed = random.below(9);
+        free = random.below(model.entries - ahead);
+      end
+      kept = ahead - committed;
+      if (ahead + free >= model.entries)
+        free = model.entries - ahead - 1;
+      behind = model.entries - ahead - free;
+      l1d_mode = L1D_STALL;
+      for (int i = 0; i < committed; i++) begin
+        if (removes)
+          committed_covered[model.tail[5:0]] = 1;
+        else
+          idle_covered[model.tail[5:0]] = 1;
+        enqueue(committed_line, random.store_mask(), 2);
+      end
+      if (committed > 0)
+        commit(2);
+      for (int i = 0; i < kept; i++) begin
+        if (same_edge && i < 32)
+          edge_covered[model.tail[5:0]] = 1;
+        enqueue(kept_line, random.store_mask(), i < 32 ? 3'd1 : 3'd4);
+      end
+      first_removed = model.tail;
+      for (int i = 0; i < behind; i++)
+        enqueue(removed_line, random.store_mask(), removes ? (i < 32 ? 3'd2 : 3'd3) : (i < 32 ? 3'd6 : 3'd7));
+      wait_cycles(2);
+      scenario(model.queued_count() == model.entries - free, "queue filled before the recovery");
+      tail = model.tail;
+      // a commit at the recovery edge, of a tag that the recovery squashes as well
+      if (same_edge)
+        present_commit(1);
+      present_recovery(same_edge ? 8'b0000_1110 : 8'b0000_1100, 2'(round % 2));
+      tick();
+      search(committed_line, '1, every_age(), answer);
+      scenario((answer.winners.size() > 0) == (committed > 0), "the committed chunks of a squashed tag stay");
+      search(kept_line, '1, every_age(), answer);
+      scenario((answer.winners.size() > 0) == (kept > 0), "the kept chunks stay");
+      search(removed_line, '1, every_age(), answer);
+      if (removes) begin
+        scenario(model.tail == first_removed, "the tail moves back to the first removed chunk");
+        scenario(answer.winners.size() == 0, "the recovery removed every chunk behind the kept ones");
+        covered[first_removed[5:0]] = 1;
+        enqueue(removed_line, '1, 5);
+        scenario(model.chunks[$].position == first_removed, "the next chunk takes the first removed position");
+      end else begin
+        scenario(model.tail == tail && answer.winners.size() > 0, "a recovery of committed tags alone removes nothing");
+        recover(8'b1100_0000, 0);
+      end
+      wait_cycles(4);
+      if (!same_edge)
+        commit(1);
+      commit(4);
+      commit(5);
+      l1d_mode = L1D_READY;
+      drain_all();
+    end
+    scenario_every_entry(covered, "the first removed chunk");
+    scenario_every_entry(committed_covered, "a waiting committed chunk of a squashed tag");
+    scenario_every_entry(idle_covered, "a waiting committed chunk of the tag of a recovery that removes nothing");
+    scenario_every_entry(edge_covered, "a chunk committed at the edge of a recovery that squashes its tag");
+  endtask
+
+  // stores S1 to S3 and a younger load L of one checkpoint on one column with FWD_OFF set; without the restore
+  // after two replays L is replayed for ever. FWD_OFF is set before, or written with p at L's first search.
+  task automatic recovery_forwarding_off_livelock();
+    bit [33:0] line;
+    bit [31:0] replays_start;
+    bit [31:0] hits_start;
+    bit [31:0] squashes_start;
+    bit [31:0] data;
+    bit [6:0] load_age;
+    bit [6:0] first_position;
+    int replays;
+    int hits;
+    longint p;
+    kvsq_result result;
+    for (int variant = 0; variant < 2; variant++) begin
+      bit [2:0] tag;
+      tag = 3'(3 + variant);
+      line = 34'(random.next());
+      register_write(REG_CONTROL, control_value(variant == 0));
+      l1d_mode = L1D_READY;
+      wait_cycles(8);
+      register_read(REG_REPLAY_COUNT, replays_start);
+      register_read(REG_HIT_COUNT, hits_start);
+      register_read(REG_SQUASH_COUNT, squashes_start);
+      model.results.delete();
+      model.record_results = 1;
+      first_position = model.tail;
+      enqueue_value(line, 64'hFF, tag, 8'h11);
+
+      // S2 taken and L's first search taken at one edge, p of the write in the second variant
+      p = NEVER;
+      if (variant == 1) begin
+        fork
+          register_write(REG_CONTROL, control_value(1));
+        join_none
+        @(control_taken);
+        p = model.last_change_p;
+      end
+      offer_value(line, 64'hFF, tag, 8'h22);
+      load_age = model.next_position(model.tail);
+      present(line, '1, load_age);
+      tick();
+      if (variant == 1)
+        scenario(model.last_answer != null && model.last_answer.search_edge == p,
+                 "L's first search taken at edge p of the FWD_OFF write");
+      wait (port_busy == 0);
+      enqueue_value(line, 64'hFF, tag, 8'h33);
+
+      // L again until its second replay, then the restore
+      replays = 0;
+      hits = 0;
+      for (int attempt = 0; attempt < 3 && replays < 2; attempt++) begin
+        if (attempt > 0) begin
+          present(line, '1, load_age);
+          tick();
+        end
+        wait_answers();
+        result = model.results.pop_front();
+        if (result.replay)
+          replays++;
+        if (result.hit)
+          hits++;
+        if (attempt > 0 && !(result.replay && !result.hit))
+          fail($sformatf("FWD_OFF set: L's search at edge %0d on its own checkpoint's store was not replayed",
+                         result.search_edge));
+        if (attempt == 0 && variant == 0 && !(result.replay && !result.hit))
+          fail("FWD_OFF set before: L's first search was not replayed");
+      end
+      scenario(replays == 2, "L replayed twice");
+      recover(8'b1 << tag, 0);
+      scenario(model.tail == first_position, "the restore moves the tail back to S1");
+      present(line, '1, model.tail);
+      tick();
+      wait_answers();
+      result = model.results.pop_front();
+      if (result.replay || result.hit)
+        fail($sformatf("after the restore L's search at edge %0d answered replay %0d hit %0d, no winner is left",
+                       result.search_edge, result.replay, result.hit));
+      model.record_results = 0;
+
+      // the counters follow the answers
+      register_read(REG_REPLAY_COUNT, data);
+      if (data - replays_start != 32'(replays))
+        fail($sformatf("REPLAY_COUNT rose by %0d for %0d replays", data - replays_start, replays));
+      register_read(REG_HIT_COUNT, data);
+      if (data - hits_start != 32'(hits))
+        fail($sformatf("HIT_COUNT rose by %0d for %0d answers with hits", data - hits_start, hits));
+      register_read(REG_SQUASH_COUNT, data);
+      if (data - squashes_start != 32'd3)
+        fail($sformatf("SQUASH_COUNT rose by %0d for the three stores of the restored checkpoint",
+                       data - squashes_start));
+    end
+    register_write(REG_CONTROL, control_value(0));
   endtask
