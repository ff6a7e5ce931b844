# Kirtle-VSQ

Kirtle-VSQ is the vector store queue of an out-of-order vector core's
load-store unit. It takes one 64-byte store chunk a cycle from the vector
address unit, forwards the youngest older bytes to each load search, drains
committed lines to the L1 data cache and trims itself back to a checkpoint on
a branch, a fault or a runahead exit. It is one flat block, `kvsq`, with 48
entries and eight `fakeregfile_64x64` banks, closed on ASAP7 with M8 and M9
removed, so signals and the power grid share M1 to M7, at 800 MHz and, as a
second speed grade, at 1 GHz.

![routed layout of the 1 GHz grade](runs/routed_1ghz.png)

The specification is in `doc/` (plan, interface, review table, integration),
the RTL in `rtl/`, the reference model and the macro model in `model/`, the
testbench in `tb/`, the constraints by mode in `constraints/`, the layout
stages in `flow/`, the project's own checks in `checks/`, the sign-off
configuration in `signoff/` and the run records in `runs/`. The tools that run
each step, and their versions, are listed in `tools/README.rst`.

## Status

The signed-off release is 1.3. It adds the 1 GHz grade, `kvsq_1ghz`, beside
the 800 MHz release 1.2, which is unchanged. The grade has release 1.2's
function (CONTROL and FWD_OFF included) and release 1.1's outline, pins, pin
order and supply straps, so the chip can take either grade in the same
slot, and its own layout from synthesis on at a 1.000 ns core period. Its
sources are release 1.2's patched copy with `clk` at 1.000 ns in its design
description. Synthesis at that period met placement without a change of the
RTL, so `grade/1ghz/` holds only its make include (the plan, Release 1.3: a 1 GHz speed grade).

Release 1.2 adds register CONTROL with FWD_OFF, which turns store-to-load
forwarding off (the interface specification, Forwarding disable), as a
functional ECO on the routed database of release 1.1: 65 cells added, 4
swept, no start cell moved and 229 nets rerouted. Its RTL, reference-model,
testbench and message-model changes are patches in `eco/forward_off/`,
applied by make to a copy under `build/`.

