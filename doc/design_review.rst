Design review
=============

The plan was reviewed before design work in three independent passes, on
ordinary operation, on limits, errors and mode changes, and on budgets. A
second reading of the plan followed. Each row gives the failing case, its
severity, the fix now in the specification and the test or run that covers
it. Runs of the testbench are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 27 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Recovery by a 3-bit tag counted from the oldest uncommitted entry
       removes nothing when checkpoints open with no store between them, and
       removes correct-path chunks once a tag is reused.
     - serious
     - Commit names one checkpoint; ``rcv_squash`` names the restored
       checkpoint and every younger live one. Tags are reused only after
       commit or squash.
     - Murphi message model; runs ``checkpoints`` (empty checkpoints, all
       eight tags in use and reused, a recovery that removes nothing,
       recovery and commit at the edge a chunk is taken)
   * - DR-2
     - A chunk taken at the edge of a younger load to its line is not yet in
       the entry flops when the load compares, so the load takes stale L1D
       bytes.
     - serious
     - Stage C also compares the enqueue input register.
     - Murphi pipeline model; run ``forwarding`` (store and load at one edge
       and at each of the next four)
   * - DR-3
     - With a full queue, an age past the tail read as behind the head makes
       a load miss all older chunks.
     - serious
     - Every distance up to 2N-1 reads as ahead of the head.
     - run ``forwarding`` (a full queue with ages up to 2N-1 past the head,
       at two head positions); the same run at 32 and 48 entries by ``make
       bench-sizes``
   * - DR-4
     - A registered ``drn_ready`` repeats or loses lines or halves the rate;
       reading at the head gives 25%, two buffer lines 67%.
     - serious
     - ``drn_ready`` enables the output register directly; a read pointer
       runs ahead of the head; three buffer lines; a read only with a free
       line.
     - FIGURE drain_rate_pct in run ``workload``; run ``drain`` (random and
       alternating ``drn_ready``, each committed line once and in order)
   * - DR-5
     - Continuous searches starve the drain, a full buffer makes the guard
       replay every search, and a zero limit lets a replayed load hold the
       slot for ever.
     - moderate
     - A search needs the banks only with a winner and no replay; the guard
       counts only cycles with an unread committed line, a free buffer line
       and a search in the slot; limit 1 to 255.
     - run ``guard`` (non-hitting searches at full drain rate, hitting
       searches with the guard at its limit, ``drn_ready`` low for 300
       cycles without guard replays, the two-chunk replay that resolves)
   * - DR-6
     - A core reset inside the capture window of a status transfer gives a
       mixed word, and the old acknowledge completes the first request after
       reset.
     - moderate
     - Held crossing data is never reset and changes only while idle; each
       reset clears both halves of the crossing; each reset lasts at least
       80 ns.
     - runs ``reset_core``, ``reset_register`` and ``reset_both`` (each reset
       alone and both at minimum length, at each offset of a transfer between
       clocks, the first access after each reset); every run from a random
       start state in the simulator and in gate simulation
   * - DR-7
     - Valid bits behind a clock gate survive a core reset, and the first
       search after it forwards stale bytes.
     - minor
     - Valid, committed and runahead bits, ``fwd_valid`` and ``drn_valid``
       are ungated; every gate enable includes reset.
     - run ``reset_core`` (core reset in mid-traffic, then a search at the
       first edge out of reset)
   * - DR-8
     - ``enq_ready`` registered from state alone drops with one entry free,
       and the enqueue rate falls below 100%.
     - minor
     - The ``enq_ready`` register takes ``enq_valid`` from the port.
     - FIGURE enq_rate_pct in run ``workload``; run ``enqueue`` keeps one entry
       free
   * - DR-9
     - A central drain buffer and input register send about 2,300 wires of
       65 um along the strip.
     - moderate
     - Each slice holds the data and mask bits of its column's input, output
       and drain registers.
     - floorplan check in CI (registers of each slice in its region);
       congestion map at global route
   * - DR-10
     - The plan's cell table added to 27,000, not the stated 35,000.
     - minor
     - Estimate rebuilt from the flops up.
     - first synthesis count by module, in the run records
   * - DR-11
     - The stage budget ignored the scan flop's clock-to-output at SS.
     - minor
     - About 1,000 ps a stage and 925 ps into the banks.
     - placed timing at SS with scan, gates, derate and uncertainty
   * - DR-12
     - At 0 ps minimum input delay every core-clock input misses hold at FF
       by about 7 ps.
     - minor
     - The 0 ps minimum stays; about 740 hold cells are budgeted in the port
       rows.
     - routed hold at FF; hold cells per edge in the run records

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 27 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - A load that needs one column from two chunks of its own checkpoint
       replays for ever, because the checkpoint can't commit before the load
       completes.
     - serious
     - Rule for the core in the specification: after the second such
       replay, restore the load's checkpoint and reopen one directly before
       the load.
     - Murphi message model; run ``guard`` acts as that core
   * - SR-2
     - An L1D that waits for ``drn_valid`` before raising ``drn_ready``
       deadlocks, since the output register loads only with ``drn_ready``.
     - serious
     - The output register loads when ``drn_ready`` is high or it is empty.
     - Murphi pipeline model; run ``drain`` (ready only after valid)
   * - SR-3
     - A load presented as its store is accepted by the L1D finds the line in
       neither place.
     - serious
     - A line accepted at edge j is seen by searches up to edge j+2, and the
       L1D must return it from edge j+3; its position is written again from
       edge j+5.
     - Murphi pipeline model; run ``forwarding`` (loads at edges j to j+3)
   * - SR-4
     - A checkpoint with more chunks than entries can never commit, and the
       queue hangs.
     - moderate
     - Rule for the core: at most 32 chunks a checkpoint, which every
       accepted size holds.
     - Murphi message model; run ``drain`` (a 32-chunk checkpoint)
   * - SR-5
     - ``cmt_drained`` had no definition, so a fence could pass a store that
       was committed in the cycle before.
     - moderate
     - A level, low for two cycles after every commit and until every
       committed line is accepted.
     - run ``drain`` (low after a commit until its lines are accepted, high
       again after an empty commit)

