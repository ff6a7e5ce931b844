--- a/model/murphi/README.rst
+++ b/model/murphi/README.rst
@@ -13,7 +13,8 @@
 and keep their own rules. A message that a state does not expect is an error.
 The model as it stands holds FWD_OFF clear and checks release 1.1. Its
 forward-off configuration checks release 1.2, in which the core writes
-FWD_OFF at any edge.
+FWD_OFF at any edge. The A1 configuration checks stepping A1 of the 1 GHz
+grade, in which a register reset also sets FWD_OFF at any edge.
 
 ``kvsq_pipeline.m`` is the model of the search pipeline. It runs stages C, S,
 A and M cycle by cycle over the entries, the enqueue input register, the
@@ -25,16 +26,19 @@
 Running
 -------
 
-``make -C model/murphi`` checks both models and the forward-off
-configuration, and then every broken variant. It needs the Debian package
-``rumur``. Each model is translated by rumur for four threads, compiled with
-``cc -O2 -mcx16`` and run under a limit of 300 s, in ``build/model``. A
-configuration is a sed script in ``configurations/`` applied to a copy of the
-model its name begins with. A model or a configuration passes only when its
-verifier reports no error within the limit. A variant passes only when its
-verifier exits with the error it is written for. ``make check`` runs the
-models and the configuration alone and ``make variants`` the variants alone.
-The models run outside CI.
+``make -C model/murphi`` checks both models and the two configurations, and
+then every broken variant. It needs the Debian package ``rumur``. Each model
+is translated by rumur for four threads, compiled with ``cc -O2 -mcx16`` and
+run under a limit of 300 s, in ``build/model``. A configuration is a sed
+script in ``configurations/`` applied to a copy of the model its name begins
+with. A model or a configuration passes only when its verifier reports no
+error within the limit. A variant passes only when its verifier exits with the
+error it is written for. ``make check`` runs the models and the configurations
+alone and ``make variants`` the variants alone. The models run outside CI.
+
+The A1 configuration and its variant are patched onto the models of release
+1.2 in a copy, and the top-level ``make model-a1`` runs these two alone. The
+rest of that copy is release 1.2's, which ``make model-eco`` checks.
 
 Message model
 -------------
@@ -65,6 +69,17 @@
 issued in runahead is never restored by this rule and waits for the runahead
 exit.
 
+In the A1 configuration the model starts with FWD_OFF set, as both resets
+leave it at power-on. A register reset sets FWD_OFF again at any edge at
+which it is clear, with the same window as a write, and the queue runs on.
+The searches take the value in CONTROL, and the core's rule follows the value
+the core holds. The core never sees the reset, but by the Interface chapter,
+Rules for the core, it must apply the widened rule from every register reset
+until its own write of 0. The model therefore sets the core's value at the
+reset itself, at the power-on reset included. The two values then never
+differ, and they part only in the variant in which the core does not follow
+the reset. A write of the core sets both values.
+
 .. list-table::
    :header-rows: 1
    :widths: 22 78
@@ -89,18 +104,21 @@
    * - deadlock
      - from every state the core can stop issuing and the queue comes to
        rest with every load complete, with FWD_OFF set or clear and, in the
-       forward-off configuration, after any sequence of writes
+       forward-off and A1 configurations, after any sequence of writes and
+       register resets
 
-Deadlock freedom is checked from a drain that may start in any state: the
-core issues nothing new except the load it must execute again, commits as
-soon as it may and restores by its own rule, and the L1D takes every line
-offered. It writes FWD_OFF no more, so the drain keeps the value that the
-last write left, and a load may have seen the other value before. The work
-left (chunks, offered chunk, loads, the load to execute again, runahead)
-never grows while draining, and the liveness property asks that every
-draining state can reach a state in which it has dropped, or rest. A load
-replayed forever with the checkpoint blocked behind it is the livelock that
-this property finds.
+Deadlock freedom is checked from a drain that may start in any state: the core
+issues nothing new except the load it must execute again, commits as soon as
+it may and restores by its own rule, and the L1D takes every line offered. It
+writes FWD_OFF no more and no register reset comes, so the drain keeps the
+value that the last write or reset left, and a load may have seen the other
+value before. A reset during a drain is covered by a drain that starts after
+it, because every step of the drain is also a step outside it. The work left
+(chunks, offered chunk, loads, the load to execute again, runahead) never
+grows while draining, and the liveness property asks that every draining state
+can reach a state in which it has dropped, or rest. A load replayed forever
+with the checkpoint blocked behind it is the livelock that this property
+finds.
 
 Pipeline model
 --------------
