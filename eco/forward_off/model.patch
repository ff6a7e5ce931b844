--- a/model/kvsq_model.sv	2026-12-24 16:48:17.800545908 +0000
+++ b/model/kvsq_model.sv	2026-12-24 16:48:17.802873568 +0000
@@ -8,6 +8,7 @@
   localparam bit [11:0] REG_GUARD = 12'h008;
   localparam bit [11:0] REG_ERROR = 12'h00C;
   localparam bit [11:0] REG_STATUS = 12'h010;
+  localparam bit [11:0] REG_CONTROL = 12'h014;
   localparam bit [11:0] REG_ENQ_COUNT = 12'h020;
   localparam bit [11:0] REG_SEARCH_COUNT = 12'h024;
   localparam bit [11:0] REG_HIT_COUNT = 12'h028;
@@ -92,8 +93,26 @@
     bit guard;
     bit unspecified;
     bit needs_banks;
+    bit forwards;
+    int fwd_off;
   } kvsq_result;
 
+  // FWD_OFF values
+  localparam int FWD_CLEAR = 0;
+  localparam int FWD_SET = 1;
+  localparam int FWD_EITHER = 2;
+
+  // a change of FWD_OFF, taken at apb_clk edge W, with p the first clk edge at or after W
+  typedef struct {
+    longint p;
+    bit value;
+  } kvsq_fwd_change;
+
+  typedef struct {
+    realtime stamp;
+    bit value;
+  } kvsq_control_entry;
+
   class kvsq_chunk;
     longint seq;
     bit [6:0] position;
@@ -131,6 +150,8 @@
     bit [6:0] age;
     bit replay;
     bit needs_banks;
+    bit forwards;
+    int fwd_off;
     bit unspecified;
     bit [63:0] hit;
     bit [511:0] data;
@@ -139,6 +160,8 @@
     function new();
       replay = 0;
       needs_banks = 0;
+      forwards = 0;
+      fwd_off = FWD_CLEAR;
       unspecified = 0;
       hit = '0;
       data = '0;
@@ -153,6 +176,14 @@
     bit reset_sample_1;
     bit reset_sample_2;
     realtime reset_entry_stamp;
+    realtime edge_stamp;
+
+    // CONTROL lives in the register domain, so a core reset leaves it alone
+    bit control;
+    kvsq_control_entry control_history[$];
+    kvsq_fwd_change fwd_changes[$];
+    bit fwd_base;
+    longint last_change_p;
 
     // queue in program order, with removed and accepted chunks kept while an edge rule still needs them
     kvsq_chunk chunks[$];
@@ -191,6 +222,9 @@
     longint replays_seen;
     longint unspecified_answers;
     longint lines_accepted;
+    longint fwd_off_replays;
+    longint window_answers;
+    longint window_new;
 
     function new(int size);
       entries = size;
@@ -200,6 +234,10 @@
       reset_sample_1 = 1;
       reset_sample_2 = 1;
       reset_entry_stamp = -1.0;
+      edge_stamp = -1.0;
+      control = 0;
+      fwd_base = 0;
+      last_change_p = NEVER;
       errors = 0;
       max_errors = 20;
       quiet = 0;
@@ -212,6 +250,9 @@
       replays_seen = 0;
       unspecified_answers = 0;
       lines_accepted = 0;
+      fwd_off_replays = 0;
+      window_answers = 0;
+      window_new = 0;
       clear();
     endfunction
 
@@ -357,6 +398,7 @@
     // one clk edge
     function void step(realtime stamp, bit reset_sample, kvsq_inputs in);
       clock_edge++;
+      edge_stamp = stamp;
       in_reset = !reset_sample_2;
       reset_sample_2 = reset_sample_1;
       reset_sample_1 = reset_sample;
@@ -544,7 +586,8 @@
           answer.data[8 * b +: 8] = winner[b].data[8 * b +: 8];
         end
       end
-      answer.needs_banks = answer.winners.size() > 0 && !answer.replay;
+      answer.forwards = answer.winners.size() > 0 && !answer.replay;
+      answer.needs_banks = answer.forwards;
       pending.push_back(answer);
       last_answer = answer;
       now.search_count++;
@@ -570,8 +613,13 @@
         return;
       end
       if (pending.size() > 0)
-        if (pending[0].search_edge + 4 == clock_edge)
+        if (pending[0].search_edge + 4 == clock_edge) begin
           expected_answer = pending.pop_front();
+          expected_answer.fwd_off = fwd_off_for(expected_answer.search_edge);
+          if (expected_answer.fwd_off == FWD_SET)
+            expected_answer.needs_banks = 0;
+        end
+      fold_changes();
       expected_enq_ready = held_for(clock_edge + 1) < entries;
       if (last_commit_edge >= clock_edge - 1)
         expected_drained = 0;