Model checking
--------------

The Murphi models of the messages and of the search pipeline found two
faults in the specification's rules. Both are fixed in the interface
chapter, and each counterexample is a bench case.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 27 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - MC-1
     - With the queue full, a chunk offered with ``enq_ready`` low is not seen
       by a younger load presented in that cycle, which takes an older byte.
     - moderate
     - Chunks not yet taken, offered or not, are the core's concern.
     - Murphi message model; run ``forwarding`` (a load beside an offered
       chunk that waits)
   * - MC-2
     - A line accepted in the last three edges sits behind the head and, read
       by distance from the head, ranks as the youngest candidate.
     - serious
     - Youngest in queue order; accepted lines are older than every chunk
       still in the queue.
     - Murphi message and pipeline models; run ``forwarding`` (two stores
       to one byte, the older accepted)

Release 1.2 review
------------------

The forwarding disable of release 1.2 changes the architecture, so it was
reviewed before its RTL was frozen. An earlier pass on the plan's release
1.2 section gave ECO-1 to ECO-5. A further independent pass, which had only
the requirements, that section, the specification's changes and the RTL
patch, gave R-1 to R-5. Runs of the patched testbench are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 27 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO-1
     - With FWD_OFF set, a load whose only winner is a chunk of its own
       checkpoint is replayed at every attempt, the checkpoint cannot commit
       before the load completes, and the chunk never drains.
     - serious
     - The core rule is widened: while FWD_OFF is set, a load replayed twice
       restores its checkpoint and executes again after a new checkpoint
       opened directly before it.
     - Run ``recovery`` (the load replayed twice, its checkpoint restored,
       the chunk again under a new checkpoint, committed and drained, then
       the load answered). Run 26, the Murphi message model with FWD_OFF
       set and changing (no deadlock or livelock, 1,310,633 states) and its
       variant with the old rule, which fails the liveness property.
   * - ECO-2
     - Patching only the cones of changed registers leaves the bank read
       address on the old gates, so with FWD_OFF set the drain reads in the
       search's slot at the search's winner and writes wrong data to the L1D.
     - serious
     - Every endpoint whose function changes is rewired, the banks' read
       enables and addresses included, and the ECO netlist is proved equal
       to the patched RTL before routing.
     - ECO patch stage report (the 56 bank read pins among the 138
       endpoints behind the proved cuts); equivalence before routing and the
       sign-off's equiv check (run 23); run ``drain`` (drained lines checked
       with FWD_OFF set and a search with a winner at every edge)
   * - ECO-3
     - Nothing makes a configuration named ``kvsq_forward_off`` include the
       locked limits, and the ECO's goals could be set after its cone is
       seen.
     - serious
     - The configuration includes the locked limits of ``kvsq_forward_off``;
       its goals were committed before the first routed ECO run.
     - Sign-off lock check on ``kvsq_forward_off``; the ECO run record
   * - ECO-4
     - Goals from the cone alone leave out hold, scan and repair cells and
       the nets that the router moves.
     - moderate
     - Goals are the cone plus stated allowances.
     - Sign-off goals check on ``kvsq_forward_off`` (run 23: 65 cells
       added, 4 removed, 229 nets rerouted)
   * - ECO-5
     - A core reset that clears FWD_OFF lets the first loads after every
       bring-up reset forward.
     - moderate
     - CONTROL lives in the register domain, is cleared by the register reset
       alone and reaches the core through a synchronizer; each search samples
       FWD_OFF once.
     - Runs ``reset_core`` (written in the core reset, searched in the first
       cycle out of it; kept through it), ``reset_register`` (cleared with a
       search every cycle), ``reset_both`` (bring-up order, and writes at
       every phase of ``apb_clk`` against ``clk``), ``forwarding`` (writes
       with searches in flight around the window)
   * - R-1
     - Replacing whole fan-in cones back to registers copies the conflict
       and found encoders of all eight slices, about 2,000 gates, and places
       the bank-address path anew.
     - moderate
     - The patch is cut at nets of the routed netlist: six proved AND gates
       on stage A nets serve 138 of the 147 changed endpoints, and only nine
       endpoints take whole cones, cut in turn at nets of the routed database
       that compute the same function. The patch adds 65 cells.
     - Release 1.2 run record (cut proofs, run 23); setup at SS of +130.7 ps
       in run 23
   * - R-2
     - After both resets, CONTROL written between the release of the
       register reset and the core reset reads 1, where the specification
       said every register reads its reset value.
     - minor
     - CONTROL is named as the exception.
     - Run ``reset_both`` (bring-up order)
   * - R-3
     - A write taken just before the core leaves reset has p at the first
       edge out of reset, where the window allowed either value although the
       core reset section promised the new one.
     - minor
     - The promise is made for a write that completed before the core left
       reset.
     - Run ``reset_core`` (writes at each ``apb_clk`` cycle of the reset)
   * - R-4
     - The early end of the window had no margin for the difference between
       the two clock trees' latencies.
     - minor
     - One ``clk`` period more on each side of the window.
     - Run ``forwarding`` and ``reset_both`` (the window at every phase);
       not run at gate level with delays
   * - R-5
     - The resets section said either reset clears both halves of every
       crossing, which contradicts FWD_OFF being kept through a core reset.
     - minor
     - The rule is narrowed to the request and acknowledge crossing, and the
       FWD_OFF level is described.
     - Run ``reset_core`` (FWD_OFF kept through a core reset alone)

