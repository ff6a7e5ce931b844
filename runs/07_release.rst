Release 1.0
===========

Release 1.0 is commit 3d3c4b4. Run 14 was ``make signoff`` in a clean
checkout of that commit, with the locked limits beside it and an empty
build folder. It built the design from the RTL to the GDS, ran the whole
sign-off, the project's own checks and the views, and ended with exit 0
after 22 minutes on this machine. The layout's DEF was byte for byte that of
run 13. Run 15 was ``signoff run signoff/kvsq.toml --release`` on run 14's
build.

.. code-block:: text

   run 14, make signoff
   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 37 of the die's 182 windows; --seed draws others
           note: 17037 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS kvsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan-shift: pass
   scan-shift-bad: both broken netlists fail as they must
   xcheck: pass
   xcheck-bad: fails as it must
   PASS  16027381 shapes in kvsq, none on the 19 layer/datatype pairs of M8 M9 Pad V7 V8 V9
   PASS  chain balance                587 to 588 flops, 0.17 % apart (at most 5.0)
   PASS  views                        0 items failed
   PASS  sdc compare func             worst slacks at slow, typical, fast and 2052 ports' slacks as with the committed constraints, to 0.01 ps
   PASS  SLVT share                   2.5 % of 49381 cells (LVT 48133, SLVT 1248, RVT 0; at most 35 %)

Every wrong-input case of the own checks failed as it must: two broken scan
netlists, the four-state check without ``rst_n``, a GDS with an M8 shape and
a cut-off GDS, four wrong floorplans and settings, eight wrong copies of the
views, hand-off constraints with one budget changed, and a netlist with every
cell turned SLVT.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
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

The two diagnostics ran on run 14's build after it: ``make pnr-hold-cells``
counted 2,175 hold delay cells (1,210 input port, 413 bank input, 350 scan
input, 202 other), and ``make v1-pattern`` found no power-grid V1 cut
without an M2 end-cap and no pattern pair over the whole GDS.

Run 15, the release bars on run 14's build, took 19 minutes and gave the
same figures:

.. code-block:: text

   signoff run signoff/kvsq.toml --release
   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS kvsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.13096 hold_slack_ns=0.005915 ... power_mw=64.831 ...

``make ci`` in a clean clone of the commit that records this release
passed in 8 minutes.
