Make targets
============

Kirtle-VSQ is built with make from the repository root. Each level of the
block starts from a copy of the sources, is synthesized, placed and routed
through the release's stages with the level's settings, and ends in a
GDS, a sign-off and the views for chip integration. Results go to
``build/``, and a stage runs again only when the content of one of its
inputs has changed.

========================================  ===================================  ====================
level                                     folder                               targets
========================================  ===================================  ====================
``kvsq``, release 1.1                     ``build/synth``, ``build/pnr``       ``pnr-``, unprefixed
``kvsq_forward_off``, release 1.2 (ECO)   ``build/eco/forward_off``            ``eco-``
``kvsq_1ghz``, A0 of the 1 GHz grade      ``build/grade/1ghz``                 ``grade-``
``kvsq_1ghz_a1``, A1 of the 1 GHz grade   ``build/grade/1ghz_a1``, and         ``a1-``, and ``a1r-``
                                          ``build/grade/1ghz_a1_reset`` for    for the mend
                                          the register reset mend
``kvsq_e32``, the 32-entry derivative     ``build/derivative/e32``, and        ``e32-``, and
                                          ``build/derivative/e32_reset`` for   ``e32r-`` for the
                                          the register reset mend              mend
``kvsq_lp``, the low-power revision       ``build/lowpower``                   ``lp-``
========================================  ===================================  ====================

Main commands
-------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - what it does
   * - ``make ci``
     - The test command, run on each landing. Its parts are given under CI
       below.
   * - ``make``, ``make signoff``
     - The six signed-off levels from RTL to GDS, A1 and the derivative
       with the register reset mend on their released layouts, the whole
       sign-off of each, the project's own checks on the six layouts, and
       the views of release 1.2, A0, A1, the derivative and the low-power
       revision with their trials in a parent. Every part runs, and any one
       that fails fails the target.
   * - ``make views``
     - The views for chip integration of release 1.2 in ``build/views``, of
       A0 in ``build/grade/1ghz/views``, of A1 in
       ``build/grade/1ghz_a1_reset/views``, of the derivative in
       ``build/derivative/e32_reset/views`` and of the low-power revision in
       ``build/lowpower/views``, with their checks.
   * - ``make model``
     - The Murphi models of the queue protocol and the search pipeline with
       their broken variants, and release 1.2's and A1's models
       (``model-eco`` and ``model-a1r``). The ``rumur`` package is needed.

CI
--

``make ci`` runs the parts below. The function runs of five levels go side
by side on three cores each. The layout parts then run in two lanes side by
side (``ci-layouts``), release 1.1 and A0 in one and the derivative, the
low-power revision and the early runs of the ECO's and A1's synthesized
netlists in the other, with seven cores for the sign-off runs of each lane.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - what it does
   * - ``ci-function``
     - Lock, design, bench, coverage and mutants of release 1.1, release 1.2,
       A1, the derivative and the low-power revision, each on its copy of the
       sources, the mended copies for A1 and the derivative.
   * - ``ci-flow``
     - Release 1.1's synthesis and flow through detailed placement
       (``pnr``).
   * - ``ci-equiv``
     - Release 1.1's placed netlist proved equal to the RTL.
   * - ``ci-early``
     - The early sign-off of release 1.1's placed DEF.
   * - ``ci-floorplan``
     - The floorplan and scan check of release 1.1 with its wrong inputs.
   * - ``ci-sim``
     - The four-state run of the RTL after reset, and the same run without
       ``rst_n``, which must fail.
   * - ``ci-grade``
     - Lock, design and bench of A0 at 1.000 ns (its RTL is release 1.2's, so
       its coverage and mutants are those of ``kvsq_forward_off``), A0
       through placement with the spare stage, its placed netlist proved
       equal to the grade's RTL with the unused spare cells taken out and
       listed, its floorplan and scan check with the wrong inputs, and the
       early sign-off of its placed DEF.
   * - ``ci-e32``
     - The same steps on the derivative at 32 entries, through its released
       placement, which the metal-only mend keeps.
   * - ``ci-lp``
     - The low-power revision through placement with its bank clock gates,
       its placed netlist proved equal to its RTL, its floorplan and scan
       check with the wrong inputs, and the early sign-off of its placed DEF.
   * - ``ci-early-synth``
     - The early sign-off of the ECO's synthesized netlist and of the
       synthesis of A1's mended copy, since both levels are made on routed
       databases that CI does not build.

