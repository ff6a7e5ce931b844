Release 1.6.1
=============

Release 1.6.1 mends the register reset of A1 and of the derivative. In
their released RTL every register reset set FWD_OFF, a register reset alone
included, which the core need not see. A core that had cleared FWD_OFF and
did not see such a reset kept retrying a load on a chunk of its own
checkpoint, which then never forwarded, so the checkpoint could not commit
and the queue hung. In the mended RTL a register reset sets FWD_OFF only
where it meets a core reset, and a register reset alone keeps the value
that the core wrote (the plan, Register reset mend). The change is metal
only on each level's released routed database. This record covers the
first routed mend of both levels with the sign-off's layout checks (runs 55
and 56), the bench on the copies with and without the RTL change and the
message model (run 57), ``make signoff`` of the six levels from a clean
checkout (run 58), the release bars (run 59), the drc seed runs on the
mended GDS (run 60), CI (run 61) and ``make signoff`` again from a clean
checkout of the final commit (run 62).

Runs 55 and 56, the first routed mend
-------------------------------------

``flow/reset_map.py`` found the three cuts of each level in its routed
netlist and the nearest unused spare NOR2, NAND2 and AND2 to
``u_apb.control_fwd_off``. Each patch reconnected 10 pins on 9 nets, with no
cell added, removed, moved or resized, and the patched netlist was proved
equal to the mended RTL before routing. The reroute of the touched nets
left no router marker and no antenna violation on either level. Both runs
took every sign-off check but bench, coverage, mutants and gatesim, on
commit 17387fb. Every check they took passed but goals, which failed only
for want of the bench figures. A1 (run 55) read setup +31.8 ps, hold +6.0
ps, 81.09 mW, 1.07% IR drop (7.50 mV) and 14 rerouted nets against the goal
of at most 86. The derivative (run 56) read setup +166.9 ps, hold +4.8 ps,
63.07 mW, 0.93% (6.52 mV), 9 rerouted nets against at most 46, and no
change in its frozen table. Both goals had been fixed before these runs.

The routed patch of run 58, on the same spare gates as in runs 55 and 56,
from the route stage's report (lengths before and after, in um):

.. code-block:: text

   A1                                         derivative
   net                         A1  mended pins  net                  released  mended pins
   _09123_ (register reset)  9.47    9.50    6  _07315_ (register reset)  5.31   17.26    5
   _09127_ (core reset)      4.37   10.59    5  _07319_ (core reset)      5.85   10.12    5
   _12970_ (FWD_OFF)         5.81   12.86    5  _10393_ (FWD_OFF)         8.02   14.62    5
   old D of control_fwd_off 11.55   22.97    2  old D (_28565_)           0.88   17.86    2
   reset_awake               0.00    0.52    2  reset_awake               0.00    0.49    2
   reset_keep_n              0.00   23.38    2  reset_keep_n              0.00   22.00    2
   reset_d                   0.00   22.33    2  reset_d                   0.00   19.10    2
   spare_g41_tie_net         3.59    2.62   10  spare_g40_tie_net         4.03    3.46   17
   spare_g42_tie_net         3.64    3.37   17  spare_g41_tie_net         3.56    3.43   15
   router markers 0, antenna violations 0     router markers 0, antenna violations 0

The spare gates are those of the plan's table: in A1 ``spare_g41_nor2_3``
and ``spare_g41_nand2_2`` at 11.1 um and ``spare_g42_and2_4`` at 22.3 um,
in the derivative ``spare_g41_nor2_3`` at 13.6 um, ``spare_g41_nand2_2`` at
13.1 um and ``spare_g40_and2_4`` at 19.1 um. A1's sign-off compares
its final DEF with A0's, so its 14 rerouted nets are the 8 of A1's register
change and the 9 of the mend, three of which both touch (``_09123_``, the
old D and ``spare_g41_tie_net``). The derivative's compares with its
released DEF and counts the mend's 9.

A1's spare groups, with its five used gates in red (``make spare-maps``),
and the derivative's, with its three (``make e32-spare-map``), from run 58's
final DEFs:

.. image:: spare_map_a1.png

.. image:: spare_map_e32.png

``runs/routed_1ghz_a1.png`` and ``runs/routed_e32.png`` are the routed
pictures of the mended layouts from run 58.

Run 57, bench and message model
-------------------------------

The bench patch adds the case of the hang to the register reset run: bring-up
with a write of 0 to CONTROL, a chunk whose load forwards, a register reset
alone of 80 ns with both clocks running and no register access, then a new
chunk and a younger load of the same checkpoint, searched every sixth edge.
The sign-off's bench on the copies that carry the new bench and model but
not the RTL change (``signoff run ... --only bench -D
src=build/grade/1ghz_a1_reset/src_unmended``, and the derivative's
``src_unmended``), in the checkout of run 58, failed that run and passed the
other fifteen items on both levels:

.. code-block:: text

   kvsq_1ghz_a1  FAIL  bench  15 of 16 items passed, 114 s
     fail run/test=reset_register,seed=10,apb_period_ns=9.97: BENCH FAIL reset_register: 20 errors
   kvsq_e32      FAIL  bench  15 of 16 items passed, 107 s
     fail run/test=reset_register,seed=10,apb_period_ns=9.97: BENCH FAIL reset_register: 20 errors

A1's run log shows the hang of the failing case: the load replays on its
own checkpoint's single chunk, and STATUS reads 0x03000001, bit 25 set,
although the core last wrote 0:

.. code-block:: text

   BENCH ERROR edge 325 (325.000 ns): after a register reset alone: the load at edge 321 on a chunk of its own checkpoint answered valid 1 replay 1 hit 0000000000000000 and other data, it must forward every byte
   BENCH ERROR edge 379 (379.160 ns): STATUS 03000001 after a register reset alone: bit 25 must read 0 as the core wrote it
   register reset alone: 0 of 8 loads on a chunk of their own checkpoint forwarded
   BENCH FAIL reset_register: 20 errors

On the mended copies the same run passed on both levels, at RTL and in
gatesim from four start states (run 58). The register reset runs now expect
a register reset alone to keep FWD_OFF and both resets together to set it.
Coverage stays at 374 of 374 lines and 125 of 125 branches on both levels.
The mutants caught 29 of 30 and 19 of 20 in A1, the two survivors being the
lower removal scan's pair named in the known limitations, and 30 of 30 and
20 of 20 in the derivative. Three further mutants of the new condition
``!apb_core_reset_n`` in A1's mended RTL, each in a copy of the sources
under the build folder, failed the sign-off's bench in the checkout of run
58: the condition held at 0 failed registers, reset_core, reset_register and
reset_both, held at 1 (the released behaviour) failed reset_register, and
inverted failed the same four as held at 0. These copies are not in the
tree.

``make model-a1r`` checks A1's message model with the mend, in which a
register reset alone leaves the core's own value of FWD_OFF as it was:

.. code-block:: text

   messages-a1                          366267 states, 7337532 rules fired in 204s, no error found
   messages-a1-register-reset-alone     502832 states, 10735620 rules fired in 296s
     fails as expected: liveness property "the queue can always come to rest with every load complete" violated
   messages-a1-core-reset-unseen        315271 states, 5849764 rules fired in 65s
     fails as expected: liveness property "the queue can always come to rest with every load complete" violated

The configuration passes, and both variants livelock as they must: in the
first a register reset alone sets FWD_OFF as the released A1 did, and in
the second the core does not apply the widened rule after a core reset.
The configuration ran on one thread; on one thread the first variant ran
past the models' limit of 300 s, and on four threads, with the machine
loaded, it took 296 s. These runs were taken in the working tree of
ff4c1c8, with the model patch of 7464ae5. ``make model-a1r`` now gives each
run 900 s (0e2b99d), and at dbc5ccd, on four threads beside a sign-off run,
it passed in 9 min 30 s: the configuration in 197 s with the same 366,267
states, and the two variants failing as they must in 304 s and 68 s.

Run 58, make signoff from a clean checkout
------------------------------------------

``make signoff`` in a clean checkout of 55b1665 built the six levels to
GDS and the mend of A1 and of the derivative on their released databases,
in 131 minutes on 8 cores, beside the drc seed runs of run 60 on 6 more.
Every sign-off passed:

.. code-block:: text

   SIGNOFF PASS kvsq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_forward_off: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_1ghz_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_e32: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The checkout had no locked files beside it when the first two runs started,
so their lock check had nothing to compare. ``signoff run ... --only lock``
then passed on both in the same checkout (3 of 3 items each). The
derivative now has a frozen table, so it takes 30 checks where release 1.6
took 29.

The final DEFs of the released levels came out byte for byte as in run 52,
and the mended ones are these:

.. code-block:: text

   d32135bbd164e1f7c109da39ef7f5b4d  build/pnr/final.def
   9565e901c7b56376580086b971177ad6  build/eco/forward_off/pnr/final.def
   5092286410a1c8c3e8786fcc43388b75  build/grade/1ghz/pnr/final.def
   c329d686a73c0f1a7cc1cbaef85fce08  build/grade/1ghz_a1/pnr/final.def
   3793012bc84489e5071311d50993f678  build/derivative/e32/pnr/final.def
   6806fd01d91423afc274ea2daf5e9985  build/lowpower/pnr/final.def
   e545849a2dea29137912cc4d1d15aedd  build/grade/1ghz_a1_reset/pnr/final.def
   e8856f7eeaf5f209eb7f8a7d4c08c51f  build/derivative/e32_reset/pnr/final.def

A1's and the derivative's figures:

.. code-block:: text

   figure                        A1 (run 52)   A1 mended   derivative (run 52)   derivative mended
   setup at SS, ps                 +31.8         +31.8        +166.9                +166.9
   hold at FF, ps                   +6.0          +6.0          +4.8                  +4.8
   power, TT workload, mW          81.09         81.09         63.07                 63.07
   IR drop                         1.07%         1.07%         0.93%                 0.93%
   synthesized cells              40,497        40,507        29,984                30,104
   nets rerouted (goal)           8 (40)       14 (86)           n/a                 9 (46)
   cells added, removed, moved, resized  0     0                 n/a                     0
   bench forwarding latency        5             5             5                     5
   lines, branches covered      374, 125      374, 125      374, 125              374, 125
   mutants caught               29/30, 19/20  29/30, 19/20  30/30, 20/20          30/30, 20/20

The synthesized cells are those of the mended RTL's own synthesis, which
is the proofs' reference; the layout is the released one with the patch.
The equivalence check of the sign-off proved A1's final netlist equal to
that synthesis (1,225 outputs, 9,516 next states, 1,152 bank inputs), and
the project's own proof of each final netlist against its mended RTL
passed. The floorplan and scan check of A1 counts 5 spare gates used and
435 unused, and the derivative's, which reads its released placement, 0
used. The views of both levels passed their checks and their trial in a
parent, and A1's abstract equals A0's. Every own check passed and each of
its wrong inputs failed as it must, but for one make rule: the derivative's
clock table asked for a floorplan stage in the mend's folder, which the
metal-only mend never builds, so the sub-make of the derivative stopped
before its final proof, and ``make signoff`` ended with an error after the
low-power revision's checks. The rule was mended in 0373b9d, and ``make
e32-clock-table e32r-equiv-final`` in the same checkout, pulled to that
commit, then passed: the derivative's clock table is that of run 46 (the
banks lead the register mean by 54.8 ps at SS and 31.1 ps at FF), and its
final netlist was proved equal to its mended RTL. ``make signoff`` has not
been run whole at 0373b9d.

Run 59, release bars
--------------------

``signoff run ... --record`` with the size, slack and routing checks first
wrote A1's and the derivative's moved figures into ``runs/signoff.csv``
(0e970a5): A1's synthesized cells from 40,497 to 40,507, its setup slack
from +31.826 to +31.808 ps and its wire length, and the derivative's
synthesized cells from 29,984 to 30,104 and its wire length. ``--release``
then passed on both, in the checkout of run 58 pulled to 0e970a5:

.. code-block:: text

   SIGNOFF PASS kvsq_1ghz_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_e32: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other levels' layouts and configurations did not change, and their
release bars stand from release 1.6 (run 53, the low-power revision) and
release 1.4 (run 38).

Run 60, drc seeds
-----------------

The drc check reads 37 of A1's 182 windows a run and 36 of the
derivative's 138. The grade's 18 seeds on A1's mended GDS and the
derivative's 21 on its own, each run on 3 cores, two side by side, read
with the sign-off's own run the same windows as on the released GDS, and
every run passed with no marker beyond the stock block's classes:

.. code-block:: text

   drc_windows.py: grade_1ghz_a1: 175 of 182 windows read, 7 never
   drc_windows.py: derivative_e32: 132 of 138 windows read, 6 never
   grade_1ghz_a1	unread	4,4 9,2 9,3 25,2 25,3 25,4 25,6
   derivative_e32	unread	6,2 6,3 15,2 17,2 17,3 22,4

The rows of ``runs/drc_windows.tsv`` for both levels came out byte for
byte as before, since the draw follows the seed and the die. The wire points of the
mend's nine nets in the final DEFs lie in windows 10,3 to 10,6 of A1 and
9,0 to 9,3 of the derivative, all of which these runs read, and the
sign-off counts no other rerouted net beyond A1's register change.

Run 61, CI
----------

``.ci/run`` on a clean clone of 08dc3e7 with an empty HOME passed in 16
min 50 s, with the five function runs side by side and then the two layout
lanes on 7 cores each, against release 1.6's 12 min 10 s (run 54). Its
function runs of A1 and the derivative run on the mended copies, and A1's
early sign-off reads the synthesis of A1's mended copy.

Run 62, make signoff from a clean checkout of the final commit
--------------------------------------------------------------

``make signoff`` in a clean checkout of dbc5ccd, with the locked files
beside it, built the six levels and the mend again and ran every part of
the target, in 137 minutes on 8 cores:

.. code-block:: text

   SIGNOFF PASS kvsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_forward_off: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_1ghz_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_e32: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check, view, trial in a parent, the derivative's clock table and
the final proofs of A1 and the derivative passed, each wrong input failing
as it must, and the target ended with no error. The eight final DEFs came
out byte for byte as in run 58, and every sign-off figure of the six
levels equals run 58's.
