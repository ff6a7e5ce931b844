Release 1.5
===========

Release 1.5 adds the 32-entry derivative ``kvsq_e32``, the 800 MHz block
with A1's function in an outline of its own. This record covers its first
synthesis and outline (run 39), its placement with spare cells (run 40), its
testbench, coverage and mutants at 32 entries (run 41), the rebuild of A0
and release 1.1 with the changed spare stage (run 42), its global route and
congestion map (run 43), its first routed layout and sign-off (run 44), the
sign-off after the bench patch (run 45), ``make signoff`` of the five levels
from a clean checkout (run 46) and the derivative's release bars (run 47).

Run 39, first synthesis and outline
-----------------------------------

Synthesis of the copy at 32 entries and 1.25 ns ran in 15 s on 8 threads:

.. code-block:: text

   29992 cells, 7558 of them registers, area 6183.4; the clock of 1250 ps is met with 0 ps to spare, by an estimate of the layout
   LVT 29394 98.0%, SLVT 590 2.0%, macros 8

The plan estimated about 30,400 cells from 599 cells an entry. The count
lies 1.3% below it, so the plan's size stands. The floorplan stage was first
run with no outline frozen, and stopped with the die that 48% and 4:1 give,
229.662 x 59.130 um. That die went into the derivative's settings, the
floorplan and scan check, the plan and a goal on ``die_area_um2`` in one
commit (9687e49), before any placement:

.. code-block:: text

   1_floorplan.rpt
   cell area              4348.8 um2
   macro area             1872.6 um2 (8 banks)
   core                  227.502 x 56.970 um (211 rows of 4213 sites)
   die                   229.662 x 59.130 um
   utilization             48.00 % of the core by cells and macros
   slice width            22.950 um (80.8 % of cell and macro area in slices)
   central region         43.902 um, 92.880 to 136.782
     south   152 pins      2.080 to    23.030 um  0.138 um apart  M3 M5
     north    72 pins      2.080 to    23.030 um  0.291 um apart  M3 M5

Run 40, placement with spare cells
----------------------------------

The spare stage stopped at first: it looked up the slice regions in the
placed database, but placement drops them after its first pass (``the
floorplan has no region slice_0``). It now reads them from the
floorplan's DEF (5bf3f99). It placed 52 groups, 40 in the slices and 12 in
the central region, with 472 spare cells and 52 ties, as the review
expected (DV-5).

The stage's setup figure just after insertion was -140.2 ps, and its worst
path is now kept in ``4_spare.rpt``:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: spare_g00_flop_clk (rising edge-triggered flip-flop clocked by clk)
       57  182.3 1211.0  256.4  756.4 ^ scan_en (in)
                 1697.2  451.2 1207.7 ^ spare_g00_flop_clk/SE (SDFHx1_ASAP7_75t_L)
                        -142.6 1067.4   library setup time
                               -140.2   slack (VIOLATED)

The stage joins each spare flop's SE to the ``scan_en`` port's net, which is
not buffered until the repair stage, so 57 loads hang on the port with a
1.2 ns slew. A0's -411.5 ps of release 1.4, read again from its unchanged
database, is the same path at 1 GHz: 60 loads, 197.0 fF, 1,304 ps of slew,
arriving at 1,211.7 ps against 1,000 ps. Repair builds the ``scan_en`` tree
in the next stage (+168.4 ps in the derivative, +51.3 ps in A0), and the
functional sign-off holds ``scan_en`` low.

After detailed placement, setup at SS with ideal clocks read +163.2 ps
(release 1.1: +100.8 ps), and the floorplan and scan check passed:

.. code-block:: text

   PASS  outline                      die 229.662 x 59.130 um, frozen 229.662 x 59.130 um
   PASS  spare count                  524 cells in 52 groups of 9 to 10 cells and a tie, 1.62 % of 32366 cells, all but fill, taps and banks (groups of 8 to 12, 0.5 to 2.0 %)
   PASS  spare spread                 7558 registers within 16.3 um of a group (at most 20), a group south and north of the bank row in each slice column and one in the central region
   PASS  chain balance                472 to 473 flops, 0.21 % apart (at most 5.0)

A die one site wider is a new wrong copy of the check, and fails on
``outline``.

Run 41, testbench at 32 entries
-------------------------------

