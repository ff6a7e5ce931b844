Release 1.1
===========

Release 1.1 is commit bcac177. It keeps the layout of release 1.0 and
changes two of the hand-off views, which the trial in a parent (run 18, the
record of the top-level trial) found wanting:

- The abstract leaves each M7 strap's column open from the south edge to
  the north edge, so that the chip's straps cross the 1.07 um margin and
  meet the block's without router markers (312 before, 0 after).
- Each corner's timing model is written with ``scan_en`` free and carries
  its setup and hold arcs against ``clk`` and ``apb_clk``. The release 1.0
  models had no arc at ``scan_en``, so the shift mode could not be timed at
  the chip.

``make signoff`` now also runs the trial and its wrong inputs. The RTL, the
constraints and every layout stage are as in release 1.0.

Sign-off
--------

Run 19 was ``make signoff`` in a clean clone of bcac177, with an empty build
folder and the locked limits beside it. It built the design from the RTL to
the GDS, ran the whole sign-off and the project's own checks, the views and
their trial, and ended with exit 0 after 22 minutes. Every report of the
layout stages and the final DEF came out byte for byte as in run 14, and
every figure of the sign-off's report equals run 14's.

.. code-block:: text

   run 19, make signoff
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 798 s
           note: the deck ran on 37 of the die's 182 windows; --seed draws others
           note: 17037 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 985 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kvsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan-shift: pass
   xcheck: pass
   PASS  16027381 shapes in kvsq, none on the 19 layer/datatype pairs of M8 M9 Pad V7 V8 V9
   PASS  chain balance                587 to 588 flops, 0.17 % apart (at most 5.0)
   PASS  views                        0 items failed
   PASS  sdc compare func             worst slacks at slow, typical, fast and 2052 ports' slacks as with the committed constraints, to 0.01 ps
   PASS  sdc compare shift            worst slacks at slow, typical, fast and 2052 ports' slacks as with the committed constraints, to 0.01 ps
   PASS  trial top                0 items failed
   PASS  SLVT share                   2.5 % of 49381 cells (LVT 48133, SLVT 1248, RVT 0; at most 35 %)

Every wrong-input case of the own checks failed as it must: two broken scan
netlists, the four-state check without ``rst_n``, a GDS with an M8 shape and
a cut-off GDS, four wrong floorplans and settings, ten wrong copies of the
views, hand-off constraints with one budget changed, five wrong copies of
the abstract and the slow model in the trial, and a netlist with every cell
turned SLVT.

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
   * - setup at SS, FF (func)
     - +131.0 ps, +314.9 ps
   * - hold at SS, FF (func)
     - +16.0 ps, +5.9 ps
   * - setup at SS (shift)
     - +771.1 ps
   * - clock insertion at SS, TT, FF
     - 240.9, 180.5, 146.8 ps
   * - clock skew, port skew
     - 45.3 ps, 23.3 ps
   * - static drop
     - 1.01% (7.06 mV)
   * - power at the workload
     - 64.83 mW, 51.67 mW of it in the banks (estimate)
   * - cell area
     - 7,090 um2
   * - wire on M6, M7
     - 51,745 um, 22,703 um
   * - trial in a parent
     - 2,054 of 2,054 pins routed, 0 markers, 78 of 78 straps met

Of the views, the netlists, the parasitics and both modes' hand-off
constraints are byte for byte those of release 1.0, and so are the slacks
that the comparison of the constraints reads. The abstract differs in its
M7 obstructions and the models in the arcs of ``scan_en``.

The two diagnostics ran on run 19's build after it: ``make pnr-hold-cells``
counted 2,175 hold delay cells (1,210 input port, 413 bank input, 350 scan
input, 202 other), and ``make v1-pattern`` found no power-grid V1 cut
without an M2 end-cap and no pattern pair over the whole GDS.

Release bars
------------

Run 20 was ``signoff run signoff/kvsq.toml --release`` on run 19's build. It
took 15 minutes and gave the same figures:

.. code-block:: text

   signoff run signoff/kvsq.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 748 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kvsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.13096 hold_slack_ns=0.005915 ... power_mw=64.831 ...

Function since the closure
--------------------------

The RTL has not changed since release 1.0. Run 16 ran the two protocol
models and their broken variants on 0207523: both models found no error
(1,433,267 and 1,133,026 states, 72 s and 143 s on four threads), and each
of the 19 variants failed with the error that it is written for, in 11
minutes in all. Run 17
ran the full-queue bench at 32 and 48 entries on the same commit: the
``forwarding``, ``enqueue`` and ``mix`` runs gave BENCH PASS at both sizes,
in 25 minutes with the two builds.
