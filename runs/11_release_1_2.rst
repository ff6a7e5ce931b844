Release 1.2
===========

Release 1.2 adds CONTROL with FWD_OFF to the routed database of release 1.1
as a functional ECO. Runs 21 and 22 (the release 1.2 ECO, first runs)
replaced the whole cone of every changed endpoint. They left two misses:
1,366 nets rerouted against the goal of 1,050, and one start inverter moved
by one site. This record covers the patch that took their place, its
sign-off and the release runs.

Nets rerouted
-------------

The sign-off's count in run 22 was made of 360 new nets, 306 nets of swept
cells, 421 nets whose pins changed and 281 neighbours that the router moved
(a comparison of the two DEFs). The goal's derivation had counted the 340
nets of the patch but not the nets of the swept cells, so whole cones could
not meet it whatever the router did.

Three other patches followed, each judged on the flow's DEF before any
sign-off run:

==============================================  ======  ============================
patch                                           nets    result
==============================================  ======  ============================
whole cones (run 22, sign-off count)            1,366   routed clean
one gate on each endpoint, bank pins included   n/a     460 router markers on M6
one gate on each endpoint, bank pins whole      1,290   routed clean, setup -11 ps
cuts at nets of the routed netlist (run 23)     229     routed clean, setup +131 ps
==============================================  ======  ============================

A gate on an endpoint keeps its routed cone. With FWD_OFF at 0 the new
function equals the old one, so one AND, OR or AO22 gate on the endpoint's
net selects the value for FWD_OFF at 1. On the bank pins the gates found no
free site near the pins, whose rows hold the input hold cells, and the
router could not close M6 over the banks.

The change of the RTL is a single term: a search that would forward no
longer needs the banks while FWD_OFF is set. Every endpoint but the event
flags and the register reads follows from it. The cut search looks for nets
of the routed netlist that, held at 0 or 1 while FWD_OFF is 1, give every
endpoint that they reach its new function. It found six nets of the stage A
logic, and each gets an AND gate with the synchronizer's inverted output.
Together they serve 138 of the 147 changed endpoints. The other nine (``event_replay``,
``apb_rdata[0]``, ``apb_slverr`` and the new registers' pins) take their
whole new cones.

Proofs
------

Candidates for gates and cuts are chosen by patterns, and patterns were seen
to be wrong. The first gate patch passed 32,768 patterns on every endpoint
but failed the equivalence check of the whole netlist (``fwd_replay``
differed, ten cycles deep). Each gate and the set of cuts are now proved by
the equivalence checker before use, as a pair of netlists: the new netlist
with the synchronizer as an input against the routed one with the gates. A
gate or cut that is not proved is left out and the search runs again. Two
faults were found this way and fixed:

- 17 of the 139 gates in the first proved round failed their proof, and the
  ctl gates still failed after denser patterns were added (blocks in which
  every leaf shares one density). They take whole cones.
- Cuts sought in the synthesized netlist passed their proof and failed the
  whole check. The routed netlist differs from the synthesized one after
  buffering and repair, so the search now runs on the routed netlist and
  proves the cuts there.
- A whole cone that reused a cut net read its gated value. Nets behind a cut
  and the cut net itself are no longer reused.

The cone script's result followed Python's hash seed, which orders equal
candidates. The seed is now fixed, and two runs give the same patch.

Placement
---------

The inverter ``_43726_`` of run 22 was moved by the repair stage, not by
legalization: the resizer shifts neighbours aside when it places a buffer,
and dont_touch does not stop that. The start cells are now locked through
the repair, and any start cell that has moved is put back before
legalization. In run 23 the repair had no buffer to place, and no start
cell was put back or moved.

Run 23
------

Run 23 was the whole sign-off of ``kvsq_forward_off`` with ``--record`` on
the working tree of 4f54f53 (the flow of 8707e99 and 9079383). It failed
only on the two rows of ``signoff/pending``, under which nothing failed any
more:

.. code-block:: text

   FAIL  frozen       7 of 8 items passed, 125 s
           fail pending/placement: nothing fails under the pending row kvsq_forward_off:frozen:placement: remove the row
           note: placement: frozen.except allows 4 changes
           note: clock_tree: frozen.except allows 3 changes
   FAIL  goals        8 of 9 items passed, 0 s
           fail pending/nets_rerouted: nothing fails under the pending row kvsq_forward_off:goals:nets_rerouted: remove the row
   figures: ... power_mw=64.861 period_ns=1.25 setup_slack_ns=0.13068 hold_slack_ns=0.005907 ...

The rows were removed in c93d759, with the frozen table's exceptions (the
three new registers and the four swept cells) and the recorded figures.