The derivative ``kvsq_e32`` is the 800 MHz block at 32 entries with the
function of stepping A1. Its bench is A1's locked bench in the copy made by
``make e32-src``, with the derivative's bench patch applied after A1's patch
and before the entry count. Every run below ran at ``+period_ns=1.25`` on
working trees of commits 1c5225d to c3f6d47, which leave the sources of the
copies unchanged.

Runs at 32 entries on the locked bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eleven of the twelve runs pass on A1's locked bench at 32 entries. The
recovery run fails with 20 errors, the bench's own error limit, which ends
it at edge 29,292 in round 28 of 64.

The cause is the run's stimulus. Its section with a commit run that wraps
past the last entry builds each round from ``lower`` plus ``upper`` chunks
of checkpoint 0, 32 at most, then up to three blocking chunks of checkpoint
1 and up to three squashed chunks of checkpoint 2. The L1D is stalled and
nothing is committed before the recovery, so a round needs up to 38
entries. With seed 12 the first round already needs 33 (lower 0, upper 30,
three squashed chunks). Its third squashed chunk is never taken, and the
enqueue gives up after 2,000 cycles. Rounds 13, 19, 22, 25, 27 and 28 fail
the same way.

.. code-block:: text

   test=recovery,seed=12, locked bench at 32 entries
     BENCH ERROR edge 2779 (3473.750 ns): enqueue: chunk not taken within 2000 cycles
     BENCH ERROR edge 5947 (7433.750 ns): enqueue: chunk not taken within 2000 cycles
     ...
     BENCH ERROR edge 29292 (36615.000 ns): enqueue: chunk not taken within 2000 cycles
     BENCH FAIL recovery: 20 errors

A scratch copy of the bench with the error limit lifted, which printed each
round's draws, showed 20 of the 64 rounds over 32 entries, round 31 among
them (lower 31, upper 1, one blocking and three squashed chunks, 36
entries). Sixteen of them failed. In the other four the round needs 33
entries and its last squashed chunk, offered at the recovery edge, is not
taken, which no check notices. The same copy showed a second cause in the
section that follows, which the locked run never reaches. In its rounds
whose recovery removes nothing, up to 32 committed chunks are drawn ahead
of a queue position ``ahead`` that is N - 1 less a draw below 12, at most
31 at 32 entries. The removed chunks behind them then do not fit. Round 5
sets 32 committed chunks and fails with every seed.

Neither cause is the design's. The queue is full at 32 chunks, and the block
holds the next chunk back with ``enq_ready`` low, as it must.

Bench patch
~~~~~~~~~~~

The patch bounds both sections by the model's entry count, so that at 48
entries every draw and every chunk is the locked bench's.

* The wrapped commit run holds at most the smaller of 32 and N - 6 chunks,
  so that three blocking and three squashed chunks always fit. That is 32
  at 48 entries, as before, and 26 at 32 entries.
* In the rounds that remove nothing, the committed chunks are cut to
  ``ahead``. At 48 entries ``ahead`` is at least 36, so the cut never
  applies.
* Up to 33 entries the recovery run adds a sweep that one checkpoint cannot
  build at 48 entries. The wrapped run of checkpoint 0 ends at every entry
  but the last two, followed by one squashed chunk, or by one blocking chunk
  and one squashed chunk, so that the queue fills. It was added for mutant
  28 below.

The workload run reads CONFIG over the register port after its summary
lines and prints ``FIGURE config_entries``, the figure of the goal
``bench_config_entries``. The read comes after the summary, so that it adds
nothing to the run's counts of cycles and register accesses.

A first version of the patch made that read inside ``finish_run``. That
gave the task a timing control, and the plain always blocks that call it
(the observation at the falling edge and the watchdog) became processes,
which the simulator ordered differently among the others at an edge. The
guard and register reset runs then drew their random stimulus in another
order and changed at 32 entries (guard 9,104 cycles against 9,080),
although neither run had changed. The summary is now a function, the read
is made from the run's initial block, and ``finish_run`` has no timing
control.

Three runs hold a full queue of one checkpoint at 32 entries, so no case
was added for it. The forwarding run fills all 32 entries with checkpoint
1, checks that ``enq_ready`` is low and searches the full queue at every age.
The drain run fills all 32 with checkpoint 0, commits them with one commit
and drains them at one line an edge, then commits 32 chunks of checkpoint
5. The enqueue run fills the queue with checkpoint 0.