Synthesis and layout stages
---------------------------

These targets build release 1.1 in ``build/pnr`` from the netlist in
``build/synth``. The other levels run the same stages in their folders,
with ``PNR_DIR``, ``PNR_NETLIST``, ``PNR_SDC`` and ``PNR_GRADE`` set by
their targets. A single stage of such a level is run with the same values
on the command line, as for the derivative's clock tree here.

.. code-block:: text

   make pnr-cts PNR_DIR=build/derivative/e32/pnr PNR_NETLIST=build/derivative/e32/synth/kvsq.v PNR_GRADE=e32

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - what it does
   * - ``stack``
     - The reduced M1 to M7 stack in ``build/platform``.
   * - ``synth``
     - Synthesis of the sources that ``design.json`` lists, in
       ``build/synth``.
   * - ``pnr-floorplan``
     - The die, the rows, the slice columns, the bank row, the pins and the
       tap cells (``1_floorplan``).
   * - ``pnr-pdn``
     - The power grid with the M7 straps (``2_pdn``).
   * - ``pnr-scan-swap``
     - Each plain flop replaced by its scan twin (``3_scan_swap``).
   * - ``pnr-place``
     - Global placement, first in the slice regions and then timed
       (``4_place``).
   * - ``pnr-spare``
     - The spare groups, in a level whose settings ask for them
       (``4_spare``).
   * - ``pnr-scan-stitch``
     - The scan chains stitched by location (``5_scan_stitch``).
   * - ``pnr-repair``
     - Buffering and repair of the placed netlist (``6_repair``).
   * - ``pnr-detail-place``
     - Detailed placement (``7_detail_place``).
   * - ``pnr-image``
     - The picture of the placed layout, ``placed.png``.
   * - ``pnr``
     - The stages through detailed placement, and the picture.
   * - ``pnr-cts``
     - The clock tree (``8_cts``).
   * - ``pnr-global-route``
     - Global route and its repair (``9_global_route``).
   * - ``pnr-detail-route``, ``pnr-route``
     - Detailed route (``10_detail_route``).
   * - ``pnr-fill``
     - Fill cells closing each row (``11_fill``).
   * - ``pnr-eco``
     - The ECO stages on the routed layout: setup, the electrical limits and
       hold at the slow corner (``12_eco``), then hold at the fast corner
       (``13_eco_hold``).
   * - ``pnr-final``
     - The final database, DEF, netlist and constraints.
   * - ``pnr-gds``
     - The GDS, streamed from the final DEF with the GDS of the cells.
   * - ``pnr-routed-image``
     - The picture of the routed layout, ``routed.png``.

The proof of the synthesized netlist alone, which synthesis writes as a
job, has a separate target, which the Tools page gives in Synthesis.

Checks of a layout
------------------

