Clock tree and routing at 48 entries
====================================

The clock tree stage builds a trunk of 15 BUFx16f cells at mid-height along
the strip, on M6 and M7 with double spacing, feeding eight taps. The tree
builder balances everything below the taps. Each clock gate hangs on the
tap over its registers rather than over its own cell, which evened the taps
(824 to 1,804 registers each, where they had ranged from 73 to 1,924) and,
on the 40-entry netlist, cut the hold cells after the tree from 3,490 to
2,301. The banks are taken off the clock before the tree and each then gets
a buffer on the tree net that clocks it about 60 ps before the registers
that drive it.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps, SS)
     - TNS
     - hold (ps, FF)
     - cells added
   * - clock tree, placement estimates
     - +80.4
     - 0
     - +5.5
     - 745 port buffers, 1,280 tree, tap and bank buffers, 122 setup, 2,933 hold
   * - global route, after repair
     - +100.4
     - 0
     - +5.4
     - 7 hold delay cells
   * - detailed route, extracted
     - +112.8
     - 0
     - +0.6
     -
   * - ECO round
     - +112.8
     - 0
     - +6.0
     - 7 delay cells

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - latency min
     - max
     - mean
     - spread
   * - clk registers
     - SS
     - 231.5
     - 273.8
     - 252.4
     - 42.3
   * - clk registers
     - FF
     - 138.5
     - 163.1
     - 151.6
     - 24.5
   * - apb_clk registers
     - SS
     - 153.0
     - 154.6
     - 153.8
     - 1.6

The banks lead the register mean by 55.2 ps at SS and 31.7 ps at FF. Banks
2, 3 and 5 arrive 10 to 15 ps later than their target, because no tree net
within 30 um is early enough. The tree builder does not reach its skew bound
of 20 ps, and the skew of 42 ps is left as it is because setup and hold
close.

Global routing left an overflow of 21 after its first pass, which the
router's own rerouting cleared; the report then showed 5 gcell edges over
the 25%-reduced capacity, all with free tracks. Detailed routing ended with
no marker, and the GDS check found no shape on M8, M9, V7, V8, V9 or Pad.

The hold cells, about 2,950 or 6% of all cells, come mostly from the 0 ps
minimum input delay on about 1,300 inputs, where the plan expected about 740
(DR-12). Clocking the input registers early gave no gain (3,149 hold cells
against 3,120) and was dropped.

The first sign-off of this layout (record 05) failed structure, equivalence
and the RTL check because the stage that buffers bare ports left each cell on
a net named after its port and moved the port to a new net. The sign-off's
netlist read that inner net as the port, so 745 port nets had two drivers
and three outputs formed loops. The port now keeps the net of its own name.
