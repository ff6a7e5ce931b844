--- a/model/murphi/README.rst
+++ b/model/murphi/README.rst
@@ -14,7 +14,8 @@
 The model as it stands holds FWD_OFF clear and checks release 1.1. Its
 forward-off configuration checks release 1.2, in which the core writes
 FWD_OFF at any edge. The A1 configuration checks stepping A1 of the 1 GHz
-grade, in which a register reset also sets FWD_OFF at any edge.
+grade and the derivative, which has its function. In it resets come at any
+edge, and a register reset sets FWD_OFF only where it meets a core reset.
 
 ``kvsq_pipeline.m`` is the model of the search pipeline. It runs stages C, S,
 A and M cycle by cycle over the entries, the enqueue input register, the
@@ -36,9 +37,10 @@
 error it is written for. ``make check`` runs the models and the configurations
 alone and ``make variants`` the variants alone. The models run outside CI.
 
-The A1 configuration and its variant are patched onto the models of release
-1.2 in a copy, and the top-level ``make model-a1`` runs these two alone. The
-rest of that copy is release 1.2's, which ``make model-eco`` checks.
+The A1 configuration and its two variants are patched onto the models of
+release 1.2 in a copy, and the top-level ``make model-a1r`` runs these
+three alone. The rest of that copy is release 1.2's, which ``make model-eco``
+checks.
 
 Message model
 -------------
@@ -70,15 +72,18 @@
 exit.
 
 In the A1 configuration the model starts with FWD_OFF set, as both resets
-leave it at power-on. A register reset sets FWD_OFF again at any edge at
-which it is clear, with the same window as a write, and the queue runs on.
-The searches take the value in CONTROL, and the core's rule follows the value
-the core holds. The core never sees the reset, but by the Interface chapter,
-Rules for the core, it must apply the widened rule from every register reset
-until its own write of 0. The model therefore sets the core's value at the
-reset itself, at the power-on reset included. The two values then never
-differ, and they part only in the variant in which the core does not follow
-the reset. A write of the core sets both values.
+leave it at power-on. Outside a drain a core reset, a register reset alone or
+both resets may come at any point. A core reset empties the queue and the core
+and keeps CONTROL. Both resets together also set FWD_OFF. A register reset
+alone leaves the queue and FWD_OFF as they were, so the searches and the core
+go on with the value the core last wrote. The searches take the value in
+CONTROL, and the core's rule follows the value the core holds. By the
+Interface chapter, Rules for the core, the core applies the widened rule from
+each of its own resets until its own write of 0, so the model sets the
+core's value at every core reset. The two values differ only after a core
+reset alone with FWD_OFF clear, where the core restores more often than it
+must. A write of the core sets both values. It writes either value, at any
+edge at which that changes one of them.
 
 .. list-table::
    :header-rows: 1
@@ -105,13 +110,13 @@
      - from every state the core can stop issuing and the queue comes to
        rest with every load complete, with FWD_OFF set or clear and, in the
        forward-off and A1 configurations, after any sequence of writes and
-       register resets
+       resets
 
 Deadlock freedom is checked from a drain that may start in any state: the core
 issues nothing new except the load it must execute again, commits as soon as
 it may and restores by its own rule, and the L1D takes every line offered. It
-writes FWD_OFF no more and no register reset comes, so the drain keeps the
-value that the last write or reset left, and a load may have seen the other
+writes FWD_OFF no more and no reset comes, so the drain keeps the value
+that the last write or reset left, and a load may have seen the other
 value before. A reset during a drain is covered by a drain that starts after
 it, because every step of the drain is also a step outside it. The work left
 (chunks, offered chunk, loads, the load to execute again, runahead) never
@@ -219,7 +224,7 @@
    * - FWD_OFF
      - clear
      - written at any edge
-     - written or set by a register reset at any edge
+     - written at any edge, set by both resets
      - not modelled
 
 .. list-table::
@@ -239,17 +244,18 @@
      - 23,105,959
      - 153 to 160 s
    * - A1