These checks run on release 1.1 by default. Each level has a target that
runs them on its layout, and each check comes with wrong inputs that must
fail it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - what it does
   * - ``signoff-own``
     - The project's checks on release 1.1, each with its wrong inputs: scan
       shift, the four-state run, the GDS layer check, the floorplan and scan
       check, and the SLVT share of the final netlist against a copy with each
       LVT cell turned SLVT.
   * - ``equiv-placed``
     - The placed netlist proved equal to the RTL, with ``scan_en`` held low
       and the scan outputs taken off both sides.
   * - ``gds-check``
     - The GDS holds no shape on M8, M9, V7, V8, V9 or Pad.
   * - ``gds-check-bad``
     - A GDS with an M8 shape and a cut-off GDS, each of which must fail the
       layer check.
   * - ``floorplan-check``
     - The placed DEF against the floorplan and the settings: outline, pins,
       banks, bank clock gates where the settings have them, spare cells and
       their spread, and the scan chains.
   * - ``floorplan-check-bad``
     - The wrong copies of the placed DEF and a wrong settings file, each of
       which must fail the floorplan and scan check.
   * - ``scan-shift``
     - A shift through each chain of the final netlist, simulated without
       delays.
   * - ``scan-shift-bad``
     - One netlist with two scan inputs swapped and one with a scan input
       tied low, both of which must fail the shift.
   * - ``xcheck``
     - The four-state run of the RTL, which must leave no register unknown
       after reset.
   * - ``xcheck-bad``
     - The same run without ``rst_n``, which must fail.
   * - ``sim-checks``
     - ``scan-shift``, ``scan-shift-bad``, ``xcheck`` and ``xcheck-bad``.
   * - ``scan-inputs``, ``xcheck-inputs``
     - The chain lengths and cell models that the two simulations read.

Views and the trial in a parent
-------------------------------

At the top, ``views`` writes release 1.2's views to ``build/views`` and
builds those of A0, A1 and the derivative through their targets. Each
level's views target runs the targets below in the level's folder.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - what it does
   * - ``views``
     - The GDS, abstract, netlists, parasitics and timing models of each
       corner and the hand-off constraints of each mode, with
       ``views-check`` and ``views-sdc-compare``.
   * - ``views-check``
     - The check of the views.
   * - ``views-sdc-compare``
     - The hand-off constraints of each mode timed against the committed
       ones, which must give the same slacks.
   * - ``views-check-bad``
     - Wrong copies of the views, and hand-off constraints with one budget
       changed, each of which must fail on the item it breaks.
   * - ``views-top``
     - The abstract placed in a small parent, routed to each signal pin and
       timed with each corner's model, and the trial's check.
   * - ``views-top-bad``
     - Wrong copies of the abstract and of the slow model, each routed or
       timed as the good one is, which must fail the trial's check.

Bench
-----

The bench runs from ``tb/runs.txt`` at a 1.25 ns core clock.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - what it does
   * - ``bench-lint``
     - A lint of the bench with the RTL.
   * - ``bench-build``
     - The bench built in ``build/tb``.
   * - ``bench``
     - Each run of the list, as the sign-off starts it. A run passes when its
       last line is ``BENCH PASS``.
   * - ``bench-random``
     - The runs again from random register and memory contents, for start
       seeds 1, 2 and 3.
   * - ``bench-sizes``
     - The forwarding, enqueue and mix runs at 32 and 48 entries.
   * - ``bench-apb-bad``
     - The registers run against two wrong register slaves, which its
       back-to-back transfers must catch.

Release 1.2
-----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - what it does
   * - ``eco-src``
     - Release 1.1's sources copied to ``build/eco/forward_off/src`` with
       the patches of ``eco/forward_off/`` applied.
   * - ``eco-synth``
     - The patched copy synthesized as the release was.
   * - ``eco-cones``
     - The cuts and gates of the patch, found in the routed netlist, each
       proved before use, in up to six rounds.
   * - ``eco-patch``
     - The new cones placed on the routed release 1.1 database, with dead
       gates swept, before any routing.
   * - ``eco-equiv``
     - The patched netlist proved equal to the patched RTL before routing.
   * - ``eco-route``
     - The patch's nets routed and the rows filled again.
   * - ``eco-repair``
     - Setup, the electrical limits and hold at the slow corner, on the new
       cells alone.
   * - ``eco-layout``
     - The functional ECO through the release's fast hold round, final
       stage and GDS.
   * - ``signoff-own-eco``
     - The project's checks on the ECO layout and the patched RTL, then the
       views with their wrong inputs and their trial.
   * - ``eco-floorplan-check``
     - The ECO layout against release 1.1's floorplan, and each wrong copy.
   * - ``model-eco``
     - The message and pipeline models with FWD_OFF and their broken
       variants, in a patched copy of the models.

