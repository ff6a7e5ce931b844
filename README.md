# Kirtle-VSQ

Kirtle-VSQ is the vector store queue of an out-of-order vector core's
load-store unit. It takes one 64-byte store chunk a cycle from the vector
address unit, forwards the youngest older bytes to each load search, drains
committed lines to the L1 data cache and trims itself back to a checkpoint on
a branch, a fault or a runahead exit. It is one flat block, `kvsq`, with 48
entries and eight `fakeregfile_64x64` banks, closed on ASAP7 with M8 and M9
removed, so signals and the power grid share M1 to M7, at 800 MHz.

![routed layout](runs/routed.png)

The specification is in `doc/` (plan, interface, review table), the RTL in
`rtl/`, the reference model and the macro model in `model/`, the testbench in
`tb/`, the constraints by mode in `constraints/`, the layout stages in
`flow/`, the project's own checks in `checks/`, the sign-off configuration in
`signoff/` and the run records in `runs/`. The tools that run each step, and
their versions, are listed in `tools/README.rst`.

## Status

The block is **not signed off**. Every open item stands in `signoff/pending`
with its figure. The RTL is frozen at 48 entries, with a die of 254.394 x
65.340 um and a core of 252.234 x 63.180 um. The figures below come from
commit `a37d02e`, where `make signoff` from a clean checkout gave SIGNOFF
OPEN with drc open (run 10 of `runs/runs.rst`), and each names the run that
made it.

| target | requirement | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C | 1.25 ns, 40 ps uncertainty, 5% OCV | +127.9 ps | sign-off, run 10 |
| hold at FF | 8 ps uncertainty | +0.9 ps | sign-off, run 10 |
| setup after placement | within 5% of the period (-62 ps) | +96.9 ps, ideal clocks | placement, run 6 |
| forwarding latency | at most 6 cycles | 5 cycles | bench `workload` |
| enqueue, search and drain rates | 100% each | 100%, 100%, 100% | bench `workload` |
| outline | about 4:1, 48% at the floorplan | 3.99:1, 48.0% at the floorplan, 57.7% final | floorplan, sign-off, run 10 |
| layers | signals and grid on M1 to M7, no shape above M7 | no wire above M7; no shape on M8, M9, V7, V8, V9 or Pad in the GDS | sign-off routing, GDS layer check, run 10 |
| router markers | none | router 0; kit deck 26 V1.S.3 markers in 37 of 182 windows (open) | sign-off drc, run 10 |
| static IR drop | 3% per rail, 2 mW per bank | 1.49% (10.4 mV) | sign-off ir, run 10 |
| SLVT share | at most 35% of cells | 1.8% of 50,093 cells | SLVT check of the final netlist, run 10 |
| entry count | 32 to 48, nearest 47,000 synthesized cells | 48 (40,191 cells) | synthesis |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, drc open | sign-off, run 10 |

## Building

The machine needs the tools named in `tools/README.rst`, the machine's
`signoff` command, Verilator, Yosys, OpenROAD and KLayout, and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`. Results go to `build/`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: function checks and mutants, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off and the floorplan check |
| `make` | everything from RTL to GDS, then the whole sign-off |
| `make stack` | the reduced stack under `build/platform` |
| `make synth`, `make pnr` | synthesis; placement |
| `make pnr-final pnr-gds gds-check` | clock tree, routing, ECO, final views, GDS and its layer check |
| `make model` | the Murphi models of the queue protocol and the search pipeline (needs the `rumur` package) |
| `make bench-sizes` | the full-queue bench case at 32 and 48 entries |
| `make bench-apb-bad` | the registers bench run against two wrong register slaves, which its back-to-back transfers must catch |

## Open

- DRC: the kit's deck finds 26 markers of rule V1.S.3 (corner-to-corner
  spacing of V1 cuts) in the windows it reads. The technology LEF states no
  such rule, so the router does not avoid it. An ECO on the routed database is
  the next step.
- Hold at FF closes by 0.9 ps at sign-off, with about 2,950 hold cells, most
  of them for the 0 ps minimum input delay on about 1,300 inputs.
- Five mutant survivors in the removal scan and the squash terms have no
  better test yet; the all-module draw is caught at exactly its bar.
- The bank macro has a typical view only, so paths through it, its power and
  the IR drop are estimates.

What was run: the whole sign-off on the routed layout of run 10, the project's
own scan shift, four-state, GDS layer, floorplan and SLVT checks, the bench
at 32 and 48 entries, and the Murphi models. See `runs/` for each record.