=================  ======  =====
frozen figure      goal    run 23
=================  ======  =====
``cells_added``    480     65
``cells_removed``  340     4
``cells_resized``          0
``cells_moved``            0
``nets_rerouted``  1,050   229
=================  ======  =====

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are from its sign-off report on the build of run 19's
commit, release 1.2's from run 23. Hold cells are counted in each final
database by ``make pnr-hold-cells``.

==============================  ===========  ===========
figure                          release 1.1  release 1.2
==============================  ===========  ===========
setup slack, func, SS (ps)      +131.0       +130.7
setup slack, func, FF (ps)      +314.9       +314.3
hold slack, func, SS (ps)       +16.0        +15.7
hold slack, func, FF (ps)       +5.9         +5.9
static IR drop                  1.009%       1.009%
power, TT workload (mW)         64.83        64.86
synthesized cells               40,183       40,171
placed cells                    46,728       46,789
cell area (um2)                 7,090.4      7,096.8
hold delay cells                2,175        2,175
wire length (um)                349,850      352,754
==============================  ===========  ===========

Run 24, make signoff
--------------------

Run 24 was ``make signoff`` in a clean clone of c93d759, with an empty
build folder and the locked limits beside it. It built release 1.1 from the
RTL to the GDS, then the ECO of release 1.2 on that database, ran the whole
sign-off of both levels, the project's own checks on both layouts and the
views of the ECO database with their trial, and ended with exit 0 after 32
minutes. Release 1.1's final DEF equals run 19's, and the ECO's final DEF
equals run 23's. The two ECO GDS files differ only in the time stamps of
their records.

.. code-block:: text

   run 24, make signoff
   SIGNOFF PASS kvsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 125 s
           note: placement: frozen.except allows 4 changes
           note: clock_tree: frozen.except allows 3 changes
   PASS  drc          3 of 3 items passed, 602 s
           note: the deck ran on 37 of the die's 182 windows; --seed draws others
           note: 17151 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kvsq_forward_off: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan-shift: pass            (ECO layout, 17 chains, the three new registers on them)
   xcheck: pass                (patched RTL)
   PASS  SLVT share                   2.5 % of 49442 cells (LVT 48192, SLVT 1250, RVT 0; at most 35 %)
   PASS  routed nets              4108 of 4108 signal nets routed, 0 wiring faults
   PASS  supply straps            78 of 78 block straps met by the parent's M7 grid, 0 router markers on the supply wiring alone

Each own check's wrong input failed as it must, on both layouts.

Run 25, release bars
--------------------

Run 25 was ``signoff run signoff/kvsq.toml --release`` and
``signoff run signoff/kvsq_forward_off.toml --release`` on run 24's build,
side by side on four threads each, 30 minutes each. Both gave the figures of
run 24:

.. code-block:: text

   signoff run signoff/kvsq_forward_off.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 131 s
   PASS  drc          3 of 3 items passed, 1659 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kvsq_forward_off: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... power_mw=64.861 period_ns=1.25 setup_slack_ns=0.13068 hold_slack_ns=0.005907 ...
   signoff run signoff/kvsq.toml --release
   SIGNOFF PASS kvsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 26, message models
----------------------

Run 26 was ``make model-eco`` on the working tree of e6a4493, on four
threads, 13 minutes in all. The patched message model found no error in
1,427,178 states (78 s), the pipeline model none in 1,133,026 (111 s), and
the forward-off configuration (FWD_OFF written at any edge, the store mask
of column 1 left out) none in 1,310,633 (126 s). Each of the 20 broken variants
failed with the error it is written for, ``messages-forward-off-old-rule``
with the liveness property "the queue can always come to rest with every
load complete".

Run 27, drc windows
-------------------

Run 27 was ``signoff run signoff/kvsq_forward_off.toml --only drc --seed N``
for seeds 1 to 34 and 36 to 38, each in its own folder on three threads, on
run 23's GDS, whose shapes equal run 24's (the files differ only in the time
stamps of their records). Seed 35 was stopped unfinished for lack of time and
is not counted. ``checks/drc_windows.py`` finds the window of each clip as
the tile of the die (26 columns of 9.784 um by 7 rows of 9.334 um) that its
layers overlap most, and ``runs/drc_windows.tsv`` lists the windows that each
run read. Every run passed with 0 judged markers.

With run 23's own draw, the 38 runs read 174 of the 182 windows. These
windows were never read: 4,2 4,4 9,3 18,1 25,2 25,3 25,4 and 25,6 (column,
row from the south-west). The table's script fails on a run folder without
window files (``make drc-windows-bad``).