1 GHz grade, stepping A0
------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - what it does
   * - ``grade-src``
     - Release 1.2's patched copy with the grade's patches, ``clk`` at
       1.000 ns, in ``build/grade/1ghz/src``.
   * - ``grade-synth``
     - Synthesis of the grade's copy.
   * - ``grade-pnr``
     - Placement with the release's stages, the grade's settings and the
       spare stage.
   * - ``grade-layout``
     - A0 through GDS in ``build/grade/1ghz``.
   * - ``grade-equiv``
     - The placed netlist proved equal to the grade's RTL, the unused spare
       cells taken out and listed.
   * - ``signoff-own-grade``
     - The project's checks on the grade's layout, each with its wrong input.
   * - ``grade-clock-table``
     - The clock latency and spread at SS and FF.
   * - ``grade-views``
     - The views in ``build/grade/1ghz/views`` with their check, their
       trial and the wrong inputs of both.
   * - ``grade-r13-layout``
     - Release 1.3's grade as released, without spare cells, from the same
       synthesis, in ``build/grade/1ghz_r13``.

1 GHz grade, stepping A1
------------------------

A1 is made in two metal-only steps. Its register change (``a1-``) runs on
A0's routed and filled database and gives the released A1 database in
``build/grade/1ghz_a1``. The register reset mend (``a1r-``) runs on that
database and gives A1's final layout in ``build/grade/1ghz_a1_reset``,
which A1's sign-off, checks and views read.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - what it does
   * - ``a1-src``
     - Release 1.2's patched copy with the grade's and A1's patches, ``clk``
       at 1.000 ns.
   * - ``a1-synth``
     - A1's copy synthesized as the grade's is, the reference of the
       proofs.
   * - ``a1-map``
     - The cuts and the spare gates found in A0's final netlist.
   * - ``a1-patch``
     - The spare inputs reconnected and the ties released, with no cell
       added, removed, moved or resized.
   * - ``a1-equiv``
     - The patched netlist proved equal to A1's RTL before routing.
   * - ``a1-route``
     - The touched nets routed again, with the fill left as it was.
   * - ``a1-layout``
     - The final stage and GDS of the released A1 database in
       ``build/grade/1ghz_a1``, the mend's start.
   * - ``a1-equiv-final``
     - The released A1 database's final netlist proved again.
   * - ``a1r-src``
     - A1's copy with the patches of ``eco/a1_reset/`` on top, in
       ``build/grade/1ghz_a1_reset/src``.
   * - ``a1r-src-unmended``
     - The same copy without the RTL patch and with the new bench, in
       ``build/grade/1ghz_a1_reset/src_unmended``, on which the bench must
       fail.
   * - ``a1r-synth``
     - The mended copy synthesized as the grade's is, the reference of the
       proofs.
   * - ``a1r-map``
     - The cuts and the three spare gates of the mend, found in the released
       A1 database's final netlist.
   * - ``a1r-patch``
     - The spare inputs reconnected and the ties released, with no cell
       added, removed, moved or resized.
   * - ``a1r-equiv``
     - The patched netlist proved equal to the mended RTL before routing.
   * - ``a1r-route``
     - The touched nets routed again, with the fill left as it was.
   * - ``a1r-layout``
     - The final stage and GDS of A1's final layout in
       ``build/grade/1ghz_a1_reset``.
   * - ``a1r-equiv-final``
     - A1's final netlist proved again.
   * - ``signoff-own-a1``
     - The project's checks on A1's final layout, with A0's chains and
       floorplan and the four-state run from both resets.
   * - ``a1-floorplan-check``
     - A1's final layout against A0's floorplan and settings, and each wrong
       copy.
   * - ``a1-views``
     - The views of A1's final layout in ``build/grade/1ghz_a1_reset/views``
       with their check, their trial and the wrong inputs, then
       ``a1-lef-check``.
   * - ``a1-lef-check``
     - A1's abstract compared with A0's, which it must equal.
   * - ``model-a1``
     - The message model of the released A1 with the register reset, and its
       variant in which the core does not see the reset.
   * - ``model-a1r``
     - A1's message model with the mend, and its two variants: a register
       reset alone that sets FWD_OFF, and a core that keeps the rule of its
       last write through its own reset. Both must livelock.
   * - ``spare-maps``
     - Pictures of A0's spare groups and of those of A1's final layout, the
       used ones in red (``spare_map.png`` in each layout folder).

