Top-level trial of the views
============================

The hand-off views of release 1.0 had been checked against each other and
the RTL, but no parent had used them. This trial places the abstract
``kvsq.lef`` in a small parent, routes to every one of its signal pins and
times the parent with each corner's model, the way the chip team will. It
ran on the release build's views, and found one defect in the abstract,
which is now mended in the script that writes it.

The parent
----------

``flow/trial_netlist.py`` writes the parent ``kvsq_trial`` from the netlist
view: the block once as ``u_kvsq``, and one ``BUFx2_ASAP7_75t_L`` for each of
its 2,054 signal pins, fed from a parent port at an input and driving one at
an output. ``flow/trial_top.tcl`` builds the rest in one router session.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die
     - 295.866 x 99.900 um, core 1.08 um inside it
   * - block
     - at (20.736, 17.280) um, R0, fixed, with a 2.16 x 1.08 um halo
   * - cells
     - 2,054 buffers, 522 taps, 724 end caps
   * - ports
     - 2,054, each on the die edge facing its pin, on the pin's layer and x
       or y
   * - grid
     - M1 and M2 rails, M7 straps on the block's columns, continued across
       the block
   * - routing
     - M2 to M7, global then detailed, 4,108 nets

The origin is a common multiple of the site and of the M3, M5 and M7
pitches in x, and of the row and the M4 and M6 pitches in y, so the parent
puts every block pin and strap on its own tracks (0 pins off track). The
strap figures read from the abstract are those of the integration
reference, Supply: 39 straps a net, 0.288 um wide at a 6.4 um pitch, the
first VDD centre at 4.304 um and the first VSS centre at 4.752 um.

The grid generator stops the parent's straps 0.104 um short of the block,
so the trial continues each strap across the block on its own column, as
the reference asks of the chip.

Strap columns
-------------

The first trial routed every signal pin clean, but gave 312 router markers
on the supply wiring alone, four on each of the 78 straps. Two lay where the
parent's strap crossed the 1.071 um margin between the outline and the strap
end, which the abstract blocked on M7. The other two ran along both sides of
the strap over the whole block, where the obstruction met the strap pin
edge to edge.

.. code-block:: text

   violation type: Short
     srcs: net:VDD inst:u_kvsq
     bbox = (24.8960, 17.2800) - (25.1840, 18.3510) on Layer M7
   violation type: Short
     srcs: net:VDD inst:u_kvsq
     bbox = (24.8950, 17.2800) - (24.8970, 82.6200) on Layer M7

The reference told the chip to draw its straps across the margin, while the
abstract blocked that margin, so a chip that follows it cannot route clean.
``flow/abstract_obs.py`` now leaves each strap's column open on M7 from the
south edge to the north edge, wider than the strap on each side by the
spacing that the technology LEF asks of a 0.288 um wire (0.072 um). The
views check accepts an opening on M7 only inside the strap columns, and
finds no M7 shape of the GDS in the 781.860 um2 that the abstract leaves
open. A search of the final DEF found no signal wire on M7 in the columns
over the margins either. Every other view came out byte for byte as
before.

.. list-table::
   :header-rows: 1

   * - figure
     - release abstract
     - strap columns open
   * - signal pins joined by routed wire
     - 2,054 of 2,054
     - 2,054 of 2,054
   * - nets routed, wiring faults
     - 4,108 of 4,108, 0
     - 4,108 of 4,108, 0
   * - router markers on signal wires
     - 0
     - 0
   * - router markers on the supply wiring
     - 312
     - 0
   * - block straps met by the parent's grid
     - 78 of 78
     - 78 of 78
   * - gcell edges short of free tracks
     - 0
     - 0
   * - wire, vias
     - 47,102 um, 17,346
     - 47,102 um, 17,346
   * - router session
     - 2.1 s
     - 2.3 s

The detailed route left 39 markers after its first pass and none on signal
wires after the fourth, and its closing check found the 312 supply markers
with the release abstract and none with the mended one. The global route
gave no congestion message at all.

Timing
------

``flow/trial_timing.tcl`` reads the parent netlist with the block as the
cell of ``kvsq_<corner>.lib`` and the cells of the same corner, one corner a
session, with the parent's own extraction and ``constraints/trial_top.sdc``.
Those constraints put the block's budgets on the parent's ports, counted
from the parent's clocks (``clk`` at 1.25 ns, ``apb_clk`` at 10 ns), with the
block's exceptions and ``scan_en`` held at 0. The slacks are in ps.

.. list-table::
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - output setup
     - output hold
     - session
   * - slow
     - +401.3 (``cmt_ckpt[2]``)
     - -220.4 (``scan_in[5]``)
     - -77.1 (``cmt_drained``)
     - +361.1
     - 0.6 s
   * - typical
     - +446.9 (``cmt_ckpt[2]``)
     - -161.7 (``scan_in[5]``)
     - +96.7 (``cmt_drained``)
     - +260.8
     - 0.5 s
   * - fast
     - +469.3 (``rcv_squash[7]``)
     - -135.4 (``ld_mask[29]``)
     - +197.0 (``cmt_drained``)
     - +202.0
     - 0.4 s

These are no bar. The model's arcs carry the block's clock insertion, while
the block's budgets count from the mean register arrival, so the parent
sees its inputs late and its outputs early by about that insertion, and
by the parent's own clock buffer. The two worst paths at SS show it.

