--- a/model/murphi/Makefile
+++ b/model/murphi/Makefile
@@ -5,6 +5,7 @@
 BUILD ?= $(abspath ../../build/model)
 
 MODELS := kvsq_messages kvsq_pipeline
+CONFIGURATIONS := $(sort $(basename $(notdir $(wildcard configurations/*.sed))))
 VARIANTS := $(sort $(basename $(notdir $(wildcard variants/*.sed))))
 
 RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off --colour off
@@ -15,8 +16,8 @@
 
 all: check variants
 
-check: $(MODELS:%=$(BUILD)/%.pass)
-	@grep -H "states, " $(MODELS:%=$(BUILD)/%.log)
+check: $(MODELS:%=$(BUILD)/%.pass) $(CONFIGURATIONS:%=$(BUILD)/configurations/%.pass)
+	@grep -H "states, " $(MODELS:%=$(BUILD)/%.log) $(CONFIGURATIONS:%=$(BUILD)/configurations/%.log)
 
 variants: $(VARIANTS:%=$(BUILD)/variants/%.fail)
 
@@ -39,9 +40,37 @@
 	  exit 1; \
 	fi
 
-# broken variants: a sed script applied to a copy of the model it names
+# configurations: a sed script applied to a copy of the model it names, which
+# must pass like the model
 .SECONDEXPANSION:
-$(VARIANTS:%=$(BUILD)/variants/%.m): $(BUILD)/variants/%.m: variants/%.sed kvsq_$$(firstword $$(subst -, ,$$*)).m
+$(CONFIGURATIONS:%=$(BUILD)/configurations/%.m): $(BUILD)/configurations/%.m: configurations/%.sed kvsq_$$(firstword $$(subst -, ,$$*)).m
+	@mkdir -p $(@D)
+	sed -f $< $(word 2,$^) > $@
+	@if cmp -s $(word 2,$^) $@; then \
+	  echo "$*: the configuration does not change the model"; exit 1; \
+	fi
+
+$(CONFIGURATIONS:%=$(BUILD)/configurations/%.c): $(BUILD)/configurations/%.c: $(BUILD)/configurations/%.m
+	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<
+
+$(CONFIGURATIONS:%=$(BUILD)/configurations/%.verifier): $(BUILD)/configurations/%.verifier: $(BUILD)/configurations/%.c
+	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread
+
+$(CONFIGURATIONS:%=$(BUILD)/configurations/%.pass): $(BUILD)/configurations/%.pass: $(BUILD)/configurations/%.verifier
+	@echo "checking $*"
+	@if timeout $(TIME_LIMIT) $< > $(BUILD)/configurations/$*.log 2>&1 && grep -q "No error found" $(BUILD)/configurations/$*.log; then \
+	  touch $@; \
+	else \
+	  grep -v "states explored" $(BUILD)/configurations/$*.log | tail -40; \
+	  echo "$*: FAILED (error, crash or more than $(TIME_LIMIT) s)"; \
+	  exit 1; \
+	fi
+
+# broken variants: a sed script applied to a copy of the model it names, or
+# of the configuration whose name it begins with
+variant_base = $(or $(firstword $(foreach c,$(CONFIGURATIONS),$(if $(filter $(c)-%,$(1)),$(BUILD)/configurations/$(c).m))),kvsq_$(firstword $(subst -, ,$(1))).m)
+
+$(VARIANTS:%=$(BUILD)/variants/%.m): $(BUILD)/variants/%.m: variants/%.sed $$(call variant_base,$$*)
 	@mkdir -p $(@D)
 	sed -f $< $(word 2,$^) > $@
 	@if cmp -s $(word 2,$^) $@; then \
--- a/model/murphi/README.rst
+++ b/model/murphi/README.rst
@@ -8,9 +8,12 @@
 
 ``kvsq_messages.m`` is the model of the messages. Each rule is one clock edge
 at which any mix of enqueue, search, commit, recovery with its squash mask,
-runahead exit and L1D acceptance is taken, applied in the order the Interface
-chapter gives. The core and the L1D are its environment and keep their own
-rules. A message that a state does not expect is an error.
+runahead exit, L1D acceptance and a write of FWD_OFF is taken, applied in the
+order the Interface chapter gives. The core and the L1D are its environment
+and keep their own rules. A message that a state does not expect is an error.
+The model as it stands holds FWD_OFF clear and checks release 1.1. Its
+forward-off configuration checks release 1.2, in which the core writes
+FWD_OFF at any edge.
 
 ``kvsq_pipeline.m`` is the model of the search pipeline. It runs stages C, S,
 A and M cycle by cycle over the entries, the enqueue input register, the
@@ -22,13 +25,16 @@
 Running
 -------
 
-``make -C model/murphi`` checks both models and then every broken variant.
-It needs the Debian package ``rumur``. Each model is translated by rumur for
-four threads, compiled with ``cc -O2 -mcx16`` and run under a limit of 300 s,
-in ``build/model``. A model passes only when its verifier reports no error
-within the limit. A variant passes only when its verifier exits with the error
-it is written for. ``make check`` runs the models alone and ``make variants``
-the variants alone. The models run outside CI.
+``make -C model/murphi`` checks both models and the forward-off
+configuration, and then every broken variant. It needs the Debian package
+``rumur``. Each model is translated by rumur for four threads, compiled with
+``cc -O2 -mcx16`` and run under a limit of 300 s, in ``build/model``. A
+configuration is a sed script in ``configurations/`` applied to a copy of the
+model its name begins with. A model or a configuration passes only when its
+verifier reports no error within the limit. A variant passes only when its
+verifier exits with the error it is written for. ``make check`` runs the
+models and the configuration alone and ``make variants`` the variants alone.
+The models run outside CI.
 
 Message model
 -------------
@@ -47,6 +53,18 @@
 executes the load again as the first request of a new checkpoint. The L1D
 raises ``drn_ready`` only while ``drn_valid`` is high.
 
+In the forward-off configuration the core writes FWD_OFF at any edge, to set
+or to clear it, with or without a search at that edge. A register reset that
+clears FWD_OFF acts as such a write. The search at the edge of a write may
+see the old or the new value, and every later search sees the new one. A
+search with a winner that sees FWD_OFF set is answered with a replay and
+leaves the banks to the drain. From the edge of its write the core applies
+the rule for the new value. While it has set FWD_OFF it counts every replay
+of a load, and after the second it restores the load's checkpoint and
+executes the load again as the first request of a new checkpoint. A load
+issued in runahead is never restored by this rule and waits for the runahead
+exit.
+
 .. list-table::
    :header-rows: 1
    :widths: 22 78
@@ -70,14 +88,19 @@
        chunk the search selects always squashes the load too
    * - deadlock
      - from every state the core can stop issuing and the queue comes to
-       rest with every load complete
+       rest with every load complete, with FWD_OFF set or clear and, in the
+       forward-off configuration, after any sequence of writes
 
 Deadlock freedom is checked from a drain that may start in any state: the
 core issues nothing new except the load it must execute again, commits as
 soon as it may and restores by its own rule, and the L1D takes every line
-offered. The work left (chunks, offered chunk, loads, the load to execute
-again, runahead) never grows while draining, and the liveness property asks
-that every draining state can reach a state in which it has dropped, or rest.
+offered. It writes FWD_OFF no more, so the drain keeps the value that the
+last write left, and a load may have seen the other value before. The work
+left (chunks, offered chunk, loads, the load to execute again, runahead)
+never grows while draining, and the liveness property asks that every
+draining state can reach a state in which it has dropped, or rest. A load
+replayed forever with the checkpoint blocked behind it is the livelock that
+this property finds.
 
 Pipeline model
 --------------
@@ -123,38 +146,52 @@
 
 .. list-table::
    :header-rows: 1
-   :widths: 40 30 30
+   :widths: 28 24 24 24
 
    * - size
      - messages
+     - forward-off
      - pipeline
    * - entries (positions)
      - 3 (6)
      - 3 (6)
+     - 3 (6)
    * - checkpoint tags
      - 2
+     - 2
      - 1
    * - line addresses
      - 1
      - 1
+     - 1
    * - columns of bytes
      - 2 of 2
      - 2 of 2
+     - 2 of 2
    * - store masks
      - byte 0, column 0, column 1
+     - byte 0, column 0
      - byte 0, column 0, column 1
    * - loads
      - 1 in flight, all bytes
+     - 1 in flight, all bytes
      - 1 followed, all bytes
    * - drain buffer lines
      - 3
      - 3
+     - 3
    * - guard limit
      - none
+     - none
      - 1
    * - runahead
      - yes
+     - yes
      - no
+   * - FWD_OFF
+     - clear
+     - written at any edge
+     - not modelled
 
 .. list-table::
    :header-rows: 1
@@ -165,22 +202,27 @@
      - rules fired
      - time on 4 threads
    * - messages
-     - 1,433,267
-     - 11,007,861
-     - 60 to 75 s
+     - 1,427,178
+     - 11,001,772
+     - 113 to 114 s
+   * - forward-off
+     - 1,310,633
+     - 23,105,959
+     - 153 to 160 s
    * - pipeline
      - 1,133,026
      - 37,698,965
-     - 117 to 127 s
+     - 117 to 158 s
 
-Both models report no error. The times were taken on a shared 15-core
-machine under load from other jobs.
+Both models and the forward-off configuration report no error. A whole run
+of ``make``, every variant included, takes about 18 minutes. The times were
+taken on a shared 15-core machine under load from other jobs.
 
 Broken variants
 ---------------
 
 Each variant is a sed script in ``variants/`` applied to a copy of the model
-its name begins with.
+its name begins with, or of the configuration whose name it begins with.
 
 .. list-table::
    :header-rows: 1
@@ -221,6 +263,10 @@
    * - messages-reexec-same-checkpoint
      - the load executed again joins the checkpoint of the chunks before it
      - replayed again
+   * - messages-forward-off-old-rule
+     - with FWD_OFF set the core keeps the release 1.1 rule and restores only
+       a load replayed for two chunks of its own checkpoint
+     - deadlock
    * - pipeline-drained-unseen
      - stage C stops comparing a line at its acceptance
      - answer differs
@@ -287,6 +333,26 @@
 search with a specified answer that selects its chunk has read the bank. The
 hold is kept as a margin.
 
+With FWD_OFF set the rule of release 1.1 deadlocks, as the variant
+messages-forward-off-old-rule shows. The core opens a checkpoint, stores S1
+with the mask of column 0, offers S2 with the same mask and line, and
+presents a load L of all four bytes behind S2. FWD_OFF is written at the
+edge that takes S2 and L's first search, and that search already sees it
+set. S2 is the only winner of bytes 0 and 1, so L is replayed, and so is
+every later search of L. The checkpoint cannot commit before L completes, so
+S2 never drains, and a core that restores only for two winners in a column
+never restores. The wider rule of the Interface
+chapter, Rules for the core, resolves it. After the second replay the core
+restores the checkpoint, which removes S1 and S2, and L executed again in a
+new checkpoint finds no winner.
+
+Where the winner of a load lies in an older checkpoint, the restore of the
+wider rule removes no chunk older than the load, and the load executed again
+in a checkpoint of its own waits until that chunk drains. Such a restore may
+repeat while the chunk drains. The work left therefore counts the load to
+execute again as one, like a load in flight, so that no restore makes it
+grow.
+
 What the models leave out
 -------------------------
 
@@ -311,3 +377,17 @@
 committed line waits, so the free-line condition of the guard is not
 exercised. Error flags, registers, the APB port, resets and cause 3 are not
 modelled.
+
+The forward-off configuration leaves out the store mask of column 1. With it
+the run has 5.7 million states and takes about ten minutes. Under FWD_OFF
+every store on the line is a winner for a load of all bytes, so the masks
+only matter to the answers after FWD_OFF is cleared, and the message model
+checks those answers with all three masks. The window of a write is one edge
+in the model, the edge of the write, where the specification gives two (the
+searches taken at edges p-1 and p). Two searches of one load within the
+window that see the new value and then the old one are therefore not
+modelled. The core applies the rule for the new value from the edge of its
+write, not from the end of the access, so the replays in between count by
+the new rule. The pipeline model has no FWD_OFF, so the stage at which a
+search samples it, the bank slot of a search replayed under it, the
+starvation guard and the counters are left to the testbench.
--- /dev/null
+++ b/model/murphi/configurations/messages-forward-off.sed
@@ -0,0 +1,3 @@
+# FWD_OFF written at any edge, with the column 1 store mask left out
+s/^  FWD_OFF_WRITES: false;$/  FWD_OFF_WRITES: true;/
+s/^  STORE_MASKS: 3;$/  STORE_MASKS: 2;/
--- a/model/murphi/kvsq_messages.m
+++ b/model/murphi/kvsq_messages.m
@@ -12,6 +12,9 @@
   LOAD_MASKS: 1;
   NONE: ENTRIES + 1;
 
+  -- FWD_OFF stays clear unless the forward-off configuration sets this
+  FWD_OFF_WRITES: false;
+
 -- queue positions are counted from the oldest position a search can still
 -- see, so the state does not repeat for every rotation of the ring
 type
@@ -85,6 +88,9 @@
     mask: load_mask_t;
   end;
 
+  -- FWD_OFF as the core has set it
+  fwd_off: boolean;
+
   -- youngest uncommitted chunk selected by the search at the last edge
   selected: record
     valid: boolean;
@@ -385,11 +391,12 @@
 end;
 
 -- one clock edge, in the order the specification applies its requests
-procedure edge(searching: boolean; l: load_t; committing: boolean; restore: 0..TAGS+1; dead_bits: boolean; accepting: boolean);
+procedure edge(writing: boolean; searching: boolean; l: load_t; seen: boolean; committing: boolean; restore: 0..TAGS+1; dead_bits: boolean; accepting: boolean);
 var
   take: boolean;
   winner: winners_t;
   replay: boolean;
+  disabled: boolean;
   own: boolean;
   hit: boolean;
   needs_banks: boolean;
@@ -410,9 +417,15 @@
   load_runahead: boolean;
 begin
   take := offer.valid & enq_ready();
+  disabled := false;
   needs_banks := false;
   sel := false;
 
+  -- a write of FWD_OFF by the core, or its clear by a register reset
+  if writing then
+    fwd_off := !fwd_off;
+  end;
+
   -- drain acceptance
   if accepting then
     if head = commit_ptr then
@@ -473,7 +486,11 @@
         end;
       end;
     end;
-    needs_banks := hit & !replay;
+
+    -- a search with a winner under FWD_OFF is replayed and leaves the banks
+    -- to the drain
+    disabled := seen & hit & !replay;
+    needs_banks := hit & !replay & !seen;
   end;
 
   -- commit
@@ -585,8 +602,9 @@
 
   -- answer
   if searching & !squashed_load then
-    if replay then
-      if own & load[l].replays < 2 then
+    if replay | disabled then
+      -- while the core has set FWD_OFF every replay counts toward the restore
+      if (own | fwd_off) & load[l].replays < 2 then
         load[l].replays := load[l].replays + 1;
       end;
       if own & load[l].again then
@@ -787,7 +805,7 @@
     end;
   end;
   if reexec.pending then
-    n := n + 2;
+    n := n + 1;
   end;
   if runahead then
     n := n + 1;
@@ -814,23 +832,26 @@
     & (restore != TAGS + 1 | runahead);
 end;
 
-ruleset l: load_t; committing: boolean; restore: 0..TAGS+1; dead_bits: boolean; accepting: boolean do
+-- a search at the edge of a write of FWD_OFF may see either value
+ruleset writing: boolean; l: load_t; seen: boolean; committing: boolean; restore: 0..TAGS+1; dead_bits: boolean; accepting: boolean do
   rule "edge with search"
-    load[l].pending & cheap_allowed(committing, restore, dead_bits, accepting)
+    load[l].pending & (!writing | (FWD_OFF_WRITES & !draining))
+    & (seen = fwd_off | writing)
+    & cheap_allowed(committing, restore, dead_bits, accepting)
     & edge_allowed(committing, restore, dead_bits, accepting)
   ==>
   var
     before: 0..4*ENTRIES;
   begin
     before := work();
-    edge(true, l, committing, restore, dead_bits, accepting);
+    edge(writing, true, l, seen, committing, restore, dead_bits, accepting);
     drain_step(before);
   end;
 end;
 
-ruleset committing: boolean; restore: 0..TAGS+1; dead_bits: boolean; accepting: boolean do
+ruleset writing: boolean; committing: boolean; restore: 0..TAGS+1; dead_bits: boolean; accepting: boolean do
   rule "edge"
-    cheap_allowed(committing, restore, dead_bits, accepting)
+    (!writing | (FWD_OFF_WRITES & !draining)) & cheap_allowed(committing, restore, dead_bits, accepting)
     & (!draining | forall m: load_t do !load[m].pending end)
     & edge_allowed(committing, restore, dead_bits, accepting)
   ==>
@@ -840,7 +861,7 @@
   begin
     before := work();
     l := 0;
-    edge(false, l, committing, restore, dead_bits, accepting);
+    edge(writing, false, l, false, committing, restore, dead_bits, accepting);
     drain_step(before);
   end;
 end;
@@ -943,6 +964,7 @@
   reexec.pending := false;
   undefine selected;
   selected.valid := false;
+  fwd_off := false;
   for t: tag_t do
     normal_chunks[t] := 0;
     runahead_chunks[t] := 0;
--- /dev/null
+++ b/model/murphi/variants/messages-forward-off-old-rule.sed
@@ -0,0 +1,4 @@
+# expect: liveness property "the queue can always come to rest with every load complete" violated
+# with FWD_OFF set the core keeps the release 1.1 rule and restores only a load
+# replayed for two chunks of its own checkpoint
+s/^      if (own | fwd_off) \& load\[l\]\.replays < 2 then$/      if own \& load[l].replays < 2 then/
