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

This is release 1.0, commit `3d3c4b4`. `make signoff` in a clean checkout
of that commit gave SIGNOFF PASS for `kvsq`, 29 checks with the lock
compared, and every own check passed (run 14 of `runs/runs.rst`).
`signoff run signoff/kvsq.toml --release` on that build gave SIGNOFF PASS
with the release bars, 29 checks (run 15).
`signoff/pending` is empty. The RTL is frozen at 48 entries, with a die of
254.394 x 65.340 um and a core of 252.234 x 63.180 um. The figures below
come from run 14 unless the row names another.

| target | requirement | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C | 1.25 ns, 40 ps uncertainty, 5% OCV | +131.0 ps | sign-off, run 14 |
| hold at FF | 8 ps uncertainty | +5.9 ps | sign-off, run 14 |
| setup after placement | within 5% of the period (-62 ps) | +100.8 ps, ideal clocks | placement, run 14 |
| forwarding latency | at most 6 cycles | 5 cycles | bench `workload`, run 14 |
| enqueue, search and drain rates | 100% each | 100%, 100%, 100% | bench `workload`, run 14 |
| outline | about 4:1, 48% at the floorplan | 3.99:1, 48.0% at the floorplan, 56.7% final | floorplan check and ECO report, run 14 |
| layers | signals and grid on M1 to M7, no shape above M7 | no wire above M7; no shape on M8, M9, V7, V8, V9 or Pad in the GDS | sign-off routing, GDS layer check, run 14 |
| DRC | no class of error beyond a stock block's | router 0 markers; kit deck passes in its 37 of 182 windows | sign-off drc, run 14 |
| static IR drop | 3% per rail, 2 mW per bank | 1.01% (7.06 mV) | sign-off ir, run 14 |
| SLVT share | at most 35% of cells | 2.5% of 49,381 cells | SLVT check of the final netlist, run 14 |
| entry count | 32 to 48, nearest 47,000 synthesized cells | 48 (40,191 cells) | synthesis |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | sign-off, run 14 |

## Building

The machine needs the tools named in `tools/README.rst`, the machine's
`signoff` command, Verilator, Yosys, OpenROAD and KLayout, and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`. Results go to `build/`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: function checks and mutants, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off and the floorplan check |
| `make` | everything from RTL to GDS, then the whole sign-off, the project's own checks, the views and their trial in a parent |
| `make stack` | the reduced stack under `build/platform` |
| `make synth`, `make pnr` | synthesis; placement |
| `make pnr-final pnr-gds gds-check` | clock tree, routing, ECO, final views, GDS and its layer check |
| `make views` | the views for chip integration in `build/views`, from the final layout, and their check |
| `make views-top views-top-bad` | the views placed, routed and timed in a small parent, the trial's check, and its wrong inputs |
| `make model` | the Murphi models of the queue protocol and the search pipeline (needs the `rumur` package) |
| `make bench-sizes` | the full-queue bench case at 32 and 48 entries |
| `make bench-apb-bad` | the registers bench run against two wrong register slaves, which its back-to-back transfers must catch |

## Open

Nothing is open in the sign-off. These are what stays estimated, held or
unchecked.

- The deck reads 37 of the die's 182 windows. Over the whole GDS of run 14,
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

What was run for this release: `make signoff` from a clean checkout, which
is the whole sign-off, the project's own scan shift, four-state, GDS layer,
floorplan and SLVT checks and the views with their checks, each with its
wrong inputs (run 14), and the release bars on that build (run 15). The
Murphi models and the bench at 32 and 48 entries were last run before the
closure; the RTL has not changed since. See `runs/` for each record, and
`doc/integration.rst` for the chip team.
