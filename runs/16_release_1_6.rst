Release 1.6
===========

Release 1.6 adds the low-power revision ``kvsq_lp``, release 1.2's function
at 800 MHz with each bank clock pin gated by its own enable, in release
1.1's slot. This record covers its first synthesis, enable duty and
placement (run 48), its first routed layout and power (run 49), the layout
that holds slice registers to their columns and the tree's trial of nets on
each gate, with its sign-off (run 50), its drc seed runs (run 51), ``make
signoff`` of the six levels from a clean checkout (run 52) and the release
bars (run 53). The power figures rest on the bank's typical-only model,
which has no enable condition on its clock energy, and are estimates.

Run 48, synthesis, enable duty and placement
--------------------------------------------

Synthesis of the revision's copy at 1.25 ns kept the sixteen instantiated
``ICGx8DC_ASAP7_75t_L`` gates and met the period by its own estimate:

.. code-block:: text

   40271 cells, 9462 of them registers, area 7623.8; the clock of 1250 ps is met with 5 ps to spare, by an estimate of the layout
   LVT 38932 96.7%, SLVT 1331 3.3%, macros 8

The sign-off counts 40,263 synthesized cells against release 1.2's 40,171,
92 more for the sixteen gates, inside the plan's about 40,200 and far under
the 94,000 of the size check. The enable duty of each bank came from the
workload run on release 1.2's copy with a counter bound into each slice
(``make lp-duty``):

.. code-block:: text

   bank  cycles   write      %    read      % fallback      %
      0   20415    8068   39.5   11436   56.0    17463   85.5
      3   20415    8068   39.5   12466   61.1    17717   86.8
      4   20415    8068   39.5   12230   59.9    17779   87.1
   mean   20415    8068   39.5   12063   59.1    17680   86.6

The fallback enable ``found | (pending & room)`` leaves the read gates
closed in only 13.4% of cycles and would give 52.14 mW by the plan's
estimate, above the 52.0 mW target, so the exact enable was read first at
placement (LP-2). With the early latency on the gate clock pins and bank
pins, scan, clock gates, OCV and uncertainty, every gate enable had room
(``make lp-gate-paths``):

.. code-block:: text

   gate                                               pin         clock    slack  bank pin      slack
   gen_slice[0].u_slice.u_bank.u_write_gate.u_icg     ENA        1154.2    585.9  wen_in        662.5
   gen_slice[0].u_slice.u_bank.u_read_gate.u_icg      ENA        1154.2    182.4  ren_in        257.8
   gen_slice[7].u_slice.u_bank.u_read_gate.u_icg      ENA        1154.2    176.6  ren_in        246.8

The clock column is the capture edge at the gate's clock pin, 1,250 ps less
the 96 ps latency and the derate. The exact enable stands, and the fallback
was not used.

The first placement left ``gen_slice[0].u_slice.select_mask[2]`` at x =
49.9 um, in slice 2's column, 25.4 um beyond its own, and the floorplan and
scan check failed its slice-register item (at most one column out). The
register's 48 loads are the candidate OR gates of slice 0's byte 2, and the
timed second placement pass, which runs without the slice regions, had
moved the whole cone about 40 um east toward the ``hit`` registers of the
central region. A placement without the bank gates held in place left the
same register at x = 24.7 um, just inside, so the cone's drift is not the
gates' doing but a sensitivity of the timed pass to the netlist. The
revision's settings now move a slice register whose centre lies more than
half a column outside its column back to that distance after the timed pass.
It moved that one register, to x = 37.1 um, and left its loads where they
were. Setup at SS after detailed placement then read +86.9 ps, and the
floorplan and scan check passed with every slice register within 11.1 um of
its column.

Run 49, first routed layout and power
-------------------------------------

The first tree stage hung the gates while the placement latencies were
still set. They override propagated arrivals, so the tree read every rclk
gate at -96 ps, hung the gates on nets far too early and took 5,297 hold
cells. The stage now takes the latencies off before it times the built tree,
and the next tree took 1,865 hold cells, against release 1.1's 1,953 at the
same stage. The first routed layout had no router marker, and its power run (``signoff run --only power``) read 47.39 mW against the
52.0 mW goal and the plan's 47.41 mW. Its first whole sign-off passed 28
checks and failed two: ``record`` (no row yet) and ``crossings``, which
found the held request word's paths in the shift mode with no qualifier, as
in the 1 GHz grade's layout:

.. code-block:: text

   fail qualified/u_apb.u_cdc.request_held: in mode shift, u_apb.u_cdc.response_held[20] takes u_apb.u_cdc.request_held with no select, enable or clock gate that follows from a listed synchroniser out of apb_clk

The configuration lists that crossing for the shift mode with the grade's
reason. The tree's bank table showed most bank pins 15 to 25 ps later than
their target, because the stage chose a tree net by the arrival at the net's
nearest load and the wire to the gate adds to it:

.. code-block:: text

   corner bank                                         pin     drivers   target     gate     bank     lead
   slow   gen_slice[0].u_slice.u_bank.u_macro          wclk        224    199.5    182.6    220.4     39.1
   slow   gen_slice[5].u_slice.u_bank.u_macro          rclk        216    199.2    154.3    191.7     67.6

Run 50, final layout and sign-off
---------------------------------

The tree now tries the twelve tree nets nearest the target on each gate and
keeps the one that clocks the bank pin closest to it. Every bank pin then
lands within 17 ps of its target at SS, and the banks lead the register mean
by 56.0 ps at SS and 32.4 ps at FF (``make lp-clock-table``), against the
derivative's 54.8 and 31.1 ps with bank buffers (run 46):

.. code-block:: text

   corner bank                                         pin     drivers   target     gate     bank     lead
   slow   gen_slice[1].u_slice.u_bank.u_macro          rclk        216    195.1    176.8    214.2     41.0
   slow   gen_slice[3].u_slice.u_bank.u_macro          rclk        238    204.8    156.4    194.8     70.1
   fast   gen_slice[6].u_slice.u_bank.u_macro          wclk        212     89.2    106.9    127.1     22.1
   fast   gen_slice[3].u_slice.u_bank.u_macro          rclk        238     98.7     97.5    117.5     41.2

Each gate delays its pin by 37 to 41 ps at SS on the built tree. The
global route left 26 gcell edges one track over at first and 8 after its
repair, all with free tracks, as release 1.1's 24 and 8, and the detailed
route and both ECO rounds ended with no router marker. Hold at FF
closed at +6.0 ps with 1,765 hold cells, 171 of them at bank inputs,
against release 1.1's 2,175 and 413 (``make pnr-hold-cells``). The gate
enables in the final database, timed by the flow's placement estimate, kept
+219.4 ps on the read gates and +564.5 ps on the write gates. The register
reset's path into the core domain's synchronizer showed up in the shift mode
of this layout as an unlisted crossing, and the configuration lists it with
the reset scheme for that mode. The sign-off with ``--record`` then passed
every check but ``crossings``, and ``--only crossings`` passed with the two
shift-mode entries:

.. code-block:: text

   PASS  power        4 of 4 items passed, 707 s
   PASS  ir           2 of 2 items passed, 761 s
   PASS  crossings    10 of 10 items passed, 50 s
   figures: ... synth_cells=40263 ... cell_area_um2=7118.2 ... power_mw=47.632 period_ns=1.25 setup_slack_ns=0.13093 hold_slack_ns=0.006 ...

The sign-off's worst paths at SS and FF:

.. code-block:: text

   setup/func/SS   0.13093 ns (at least 0), u_cam.high[39]$_DFF_P_/QN to gen_slice[1].u_slice.combined[6]$_DFF_P_/D
   hold/func/FF    0.006 ns (at least 0), apb_wdata[2] to u_apb.u_cdc.request_held[2]$_DFF_P_/D
   min_period/func/SS  1.093 ns (at least 0), gen_slice[0].u_slice.u_bank.u_macro/rclk

The power by group below is the sign-off's, and the banks' own power that
of their Liberty model. The limits add 2 mW for each bank to both columns.

=========================================  ================  ================
figure                                     release 1.2       revision
=========================================  ================  ================
power, TT workload (goal at most 52.0)     64.86 mW          47.63 mW
internal                                   42.65 mW          25.44 mW
switching                                  5.10 mW           5.08 mW
leakage                                    1.11 mW           1.11 mW
clock                                      3.52 mW           3.83 mW
macro, with 16 mW from the limits          51.67 mW          34.16 mW
banks by their Liberty model               35.67 mW          18.16 mW
workload energy over 25.6 us               1,660.5 nJ        1,219.4 nJ
write gate duty, each bank                 no gate           39.5%
read gate duty, by bank                    no gate           56.0 to 61.1%
synthesized cells (sign-off)               40,171            40,263
cell area                                  7,096.8 um2       7,118.2 um2
setup slack, func, SS                      +130.7 ps         +130.9 ps
setup slack, func, FF                      +314.3 ps         +322.5 ps
hold slack, func, FF                       +5.9 ps           +6.0 ps
hold slack, func, SS                       +15.7 ps          +16.8 ps
gate enables, worst, final database        no gate           +219.4 ps
hold cells, at bank inputs                 2,175, 413        1,765, 171
``clk`` insertion (sign-off)               241.1 ps          252.3 ps
clock skew (sign-off)                      45.0 ps           55.6 ps
static IR drop                             1.01% (7.07 mV)   0.72% (5.01 mV)
drc windows read                           176 of 182        176 of 182 (run 51)
=========================================  ================  ================