-     - 269,367
-     - 4,998,471
-     - 32 to 36 s
+     - 366,267
+     - 7,337,532
+     - 66 to 85 s
    * - pipeline
      - 1,133,026
      - 37,698,965
      - 117 to 158 s
 
-Both models and both configurations report no error. A whole run of
-``make``, every variant included, takes about 19 minutes. The times were
-taken on a shared 15-core machine under load from other jobs.
+Both models and both configurations report no error. A run of
+``make model-a1r``, the A1 configuration with its two variants, takes
+about five minutes. The times were taken on a shared 15-core machine under
+load from other jobs.
 
 Broken variants
 ---------------
@@ -300,9 +306,13 @@
      - with FWD_OFF set the core keeps the release 1.1 rule and restores only
        a load replayed for two chunks of its own checkpoint
      - deadlock
-   * - messages-a1-reset-unseen
-     - in A1 the core does not follow a register reset and keeps the rule of
-       its own last write of FWD_OFF
+   * - messages-a1-register-reset-alone
+     - in A1 a register reset alone sets FWD_OFF, and the core keeps the
+       rule of its own last write
+     - deadlock
+   * - messages-a1-core-reset-unseen
+     - in A1 the core keeps the rule of its own last write through its own
+       reset
      - deadlock
    * - pipeline-drained-unseen
      - stage C stops comparing a line at its acceptance
@@ -390,23 +400,21 @@
 execute again as one, like a load in flight, so that no restore makes it
 grow.
 
-In A1 a core that does not follow a register reset livelocks (SP-1), as the
-variant messages-a1-reset-unseen shows. Both resets leave FWD_OFF set, and a
-core that has not written CONTROL keeps the rule of release 1.1. The trace
-of the checker reaches the same end through a register reset in mid-traffic,
-after the core has written FWD_OFF to 1 and back to 0. The reset sets
-FWD_OFF at the edge that takes a store S of byte 0, and a load L of all
-bytes follows S in the same checkpoint. Every search of L sees FWD_OFF set
-with S as the winner of byte 0 and is replayed, and the core counts none of
-these replays. The checkpoint cannot commit before L completes and S cannot
-drain before the commit, so L is replayed for ever. With the widened rule in
-force from the reset, the second replay restores the checkpoint, which
-removes S, and L executed again in a new checkpoint waits only for older
-chunks, which drain. The variant has 405,932 states and fails in 45 to 55 s.
-
-A core that follows every register reset turns the reset into a write of 1.
-With runahead the A1 configuration therefore reaches exactly the 1,310,633
-states of the forward-off configuration.
+In A1 both the register reset that sets FWD_OFF only where it meets a core
+reset and the core's rule are needed, as the two variants show. In
+messages-a1-register-reset-alone the core writes 0 to FWD_OFF after
+power-on, and a register reset alone sets it again while the core keeps the
+rule of its write. A store S of byte 0 and a load L of all bytes behind it
+lie in one checkpoint. Every search of L sees FWD_OFF set with S as the
+winner of byte 0 and is replayed, and the core counts none of these replays.
+The checkpoint cannot commit before L completes and S cannot drain before the
+commit, so L is replayed for ever. In messages-a1-core-reset-unseen the core
+keeps the rule of its write of 0 through both resets, which set FWD_OFF, and
+the same load is replayed for ever. With the widened rule in force from the
+core's own reset, the second replay restores the checkpoint, which removes S,
+and L executed again in a new checkpoint waits only for older chunks, which
+drain. The first variant has 502,832 states and fails in 105 to 115 s, the
+second 315,271 states and fails in 68 to 71 s.
 
 What the models leave out
 -------------------------
@@ -431,7 +439,7 @@
 With three entries and three buffer lines the buffer never fills while a
 committed line waits, so the free-line condition of the guard is not
 exercised. Error flags, registers, the APB port, resets and cause 3 are not
-modelled, apart from the register reset of A1 below.
+modelled, apart from the resets of A1 below.
 
 The forward-off configuration leaves out the store mask of column 1. With it
 the run has 5.7 million states and takes about ten minutes. Under FWD_OFF
