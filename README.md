# Kirtle-VSQ

Kirtle-VSQ is the vector store queue of an out-of-order vector core's
load-store unit. It takes one 64-byte store chunk a cycle from the vector
address unit, forwards the youngest older bytes to each load search, drains
committed lines to the L1 data cache and trims itself back to a checkpoint on
a branch, a fault or a runahead exit. It is one flat block, `kvsq`, with 48
entries and eight `fakeregfile_64x64` banks, closed on ASAP7 with M8 and M9
removed, so signals and the power grid share M1 to M7, at 800 MHz.

![routed layout of release 1.2](runs/routed_1_2.png)

The specification is in `doc/` (plan, interface, review table, integration),
the RTL in `rtl/`, the reference model and the macro model in `model/`, the
testbench in `tb/`, the constraints by mode in `constraints/`, the layout
stages in `flow/`, the project's own checks in `checks/`, the sign-off
configuration in `signoff/` and the run records in `runs/`. The tools that run
each step, and their versions, are listed in `tools/README.rst`.

## Status

The signed-off release is 1.2, which adds register CONTROL with FWD_OFF to
turn store-to-load forwarding off (see `doc/interface.rst`, Forwarding
disable). Its layout is a functional ECO on the routed database of release
1.1: 65 cells added, 4 swept, no start cell moved and 229 nets rerouted,
against goals of at most 480, 340 and 1,050 that were fixed before the first
routed ECO run. Its RTL, reference-model, testbench and message-model
changes are patches in `eco/forward_off/`, applied by make to a copy under
`build/`, and release 1.1's RTL, scripts and database are unchanged.

`make signoff` in a clean checkout of commit `c93d759` built both levels to
GDS, gave SIGNOFF PASS for `kvsq` (release 1.1, 29 checks) and for
`kvsq_forward_off` (release 1.2, 30 checks, the frozen table included), and
every own check passed on both layouts, with the views of the ECO database
and their trial in a parent (run 24 of `runs/runs.rst`). Release 1.1's
layout came out byte for byte as in run 19. `signoff run ... --release` on
that build gave SIGNOFF PASS for both configurations (run 25). The figures
below are release 1.2's from run 24 unless the row names another, and
`runs/11_release_1_2.rst` sets them against release 1.1's.

| target | requirement | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C | 1.25 ns, 40 ps uncertainty, 5% OCV | +130.7 ps (release 1.1: +131.0 ps) | sign-off, run 24 |
| hold at FF | 8 ps uncertainty | +5.9 ps | sign-off, run 24 |
| setup after placement | within 5% of the period (-62 ps) | +100.8 ps, ideal clocks (release 1.1 placement) | placement, run 19 |
| forwarding latency | at most 6 cycles | 5 cycles, FWD_OFF clear | bench `workload`, run 24 |
| enqueue, search and drain rates | 100% each | 100%, 100%, 100%, FWD_OFF clear | bench `workload`, run 24 |
| outline | about 4:1, 48% at the floorplan | 3.99:1, 48.0% at the floorplan (release 1.1 outline kept) | floorplan check, run 24 |
| layers | signals and grid on M1 to M7, no shape above M7 | no wire above M7; no shape on M8, M9, V7, V8, V9 or Pad in the GDS | sign-off routing, GDS layer check, run 24 |
| DRC | no class of error beyond a stock block's | router 0 markers; kit deck passes in its 37 of 182 windows; 174 of 182 windows read over that run and 37 seed runs, 0 markers, 8 never read | sign-off drc, runs 24 and 27 |
| static IR drop | 3% per rail, 2 mW per bank | 1.01% (7.07 mV) | sign-off ir, run 24 |
| SLVT share | at most 35% of cells | 2.5% of 49,442 cells | SLVT check of the final netlist, run 24 |
| entry count | 32 to 48, nearest 47,000 synthesized cells | 48 (40,191 cells) | synthesis |
| ECO change | goals fixed before the first routed ECO run | 65 cells added (480), 4 removed (340), 229 nets rerouted (1,050), no start cell moved | sign-off frozen and goals, run 24 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (release 1.1: 29) | sign-off, run 24 |

## Building