32-entry derivative
-------------------

The derivative is laid out by the release's stages (``e32-``), and the
register reset mend (``e32r-``) runs on that released database as A1's does.
It gives the derivative's final layout in ``build/derivative/e32_reset``,
which the derivative's sign-off, checks and views read.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - what it does
   * - ``e32-src``
     - A1's sources at 800 MHz with the derivative's bench patch and entry
       count, in ``build/derivative/e32/src``.
   * - ``e32-src-48``
     - The same copy left at 48 entries, in ``build/derivative/e32/src_48``.
   * - ``e32-synth``
     - Synthesis of the derivative's copy.
   * - ``e32-pnr``
     - Placement with the release's stages, the derivative's settings and
       the spare stage.
   * - ``e32-layout``
     - The released derivative through GDS in ``build/derivative/e32``, the
       mend's start.
   * - ``e32-equiv``
     - The placed netlist proved equal to the released derivative's RTL, the
       unused spare cells taken out and listed.
   * - ``e32r-src``
     - The derivative's copy with the patches of ``eco/a1_reset/`` on top,
       in ``build/derivative/e32_reset/src``.
   * - ``e32r-src-unmended``
     - The same copy without the RTL patch and with the new bench, in
       ``build/derivative/e32_reset/src_unmended``, on which the bench must
       fail.
   * - ``e32r-synth``
     - The mended copy synthesized as the derivative's is, the reference of
       the proofs.
   * - ``e32r-map``
     - The cuts and the three spare gates of the mend, found in the released
       derivative's final netlist.
   * - ``e32r-patch``
     - The spare inputs reconnected and the ties released, with no cell
       added, removed, moved or resized.
   * - ``e32r-equiv``
     - The patched netlist proved equal to the mended RTL before routing.
   * - ``e32r-route``
     - The touched nets routed again, with the fill left as it was.
   * - ``e32r-layout``
     - The final stage and GDS of the derivative's final layout in
       ``build/derivative/e32_reset``.
   * - ``e32r-equiv-final``
     - The derivative's final netlist proved again.
   * - ``signoff-own-e32``
     - The project's checks on the derivative's final layout, with the
       released chains and placement, each with its wrong input.
   * - ``e32-clock-table``
     - The register skew and insertion delay of the final layout at SS and
       FF.
   * - ``e32-views``
     - The views of the final layout in ``build/derivative/e32_reset/views``
       with their check, their trial and the wrong inputs of both.
   * - ``e32-spare-map``
     - A picture of the spare groups of the derivative's final layout over
       the die and banks.
   * - ``e32-congestion-map``
     - The routing congestion maps of the derivative's and release 1.1's
       placed layouts.
   * - ``e32-bench-compare``
     - The bench patch at 48 entries against A1's locked bench, each run
       with its seed and with seeds 101 and 102, compared line by line.
       ``E32_COMPARE_SRC`` and ``E32_COMPARE_DIR`` point it at another copy.

Low-power revision
------------------