Release 1.3 review
------------------

The 1 GHz grade of release 1.3 changes the clock period, the port budgets
and the limits, so the plan's release 1.3 section was reviewed before the
grade's limits were locked, by the same method as the first review. It gave
GR-1 to GR-5. Run 28 is the grade's first synthesis and placement, and run
32 the whole sign-off of all three levels from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 27 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - GR-1
     - With a sixth search stage in the grade, the answer to a load
       presented in cycle t comes in cycle t+6. The core's load pipe merges
       forwarded bytes at the fifth cycle in both bins, so it takes that
       answer as the one for the load presented in t+1. The grade would not
       fit release 1.1's slot, and the locked reference model, which answers
       in five cycles, would fail it as well.
     - serious
     - Every answer comes exactly five cycles after its search in both
       grades, and the grade's goal on forwarding latency is exactly five
       cycles. The select stage closes within the five stages. Synthesis
       at 1.000 ns maps the youngest-older search as a chain of 11 AND
       gates of about 360 ps, where release 1.1 had 17 of about 510 ps.
     - The locked testbench on the grade's RTL and netlists, every answer
       compared cycle by cycle with the reference model, with goal
       ``bench_fwd_latency_cycles`` at min 5 and max 5 (the sign-off's
       bench and gatesim checks of ``kvsq_1ghz``, run 32); placed setup at
       SS of +43.0 ps in run 28
   * - GR-2
     - The grade keeps release 1.1's grid, whose M7 straps are its supply
       pins, while the current rises 1.25 times and more SLVT cells leak. A
       workload clocked at 1.25 ns would show the IR analysis the activity
       of 800 MHz.
     - moderate
     - The grade's design description gives ``clk`` as 1.000 ns, so the
       workload that sets power and drop runs at 1 GHz, and each bank is
       taken at 2.5 mW. Release 1.1's drop was 1.01%, so the grid is kept.
       The M6 strap pitch is derived again, with the M7 straps kept, only if
       the drop exceeds 2.4%.
     - The sign-off's power and ir checks on ``kvsq_1ghz`` with the
       workload at 1.000 ns and the banks at 2.5 mW (run 32), whose log
       gives the workload's period
   * - GR-3
     - Budgets scaled with the period (400, 448 and 544 ps in, 500 and
       400 ps out) hold only if the neighbours' paths shrink as well. A
       vector register file or L1D left at its 800 MHz figures, such as
       560 ps on the search inputs, would miss at chip level by up to 136 ps
       while both blocks pass their own sign-off.
     - moderate
     - The budgets keep their share of the period, because both neighbours
       are closed at 1 GHz in the same bin. The integration chapter gives,
       for each interface, the largest external delay that the grade's
       layout accepts (its budget plus its worst port slack at SS).
     - The grade's sign-off slack by port group (run 32); the table of
       accepted external delays in the integration chapter, from that run
   * - GR-4
     - The locked testbench was written and run with ``clk`` at 1.25 ns. A
       reset minimum given in ``clk`` cycles would last only 64 ns at 1 GHz,
       and the testbench would still pass.
     - minor
     - The reset minimum is given in time, 80 ns in both grades, and the
       testbench applies it in time. It takes the period from the design description, so the
       grade's runs clock ``clk`` at 1.0 ns, ten ``clk`` cycles to each
       ``apb_clk`` cycle.
     - The locked testbench at 1.0 ns on the grade (the sign-off's design
       and bench checks of ``kvsq_1ghz``, run 32); the reset length in
       ``clk`` cycles for each grade in the interface specification, Resets
   * - GR-5
     - A size check set at 94,000 cells, twice the first plan's 47,000,
       would let synthesis at the tighter period grow to several times the
       frozen design's 40,000 cells and still pass.
     - minor
     - The grade's size check is set at 80,000 cells, twice the size as
       corrected at RTL freeze, and its configuration tightens the check's
       ratio to 1.0, so 80,000 synthesized cells is the bar itself.
     - The sign-off's size check on ``kvsq_1ghz`` against 80,000 cells
       (run 32); 40,540 cells at the grade's first synthesis (run 28)