@@ -634,11 +682,28 @@
       result.guard = 0;
       result.unspecified = expected.unspecified;
       result.needs_banks = expected.needs_banks;
+      result.forwards = expected.forwards;
+      result.fwd_off = expected.fwd_off;
+      if (expected.forwards && expected.fwd_off == FWD_EITHER && !expected.unspecified) begin
+        window_answers++;
+        if (seen.fwd_replay === 1'b1)
+          window_new++;
+      end
 
       if (expected.unspecified) begin
         unspecified_answers++;
         if (seen.fwd_replay === 1'b1 && expected.needs_banks)
           now.guard_high++;
+      end else if (expected.forwards && expected.fwd_off == FWD_SET) begin
+        compare_forwarding_off(expected, seen);
+        if (seen.fwd_replay === 1'b1)
+          fwd_off_replays++;
+      end else if (expected.forwards && expected.fwd_off == FWD_EITHER && seen.fwd_replay === 1'b1) begin
+        // the old or the new value; a guard replay is possible only by the old one
+        compare_forwarding_off(expected, seen);
+        if (hits_since_guard >= guard_limit_low() && guard_line_waiting(expected.search_edge))
+          now.guard_high++;
+        fwd_off_replays++;
       end else if (seen.fwd_replay === 1'b1 && !expected.replay) begin
         if (!expected.needs_banks)
           fail($sformatf("search at edge %0d (line %h age %h mask %h): replay seen, none expected and no bank needed",
@@ -684,6 +749,17 @@
       return 0;
     endfunction
 
+    function void compare_forwarding_off(kvsq_answer expected, kvsq_outputs seen);
+      string state;
+      string data;
+      state = expected.fwd_off == FWD_SET ? "set" : "changing";
+      data = seen.fwd_data !== '0 ? " and nonzero data" : "";
+      if (seen.fwd_replay !== 1'b1 || seen.fwd_hit !== '0 || seen.fwd_data !== '0)
+        fail($sformatf("search at edge %0d (line %h age %h mask %h) with FWD_OFF %s: expected a replay with zero hit and data, seen replay %b hit %h%s",
+                       expected.search_edge, expected.line, expected.age, expected.load_mask, state, seen.fwd_replay,
+                       seen.fwd_hit, data));
+    endfunction
+
     function void compare_answer(kvsq_answer expected, kvsq_outputs seen);
       string where;
       where = $sformatf("search at edge %0d (line %h age %h mask %h)", expected.search_edge, expected.line,
@@ -734,11 +810,57 @@
                        seen.drn_data !== line.data ? ", data differs" : ""));
     endfunction
 
+    // FWD_OFF changes, by a write taken at W or by the register reset at W
+    function void control_change(realtime stamp, bit value);
+      kvsq_fwd_change change;
+      change.p = edge_stamp >= stamp - 0.0005 ? clock_edge : clock_edge + 1;
+      change.value = value;
+      fwd_changes.push_back(change);
+      last_change_p = change.p;
+      control = value;
+      control_history.push_back('{stamp, value});
+      if (control_history.size() > 16)
+        void'(control_history.pop_front());
+    endfunction
+
+    // the value of FWD_OFF for a search taken at edge k
+    function int fwd_off_for(longint k);
+      bit value;
+      value = fwd_base;
+      foreach (fwd_changes[i]) begin
+        if (k >= fwd_changes[i].p + 1)
+          value = fwd_changes[i].value;
+        else if (k >= fwd_changes[i].p - 1)
+          return value == fwd_changes[i].value ? int'(value) : FWD_EITHER;
+        else
+          break;
+      end
+      return int'(value);
+    endfunction
+
+    // changes that every search still to be answered sees as done
+    function void fold_changes();
+      while (fwd_changes.size() > 0 && fwd_changes[0].p + 1 <= clock_edge - 8) begin
+        fwd_base = fwd_changes[0].value;
+        void'(fwd_changes.pop_front());
+      end
+    endfunction
+
+    // CONTROL as a read completing at an apb_clk edge returns it
+    function bit control_at(realtime stamp);
+      bit value;
+      value = 0;
+      foreach (control_history[i])
+        if (control_history[i].stamp < stamp)
+          value = control_history[i].value;
+      return value;
+    endfunction
+
     // registers
     function kvsq_region region(bit [11:0] address);
       bit [11:0] word;
       word = {address[11:2], 2'b00};
-      if (word == REG_ID || word == REG_CONFIG)
+      if (word == REG_ID || word == REG_CONFIG || word == REG_CONTROL)
         return REGISTER_DOMAIN;
       if (word == REG_GUARD || word == REG_ERROR || word == REG_STATUS)
         return CORE_DOMAIN;