The machine needs the tools named in `tools/README.rst`, the machine's
`signoff` command, Verilator, Yosys, OpenROAD and KLayout, and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`. Results go to `build/`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: function checks and mutants of both configurations, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off and the floorplan check |
| `make` | both levels from RTL to GDS, the release 1.1 layout and its ECO, then the whole sign-off of each, the project's own checks on both layouts, and the views of the ECO with their trial in a parent |
| `make stack` | the reduced stack under `build/platform` |
| `make synth`, `make pnr` | synthesis; placement |
| `make pnr-final pnr-gds gds-check` | clock tree, routing, ECO, final views, GDS and its layer check |
| `make views` | the views for chip integration in `build/views`, from the final layout, and their check |
| `make views-top views-top-bad` | the views placed, routed and timed in a small parent, the trial's check, and its wrong inputs |
| `make model` | the Murphi models of the queue protocol and the search pipeline, release 1.1's and, by `make model-eco`, release 1.2's with FWD_OFF (needs the `rumur` package) |
| `make drc-seeds` | the drc check with 37 further seeds on the ECO's GDS, and the table of the windows each read in `runs/drc_windows.tsv` |
| `make eco-src` | the release 1.1 sources copied to `build/eco/forward_off/src` with the patches of `eco/forward_off/` applied |
| `make eco-layout` | the functional ECO of release 1.2 on the routed release 1.1 database, through GDS |
| `make bench-sizes` | the full-queue bench case at 32 and 48 entries |
| `make bench-apb-bad` | the registers bench run against two wrong register slaves, which its back-to-back transfers must catch |

## Open

Neither release has anything open in its sign-off. These are what stays
estimated, held or unchecked.

- The deck reads 37 of the die's 182 windows a run. On release 1.2's GDS,
  37 further seed runs of the drc check (run 27, `runs/drc_windows.tsv`)
  read 174 of the 182 windows with no marker. Eight windows were never
  read, because seed 35 and any later ones were not run for lack of time:
  columns and rows (from the south-west, 9.784 x 9.334 um each) 4,2 4,4
  9,3 18,1 25,2 25,3 25,4 and 25,6. Over release 1.1's whole GDS (run 19), the project's
  count of the V1 pattern that broke V1.S.3 before is 0.
- Two mutants of the lower removal scan survive in both releases, so 29 of
  30 and 19 of 20 are caught. Each changes `removed` only when at least 42
  uncommitted chunks carry the tag committed at the recovery edge, which the
  limit of 32 chunks a checkpoint rules out.
- The scan enables of the `apb_clk` domain are held high in the shift mode,
  because a path from `clk` into them would be a crossing longer than the
  1,250 ps bound. The layout flow times that branch at the core period.
- 2,175 hold delay cells in both releases, 1,210 of them for the 0 ps
  minimum input delay and 413 for the banks' 50 ps hold. The ECO added none.
- The bank macro has a typical view only, so paths through it, its power and
  the IR drop are estimates.
- The hand-off constraints count each mode's port budgets from one
  register's clock pin, chosen with every corner loaded. Read one corner a
  session, a port's slack differs from the committed constraints' by up to
  18.4 ps (release 1.1's views).
- The views' trial in a parent checks routing to every pin, the supply
  straps and the models' arcs. Its slacks count from the parent's clock
  ports and are no bar, and no DRC deck or drop analysis ran on the parent.
- The ECO's cone script chooses cuts and gates by patterns, so every cut and
  gate is proved by the equivalence checker before use, and the whole ECO
  netlist again against the patched RTL. An endpoint that the script takes
  as unchanged (support over 18 leaves, no difference in 32,768 patterns)
  rests on that whole proof, which passed.
- The Murphi message model with FWD_OFF leaves out the store mask of column
  1, to stay under five minutes (`make model-eco`, run 26).
- The FWD_OFF window was run in the bench at RTL only, not at gate level
  with delays.

What was run for release 1.2: `make signoff` from a clean checkout, which is
the whole sign-off of both levels, the project's own scan shift, four-state,
GDS layer, floorplan and SLVT checks on both layouts, the views of the ECO
database with their checks and their trial in a parent, each with its wrong
inputs (run 24); the release bars on that build (run 25); `make model-eco`,
the patched message model, the pipeline model, the forward-off configuration and every broken variant (run 26); and the drc seed runs
(run 27). See `runs/` for each record, and `doc/integration.rst` for the
chip team.
