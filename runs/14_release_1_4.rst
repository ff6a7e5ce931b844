Release 1.4
===========

Release 1.4 puts spare cells into the layout of the 1 GHz grade (stepping
A0) and proves them with a metal-only revision (stepping A1). This record
covers A0's layout and sign-off (run 34), A1's metal-only change and its
sign-off (run 35), and the drc window runs on both GDS files (run 36).

Run 34, A0
----------

The spare stage of 2c7bc5b ran on the grade's placement of release 1.3, which
came out as before, and placed 55 groups: 40 in the slice columns (two in
each band beside the bank row and one in the bank row) and 15 in the central
region. The gate masters found by query were ``INVx1``, ``BUFx3``,
``NAND2x1``, ``NOR2x1``, ``AND2x2`` and ``OR2x2`` by turns, ``AOI21x1``,
``OAI21x1`` and ``XOR2x2``, with an ``SDFHx1`` on ``clk`` in every group.
The four groups nearest the centre of the 56 ``apb_clk`` registers (19, 41,
42 and 44) carry an ``SDFHx1`` on ``apb_clk`` as well. That is 499 spare
cells and 55 ties.

.. code-block:: text

   4_spare.rpt, spare cells by master
     TIELOx1_ASAP7_75t_L                        55
     INVx1_ASAP7_75t_L                          55
     BUFx3_ASAP7_75t_L                          55
     NAND2x1_ASAP7_75t_L                        55
     NOR2x1_ASAP7_75t_L                         55
     AND2x2_ASAP7_75t_L                         28
     AOI21x1_ASAP7_75t_L                        55
     OAI21x1_ASAP7_75t_L                        55
     XOR2x2_ASAP7_75t_L                         55
     SDFHx1_ASAP7_75t_L on clk                  55
     OR2x2_ASAP7_75t_L                          27
     SDFHx1_ASAP7_75t_L on apb_clk               4
     total                                     554 in 55 groups
   5_scan_chains.rpt
     clk chains 591 to 592 flops, 0.17 % apart
     16  apb_clk      60     133.2 um     2  spare_g42_flop_apb_clk  spare_g19_flop_apb_clk

The spare stage's report read -411.5 ps of setup, against -26.1 ps for the
placement before it; the path behind that figure was not read. The repair
stage that follows took it to +51.3 ps (release 1.3: +48.4 ps), and after
detailed placement setup at SS with ideal clocks was +48.2 ps (release 1.3:
+43.0 ps). The layout stages then ran through the GDS in about a minute
with 0 router markers.

The placed netlist was proved equal to the grade's RTL once the unused spare
cells were taken out of the equivalence copy. The first proof, with the
spare flops in it, failed. The equivalence checker found no partner in the
RTL for ``spare_g00_flop_clk`` and 54 more registers, and no port resting
on ``spare_g19_flop_apb_clk``, the last one of the ``apb_clk`` chain (Log
excerpts, Run 34). The checker's own setting for spare registers needs a
reset on every register, which the held words of the crossings do not have,
so the job takes the spare cells out of its copy and lists them instead.

The floorplan and scan check on A0's placed layout, from its new items:

.. code-block:: text

   PASS  spare count                  554 cells in 55 groups of 9 to 10 cells and a tie, 1.26 % of 43959 cells, all but fill, taps and banks (groups of 8 to 12, 0.5 to 2.0 %)
   PASS  spare spread                 9462 registers within 17.2 um of a group (at most 20), a group south and north of the bank row in each slice column and one in the central region
   PASS  spare masters and placement  every spare cell FIXED, 440 gates of 8 classes, flops SDFHx1_ASAP7_75t_L, ties TIELOx1_ASAP7_75t_L; 0 gates used, 440 unused with inputs tied and output open
   PASS  spare flops in chains        59 spare flops in chains, 55 on clk in 0-15, 4 on apb_clk in 16
   PASS  spare flop clock and data    CLK from its port through buffers and inverters only, no clock gate, SE from scan_en, D tied on 59 (0 used)

Each of its three new wrong copies failed on the item it breaks: the
groups of slice 0's south band removed (spare spread, 35.1 um), a spare
flop off its chain (spare flops in chains), and a spare gate's input
released from its tie (spare masters and placement).

The whole sign-off of ``kvsq_1ghz`` on A0 passed at the first run:

.. code-block:: text

   SIGNOFF PASS kvsq_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... synth_cells=40532 ... cell_area_um2=7246.7 wire_length_um=3.5313e+05 power_mw=81.248 period_ns=1 setup_slack_ns=0.031827 hold_slack_ns=0.005971 ...

A0 against release 1.3's grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's figures are from run 32, A0's from run 34. Hold cells were
counted by ``make pnr-hold-cells`` and the clock spread by ``make
grade-clock-table`` on each final database.

