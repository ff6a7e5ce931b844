# Kirtle-VSQ

Kirtle-VSQ is the vector store queue of an out-of-order vector core's
load-store unit. It takes one 64-byte store chunk a cycle from the vector
address unit, forwards the youngest older bytes to each load search, drains
committed lines to the L1 data cache and trims itself back to a checkpoint on
a branch, a fault or a runahead exit. It is one flat block, `kvsq`, with 48
entries and eight `fakeregfile_64x64` banks, closed on ASAP7 with M8 and M9
removed, so signals and the power grid share M1 to M7, at 800 MHz and, as a
second speed grade, at 1 GHz, in two steppings: A0 with spare cells and its metal-only revision A1.

![routed layout of stepping A1 of the 1 GHz grade](runs/routed_1ghz_a1.png)

The specification is in `doc/` (plan, interface, review table, integration),
the RTL in `rtl/`, the reference model and the macro model in `model/`, the
testbench in `tb/`, the constraints by mode in `constraints/`, the layout
stages in `flow/`, the project's own checks in `checks/`, the sign-off
configuration in `signoff/` and the run records in `runs/`. The tools that run
each step, and their versions, are listed in `tools/README.rst`.

## Status

The signed-off release is 1.4. It puts 499 spare cells into the layout of
the 1 GHz grade, stepping A0, which keeps the level `kvsq_1ghz`, and adds
stepping A1, `kvsq_1ghz_a1`, a metal-only revision of A0 made on those
spare cells. A1 differs from A0 in two register fields: CONTROL resets to
0x1, so a register reset sets FWD_OFF, and STATUS bit 25 reads FWD_OFF as
the searches take it. In A1 the core applies the widened restore rule from
every register reset until its own write of 0 to FWD_OFF has completed (the
interface specification, Rules for the core). Releases 1.1 and 1.2 keep
their layouts without spare cells, and release 1.3's grade is rebuilt by
`make grade-r13-layout`.

A0 has 55 groups of nine LVT cells and a tie, on a grid over both bands and
the bank row of every slice and the central region, so every register lies
within 17.2 um of a group. Each group has a scan flop on the ungated `clk`,
and four near the register area one on `apb_clk`, all in the chains. A1
reconnects a spare OR2 and a spare OAI21 of one group and reroutes 8 nets,
with every cell, master and place of A0 kept, fill included (the plan,
Release 1.4).

`make signoff` in a clean checkout of commit `ffedaac` built the four
levels to GDS and gave SIGNOFF PASS for `kvsq` (release 1.1, 29 checks),
`kvsq_forward_off` (release 1.2, 30 checks), `kvsq_1ghz` (A0, 30 checks)
and `kvsq_1ghz_a1` (A1, 30 checks, its frozen base layers against A0's
layout included), and every own check passed on the four layouts, with the
views of release 1.2, A0 and A1 and their trials in a parent (run 37 of
`runs/runs.rst`). Release 1.1's and release 1.2's final DEFs came out byte
for byte as in run 24. `signoff run ... --release` on that build gave
SIGNOFF PASS for the four configurations (run 38). The figures below are
from run 37 unless the row names another run, and `runs/14_release_1_4.rst`
sets A0 against release 1.3's grade and A1 against A0.

| target | requirement | release 1.2, 800 MHz | A0, 1 GHz | A1, 1 GHz | run |
| --- | --- | --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C | 40 ps uncertainty, 5% OCV; 1.25 ns or 1.000 ns | +130.7 ps | +31.8 ps | +31.8 ps | sign-off, run 37 |
| hold at FF | 8 ps uncertainty | +5.9 ps | +6.0 ps | +6.0 ps | sign-off, run 37 |
| setup after placement | within 5% of the period (-62 ps, -50 ps) | +100.8 ps (release 1.1) | +48.2 ps | A0's placement | placement, runs 19 and 34 |
| port budgets | the specification's, by grade | met, worst port slack +136.4 ps (commit and recovery) | met, worst +73.5 ps (commit and recovery) | met, worst +73.5 ps (commit and recovery) | sign-off and views, runs 34 and 35 |
| forwarding latency | at most 6 cycles; exactly 5 in the grade | 5 cycles | 5 cycles | 5 cycles | bench `workload`, run 37 |
| enqueue, search and drain rates | 100% each | 100%, 100%, 100% | 100%, 100%, 100% | 100%, 100%, 100%, with FWD_OFF cleared | bench `workload`, run 37 |
| outline | about 4:1, 48% at the floorplan | 3.99:1, 48.0% | 3.99:1, 48.24%, release 1.1's die and pins | A0's | floorplan check and sign-off frozen, run 37 |
| layers | signals and grid on M1 to M7, no shape above M7 | no wire above M7, no shape on M8, M9, V7, V8, V9 or Pad | the same | the same | sign-off routing, GDS layer check, run 37 |
| DRC | no class of error beyond a stock block's | router 0 markers; deck passes in all 176 of 182 windows read | the same, 0 markers in 175 of 182 windows read | the same, 0 markers in 175 of 182 windows read | sign-off drc, runs 37, 31 and 36 |
| static IR drop | 3% per rail; 2 mW per bank, 2.5 mW in the grade | 1.01% (7.07 mV) | 1.07% (7.51 mV) | 1.07% (7.50 mV) | sign-off ir, run 37 |
| SLVT share | at most 35% of cells | 2.5% of 49,442 cells | 2.3% of 50,649 cells | 2.3% of 50,649 cells | SLVT check of the final netlist, run 37 |
| size | 32 to 48 entries; the grade at most 80,000 synthesized cells | 48 entries, 40,171 cells | 40,532 cells | 40,497 cells | sign-off size, run 37 |
| spare cells | about 1% of the final cells, every register within about 20 um of a group | n/a | 499 and 55 ties (1.15%), 17.2 um at most after placement | 2 used | floorplan and scan check, run 37 |
| ECO change | goals fixed before the first routed ECO run | 65 added (480), 4 removed (340), 229 nets (1,050) | n/a | 0 cells added, removed, moved or resized, 8 nets (40), base layers kept | sign-off frozen and goals, run 37 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (release 1.1: 29) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | sign-off, runs 37 and 38 |