Release 1.4 review
------------------

The release 1.4 section of the plan, spare cells in the 1 GHz grade and
the metal-only revision A1, was reviewed once by the same method, looking
for failures in operation, at limits, resets and mode changes, and against
the budgets. It gave SP-1 to SP-4. Run 34 is A0's layout and sign-off, run
35 A1's metal-only change and sign-off, and run 37 the whole sign-off of
all four levels from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 27 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP-1
     - Power-on with both resets for 80 ns: A1 sets FWD_OFF, and a core that
       has not written CONTROL does not apply release 1.2's widened restore
       rule. A store S and a younger load L of byte 0 in checkpoint 0: L has
       a winner and is replayed, checkpoint 0 cannot commit before L
       completes, S cannot drain before it commits, so L is replayed for
       ever. A register reset alone in mid-traffic does the same.
     - serious
     - In A1 a register reset sets FWD_OFF only where it meets a core
       reset, and a register reset alone keeps the value that the core
       wrote. The register reset mend makes this change in metal alone,
       on three spare gates in A1 and three in the derivative. The core
       applies the widened rule from each of its own resets until its own
       write of 0 to FWD_OFF has completed. The interface specification
       (Rules for the core) and the integration chapter say so, and STATUS
       bit 25 shows the value that the searches take.
     - The bench case of a register reset alone in mid-traffic, after
       which a chunk and a younger load of one checkpoint must forward in
       the fifth cycle, and which fails on the copies without the mend;
       the bench cases of A1 with a store and a younger load of one
       checkpoint straight after both resets, the core following the rule;
       A1's message model with the mend, with a register reset that the
       core does not see, and its two variants (``make model-a1r``); the
       sign-off of ``kvsq_1ghz_a1`` and ``kvsq_e32`` on their mended
       layouts
   * - SP-2
     - The bench's common start holds both resets for 80 ns and writes no
       register, so on A1 every run starts with FWD_OFF set: the checkpoint
       case that needs a hit and the guard case fail, and so do the bench,
       the gate-level runs and the mutants of ``kvsq_1ghz_a1``.
     - serious
     - The A1 testbench patch clears FWD_OFF in the common start and waits
       out the write window. The register and reset cases leave FWD_OFF as
       the resets set it, and check that both resets set it and that a
       register reset alone keeps it.
     - The bench, coverage and mutants of ``kvsq_1ghz_a1`` in CI and in
       ``make signoff`` (runs 35 and 37); the reset value and STATUS bit 25
       cases of the A1 patch and of the mend's bench patch
   * - SP-3
     - Spare flops with a tied clock outside the chains fail the floorplan
       and scan check (every flop scanned, chains cover every flop), are
       refused as unread registers by the equivalence job, and a later change
       that needs a flop would have to join an unbalanced leaf of the built
       tree in metal alone and lose full scan.
     - moderate
     - Spare flops are scan flops on the ungated ``clk`` (four on
       ``apb_clk``), inserted before scan stitching so that the chains and
       the tree take them, with D tied. The equivalence jobs take the unused
       spare cells out of their copy and list the spare registers with the
       reason.
     - The floorplan and scan check on A0 and A1 with its wrong inputs
       (spare group removed, spare flop off its chain, spare gate untied);
       the scan shift through all 17 chains of both; the equivalence of A0's
       placed netlist in CI (runs 34, 35 and 37)
   * - SP-4
     - A goal on rerouted nets counted from A1's touched nets alone is
       missed when the router moves neighbours or repairs pin access, and
       the draft claimed that every other wire is kept, which no check
       reads.
     - minor
     - The goal is the 8 touched nets with three moved neighbours each and
       one pin-access repair for each of the 8 reconnected pins, 40 in all,
       fixed before the first routed A1 run. The register reset mend adds
       46 by the same rule, fixed before its first routed run, so A1's goal
       is 86 and the derivative's 46. The claim is dropped.
     - The sign-off's frozen and goals checks on ``kvsq_1ghz_a1`` (runs 35
       and 37) and on ``kvsq_e32``