@@ -146,51 +164,62 @@
 
 .. list-table::
    :header-rows: 1
-   :widths: 28 24 24 24
+   :widths: 24 19 19 19 19
 
    * - size
      - messages
      - forward-off
+     - A1
      - pipeline
    * - entries (positions)
      - 3 (6)
      - 3 (6)
      - 3 (6)
+     - 3 (6)
    * - checkpoint tags
      - 2
      - 2
+     - 2
      - 1
    * - line addresses
      - 1
      - 1
      - 1
+     - 1
    * - columns of bytes
      - 2 of 2
      - 2 of 2
      - 2 of 2
+     - 2 of 2
    * - store masks
      - byte 0, column 0, column 1
      - byte 0, column 0
+     - byte 0, column 0
      - byte 0, column 0, column 1
    * - loads
      - 1 in flight, all bytes
      - 1 in flight, all bytes
+     - 1 in flight, all bytes
      - 1 followed, all bytes
    * - drain buffer lines
      - 3
      - 3
      - 3
+     - 3
    * - guard limit
      - none
      - none
+     - none
      - 1
    * - runahead
      - yes
      - yes
      - no
+     - no
    * - FWD_OFF
      - clear
      - written at any edge
+     - written or set by a register reset at any edge
      - not modelled
 
 .. list-table::
@@ -209,13 +238,17 @@
      - 1,310,633
      - 23,105,959
      - 153 to 160 s
+   * - A1
+     - 269,367
+     - 4,998,471
+     - 32 to 36 s
    * - pipeline
      - 1,133,026
      - 37,698,965
      - 117 to 158 s
 
-Both models and the forward-off configuration report no error. A whole run
-of ``make``, every variant included, takes about 18 minutes. The times were
+Both models and both configurations report no error. A whole run of
+``make``, every variant included, takes about 19 minutes. The times were
 taken on a shared 15-core machine under load from other jobs.
 
 Broken variants
@@ -267,6 +300,10 @@
      - with FWD_OFF set the core keeps the release 1.1 rule and restores only
        a load replayed for two chunks of its own checkpoint
      - deadlock
+   * - messages-a1-reset-unseen
+     - in A1 the core does not follow a register reset and keeps the rule of
+       its own last write of FWD_OFF
+     - deadlock
    * - pipeline-drained-unseen
      - stage C stops comparing a line at its acceptance
      - answer differs
@@ -353,6 +390,24 @@
 execute again as one, like a load in flight, so that no restore makes it
 grow.
 
+In A1 a core that does not follow a register reset livelocks (SP-1), as the
+variant messages-a1-reset-unseen shows. Both resets leave FWD_OFF set, and a
+core that has not written CONTROL keeps the rule of release 1.1. The trace
+of the checker reaches the same end through a register reset in mid-traffic,
+after the core has written FWD_OFF to 1 and back to 0. The reset sets
+FWD_OFF at the edge that takes a store S of byte 0, and a load L of all
+bytes follows S in the same checkpoint. Every search of L sees FWD_OFF set
+with S as the winner of byte 0 and is replayed, and the core counts none of
+these replays. The checkpoint cannot commit before L completes and S cannot
+drain before the commit, so L is replayed for ever. With the widened rule in
+force from the reset, the second replay restores the checkpoint, which
+removes S, and L executed again in a new checkpoint waits only for older
+chunks, which drain. The variant has 405,932 states and fails in 45 to 55 s.
+
+A core that follows every register reset turns the reset into a write of 1.
+With runahead the A1 configuration therefore reaches exactly the 1,310,633
+states of the forward-off configuration.
+
 What the models leave out
 -------------------------
 