## Building

The machine needs the tools named in `tools/README.rst`, the machine's
`signoff` command, Verilator, Yosys, OpenROAD and KLayout, and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`. Results go to `build/`.

| command | what it does |
| --- | --- |
| `make ci` | the test command, below |
| `make` | the four levels from RTL to GDS (release 1.1, its ECO, the 1 GHz grade's A0 and its metal-only A1), the whole sign-off of each, the project's own checks on the four layouts, and the views of release 1.2, A0 and A1 with their trials in a parent |
| `make stack` | the reduced stack under `build/platform` |
| `make synth`, `make pnr` | synthesis; placement |
| `make pnr-final pnr-gds gds-check` | clock tree, routing, ECO, final views, GDS and its layer check |
| `make views` | the views for chip integration in `build/views` (release 1.2), `build/grade/1ghz/views` (A0) and `build/grade/1ghz_a1/views` (A1), and their checks |
| `make views-top views-top-bad` | the views placed, routed and timed in a small parent, the trial's check, and its wrong inputs |
| `make model` | the Murphi models of the queue protocol and the search pipeline, release 1.1's and, by `make model-eco` and `make model-a1`, release 1.2's with FWD_OFF and A1's with the register reset that the core does not see (needs the `rumur` package) |
| `make drc-seeds` | the drc check with further seeds on release 1.2's, A0's and A1's GDS, and the table of the windows each read in `runs/drc_windows.tsv` |
| `make eco-src` | the release 1.1 sources copied to `build/eco/forward_off/src` with the patches of `eco/forward_off/` applied |
| `make eco-layout` | the functional ECO of release 1.2 on the routed release 1.1 database, through GDS |
| `make grade-layout` | A0, the 1 GHz grade with its spare cells, from release 1.2's patched sources through GDS, in `build/grade/1ghz` |
| `make grade-r13-layout` | release 1.3's grade without spare cells, in `build/grade/1ghz_r13` |
| `make a1-layout` | A1's metal-only change on A0's routed database, its proof before routing, and its GDS, in `build/grade/1ghz_a1` |
| `make signoff-own-a1 a1-views a1-equiv-final` | the project's own checks, the hand-off views and the final proof of A1 |
| `make spare-maps` | pictures of A0's and A1's spare groups (`spare_map.png` in each layout folder) |
| `make signoff-own-grade grade-views` | the project's own checks and the hand-off views on the grade's layout |
| `make grade-clock-table` | the grade's clock latency and spread at SS and FF (`make pnr-clock-table` for release 1.1) |
| `make bench-sizes` | the full-queue bench case at 32 and 48 entries |
| `make bench-apb-bad` | the registers bench run against two wrong register slaves, which its back-to-back transfers must catch |

`make ci` runs, for each level:

| level | what CI runs |
| --- | --- |
| `kvsq`, release 1.1 | lock, design, bench, coverage and mutants; synthesis and the flow through placement; the placed netlist proved equal to the RTL; `--early` on the placed DEF; the floorplan and scan check with its wrong inputs; the four-state run with its wrong input |
| `kvsq_forward_off`, release 1.2 | lock, design, bench, coverage and mutants on the patched copy |
| `kvsq_1ghz`, A0 | lock, design and bench at 1.000 ns; synthesis and the flow through placement with the spare stage; the placed netlist proved equal to the grade's RTL, the unused spare cells taken out and listed; the floorplan and scan check with its wrong inputs; `--early` on the placed DEF |
| `kvsq_1ghz_a1`, A1 | lock, design, bench, coverage and mutants on its patched copy at 1.000 ns |

A0's RTL is release 1.2's, so its coverage and mutants are those of
`kvsq_forward_off`. The four function runs go side by side on four cores
each.

## Open

No level has anything open in its sign-off. These are what stays
estimated, held or unchecked.

- The drc check reads 37 of the die's 182 windows a run, drawn by its seed.
  Further seeds read the rest of release 1.2's GDS (52 runs, run 31) and of
  A0's and A1's (19 runs each, run 36) with no marker, as
  `runs/drc_windows.tsv` lists, except 4,4 9,3 25,2 25,3 25,4 and 25,6 on all three, and 9,2 on A0 and A1, by column and row from
  the south-west, 9.784 x 9.334 um each. Most of them lie over a bank,
  which the check reads as a black box, and the draw seldom picks such
  windows.
- In the grade's shift mode (A0 and A1) the held request word's crossing is
  listed as scheme `other` and is not verified by the crossing check; the
  functional mode verifies it. The cause lies in the check, not in the
  design, the constraints or the chain order: the shift constraints hold SE
  of the 56 `apb_clk` registers and of the request clock gate by case
  analysis on those pins, which the timer keeps on those pins, while the
  check holds their whole nets and carries the value on through the
  `scan_en` buffers behind them. In the release 1.3 grade's layout that held
  SE high on 118 core-domain flops, the first stages of the request and
  FWD_OFF synchronizers among them, so the word's paths into GUARD, ERROR
  and the response word were left with no synchronizer to qualify them. In
  release 1.2's layout the same spread hid every such path, so its clean
  shift-mode result is no evidence either. The check also takes every
  `scan_in` as 0, which makes the `apb_clk` chain reset-only in the shift
  mode. Neither is a configuration the project can change, and the check
  passes with the entry, so no pending row stands.
- Two mutants of the lower removal scan survive in every level, so 29 of 30
  and 19 of 20 are caught. Each changes `removed` only when at least 42
  uncommitted chunks carry the tag committed at the recovery edge, which the
  limit of 32 chunks a checkpoint rules out.
- The scan enables of the `apb_clk` domain are held high in the shift mode,
  because a path from `clk` into them would be a crossing longer than the
  bound (1,250 ps, 1,000 ps in the grade). The layout flow times that
  branch at the core period.
- 2,175 hold delay cells in releases 1.1 and 1.2, 1,210 of them for the 0 ps
  minimum input delay and 413 for the banks' 50 ps hold, and 2,193 in A0
  and A1 (1,320 and 448; release 1.3's grade had 2,031).
- The bank macro has a typical view only, so paths through it, its power and
  the IR drop are estimates, in both grades.
- A1's proofs run without synthesis hints. With the hints of the grade's
  synthesis or of A1's own, eqcheck left the two changed compare points
  undecided (INCONCLUSIVE), since neither set leads from A1's RTL to A0's
  netlist.
- The spare mix is one cell of each simple function, AOI21, OAI21 and XOR2
  in each group, and one flop. A later change that needs more than a group
  holds, or a flop where the nearest group's is used, takes cells from a
  farther group, up to about 12 um away in the slices.
- The A1 bench's register case fails at register-clock periods other than
  the 10.0 ns of its run, because the released bench drives some core
  inputs straight after a register access, which ends on an `apb_clk` edge
  (seen at 10.01 and 9.99 ns, the same before and after A1's patch). The
  runs of the configuration, at 10.0, 9.97 and 10.03 ns, are not touched,
  and A1's own code steps to a `clk` edge after every register access.
- The A1 reference model takes FWD_OFF's window as release 1.2's does, one
  edge narrower than the specification allows, and no STATUS read of the
  runs falls inside a window, so bit 25's either-value path is not
  exercised.
- The A1 message model adds to release 1.2's only the register reset and
  its variant where the core ignores it, and leaves out runahead and the
  store mask of column 1 to stay under five minutes (`make model-a1`).
- The integration notes give, for each interface of the grade, the largest
  external delay that its layout accepts, from the lower of the sign-off's
  and the views' worst port slack, because the sign-off's timing table keeps
  only the worst path of each register input. The grade's clock spread was
  read at SS and FF, not at TT.
- The hand-off constraints count each mode's port budgets from one
  register's clock pin, chosen with every corner loaded. Read one corner a
  session, a port's slack differs from the committed constraints' by up to
  18.4 ps (release 1.1's views).
- The views' trials in a parent check routing to every pin, the supply
  straps and the models' arcs. Their slacks count from the parent's clock
  ports and are no bar, and no DRC deck or drop analysis ran on the parent.
- The ECO's cone script chooses cuts and gates by patterns, so every cut and
  gate is proved by the equivalence checker before use, and the whole ECO
  netlist again against the patched RTL.
- The Murphi message model with FWD_OFF leaves out the store mask of column
  1, to stay under five minutes (`make model-eco`, run 26). The models have
  no clock period and were not run again for the grade.
- The FWD_OFF window was run in the bench at RTL only, and the netlists of
  both grades were simulated without delays.

What was run for release 1.4: `make signoff` from a clean checkout, which is
the whole sign-off of the four levels, the project's own scan shift,
four-state, GDS layer, floorplan and SLVT checks on the four layouts, the
views of release 1.2, A0 and A1 with their checks and their trials in a
parent, each with its wrong inputs, and A1's final proof (run 37); the
release bars on that build (run 38); the drc seed runs on A0's and A1's GDS
(run 36); and `make model-a1` (A1 model 269,367 states, its variant failing
on the livelock). See `runs/` for each record, and the integration notes in
`doc/` for the chip team.
