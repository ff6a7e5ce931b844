Whole sign-off of the 48-entry layout
=====================================

The first whole sign-off (run 8) of the routed layout failed six checks:

.. code-block:: text

   FAIL  structure    4 of 7 items passed
           fail undriven: 742 undriven nets and pins ... port_buffer_0.A, port_buffer_1.A ...
           fail drivers: 745 nets with drivers that can fight ... apb_addr[10], apb_addr[11] ...
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.000222 ns, scan_in[7] to u_cam.input_line[16]$_DFF_P_/SI
   FAIL  rtl          4 of 7 items passed
           fail loops: only in the final netlist: the loop through drn_valid, ... enq_ready, ... fwd_valid
   FAIL  equiv        4 of 7 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/V1.S.3: 26 of 'Min. corner-to-corner spacing between two V1 instances'
   ERROR record       runs/signoff.csv has no row for kvsq

The stage that buffers bare ports had moved each port to a new net and left
the cells on the old one, whose name was the port's. The sign-off's netlist
took that inner net for the port, so every buffered port had two drivers and
the buffered outputs formed loops, which also failed both equivalence
checks. The port now keeps the net of its own name. The hold miss of 0.2 ps
at a scan input was mended by a wider hold margin in the ECO round.

The second run (run 9) passed every check but drc:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/V1.S.3: 26 of 'Min. corner-to-corner spacing between two V1 instances—both
           without a 5 nm M2 end-cap : 30nm' at (234.56, 48.89), (177.24, 49.93), (183.37, 55.87) and 23 more
           note: the deck ran on 37 of the die's 182 windows
   figures: setup_slack_ns=0.12787 hold_slack_ns=0.000888 power_mw=65.056 ir_drop_pct 1.49
   SIGNOFF FAIL kvsq (not signed off): 27 passed; failed: drc

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 9
   * - setup slack at SS
     - +128.7 ps
     - +127.9 ps
   * - hold slack at FF
     - -0.2 ps
     - +0.9 ps
   * - checks failed
     - 6
     - 1 (drc)
   * - clock skew, latency at SS
     - 42.4, 252 ps
     - 42.6, 252 ps
   * - static drop
     - within 3%
     - 1.49% (10.4 mV)

The V1.S.3 markers lie at scattered V1 cuts of signal wires. The technology
LEF states no corner-to-corner rule for V1, so the router cannot see them,
and the reduced stack may change nothing in the LEF but the removed layers.
The markers stand in the pending list. The deck read 37 of 182 windows, so
the whole die holds about five times as many.

Hold at FF closes by under 1 ps. The sign-off times one corner at a time and
measures input delays from a different reference register than the flow's
two-corner session, so input hold reads about 4.5 ps worse there; the ECO
margin of 6 ps covers that with little to spare. The mutant check passed
with five survivors, four of the draw over all modules (26 of 30 caught, the
bar exactly) and one of the control draw. They lie in the removal scan of
``kvsq_ctl`` and the squash terms of ``kvsq_cam``. Bench sweeps aimed at
those cases show nothing at the ports, and they have no better test yet.

Run 10 repeated the whole build and sign-off with ``make signoff`` in a clean
checkout of commit a37d02e, in 18 minutes on this machine. The layout was the
same as run 9's, DEF for DEF, and the figures were the same. With the V1.S.3
row in the pending list the verdict was:

.. code-block:: text

   SIGNOFF OPEN kvsq (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults
   scan-shift: pass
   scan-shift-bad: both broken netlists fail as they must
   xcheck: pass
   PASS  14733590 shapes in kvsq, none on the 19 layer/datatype pairs of M8 M9 Pad V7 V8 V9
   PASS  SLVT share                   1.8 % of 50093 cells (LVT 49193, SLVT 900, RVT 0; at most 35 %)

Every chain shifted out after exactly its length: 587 or 588 flops on each
of the 16 chains on ``clk`` and 55 on the ``apb_clk`` chain.