@@ -376,7 +431,7 @@
 With three entries and three buffer lines the buffer never fills while a
 committed line waits, so the free-line condition of the guard is not
 exercised. Error flags, registers, the APB port, resets and cause 3 are not
-modelled.
+modelled, apart from the register reset of A1 below.
 
 The forward-off configuration leaves out the store mask of column 1. With it
 the run has 5.7 million states and takes about ten minutes. Under FWD_OFF
@@ -391,3 +446,18 @@
 the new rule. The pipeline model has no FWD_OFF, so the stage at which a
 search samples it, the bank slot of a search replayed under it, the
 starvation guard and the counters are left to the testbench.
+
+The A1 configuration leaves out runahead and, like the forward-off
+configuration, the store mask of column 1. With runahead the configuration
+takes 165 s, and its variant has 1,978,258 states and takes 256 s, too close
+to the limit on a loaded machine. A core that follows the reset gives the
+graph of the forward-off configuration, which checks runahead in full, and
+the widened rule never restores a load issued in runahead, so the livelock
+needs none. A register reset is modelled by its effect on FWD_OFF alone. The
+APB slave and the crossing, which it clears, are not modelled, nor is a core
+reset alone, which leaves FWD_OFF as it was. The window of a reset is one
+edge, like that of a write. A reset and a write of the core never come at one
+edge, and a write that waits through a reset completes after it, which the
+model takes as a write at a later edge. The core writes only the value other
+than the one it holds, so a write of 0 after a reset that the core has not
+followed, which would end the livelock, is not modelled.
--- /dev/null
+++ b/model/murphi/configurations/messages-a1.sed
@@ -0,0 +1,6 @@
+# stepping A1: FWD_OFF written at any edge and set by a register reset at any
+# edge, with runahead and the column 1 store mask left out
+s/^  FWD_OFF_WRITES: false;$/  FWD_OFF_WRITES: true;/
+s/^  REGISTER_RESET: false;$/  REGISTER_RESET: true;/
+s/^  RUNAHEAD_ALLOWED: true;$/  RUNAHEAD_ALLOWED: false;/
+s/^  STORE_MASKS: 3;$/  STORE_MASKS: 2;/
--- a/model/murphi/kvsq_messages.m
+++ b/model/murphi/kvsq_messages.m
@@ -15,6 +15,12 @@
   -- FWD_OFF stays clear unless the forward-off configuration sets this
   FWD_OFF_WRITES: false;
 
+  -- stepping A1, in which a register reset sets FWD_OFF
+  REGISTER_RESET: false;
+
+  -- runahead, which the A1 configuration leaves out
+  RUNAHEAD_ALLOWED: true;
+
 -- queue positions are counted from the oldest position a search can still
 -- see, so the state does not repeat for every rotation of the ring
 type
@@ -88,9 +94,13 @@
     mask: load_mask_t;
   end;
 
-  -- FWD_OFF as the core has set it
+  -- FWD_OFF as the core has set it, or in A1 as a register reset left it
   fwd_off: boolean;
 
+  -- FWD_OFF in CONTROL, which differs from the core's value only after a
+  -- register reset the core has not followed
+  control: boolean;
+
   -- youngest uncommitted chunk selected by the search at the last edge
   selected: record
     valid: boolean;
@@ -390,8 +400,16 @@
   oldest := 0;
 end;
 
+-- in A1 a register reset sets FWD_OFF without a write, and the core takes up
+-- the widened rule at the reset, as the rules for the core require
+procedure register_reset();
+begin
+  control := true;
+  fwd_off := true;
+end;
+
 -- one clock edge, in the order the specification applies its requests
