Release 1.3
===========

Release 1.3 adds the 1 GHz grade, ``kvsq_1ghz``, beside release 1.2. This
record covers the build from a clean checkout that signed off the three
levels (run 32), the release bars on that build (run 33), and sets the grade
against release 1.2.

Run 32, make signoff
--------------------

Run 32 was ``make signoff`` in a clean clone of 11a4a5e, with an empty build
folder and the locked limits beside it. It built release 1.1 from the RTL to
the GDS, the ECO of release 1.2 on that database and the grade from its own
synthesis, ran the whole sign-off of the three levels, the project's own
checks on the three layouts, and the views of release 1.2 and of the grade
with their trials in a parent, and ended with exit 0 after 57
minutes. The final DEFs of releases 1.1 and 1.2 equal run 24's byte for
byte, and the grade's equals run 30's. The grade's GDS equals run 30's but
for the time stamps of its records, so the drc seed runs of run 31 read the
same layout.

.. code-block:: text

   run 32, make signoff; the grade's lines from its frozen check on
   SIGNOFF PASS kvsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsq_forward_off: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 188 s
   PASS  drc          3 of 3 items passed, 794 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kvsq_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... synth_cells=40532 ... cell_area_um2=7178.5 ... power_mw=81.149 period_ns=1 setup_slack_ns=0.027426 hold_slack_ns=0.005978 ... max_delays_ns=1
   scan-shift: pass            (grade, 17 chains)
   core cycles checked 4023 at a clk period of 1.000 ns, apb cycles checked 400
   PASS  15980049 shapes in kvsq, none on the 19 layer/datatype pairs of M8 M9 Pad V7 V8 V9
   PASS  SLVT share                   1.5 % of 50046 cells (LVT 49271, SLVT 775, RVT 0; at most 35 %)
   PASS  sdc compare func             worst slacks at slow, typical, fast and 2052 ports' slacks as with the committed constraints, to 0.01 ps
   PASS  routed nets              4108 of 4108 signal nets routed, 0 wiring faults
   PASS  supply straps            78 of 78 block straps met by the parent's M7 grid, 0 router markers on the supply wiring alone

Each own check's wrong input failed as it must, on the three layouts.

Run 33, release bars
--------------------

Run 33 was ``signoff run signoff/NAME.toml --release`` for ``kvsq``,
``kvsq_forward_off`` and ``kvsq_1ghz`` on run 32's build, side by side on
four threads each, 25 to 27 minutes each. The three gave the figures of run
32:

.. code-block:: text

   signoff run signoff/kvsq_1ghz.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 177 s
   PASS  drc          3 of 3 items passed, 1389 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kvsq_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... synth_cells=40532 ... power_mw=81.149 period_ns=1 setup_slack_ns=0.027426 hold_slack_ns=0.005978 ...
   signoff run signoff/kvsq_forward_off.toml --release
   SIGNOFF PASS kvsq_forward_off: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/kvsq.toml --release
   SIGNOFF PASS kvsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 against the 1 GHz grade
-----------------------------------

Release 1.2's figures are from its sign-off in run 24, the grade's from run
32. Hold cells are counted in each final database by ``make
pnr-hold-cells``, the clock spread by ``make pnr-clock-table`` (one corner a
session), and the worst port slack by ``flow/port_slack.py``, as the lower
of the sign-off's and the views' single-corner timing at SS.

=========================================  ================  ================
figure                                     release 1.2       1 GHz grade
=========================================  ================  ================
``clk`` period                             1.250 ns          1.000 ns
setup slack, func, SS                      +130.7 ps         +27.4 ps
setup slack, func, FF                      +314.3 ps         +207.0 ps
hold slack, func, SS                       +15.7 ps          +6.4 ps
hold slack, func, FF                       +5.9 ps           +6.0 ps
port slack, enqueue inputs                 +292.0 ps         +131.3 ps
port slack, ``enq_ready``                  +563.0 ps         +387.3 ps
port slack, search inputs                  +453.9 ps         +317.5 ps
port slack, forward outputs                +334.6 ps         +253.0 ps
port slack, ``drn_ready``                  +235.4 ps         +123.5 ps
port slack, drain outputs                  +469.7 ps         +300.1 ps
port slack, commit and recovery inputs     +136.4 ps         +48.7 ps
port slack, ``cmt_drained``                +226.7 ps         +177.2 ps
port slack, register port in and out       +5,404.0 ps       +5,512.0 ps
static IR drop                             1.01% (7.07 mV)   1.17% (8.21 mV)
power, TT workload                         64.86 mW          81.15 mW
synthesized cells                          40,171            40,532
placed cells                               46,789            47,393
cells of the final netlist                 49,442            50,046
SLVT share of those                        2.5%              1.5%
hold delay cells                           2,175             2,031
``clk`` insertion, SS and FF               241.1, 147.0 ps   240.7, 146.0 ps
``clk`` register spread, SS                45.6 ps           42.4 ps
``clk`` register spread, FF                24.7 ps           21.0 ps
clock skew, sign-off                       45.0 ps           40.4 ps
cell area                                  7,096.8 um2       7,178.5 um2
=========================================  ================  ================

The grade keeps about a fifth of release 1.2's setup slack at SS, and its
tightest ports are the commit and recovery inputs, whose budget of 544 ps
leaves 456 ps inside the block. Its power rises with the frequency, 1.25
times, with the banks at 2.5 mW each, while the static drop rises from 1.01%
to 1.17%, below the 2.4% at which the plan derives the M6 strap pitch again.