.. code-block:: text

   40.8   40.8   clock network delay (propagated)
  500.6  541.4 ^ u_kvsq/cmt_drained (kvsq)
   61.8  603.2 ^ out_cmt_drained/Y (BUFx2_ASAP7_75t_L)
  -77.1   slack (VIOLATED), against 680 ps output delay

   19.3   21.9 ^ in_enq_data_282/Y (BUFx2_ASAP7_75t_L)
   40.8   48.8 ^ u_kvsq/clk (kvsq), with 8.0 uncertainty
  179.9  228.6   library hold time
 -206.4   slack (VIOLATED)

Against the block's own port slacks (the hand-off constraints of run 14's
views, one corner a session), the parent's slack at each pin moves by an
amount that depends only on the pin's clock and side. Medians and ranges
over the pins, in ps, without the two resets:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - input setup
     - input hold
     - output setup
     - output hold
   * - ``clk``, slow
     - +269 (256 to 272)
     - -239 (-243 to -226)
     - -285 (-333 to -274)
     - +306 (280 to 347)
   * - ``clk``, fast
     - +162 (151 to 164)
     - -144 (-146 to -134)
     - -171 (-192 to -165)
     - +181 (167 to 192)
   * - ``apb_clk``, slow
     - +178 (174 to 181)
     - -171 (-176 to -169)
     - -257 (-270 to -223)
     - +238 (208 to 245)
   * - ``apb_clk``, fast
     - +101 (98 to 103)
     - -97 (-99 to -94)
     - -140 (-148 to -124)
     - +130 (115 to 133)

The models thus time every pin as the block's own timing does, to within
about 15 ps at the inputs and a little more at the outputs, whose parent
loads differ from the 10 fF of the block's constraints.

Every block pin has its arcs or a reason. At each corner 2,026 pins are on a
timed path. 27 inputs have no arc in any model because no cell of the block
reads them (``apb_addr[1:0]``, ``apb_enable``, ``apb_wdata[31:8]``).

Scan enable arcs
----------------

With the release views ``scan_en`` had no arc either. The models were
written from the functional constraints, which hold it at 0, and a port
held by case analysis gets no arc, so the shift mode, with ``scan_en`` on its
4.0 ns budget, could not be timed at the chip. The generator of the models'
constraints (``flow/handoff_sdc.py --timing-model``) now drops every case
analysis on a port as well as the driving cells. Each corner's model then
has setup and hold arcs from ``scan_en`` against ``clk`` and against
``apb_clk``, and every other group of the three models is the same as before
(the files differ only in the order of their table templates and in those
four groups). The parent still holds ``scan_en`` at 0 in its functional
constraints, and the check now fails a held pin that has no arc.

.. list-table::
   :header-rows: 1

   * - figure
     - release models
     - ``scan_en`` free
   * - block pins with arcs
     - 2,026 of 2,054
     - 2,027 of 2,054
   * - arcs of ``scan_en`` in each model
     - none
     - setup and hold against ``clk`` and ``apb_clk``
   * - the check on the release models
     - passed, ``scan_en`` listed as held
     - fails, no arc at ``scan_en``

.. code-block:: text

   PASS  pin connections          2054 block pins against 2054 port bits of the netlist; every one joined by routed wire on its own layer
   PASS  router markers           0 on signal wires after detailed route
   PASS  global route overflow    0 gcell edges short of free tracks
   PASS  supply straps            78 of 78 block straps met by the parent's M7 grid, 0 router markers on the supply wiring alone
   PASS  timing slow              2026 block pins timed, 27 inputs unread in the block without arcs, held constant scan_en; worst setup -77.1 ps, hold -220.4 ps
   PASS  timing fast              2026 block pins timed, 27 inputs unread in the block without arcs, held constant scan_en; worst setup 197.0 ps, hold -135.4 ps
   PASS  trial top                0 items failed

Wrong inputs
------------

``make views-top-bad`` routes or times five wrong copies, each of which
fails the check on its own item.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - copy
     - item
     - line
   * - ``fwd_data[0]`` set back 0.2 um behind the obstruction
     - router markers
     - 1 on signal wires after detailed route
   * - the margin below one VDD strap blocked on M7 again
     - supply straps
     - 1 router markers on the supply wiring alone
   * - ``enq_data[0]`` left out of the abstract
     - route report
     - no report, the router stops on the parent port without a pin
   * - ``enq_valid`` without its arcs in the slow model
     - timing slow
     - no arc at enq_valid
   * - ``scan_en`` without its arcs in the slow model
     - timing slow
     - no arc at scan_en

A pin that was merely covered by an obstruction on its own layer, with the
edge open, still routed clean: the router enters a pin from the outline and
does not mark the obstruction over the pin itself. That copy was dropped
for the set-back pin.

What was run
------------

In a worktree with a copy of the release build: ``make views`` (the views
found up to date, then rebuilt by the abstract's fix and again by the
models' constraints), ``make views-check-bad`` after the abstract's fix (ten
wrong copies and the comparison's, each failing as it must), ``make
views-top`` and ``make views-top-bad``, which took 6 s and 12 s. The layout
was not touched. The parent's grid was not analysed for drop, no DRC deck
ran on the parent, and nothing checked that its wires keep off the block
other than the router's markers. The trial runs in ``make signoff`` since
release 1.1 (run 19 of the run table).