-procedure edge(writing: boolean; searching: boolean; l: load_t; seen: boolean; committing: boolean; restore: 0..TAGS+1; dead_bits: boolean; accepting: boolean);
+procedure edge(writing: 0..2; searching: boolean; l: load_t; seen: boolean; committing: boolean; restore: 0..TAGS+1; dead_bits: boolean; accepting: boolean);
 var
   take: boolean;
   winner: winners_t;
@@ -421,9 +439,13 @@
   needs_banks := false;
   sel := false;
 
-  -- a write of FWD_OFF by the core, or its clear by a register reset
-  if writing then
+  -- a write of FWD_OFF by the core (a register reset that clears it acts as
+  -- one), or a register reset that sets it in A1
+  if writing = 1 then
     fwd_off := !fwd_off;
+    control := fwd_off;
+  elsif writing = 2 then
+    register_reset();
   end;
 
   -- drain acceptance
@@ -832,11 +854,24 @@
     & (restore != TAGS + 1 | runahead);
 end;
 
--- a search at the edge of a write of FWD_OFF may see either value
-ruleset writing: boolean; l: load_t; seen: boolean; committing: boolean; restore: 0..TAGS+1; dead_bits: boolean; accepting: boolean do
+-- writes of FWD_OFF, and in A1 register resets that set it
+function write_allowed(writing: 0..2): boolean;
+begin
+  if writing = 0 then
+    return true;
+  end;
+  if !FWD_OFF_WRITES | draining then
+    return false;
+  end;
+  return writing = 1 | (REGISTER_RESET & !control);
+end;
+
+-- a search at the edge of a write of FWD_OFF or of a register reset may see
+-- either value
+ruleset writing: 0..2; l: load_t; seen: boolean; committing: boolean; restore: 0..TAGS+1; dead_bits: boolean; accepting: boolean do
   rule "edge with search"
-    load[l].pending & (!writing | (FWD_OFF_WRITES & !draining))
-    & (seen = fwd_off | writing)
+    load[l].pending & write_allowed(writing)
+    & (seen = control | (writing = 1 & seen = !fwd_off) | (writing = 2 & seen))
     & cheap_allowed(committing, restore, dead_bits, accepting)
     & edge_allowed(committing, restore, dead_bits, accepting)
   ==>
@@ -849,9 +884,9 @@
   end;
 end;
 
-ruleset writing: boolean; committing: boolean; restore: 0..TAGS+1; dead_bits: boolean; accepting: boolean do
+ruleset writing: 0..2; committing: boolean; restore: 0..TAGS+1; dead_bits: boolean; accepting: boolean do
   rule "edge"
-    (!writing | (FWD_OFF_WRITES & !draining)) & cheap_allowed(committing, restore, dead_bits, accepting)
+    write_allowed(writing) & cheap_allowed(committing, restore, dead_bits, accepting)
     & (!draining | forall m: load_t do !load[m].pending end)
     & edge_allowed(committing, restore, dead_bits, accepting)
   ==>
@@ -922,7 +957,7 @@
 end;
 
 rule "enter runahead"
-  !draining & !runahead & open & !offer.valid
+  RUNAHEAD_ALLOWED & !draining & !runahead & open & !offer.valid
 ==>
 begin
   runahead := true;
@@ -965,6 +1000,13 @@
   undefine selected;
   selected.valid := false;
   fwd_off := false;
+  control := false;
+
+  -- power-on with both resets
+  if REGISTER_RESET then
+    register_reset();
+  end;
+
   for t: tag_t do
     normal_chunks[t] := 0;
     runahead_chunks[t] := 0;
--- /dev/null
+++ b/model/murphi/variants/messages-a1-reset-unseen.sed
@@ -0,0 +1,4 @@
+# expect: liveness property "the queue can always come to rest with every load complete" violated
+# the core does not follow a register reset and keeps the rule of its own last
+# write of FWD_OFF, the release 1.1 rule if it never wrote it
+/^procedure register_reset();$/,/^end;$/{/^  fwd_off := true;$/d}