Release 1.5 review
------------------

The release 1.5 section of the plan, the 32-entry derivative ``kvsq_e32``,
was reviewed once by the same method as release 1.4. It gave DV-1 to DV-5.
Run 39 is the derivative's first synthesis and floorplan, run 40 its
placement with spare cells, run 41 its testbench, coverage and mutants at
32 entries with the comparisons at 48, run 42 A0's rebuild against release
1.4, run 43 the derivative's global route and run 45 its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 27 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DV-1
     - The design description has no key for a parameter, and the testbench
       may not override one. Without a patch of the RTL, the derivative's
       testbench, coverage and mutants run at the default 48 entries and
       pass, synthesis and equivalence elaborate 48, and the 60,800-cell
       ceiling lets the 40,171-cell netlist through. If only synthesis is
       set to 32, the gate-level ``registers`` run reads CONFIG as 32
       against an expected 48 and fails.
     - serious
     - The entry count is set by a patch in ``derivative/e32/``, applied to
       the copy, in the top module and the testbench. The workload run
       prints ``FIGURE config_entries N`` from CONFIG, and the locked goal
       ``bench_config_entries`` holds N to exactly 32.
     - The sign-off of ``kvsq_e32`` with the goal (run 45); the same
       configuration pointed once at the 48-entry copy, which fails the
       goal (run 41)
   * - DV-2
     - At 32 entries the wrapped-commit round 31 of run ``recovery`` needs
       up to 38 entries, the 32 chunks of one checkpoint and then blocking
       and squashed chunks with nothing committed, and waits for ever on a
       full queue (BENCH FAIL).
     - serious
     - All twelve runs are tried at 32 entries first. A run that cannot
       pass at 32 by its own stimulus takes a bound derived from the
       reference model's entry count in the derivative's bench patch. At
       48 entries the patched testbench drives exactly the locked stimulus.
     - The twelve runs at 32 entries before and after the patch, recorded;
       the patched testbench's logs at 48 entries equal to the locked
       testbench's apart from the added FIGURE line, for every run and
       seed; coverage and mutants at 32 entries (all run 41)
   * - DV-3
     - The floorplan derives the slice width only while the grade's frozen
       slice width is unset, but the spare stage read that frozen width in
       every case, so its grid could not follow a derived floorplan.
     - moderate
     - The spare stage takes the slice and central columns from the
       floorplan's regions, read from the floorplan's DEF because
       placement drops them after its first pass. A0's final DEF stays
       byte for byte as in release 1.4.
     - A0's final DEF with the md5 of release 1.4's (run 42); the
       derivative's spare report from its own regions (run 40)
   * - DV-4
     - The plan's draft gave 19 um slices and 144 south pins a slice. The
       banks stay in the slices, so a slice is about 23 um wide, and
       ``ld_mask`` adds 8 pins a slice. The 152 south pins of a slice fall
       on about 21 um, one every 0.138 um against 0.148 um in release 1.1,
       about 7% denser.
     - minor
     - The plan gives the derived figures: slices of 22.950 um, a central
       region of 43.902 um and 152 south pins a slice on 20.95 um. Pin
       spans and the global-route overflow at the south edge and the bank
       row are judged before any detailed route.
     - The floorplan report of slice widths and pins a slice (run 39); the
       global-route overflow map at the south edge (run 43)
   * - DV-5
     - On A0's grid the derivative takes about 52 groups, 40 in the slices
       and 12 in the central region, with 524 cells and ties, about 1.5% of
       the final cells and not about 1% as the draft gave.
     - minor
     - The plan states about 52 groups and about 1.5%, within the floorplan
       and scan check's band of 0.5 to 2.0%. The 20 um reach, not the
       share, sets the count.
     - The spare report (run 40, 52 groups, 472 spare cells and 52 ties);
       the spare items of the floorplan and scan check on the derivative
       (run 45)