`make signoff` in a clean checkout of commit `11a4a5e` built the three
levels to GDS and gave SIGNOFF PASS for `kvsq` (release 1.1, 29 checks),
`kvsq_forward_off` (release 1.2, 30 checks) and `kvsq_1ghz` (the grade, 30
checks, its frozen table against release 1.1's layout included), and every
own check passed on the three layouts, with the views of release 1.2 and of
the grade and their trials in a parent (run 32 of `runs/runs.rst`). Release
1.1's and release 1.2's final DEFs came out byte for byte as in run 24.
`signoff run ... --release` on that build gave SIGNOFF PASS for the three
configurations (run 33). The figures below are from run 32 unless the row
names another run, and `runs/13_release_1_3.rst` sets the grade against
release 1.2.

| target | requirement | release 1.2, 800 MHz | 1 GHz grade | run |
| --- | --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C | 40 ps uncertainty, 5% OCV; 1.25 ns or 1.000 ns | +130.7 ps | +27.4 ps | sign-off, run 32 |
| hold at FF | 8 ps uncertainty | +5.9 ps | +6.0 ps | sign-off, run 32 |
| setup after placement | within 5% of the period (-62 ps, -50 ps) | +100.8 ps (release 1.1) | +43.0 ps | placement, runs 19 and 28 |
| port budgets | the specification's, by grade | met, worst port slack +136.4 ps (commit and recovery) | met, worst port slack +48.7 ps (commit and recovery) | sign-off and views, run 32 |
| forwarding latency | at most 6 cycles; exactly 5 in the grade | 5 cycles | 5 cycles | bench `workload`, run 32 |
| enqueue, search and drain rates | 100% each | 100%, 100%, 100% | 100%, 100%, 100% | bench `workload`, run 32 |
| outline | about 4:1, 48% at the floorplan | 3.99:1, 48.0% | 3.99:1, 48.24%, release 1.1's die and pins | floorplan check and sign-off frozen, run 32 |
| layers | signals and grid on M1 to M7, no shape above M7 | no wire above M7, no shape on M8, M9, V7, V8, V9 or Pad | the same | sign-off routing, GDS layer check, run 32 |
| DRC | no class of error beyond a stock block's | router 0 markers; deck passes in all 176 of 182 windows read | the same | sign-off drc, runs 32 and 31 |
| static IR drop | 3% per rail; 2 mW per bank, 2.5 mW in the grade | 1.01% (7.07 mV) | 1.17% (8.21 mV) | sign-off ir, run 32 |
| SLVT share | at most 35% of cells | 2.5% of 49,442 cells | 1.5% of 50,046 cells | SLVT check of the final netlist, run 32 |
| size | 32 to 48 entries; the grade at most 80,000 synthesized cells | 48 entries, 40,171 cells | 40,532 cells | sign-off size, run 32 |
| ECO change | goals fixed before the first routed ECO run | 65 added (480), 4 removed (340), 229 nets (1,050) | n/a | sign-off goals, run 32 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (release 1.1: 29) | SIGNOFF PASS, 30 checks | sign-off, runs 32 and 33 |

## Building

The machine needs the tools named in `tools/README.rst`, the machine's
`signoff` command, Verilator, Yosys, OpenROAD and KLayout, and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`. Results go to `build/`.

| command | what it does |
| --- | --- |
| `make ci` | the test command, below |
| `make` | the three levels from RTL to GDS (release 1.1, its ECO and the 1 GHz grade), the whole sign-off of each, the project's own checks on the three layouts, and the views of release 1.2 and of the grade with their trials in a parent |
| `make stack` | the reduced stack under `build/platform` |
| `make synth`, `make pnr` | synthesis; placement |
| `make pnr-final pnr-gds gds-check` | clock tree, routing, ECO, final views, GDS and its layer check |
| `make views` | the views for chip integration in `build/views`, from the final layout, and their check |
| `make views-top views-top-bad` | the views placed, routed and timed in a small parent, the trial's check, and its wrong inputs |
| `make model` | the Murphi models of the queue protocol and the search pipeline, release 1.1's and, by `make model-eco`, release 1.2's with FWD_OFF (needs the `rumur` package) |
| `make drc-seeds` | the drc check with further seeds on release 1.2's and the grade's GDS, and the table of the windows each read in `runs/drc_windows.tsv` |
| `make eco-src` | the release 1.1 sources copied to `build/eco/forward_off/src` with the patches of `eco/forward_off/` applied |
| `make eco-layout` | the functional ECO of release 1.2 on the routed release 1.1 database, through GDS |
| `make grade-layout` | the 1 GHz grade from release 1.2's patched sources through GDS, in `build/grade/1ghz` |
| `make signoff-own-grade grade-views` | the project's own checks and the hand-off views on the grade's layout |
| `make grade-clock-table` | the grade's clock latency and spread at SS and FF (`make pnr-clock-table` for release 1.1) |
| `make bench-sizes` | the full-queue bench case at 32 and 48 entries |
| `make bench-apb-bad` | the registers bench run against two wrong register slaves, which its back-to-back transfers must catch |

`make ci` runs, for each level:

| level | what CI runs |
| --- | --- |
| `kvsq`, release 1.1 | lock, design, bench, coverage and mutants; synthesis and the flow through placement; the placed netlist proved equal to the RTL; `--early` on the placed DEF; the floorplan and scan check with its wrong inputs; the four-state run with its wrong input |
| `kvsq_forward_off`, release 1.2 | lock, design, bench, coverage and mutants on the patched copy |
| `kvsq_1ghz`, the grade | lock, design and bench at 1.000 ns; synthesis and the flow through placement; the placed netlist proved equal to the grade's RTL; `--early` on the placed DEF |

The grade's RTL is release 1.2's, so its coverage and mutants are those of
`kvsq_forward_off`.

## Open

No level has anything open in its sign-off. These are what stays
estimated, held or unchecked.

- The drc check reads 37 of the die's 182 windows a run, drawn by its seed.
  Further seeds read the rest of both GDS files (52 runs on release 1.2's,
  23 on the grade's, run 31 and `runs/drc_windows.tsv`) with no marker,
  except six windows that no seed drew on either: 4,4 9,3 25,2 25,3 25,4
  and 25,6, by column and row from the south-west, 9.784 x 9.334 um each. Most of them lie over a bank, which the check reads as a
  black box, and the draw seldom picks such windows.
- In the grade's shift mode the crossing check finds the held request
  word's paths into the core domain, which it did not find in release 1.2,
  and cannot follow their qualifier there, because the shift constraints
  hold the request toggle on its scan input. That crossing is listed as
  scheme `other` for the shift mode and is not verified by the check. The
  functional mode verifies it.
- Two mutants of the lower removal scan survive in every level, so 29 of 30
  and 19 of 20 are caught. Each changes `removed` only when at least 42
  uncommitted chunks carry the tag committed at the recovery edge, which the
  limit of 32 chunks a checkpoint rules out.
- The scan enables of the `apb_clk` domain are held high in the shift mode,
  because a path from `clk` into them would be a crossing longer than the
  bound (1,250 ps, 1,000 ps in the grade). The layout flow times that
  branch at the core period.
- 2,175 hold delay cells in releases 1.1 and 1.2, 1,210 of them for the 0 ps
  minimum input delay and 413 for the banks' 50 ps hold, and 2,031 in the
  grade (1,186 and 455).
- The bank macro has a typical view only, so paths through it, its power and
  the IR drop are estimates, in both grades.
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

What was run for release 1.3: `make signoff` from a clean checkout, which is
the whole sign-off of the three levels, the project's own scan shift,
four-state, GDS layer, floorplan and SLVT checks on the three layouts, the
views of release 1.2 and of the grade with their checks and their trials in
a parent, each with its wrong inputs (run 32); the release bars on that
build (run 33); and the drc seed runs on both GDS files (run 31). See
`runs/` for each record, and the integration notes in `doc/` for the chip
team.