The low-power revision of release 1.6 is release 1.2's function with a
clock gate at each bank clock pin, so that each pin runs only in the cycles
in which its port is used. Its outline, slices, banks and pins are those of
release 1.1. The layout targets follow those of the derivative.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - what it does
   * - ``lp-src``
     - Release 1.2's patched copy with the bank clock gates of
       ``lowpower/rtl.patch``, in ``build/lowpower/src``.
   * - ``lp-synth``
     - Synthesis of the revision's copy at 1.25 ns.
   * - ``lp-pnr``
     - Placement with the release's stages and the revision's settings.
   * - ``lp-layout``
     - The revision through GDS in ``build/lowpower/pnr``.
   * - ``lp-equiv``
     - The placed netlist proved equal to the revision's RTL.
   * - ``signoff-own-lp``
     - The project's checks on the revision's layout, each with its wrong
       input: scan shift, the four-state run, the GDS layer check, the
       floorplan and scan check, and the SLVT share.
   * - ``lp-clock-table``
     - The register skew and insertion delay at SS and FF.
   * - ``lp-views``
     - The views in ``build/lowpower/views`` with their check, their trial
       and the wrong inputs of both. The timing models carry the power of
       the sign-off's power table, which ``LP_POWER`` names
       (``build/signoff/kvsq_lp/power/instances.tsv`` unless set).
   * - ``lp-bench``
     - The runs of the revision's run list on a bench built from its copy,
       with the models of both clock gate cells, at 1.25 ns. Any run that
       does not end in ``BENCH PASS`` fails the target.
   * - ``lp-duty``
     - The workload run on release 1.2's copy with a counter bound into each
       slice, and the table of each bank's write, read and fallback enable
       duty in ``build/lowpower/duty/duty.txt``. The power estimate and the
       choice of the read gate's enable rest on it.
   * - ``lp-gate-paths``
     - Setup at every bank gate's enable and at the bank's own enable pin,
       after detailed placement and in the final database, timed by the
       flow's placement estimate.
   * - ``lp-bank-image``
     - A picture of bank 0's west edge with its two gates,
       ``build/lowpower/pnr/bank_gates.png``.

Diagnostics for the run records
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - what it does
   * - ``drc-seeds``
     - The drc check with further seeds on the GDS of release 1.2, A0, A1
       and the derivative with the mend, and the low-power revision, each
       run in a separate folder, and the table of the windows that each run
       read in ``runs/drc_windows.tsv``.
   * - ``drc-windows-bad``
     - The table's script on a run folder without window files, which must
       fail.
   * - ``pnr-hold-cells``
     - The hold delay cells of the final database, by what they feed.
   * - ``pnr-clock-table``
     - The clock latency of release 1.1's final layout at the slow and the
       fast corner, one corner a session.
   * - ``pnr-congestion-map``
     - The routing congestion of the placed layout, as a picture and by band
       of the strip.
   * - ``v1-pattern``
     - One V1 spacing pattern counted over the whole GDS.
   * - ``readme-image``
     - The README's small layout picture, from ``runs/routed_1ghz_a1.png``.

Settings
--------

These variables may be set on the make command line.

=========================  ============================  ==============================================
variable                   default                       use
=========================  ============================  ==============================================
``SIGNOFF_CORES``          8                             threads of each sign-off run
``CI_FUNCTION_CORES``      3                             threads of each function run in CI
``CI_EARLY_SYNTH_CORES``   4                             threads of each early run of a netlist in CI
``DRC_SEED_CORES``         3                             threads of each drc seed run
``SYNTH_THREADS``          8                             threads of synthesis
``VIEWS_THREADS``          4                             threads of each views session
``BENCH_PERIOD_NS``        1.25                          core clock period of the bench
``BENCH_SEEDS``            1 2 3                         start seeds of ``bench-random``
``BENCH_SIZES``            32 48                         entry counts of ``bench-sizes``
``README_IMAGE_SOURCE``    ``runs/routed_1ghz_a1.png``   the routed picture that ``readme-image`` reads
=========================  ============================  ==============================================
