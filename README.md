# Kirtle-VSQ

Kirtle-VSQ is the vector store queue of an out-of-order vector core's
load-store unit. It takes one 64-byte store chunk a cycle from the vector
address unit, forwards the youngest older bytes to each load search, drains
committed lines to the L1 data cache and trims itself back to a checkpoint on
a branch, a fault or a runahead exit. It is one flat block, `kvsq`, with 48
entries and eight `fakeregfile_64x64` banks, closed on ASAP7 with M8 and M9
removed, so signals and the power grid share M1 to M7, at 800 MHz.

![routed layout](runs/routed.png)

The specification is in `doc/` (plan, interface, review table, integration),
the RTL in `rtl/`, the reference model and the macro model in `model/`, the
testbench in `tb/`, the constraints by mode in `constraints/`, the layout
stages in `flow/`, the project's own checks in `checks/`, the sign-off
configuration in `signoff/` and the run records in `runs/`. The tools that run
each step, and their versions, are listed in `tools/README.rst`.

## Status

The signed-off release is 1.1, commit `bcac177`. `make signoff` in a clean
checkout of that commit gave SIGNOFF PASS for `kvsq`, 29 checks with the lock
compared, and every own check passed, the views' trial in a parent
included (run 19 of `runs/runs.rst`).
`signoff run signoff/kvsq.toml --release` on that build gave SIGNOFF PASS
with the release bars, 29 checks (run 20). The RTL of release 1.1 is frozen
at 48 entries, with a die of 254.394 x 65.340 um and a core of 252.234 x
63.180 um. The figures below come from run 19 unless the row names another.

Release 1.2, which adds register CONTROL with FWD_OFF to turn forwarding
off, is in progress and is not signed off. Its RTL, reference-model and
testbench changes are patches in `eco/forward_off/`, applied to a copy under
`build/`, and its layout is a functional ECO on the routed database of
release 1.1 (`tools/eco.mk`, `flow/eco_*`). On the working tree of commit
`2538760` the ECO rewired 141 endpoints of the release layout and added
three registers, added 297 cells and swept 306, was proved equal to the
patched RTL before routing, and routed with no router marker. The flow then
read setup +13.2 ps at SS and hold +6.3 ps at FF (run 21 of
`runs/runs.rst`, the flow's own reports). No whole sign-off of
`kvsq_forward_off` has run yet, and `signoff/pending` lists its two known
misses. `make ci` on a clean clone of commit `502dd02` passed the function
checks and mutants of both configurations in 8 minutes.

| target | requirement | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C | 1.25 ns, 40 ps uncertainty, 5% OCV | +131.0 ps | sign-off, run 19 |
| hold at FF | 8 ps uncertainty | +5.9 ps | sign-off, run 19 |
| setup after placement | within 5% of the period (-62 ps) | +100.8 ps, ideal clocks | placement, run 19 |
| forwarding latency | at most 6 cycles | 5 cycles | bench `workload`, run 19 |
| enqueue, search and drain rates | 100% each | 100%, 100%, 100% | bench `workload`, run 19 |
| outline | about 4:1, 48% at the floorplan | 3.99:1, 48.0% at the floorplan, 56.7% final | floorplan check and ECO report, run 19 |
| layers | signals and grid on M1 to M7, no shape above M7 | no wire above M7; no shape on M8, M9, V7, V8, V9 or Pad in the GDS | sign-off routing, GDS layer check, run 19 |
| DRC | no class of error beyond a stock block's | router 0 markers; kit deck passes in its 37 of 182 windows | sign-off drc, run 19 |
| static IR drop | 3% per rail, 2 mW per bank | 1.01% (7.06 mV) | sign-off ir, run 19 |
| SLVT share | at most 35% of cells | 2.5% of 49,381 cells | SLVT check of the final netlist, run 19 |
| entry count | 32 to 48, nearest 47,000 synthesized cells | 48 (40,191 cells) | synthesis |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | sign-off, run 19 |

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
| `make model` | the Murphi models of the queue protocol and the search pipeline (needs the `rumur` package) |
| `make eco-src` | the release 1.1 sources copied to `build/eco/forward_off/src` with the patches of `eco/forward_off/` applied |
| `make eco-layout` | the functional ECO of release 1.2 on the routed release 1.1 database, through GDS |
| `make bench-sizes` | the full-queue bench case at 32 and 48 entries |
| `make bench-apb-bad` | the registers bench run against two wrong register slaves, which its back-to-back transfers must catch |

## Open

Release 1.1 has nothing open in its sign-off. These are what stays
estimated, held or unchecked there.

- The deck reads 37 of the die's 182 windows. Over the whole GDS of run 19,
  the project's count of the V1 pattern that broke V1.S.3 before is 0.
- Two mutants of the lower removal scan survive, so 29 of 30 and 19 of 20
  are caught. Each changes `removed` only when at least 42 uncommitted chunks
  carry the tag committed at the recovery edge, which the limit of 32 chunks
  a checkpoint rules out.
- The 56 scan enables of the `apb_clk` domain are held high in the shift
  mode, because a path from `clk` into them would be a crossing longer than
  the 1,250 ps bound. The layout flow times that branch at the core period.
- 2,175 hold delay cells, 1,210 of them for the 0 ps minimum input delay and
  413 for the banks' 50 ps hold.
- The bank macro has a typical view only, so paths through it, its power and
  the IR drop are estimates.
- The hand-off constraints count each mode's port budgets from one
  register's clock pin, chosen with every corner loaded. Read one corner a
  session, a port's slack differs from the committed constraints' by up to
  18.4 ps.
- The views' trial in a parent checks routing to every pin, the supply
  straps and the models' arcs. Its slacks count from the parent's clock
  ports and are no bar, and no DRC deck or drop analysis ran on the parent.

Release 1.2 is open in these items.

- No whole sign-off of `kvsq_forward_off` and no `--release` run has been
  made, so its timing, power, drop, DRC and LVS figures are not yet known.
  A partial sign-off of that layout (run 22: frozen, goals, slack and
  electrical) passed slack in every mode and corner, setup +57.2 ps at SS and
  hold +6.0 ps at FF, and the electrical limits. cells_added (360 of at most
  480) and cells_removed (306 of at most 340) met their goals.
  nets_rerouted (1,366 against at most 1,050) missed its goal, and one start
  cell, the inverter `_43726_`, moved one site, which fails the frozen
  placement. Both stand in `signoff/pending`. The frozen table lists the
  three new registers and the 306 swept cells by name.
- The Murphi message model with FWD_OFF and its old-rule variant stand as
  `eco/forward_off/murphi.patch` with `eco/forward_off/model.mk`, but the top
  Makefile does not include them yet, so `make model` runs the release 1.1
  models alone.
- The hand-off views, their checks and the trial in a parent have not been
  built from the ECO database, and the DRC windows beyond the deck's 37 have
  not been read on its GDS.
- The cone script takes an endpoint as unchanged where its support is larger
  than 18 leaves and 32,768 patterns find no difference. The equivalence
  check of the whole ECO netlist against the patched RTL is what proves that
  choice, and it passed.

What was run for release 1.1: `make signoff` from a clean checkout, which
is the whole sign-off, the project's own scan shift, four-state, GDS layer,
floorplan and SLVT checks, the views with their checks and their trial in a
parent, each with its wrong inputs (run 19), and the release bars on that
build (run 20). The Murphi models with their broken variants (run 16) and
the bench at 32 and 48 entries (run 17) ran on the RTL of this release.
See `runs/` for each record, and
`doc/integration.rst` for the chip team.