Runs before and after at 32 entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both columns are for the ``make e32-src`` copy. The locked bench was built
from that copy without the bench patch. The patched runs are those of the
sign-off below. Cycles are taken from each run's summary line.

==============================================  ===============  ======  =======  ======
run                                             locked bench     cycles  patched  cycles
==============================================  ===============  ======  =======  ======
test=workload,seed=1                            pass             20,499  pass     20,499
test=mix,seed=2                                 pass             12,197  pass     12,197
test=checkpoints,seed=3                         pass             9,617   pass     9,617
test=forwarding,seed=4                          pass             8,234   pass     8,234
test=drain,seed=5                               pass             10,056  pass     10,056
test=guard,seed=6                               pass             9,080   pass     9,080
test=enqueue,seed=7                             pass             5,365   pass     5,365
test=registers,seed=8                           pass             25,720  pass     25,720
test=reset_core,seed=9                          pass             29,726  pass     29,726
test=reset_register,seed=10,apb_period_ns=9.97  pass             24,364  pass     24,364
test=reset_both,seed=11,apb_period_ns=10.03     pass             32,487  pass     32,487
test=recovery,seed=12                           fail, 20 errors  29,292  pass     17,312
==============================================  ===============  ======  =======  ======

The patched workload run adds ``FIGURE config_entries 32`` after its
summary lines, and no other line of its log changes. The twelve runs take
about 14 s together.

The patch at 48 entries
~~~~~~~~~~~~~~~~~~~~~~~

``make e32-bench-compare`` builds the bench of A1's copy without the
derivative's patches (``build/derivative/e32/src_a1``) and that of the copy
with the bench patch and without the entry count (``make e32-src-48``). It
runs each of the twelve runs of design.json on both, with its own seed and
again with seeds 101 and 102, and compares the logs line by line. The
simulator's own report lines (starting ``- ``, with its path, finish time
and wall time) are left out. The patched log may differ only in the line
``FIGURE config_entries``, which each workload run prints once and no other
run prints. The target prints a line for each run and fails on any other
difference, on a run that does not end in a verdict, or when no run was
compared.

All 36 pairs matched, and the three workload runs read 48.

.. code-block:: text

   test=workload,seed=1                  BENCH PASS   same, added: config_entries 48
   test=workload,seed=101                BENCH PASS   same, added: config_entries 48
   test=workload,seed=102                BENCH PASS   same, added: config_entries 48
   test=mix,seed=2                       BENCH PASS   same
   ...
   test=recovery,seed=102                BENCH PASS   same