=========================================  ================  ================
figure                                     release 1.3       A0
=========================================  ================  ================
cells of the placed layout (sign-off)      47,393            47,996
spare cells and ties                       0                 499 and 55
cell area                                  7,178.5 um2       7,246.7 um2
area after detailed placement (stage)      8,708 um2         8,771 um2
utilization of the core (sign-off)         57.28%            57.71%
leakage, TT                                1.110 mW          1.116 mW
power, TT workload                         81.15 mW          81.25 mW
setup slack, func, SS                      +27.4 ps          +31.8 ps
setup slack, func, FF                      +207.0 ps         +215.8 ps
hold slack, func, SS                       +6.4 ps           +18.3 ps
hold slack, func, FF                       +6.0 ps           +6.0 ps
static IR drop                             1.17% (8.21 mV)   1.07% (7.51 mV)
``clk`` insertion, SS                      240.6 ps          239.6 ps
``clk`` register spread, SS and FF         42.4, 21.0 ps     34.8, 20.2 ps
clock skew, sign-off                       40.4 ps           34.2 ps
hold delay cells                           2,031             2,193
``clk`` chains, ``apb_clk`` chain          587 to 588, 56    591 to 592, 60
=========================================  ================  ================

The spare cells cost 68 um2 of cell area (0.9%), 0.43 points of
utilization, 0.1 mW of power and 6 uW of leakage. Setup and the register
spread came out better and hold at FF the same, from a placement that the
fixed spare sites changed throughout. The drop fell from 1.17% to 1.07%,
which was not traced further. A0 has 162 more hold cells than release 1.3's
grade, 134 of them at input ports (1,320 against 1,186) and 448 at the bank
inputs (455 before). Its 286 on scan inputs and 139 elsewhere were not
counted for release 1.3's grade.

Run 35, A1
----------

``flow/a1_map.py`` found the cuts by name and by function in A0's final
netlist and took the nearest unused spare of each kind, both in group 41 in
the central bank row:

.. code-block:: text

   control reset value: spare_g41_or2_4 (OR2x2_ASAP7_75t_L) at 104.814, 33.480 um, 11.8 um from u_apb.control_fwd_off$_SDFFE_PP0P_
   status bit 25: spare_g41_oai21_6 (OAI21x1_ASAP7_75t_L) at 104.004, 33.210 um, 3.8 um from u_apb.u_cdc.response_held[25]$_DFF_P_
   cuts: {'register_reset': '_09123_', 'forward_off_n': '_09391_', 'status_select_n': '_13041_'}
   nets touched: 8

``_13041_`` is the only net within five gates of the crossing's register
index whose function over its 16 values is "not STATUS"; it already fed
bit 24 of the response word. The first patch stage stopped because the
router does not disconnect a pin of a dont_touch instance (input A of
``spare_g41_or2_4``), and the spare cells are held from repair that way
(Log excerpts, Run 35). The patch and route stages now lift that hold for
the edit and put it back.

The first proof of the patched netlist against A1's RTL was undecided. The
equivalence checker found no relation between the registers and left two
compare points open: bit 0 of CONTROL and bit 25 of the response word. It
ran with the hints of A1's own synthesis, and again with those of the
grade's. The first lead to a netlist that differs from A0's, and the second
from the grade's RTL, so neither fits the change. Without hints the proof
passed in under a minute, and A0's unpatched netlist against A1's RTL
failed at ``apb_rdata[0]``, as it must.

The incremental route took the 8 nets again with the fill untouched:

.. code-block:: text

   a1_route.rpt
   nets of the patch routed 8
     net                                   A0 um      A1 um  pins
     _09123_                                3.28       9.47     5
     _09391_                                4.99      11.93     5
     _13041_                               36.28      48.48    19
     _13236_                                4.23      21.13     3
     _13237_                               13.39       3.56     2
     _38589_                                1.62       9.92     2
     a1_u_apb_control_fwd_off_d             0.00      11.55     2
     spare_g41_tie_net                      4.03       3.59    14
   router markers 0
   antenna violations 0

The new wires add about 52 um over the 8 nets. The first sign-off of
``kvsq_1ghz_a1`` failed two checks:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 171 s
   FAIL  gatesim      23 of 24 items passed, 966 s
     fail final/test=reset_both,seed=11,apb_period_ns=10.03: fails from seed1, seed2, seed3, ones: BENCH FAIL reset_both: 1 errors, after: BENCH ERROR edge 34508 (34508.000 ns): fwd_valid expected 1 seen 0 for the search taken at edge 34504
   PASS  goals        11 of 11 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
     error run: runs/signoff.csv has no row for kvsq_1ghz_a1: run once with --record, and commit it
   figures: ... synth_cells=40497 ... power_mw=81.115 period_ns=1 setup_slack_ns=0.031826 hold_slack_ns=0.005971 ...
   frozen figures: cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=8