@@ -449,15 +457,21 @@
 
 The A1 configuration leaves out runahead and, like the forward-off
 configuration, the store mask of column 1. With runahead the configuration
-takes 165 s, and its variant has 1,978,258 states and takes 256 s, too close
-to the limit on a loaded machine. A core that follows the reset gives the
-graph of the forward-off configuration, which checks runahead in full, and
-the widened rule never restores a load issued in runahead, so the livelock
-needs none. A register reset is modelled by its effect on FWD_OFF alone. The
-APB slave and the crossing, which it clears, are not modelled, nor is a core
-reset alone, which leaves FWD_OFF as it was. The window of a reset is one
-edge, like that of a write. A reset and a write of the core never come at one
-edge, and a write that waits through a reset completes after it, which the
-model takes as a write at a later edge. The core writes only the value other
-than the one it holds, so a write of 0 after a reset that the core has not
-followed, which would end the livelock, is not modelled.
+has 1,774,811 states and reports no error in about 440 s, beyond the limit.
+The widened rule never restores a load issued in runahead, so the livelocks
+of the variants need none, and the forward-off configuration checks the
+widened rule with runahead.
+
+A register reset is modelled by its effect on FWD_OFF alone, and a register
+reset alone changes no value of the model. It is kept as an edge of its own,
+at which messages-a1-register-reset-alone sets FWD_OFF. The APB slave and the
+crossing, which it clears, are not modelled. A core reset is one step between
+two edges that empties the queue and drops every search and answer in
+flight, so it needs no window. Resets that overlap by less than two
+``apb_clk`` cycles may set FWD_OFF or leave it, and the model covers both
+outcomes, as both resets and as a core reset alone. Every write of the core
+comes after its reset and counts, so a write whose setup starts within three
+``apb_clk`` cycles of the rise of ``rst_n``, which the core does not count, is
+not modelled. A register reset and a write of the core never come at one
+edge, and a write that waits through a register reset completes after it,
+which the model takes as a write at a later edge.
--- a/model/murphi/configurations/messages-a1.sed
+++ b/model/murphi/configurations/messages-a1.sed
@@ -1,6 +1,7 @@
-# stepping A1: FWD_OFF written at any edge and set by a register reset at any
-# edge, with runahead and the column 1 store mask left out
+# stepping A1: FWD_OFF written at any edge, resets at any edge and FWD_OFF set
+# by a register reset that meets a core reset, with runahead and the column 1
+# store mask left out
 s/^  FWD_OFF_WRITES: false;$/  FWD_OFF_WRITES: true;/
-s/^  REGISTER_RESET: false;$/  REGISTER_RESET: true;/
+s/^  RESETS: false;$/  RESETS: true;/
 s/^  RUNAHEAD_ALLOWED: true;$/  RUNAHEAD_ALLOWED: false;/
 s/^  STORE_MASKS: 3;$/  STORE_MASKS: 2;/
--- a/model/murphi/kvsq_messages.m
+++ b/model/murphi/kvsq_messages.m
@@ -15,8 +15,9 @@
   -- FWD_OFF stays clear unless the forward-off configuration sets this
   FWD_OFF_WRITES: false;
 
-  -- stepping A1, in which a register reset sets FWD_OFF
-  REGISTER_RESET: false;
+  -- stepping A1, with resets at any edge and FWD_OFF set by a register reset
+  -- that meets a core reset
+  RESETS: false;
 
   -- runahead, which the A1 configuration leaves out
   RUNAHEAD_ALLOWED: true;
@@ -94,11 +95,11 @@
     mask: load_mask_t;
   end;
 
-  -- FWD_OFF as the core has set it, or in A1 as a register reset left it
+  -- FWD_OFF as the core has set it, or in A1 as its own reset left it
   fwd_off: boolean;
 
-  -- FWD_OFF in CONTROL, which differs from the core's value only after a
-  -- register reset the core has not followed
+  -- FWD_OFF in CONTROL, which differs from the core's value only after a core
+  -- reset alone
   control: boolean;
 
   -- youngest uncommitted chunk selected by the search at the last edge