The target fails on a wrong copy. A copy of the patch whose wrapped run
holds at most the smaller of 32 and N - 18 chunks, 30 at 48 entries, was
applied with the make rule of the 48-entry copy, its folder and bench patch
given on the command line. The target then ran with ``E32_COMPARE_SRC`` and
``E32_COMPARE_DIR`` pointed at that copy. The three recovery runs differ
(seed 12: 18,952 cycles against the locked bench's 18,776), the other 33
match, and make stops with an error.

.. code-block:: text

   test=recovery,seed=12                 BENCH PASS   DIFFERS
   test=recovery,seed=101                BENCH PASS   DIFFERS
   test=recovery,seed=102                BENCH PASS   DIFFERS
   make: *** [derivative/e32/bench.mk:41: e32-bench-compare] Error 1

Sign-off at 32 entries
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/kvsq_e32.toml --only lock,design,bench,coverage,mutants``
passed every check on the patched copy.

=====================  ===========  =================
figure                 bar          patched bench
=====================  ===========  =================
lines                  90%          100% (373 of 373)
branches               90%          100% (123 of 123)
mutants, all           26 of 30     30 of 30
mutants, control       14 of 20     20 of 20
=====================  ===========  =================

The first sign-off run of the patch, before the sweep, caught 29 of 30 and
20 of 20, with mutant 28 surviving.

.. code-block:: text

   note: survivor 28 (all): kvsq_ctl.sv:148: 'seen[((i >> level) << level) - 1] ? any[i] :
   removal_scan[i]' stuck at 0 in 'removal_scan[((i >> level) << level) - 1] |
   (seen[((i >> level) << level) - 1] ? any[i] : removal_scan[i])', in the logic of u_ctl.removed

The mutant lies in the scan that decides ``removed`` for the part of the
queue below the commit pointer, at the first level and entry 29. It changes
``removed`` only when the commit run wraps and takes entries 0 to 27, the
first chunk that the commit does not take lies at entry 28 or 29, a
squashed chunk lies at 29 and none at 30. The block then leaves the tail
where it was. The bounded rounds never build that case at 32 entries. The
sweep does, with a run of 30 chunks and one squashed chunk at entry 29, and
the recovery run catches the mutant there.

The goal on the 48-entry copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The goal ``bench_config_entries`` holds the entry count that the workload
run reads from CONFIG to exactly 32. On the 48-entry copy the bench passes
and reads 48. The checks ``design,bench`` alone do not judge goals, so that
run passes. With ``goals`` added the run fails on the entry count, and also
on ``die_area_um2``, which only the layout measures.

.. code-block:: text

   signoff run signoff/kvsq_e32.toml --only design,bench -D src=build/derivative/e32/src_48
     PASS  design       14 of 14 items passed, 17 s
     PASS  bench        16 of 16 items passed, 128 s
     figures: ... bench_config_entries=48
     SIGNOFF PARTIAL kvsq_e32 (not signed off): 2 passed; not run: lock, coverage, mutants, ...

   signoff run signoff/kvsq_e32.toml --only design,bench,goals -D src=build/derivative/e32/src_48
     PASS  design       14 of 14 items passed, 16 s
     PASS  bench        16 of 16 items passed, 95 s
     FAIL  goals        6 of 8 items passed, 0 s
             fail bench_config_entries/max: 48 (at most 32)
             error die_area_um2: this run measured no figure die_area_um2; ...
     SIGNOFF FAIL kvsq_e32 (not signed off): 2 passed; failed: goals; ...

Not checked
~~~~~~~~~~~

* The gate-level runs and the goals on the 32-entry copy ran in the whole
  sign-off of run 45, not here.
* The comparison builds both benches as the bench's own make file does,
  without the sign-off's random starts, and the random-start runs at 32
  entries were not run.
* The sweep runs only up to 33 entries, so the mutant that it catches at 32
  is not covered by it at other entry counts.

Run 42, A0 and release 1.1 rebuilt
----------------------------------

With the spare stage reading the regions, A0's ``4_spare.odb`` came out
byte for byte as in release 1.4 (md5 78237a80...), so none of its later
stages ran again, and its final DEF kept md5 50922864..., as did A1's
(c329d686...). The grid stage, changed in run 44, gave the same databases
for A0 and release 1.1, whose final DEF kept d32135bb....

Run 43, global route and congestion map
---------------------------------------

The review asked that the south pins, 7% denser than in release 1.1, and
the bank row be judged before any detailed route (DV-4). The flow's global
route left 13 gcell edges one track over at first and 4 after repair, none
at the south edge: two at the pin sides of banks 2 and 3, one near the west
edge between the two west pin spans and one in the central region. Release
1.1 left 24 at first and 8 after repair.

A congestion map of the placed layouts (``make e32-congestion-map``, the
placed DEF routed globally again by the open router with the flow's layers
and adjustments) gives, by band of the strip, with the gcells over the
banks left out:

=============  ==================  ==================  =========  =========
band           mean, derivative    mean, release 1.1   >= 90 %    >= 100 %
=============  ==================  ==================  =========  =========
south edge     43.8%               44.9%               0, 0       0, 0
south band     52.8%               54.1%               7, 46      0, 0
bank row       58.7%               62.3%               214, 112   11, 1
north band     64.5%               64.9%               151, 156   6, 4
north edge     44.5%               41.0%               0, 0       0, 0
=============  ==================  ==================  =========  =========

The south edge reads as release 1.1's, so the denser pin spans cost
nothing there. The bank row has more hot gcells, at the pin sides of the
banks, where the narrower slices bring the selectors closer. Setup was
+132.8 ps and hold +5.0 ps after the global route's repair, so the
detailed route went ahead.
Run 44, first routed layout and sign-off
----------------------------------------

The clock tree, global and detailed route, the ECO stages and the GDS of the
derivative ran in 31 s on 8 threads. Detailed routing left 0 router markers,
setup at SS +145.5 ps and hold at FF -1.2 ps on one end, which the hold
round of the ECO stages took to +6.1 ps with 3 delay cells. The whole
sign-off on that layout, with the released bench, failed where expected and
in one entry of the configuration:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed
           fail other/u_apb.u_cdc.request_held: u_apb.u_cdc.request_held: matches no crossing that an earlier entry has not taken
   FAIL  bench        15 of 16 items passed
           fail run/test=recovery,seed=12: BENCH FAIL recovery: 20 errors, after: BENCH ERROR edge 2779 (3473.750 ns): enqueue: chunk not taken within 2000 cycles
   FAIL  gatesim      22 of 24 items passed
   ERROR coverage, mutants (the recovery run does not pass with no mutant on)
   ERROR goals        error bench_config_entries: this run measured no figure bench_config_entries
   ERROR record       runs/signoff.csv has no row for kvsq_e32
   figures: ... setup_slack_ns=0.16693 hold_slack_ns=0.004838 ...

The configuration had taken over the grade's shift-mode entry for the held
request word, which the crossing check needs in A0's and A1's layouts. In
the derivative's layout, as in release 1.2's, the check's spread of the
case-analysis values over the ``scan_en`` nets hides those paths, so the
entry matched nothing and was dropped. The bench, gate-level, coverage,
mutant and goal failures were those of run 41, before the bench patch.

The views of the first layout failed their check on one item:

.. code-block:: text

   FAIL  gds strap columns            M7 metal of the GDS in the open strap columns: 1 shapes, 0.0058 um2

The shape was a 0.032 x 0.182 um M7 jog of the net behind a ``scan_en``
port buffer at x = 145.488 um, above the end of the VSS strap at 145.552 um
in the north margin, where the abstract leaves the strap's column open for
the chip's own strap. No rule of the block forbids it, but the chip's strap
would short to it. The grid stage now puts an M7 keep-out over each strap's
column in both margins where the settings ask for it (3cf264c), and the
derivative's settings ask for it: 142 keep-outs. A0's and release 1.1's grid
stages gave their databases unchanged. The layout was built again, with
the same timing to the digits of the reports, and the views check passed.

The trial of the views in a parent then failed on 6 router markers, all
``Lef58EolKeepOut`` on M4 at three pins of the west and east edges
(``apb_wdata[24]``, ``cmt_ckpt[0]``, ``scan_in[0]``). The parent's router
had reached each from a via 0.027 um outside the block, with an M4 stub
whose end lay within M4's end-of-line keep-out (0.048 um back) of the
obstructions that flank the pin. Release 1.2's trial had no such stub;
the derivative's west pins are 0.319 um apart against 0.357 um. The trial
now drops no via in a band of 0.144 um around the block (c3f6d47). The
derivative's trial and release 1.2's passed with 0 markers.

The deck reads 36 of the derivative's 138 windows a run. The grade's 18
seeds and three more (4, 6, 7) read 132 with no marker; the three more
added none. Windows 6,2 6,3 15,2 17,2 17,3 and 22,4 were never drawn. Each
lies over a bank, as do most of the windows left unread in the other
layouts.

Run 45, sign-off
----------------

With the bench patch (100a0ef) the whole sign-off of ``kvsq_e32`` passed
every check but ``record``, and a run with ``--record`` wrote the
derivative's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        9 of 9 items passed
   figures: bench_fwd_latency_cycles=5 bench_enq_rate_pct=100 bench_search_rate_pct=100 bench_drain_rate_pct=100 synth_cells=29984 die_area_um2=13580 core_area_um2=12961 cell_area_um2=5520.6 power_mw=63.07 period_ns=1.25 setup_slack_ns=0.16693 hold_slack_ns=0.004838

=========================================  ==============================  ==============================  ======
figure                                     release 1.2                     derivative                      runs
=========================================  ==============================  ==============================  ======
entries                                    48                              32                              37, 45
synthesized cells (sign-off)               40,171                          29,984                          37, 45
die                                        16,622.1 um2                    13,579.9 um2                    37, 45
cell area                                  7,096.8 um2                     5,520.6 um2                     37, 45
utilization of the core (sign-off)         56.77%                          57.58%                          37, 45
south pins per um of edge, in a slice      6.77 (152 on 22.462 um)         7.26 (152 on 20.950 um)         19, 39
setup slack, func, SS                      +130.7 ps                       +166.9 ps                       37, 45
hold slack, func, FF                       +5.9 ps                         +4.8 ps                         37, 45
worst port slack, SS                       +136.4 ps, commit and recovery  +172.4 ps, commit and recovery  24, 45
hold delay cells                           2,175                           1,997                           23, 45
power, TT workload                         64.86 mW                        63.07 mW                        37, 45
static IR drop                             1.01% (7.07 mV)                 0.93% (6.52 mV)                 37, 45
``clk`` insertion (sign-off)               241.1 ps                        242.8 ps                        37, 45
clock skew (sign-off)                      45.0 ps                         40.0 ps                         37, 45
overflow at global route, gcell edges      not measured for the ECO        4 after repair, 13 at first     n/a, 43
drc windows read, sign-off and seeds       176 of 182 in 52 runs           132 of 138 in 22 runs           31, 44
spare cells and ties                       none                            472 and 52                      37, 45
SLVT share of the final cells              2.5%                            2.0% of 38,505                  37, 45
=========================================  ==============================  ==============================  ======

The last column names the run of release 1.2's figure and that of the
derivative's, in this order. Release 1.2 keeps release 1.1's pins, and its
pin figure is that of release 1.1's floorplan. A slice's 152 south pins are
counted over the span that they take. Over the whole south edge, with the
80 pins of the central region, release 1.2 carries 5.09 pins per um and the
derivative 5.64 (1,296 pins on 254.394 and 229.662 um, runs 19 and 39). The
worst port slack is the lower of the sign-off's and the views' at SS, and in
both layouts it lies at the commit and recovery inputs. Hold delay cells are
counted in each final database by ``make pnr-hold-cells``, 1,210 and 1,158
of them on paths from input ports and 413 and 429 at the bank inputs.

The ECO of release 1.2 routes its own nets incrementally in release 1.1's
routed database, and that route gives no overflow figure. Release 1.1's
global route left 24 gcell edges one track over at first and 8 after repair
(run 43). The drc windows are those that the sign-off's own draw and every
further seed read, as ``runs/drc_windows.tsv`` lists them.

The banks keep their power while the logic shrinks, so the derivative's
power falls by only 2.8%, and the workload's energy from 1,661 to 1,618 nJ
over about the same 25.6 us.

The project's own checks passed on the derivative's layout, each failing on
its wrong input: scan shift through all 17 chains, the four-state run after
reset, the GDS layer check (12,200,040 shapes, none above M7), the
floorplan and scan check with its eight wrong copies, and the SLVT share.
Its views passed their check and their trial in a parent.

CI
~~

``.ci/run`` on a clean clone of b774248 with an empty HOME passed in
16 min 50 s. The five function runs go side by side on three cores each,
15 threads in all, and the longest of them, release 1.1's mutants, took
488 s. The derivative's placement, floorplan and scan check and early
sign-off, and the early sign-off of the ECO's and A1's synthesized netlists,
two at a time on four cores each, follow the release's and the grade's
steps. The proof of the derivative's placed netlist, which takes 11 s, was
added to CI after that run, and ``.ci/run`` on a clean clone of 3488480
passed in 17 min 2 s.

Run 46, make signoff from a clean checkout
------------------------------------------

``make signoff`` in a clean checkout of b774248 built the five levels from
RTL to GDS and signed off each:

.. code-block:: text

   SIGNOFF PASS kvsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_forward_off: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_1ghz_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_e32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final DEFs of release 1.1 (d32135bb...), release 1.2 (9565e901...), A0
(50922864...) and A1 (c329d686...) are those of release 1.4's build, and
the derivative's (3793012b...) is that of runs 44 and 45. Every figure of
the four released levels equals that of run 37's build, but the bench's
own run time, and the derivative's equal run 45's.

Run 47, release bars
--------------------

``signoff run signoff/kvsq_e32.toml --release`` on the working build of the
derivative, whose final DEF run 46 reproduced, passed with its record:

.. code-block:: text

   SIGNOFF PASS kvsq_e32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars of the four released levels were not run again, since
their layouts and configurations are unchanged.