Release 1.6 review
------------------

The release 1.6 section of the plan, the low-power revision ``kvsq_lp``
with gated bank clocks, was reviewed once by the same method, against the
timing and power budgets as well. It gave LP-1 to LP-3. Run 48 is the
revision's first synthesis, its enable duty and its placement, run 49 its
first routed layout and power, and run 50 its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 27 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - LP-1
     - The draft put the bank gates behind ``kvsq_clock_gate``'s
       ``ICGx1``, which the repairs may not resize. Into one 25 fF clock
       pin it takes 144 to 153 ps with about 300 ps of slew at SS, so its
       clock pin must arrive about 210 ps ahead of the bank's drivers,
       against about 105 ps with release 1.1's bank buffer. Banks 2, 3 and 5
       already arrived 10 to 15 ps late in release 1.1, and through ``ICGx1``
       they would arrive about 55 ps after their drivers at SS, about 45 ps
       worse for hold at each of their 78 inputs, with +5.9 ps of hold slack
       today.
     - serious
     - The bank gates have a wrapper of their own around ``ICGx8DC``, about
       40 ps into one pin at SS. Each is placed where the bank buffer sits
       and hung on the tree in its place. The enable budget counts the
       gate's delay and its setup, placement sets the early latency on the
       gate clock pins, and the tree stage reports target and arrival of
       every gate and bank pin at SS and FF.
     - The tree stage's bank table at SS and FF (run 49); hold at FF and the
       hold cells at bank inputs, 346 against release 1.1's 413 (runs 49 and
       50); the setup of the gate enables at placement (run 48) and at
       sign-off (run 50)
   * - LP-2
     - The draft's fallback enable, the found bit with the drain read,
       still holds the decision across the strip, because ``drain_read =
       pending & room & ~take``. Write gating alone gives 54.4 mW, above the
       52.0 mW target.
     - minor
     - The fallback is ``found | (pending & room)``, to be used only if the
       exact enable misses at placement, with its duty measured on the RTL
       workload first. The read gates must stay closed in more than 14.2% of
       cycles.
     - The enable duty table from the RTL workload (run 48): the fallback is
       high in 86.6% of cycles and would give 52.14 mW, so the exact enable,
       with +176.6 ps at placement, is used; power at the first routed
       layout, 47.39 mW (run 49)
   * - LP-3
     - The draft put the gates in the bank halo, but the rows are cut
       around each halo, so no cell can stand there.
     - minor
     - Each gate sits in the row of its clock pin just west of the halo,
       where the bank buffer sits in release 1.1.
     - The bank clock gate item of the floorplan and scan check with its
       wrong copy (runs 48 and 50); the picture of bank 0's west edge in the
       run record