@@ -400,16 +401,46 @@
   oldest := 0;
 end;
 
--- in A1 a register reset sets FWD_OFF without a write, and the core takes up
--- the widened rule at the reset, as the rules for the core require
-procedure register_reset();
+-- in A1 a register reset sets FWD_OFF only where it meets a core reset
+function control_at_register_reset(core_reset: boolean): boolean;
 begin
-  control := true;
-  fwd_off := true;
+  return control | core_reset;
+end;
+
+-- a core reset empties the queue and keeps CONTROL
+procedure core_reset();
+begin
+  undefine entry;
+  head := 0;
+  commit_ptr := 0;
+  read_ptr := 0;
+  tail := 0;
+  drn_valid := false;
+  oldest := 0;
+  live := 0;
+  open := false;
+  undefine fresh;
+  undefine offer;
+  offer.valid := false;
+  runahead := false;
+  undefine runahead_base;
+  for m: load_t do
+    undefine load[m];
+    load[m].pending := false;
+  end;
+  undefine reexec;
+  reexec.pending := false;
+  undefine selected;
+  selected.valid := false;
+  for t: tag_t do
+    normal_chunks[t] := 0;
+    runahead_chunks[t] := 0;
+  end;
+  waiting := 0;
 end;
 
 -- one clock edge, in the order the specification applies its requests
-procedure edge(writing: 0..2; searching: boolean; l: load_t; seen: boolean; committing: boolean; restore: 0..TAGS+1; dead_bits: boolean; accepting: boolean);
+procedure edge(writing: 0..2; value: boolean; searching: boolean; l: load_t; seen: boolean; committing: boolean; restore: 0..TAGS+1; dead_bits: boolean; accepting: boolean);
 var
   take: boolean;
   winner: winners_t;
@@ -440,12 +471,12 @@
   sel := false;
 
   -- a write of FWD_OFF by the core (a register reset that clears it acts as
-  -- one), or a register reset that sets it in A1
+  -- one), or in A1 a register reset alone
   if writing = 1 then
-    fwd_off := !fwd_off;
-    control := fwd_off;
+    fwd_off := value;
+    control := value;
   elsif writing = 2 then
-    register_reset();
+    control := control_at_register_reset(false);
   end;
 
   -- drain acceptance
@@ -854,24 +885,28 @@
     & (restore != TAGS + 1 | runahead);
 end;
 
--- writes of FWD_OFF, and in A1 register resets that set it
-function write_allowed(writing: 0..2): boolean;
+-- writes of FWD_OFF that change a value, and in A1 register resets alone
+function write_allowed(writing: 0..2; value: boolean): boolean;
 begin
   if writing = 0 then
-    return true;
+    return !value;
   end;
   if !FWD_OFF_WRITES | draining then
     return false;
   end;
-  return writing = 1 | (REGISTER_RESET & !control);
+  if writing = 1 then
+    return value != fwd_off | value != control;
+  end;
+  return RESETS & !value & !control;
 end;
 
 -- a search at the edge of a write of FWD_OFF or of a register reset may see
 -- either value
-ruleset writing: 0..2; l: load_t; seen: boolean; committing: boolean; restore: 0..TAGS+1; dead_bits: boolean; accepting: boolean do
+ruleset writing: 0..2; value: boolean; l: load_t; seen: boolean; committing: boolean; restore: 0..TAGS+1; dead_bits: boolean; accepting: boolean do
   rule "edge with search"
-    load[l].pending & write_allowed(writing)
-    & (seen = control | (writing = 1 & seen = !fwd_off) | (writing = 2 & seen))
+    load[l].pending & write_allowed(writing, value)
+    & (seen = control | (writing = 1 & seen = value)
+       | (writing = 2 & seen = control_at_register_reset(false)))
     & cheap_allowed(committing, restore, dead_bits, accepting)
     & edge_allowed(committing, restore, dead_bits, accepting)
   ==>
@@ -879,14 +914,14 @@
     before: 0..4*ENTRIES;
   begin
     before := work();