The gate-level failure was the bench's. In the SP-1 case's forward path the
bench presented the load straight after a wait that ends on a falling edge
of ``apb_clk``. With ``apb_clk`` at 10.03 ns one such edge fell at
34503.5 ns, on the rising ``clk`` edge 34504, so ``ld_valid`` changed in the
time step of that edge: the RTL run took the search at edge 34504 and the
routed netlist at edge 34505. The released bench drives core inputs only
from a falling ``clk`` edge. The A1 patch now presents the load from the
next falling edge, and the same realignment was made wherever its own code
drives the core after a register access. The rerun gave ``PASS gatesim 24
of 24``. The record row of A1 was then written by a run with ``--record``.

A1's own checks passed on its layout, each with its wrong input: scan
shift through A0's 17 chains, the four-state run from A1's reset (FWD_OFF
set) at 1.000 ns, the GDS layers, the floorplan and scan check, which counts
2 spare gates used and 438 unused, and the SLVT share. Its views passed
their check and the trial in a parent, and its LEF equals A0's byte for
byte.

Run 36, drc windows
-------------------

The grade's seeds were cut to the 18 that read every window that release
1.3's grade showed, in the order in which each adds the most, and run on
A0's and A1's GDS beside the full runs (the ``--record`` runs of both
levels, whose layouts equal run 37's). Every run passed with 0 judged
markers. Each GDS had 175 of its 182 windows read, and seven windows were
read by no run: 4,4 9,2 9,3 25,2 25,3 25,4 and 25,6. Six of them were never
read in release 1.2 either, and 9,2 was read there by a seed that the cut
list dropped. The table is ``runs/drc_windows.tsv``. Its release 1.2 rows
are those of run 31: ``checks/drc_windows.py`` appended A0's and A1's rows
to them by hand, since release 1.2's seed runs of run 31 are no longer in
this build, and ``make drc-seeds`` would run them again.

Run 37, make signoff
--------------------

Run 37 was ``make signoff`` in a clean clone of ffedaac, with an empty build
folder and the locked limits beside it. It built release 1.1 from the RTL to
the GDS, the ECO of release 1.2 on that database, A0 from its own synthesis
with the spare stage, and A1 on A0's routed database, ran the whole
sign-off of the four levels, the project's own checks on the four layouts,
the views of release 1.2, A0 and A1 with their trials in a parent, and A1's
final proof, and ended with exit 0 after 78 minutes. Every own check's
wrong input failed as it must, on the four layouts. The final DEFs of releases 1.1 and 1.2 equal run 24's byte for
byte (compared with run 32's, which equal run 24's), and A0's and A1's
equal those of runs 34 and 35.

.. code-block:: text

   run 37, make signoff
   SIGNOFF PASS kvsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_forward_off: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... synth_cells=40532 ... cell_area_um2=7246.7 ... power_mw=81.248 period_ns=1 setup_slack_ns=0.031827 hold_slack_ns=0.005971 ...
   SIGNOFF PASS kvsq_1ghz_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... synth_cells=40497 ... cell_area_um2=7246.7 ... power_mw=81.092 period_ns=1 setup_slack_ns=0.031826 hold_slack_ns=0.005971 ...
   kvsq_1ghz_a1 frozen: cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=8

A1 against A0
~~~~~~~~~~~~~

Both from run 37.

=========================================  ================  ================
figure                                     A0                A1
=========================================  ================  ================
cells added, removed, moved, resized       n/a               0, 0, 0, 0
base layers, ports, pins, pin order        n/a               kept (frozen)
nets rerouted                              n/a               8 (goal 40)
spare cells used                           0                 2, group 41
new wire                                   n/a               about 52 um
setup slack, func, SS                      +31.8 ps          +31.8 ps
setup slack, func, FF                      +215.8 ps         +215.8 ps
hold slack, func, SS                       +18.3 ps          +18.4 ps
hold slack, func, FF                       +6.0 ps           +6.0 ps
power, TT workload                         81.25 mW          81.09 mW
static IR drop                             1.07% (7.51 mV)   1.07% (7.50 mV)
synthesized cells (``files.synth``)        40,532            40,497
=========================================  ================  ================

A1's synthesized cells are those of its own synthesis, which serves the
sign-off's size and equivalence checks. Its layout holds A0's netlist with
the two spare gates reconnected. Power differs by 0.16 mW. A1's workload
run, whose common start writes CONTROL first, is 27 ns longer, and the
difference was not traced further.

Run 38, release bars
--------------------

Run 38 was ``signoff run signoff/NAME.toml --release`` for the four levels
on run 37's build, each with an output folder of its own, two on three
threads each beside run 37's last steps and two after, 31 to 37 minutes
each. The four gave run 37's figures:

.. code-block:: text

   SIGNOFF PASS kvsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_forward_off: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_1ghz_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run
-------

The drc windows listed above stay unread. A1's clock spread was not read
by the clock table, since its tree is A0's. The A1 bench's register case at
register-clock periods other than its run's, which fails through a drive
timing of the released bench, is listed in Known limitations, Stepping A1.