Release 1.2's figures are those of run 46, its hold cells release 1.1's
(run 46's final database, which release 1.2's ECO keeps but for 65 added
cells). The revision draws 26.6% less than release 1.2, and the banks 49.1%
less by their model, which is what gating the sixteen clock pins saves. The
plan's estimate from the duty was 47.41 mW, and the 0.22 mW more is mostly
the clock tree's, whose power rose 0.31 mW with the sixteen gates and the
rebuilt tree. The gates themselves draw 0.12 mW. The drop falls with the
power.

Three things decided the design. ``ICGx1`` could not drive a macro clock
pin in time, and a strong gate in the bank buffer's place keeps the bank's
lead, so the gate is ``ICGx8DC`` behind a wrapper of its own (LP-1). The
exact read enable had more than 170 ps at placement once the gate clock pins
carried their early latency, and the fallback would have missed the power
target, so each gate takes exactly its macro port's enable (LP-2). The rows
stop at the halo, so each gate stands in its pin's row just west of it, and
the tree hangs it on the net that clocks its pin closest to the bank's
target (LP-3, ``runs/bank_gates_lp.png``).

.. image:: bank_gates_lp.png
   :alt: Bank 0's west edge with its read and write gates in the rows of rclk and wclk, west of the halo

The locked testbench with the release 1.2 patches, unchanged, passed its
twelve runs on the revision's RTL in the sign-off, and gatesim its 24 runs
on the synthesized and final netlists. The project's own bench build, with
the models of both gate cells made from their RVT twins (``make lp-bench``),
passed the same twelve runs. Coverage reached 100% of lines and
branches. The mutants caught 28 of 30 and 19 of 20. The two that survived
in the draw over all modules and one in control logic are the removal-scan
mutants that survive in release 1.2 too, and one new: ``u_enq.write_valid``
held at 1 at the ENA pin of bank 2's write gate. That mutant lets the
write clock run in every cycle, and the macro's own ``wen_in`` still
qualifies every write, so no port or register shows it. It only costs power,
and no testbench that watches the ports can catch it. The sign-off's proof
that would set such a mutant aside did not decide within its time on this
design. It stays listed as a survivor in the known limitations. The
equivalence checker proved the placed netlist equal to the revision's RTL
with the gates compared as cells.

Run 51, drc seeds
-----------------

The drc check reads 37 of the die's 182 windows a run. The grade's 18 seeds
on the revision's GDS read 175 windows with the sign-off's own run, and left
window 10,0 at the south edge of the central region unread beside release
1.2's six. Seeds 11, 14, 15 and 17, which read that window in release 1.2,
read it here too, and ``make drc-seeds`` now runs all 22:

.. code-block:: text

   drc_windows.py: lowpower_lp: 176 of 182 windows read, 6 never
   lowpower_lp	unread	4,4 9,3 25,2 25,3 25,4 25,6

Every run passed with no marker beyond the stock block's classes. The six
windows never read are release 1.2's, five of them over a bank, which the
check takes as a black box.

Run 52, make signoff from a clean checkout
------------------------------------------

``make signoff`` in a clean checkout of 354f7c9 built the six levels to
GDS, signed each off, ran the project's own checks on the six layouts and
built the views of release 1.2, A0, A1, the derivative and the revision
with their trials in a parent, in 108 minutes on 8 cores:

.. code-block:: text

   SIGNOFF PASS kvsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_forward_off: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_1ghz_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_e32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  SLVT share                   2.5 % of 49174 cells (LVT 47959, SLVT 1215, RVT 0; at most 35 %)
   PASS  liberty typical power        leakage 1.113 mW, clk 46.519 mW at 1.25 ns, within 0.1% of the table

Every own check passed, and each of their wrong inputs failed as it must.
The final DEFs of the five released levels came out byte for byte as in
run 46, and the revision's as in run 50:

.. code-block:: text

   d32135bbd164e1f7c109da39ef7f5b4d  build/pnr/final.def
   9565e901c7b56376580086b971177ad6  build/eco/forward_off/pnr/final.def
   5092286410a1c8c3e8786fcc43388b75  build/grade/1ghz/pnr/final.def
   c329d686a73c0f1a7cc1cbaef85fce08  build/grade/1ghz_a1/pnr/final.def
   3793012bc84489e5071311d50993f678  build/derivative/e32/pnr/final.def
   6806fd01d91423afc274ea2daf5e9985  build/lowpower/pnr/final.def

A1's and the derivative's sign-off ran with A1's new model and bench patch,
whose STATUS reads in the FWD_OFF window passed on the RTL and, in gatesim,
on both netlists of each level.

Run 53, release bars
--------------------

``--release`` passed on the revision, on the derivative, whose locked
limits gained the outline goal, and on A1, whose model and bench patch
changed:

.. code-block:: text

   SIGNOFF PASS kvsq_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_e32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_1ghz_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other levels' layouts and configurations did not change, and their
release bars stand from release 1.4 (run 38).

Not run for release 1.6: the message models, whose protocol the revision
does not change, and any simulation of the netlists with delays.