-    edge(writing, true, l, seen, committing, restore, dead_bits, accepting);
+    edge(writing, value, true, l, seen, committing, restore, dead_bits, accepting);
     drain_step(before);
   end;
 end;
 
-ruleset writing: 0..2; committing: boolean; restore: 0..TAGS+1; dead_bits: boolean; accepting: boolean do
+ruleset writing: 0..2; value: boolean; committing: boolean; restore: 0..TAGS+1; dead_bits: boolean; accepting: boolean do
   rule "edge"
-    write_allowed(writing) & cheap_allowed(committing, restore, dead_bits, accepting)
+    write_allowed(writing, value) & cheap_allowed(committing, restore, dead_bits, accepting)
     & (!draining | forall m: load_t do !load[m].pending end)
     & edge_allowed(committing, restore, dead_bits, accepting)
   ==>
@@ -896,7 +931,7 @@
   begin
     before := work();
     l := 0;
-    edge(writing, false, l, false, committing, restore, dead_bits, accepting);
+    edge(writing, value, false, l, false, committing, restore, dead_bits, accepting);
     drain_step(before);
   end;
 end;
@@ -964,6 +999,21 @@
   runahead_base := newest();
 end;
 
+-- in A1 the core applies the widened rule from each of its own resets until
+-- its own write of 0
+ruleset register_reset: boolean do
+  rule "core reset"
+    RESETS & !draining
+  ==>
+  begin
+    core_reset();
+    fwd_off := true;
+    if register_reset then
+      control := control_at_register_reset(true);
+    end;
+  end;
+end;
+
 -- from any state the core may stop issuing and bring the queue to rest
 rule "drain"
   !draining
@@ -975,43 +1025,13 @@
 
 startstate
 begin
-  undefine entry;
-  head := 0;
-  commit_ptr := 0;
-  read_ptr := 0;
-  tail := 0;
-  drn_valid := false;
-  oldest := 0;
-  live := 0;
-  open := false;
-  undefine fresh;
-  undefine offer;
-  offer.valid := false;
-  runahead := false;
-  undefine runahead_base;
+  core_reset();
   draining := false;
   undefine progressed;
-  for m: load_t do
-    undefine load[m];
-    load[m].pending := false;
-  end;
-  undefine reexec;
-  reexec.pending := false;
-  undefine selected;
-  selected.valid := false;
-  fwd_off := false;
-  control := false;
-
-  -- power-on with both resets
-  if REGISTER_RESET then
-    register_reset();
-  end;
 
-  for t: tag_t do
-    normal_chunks[t] := 0;
-    runahead_chunks[t] := 0;
-  end;
-  waiting := 0;
+  -- power-on with both resets, which set FWD_OFF in A1
+  fwd_off := RESETS;
+  control := RESETS;
 end;
 
 invariant "every committed chunk waits for the L1D once"
--- /dev/null
+++ b/model/murphi/variants/messages-a1-core-reset-unseen.sed
@@ -0,0 +1,3 @@
+# expect: liveness property "the queue can always come to rest with every load complete" violated
+# the core keeps the rule of its own last write through its own reset
+/^  rule "core reset"$/,/^end;$/{/^    fwd_off := true;$/d}
--- /dev/null
+++ b/model/murphi/variants/messages-a1-register-reset-alone.sed
@@ -0,0 +1,4 @@
+# expect: liveness property "the queue can always come to rest with every load complete" violated
+# a register reset alone sets FWD_OFF, and the core, which need not see it,
+# keeps the rule of its own last write
+s/^  return control | core_reset;$/  return true;/
--- a/model/murphi/variants/messages-a1-reset-unseen.sed
+++ /dev/null
@@ -1,4 +0,0 @@
-# expect: liveness property "the queue can always come to rest with every load complete" violated
-# the core does not follow a register reset and keeps the rule of its own last
-# write of FWD_OFF, the release 1.1 rule if it never wrote it
-/^procedure register_reset();$/,/^end;$/{/^  fwd_off := true;$/d}
