Integration
===========

Kirtle-VSQ reaches the chip as the hard block ``kvsq``, one flat level of
standard cells and eight ``fakeregfile_64x64`` banks on ASAP7 with M8 and M9
removed. It is a strip between the vector register file to the north and the
L1 data cache to the south, and it uses every layer from M1 to M7 over its
whole outline. Its supply pins are its own M7 straps, which the chip's M7
grid meets. This chapter gives what the chip needs to place, feed, time and
test the block.

Release 1.2 adds register CONTROL, whose bit FWD_OFF turns store-to-load
forwarding off, as a functional ECO on the routed database of release 1.1.
The ports, the pin positions, the outline and the abstract's pins are
those of release 1.1, so the chip places and wires the block as before. The
figures in this chapter are those of release 1.1, from its final layout and
its sign-off, run 19 in the run records. The release 1.2 figures are given
in the README, Status, with their run.

Release 1.3 adds a second implementation for the 1 GHz bin, ``kvsq_1ghz``,
with release 1.2's function and release 1.1's outline, pins, pin order and
supply straps, so either grade takes the same slot. Its clock, budgets,
slack, power and drop are given in the section 1 GHz grade at the end of
this chapter. Everything else here holds for it as well.

Release 1.4 builds the 1 GHz grade in two steppings. Stepping A0 keeps the
level ``kvsq_1ghz`` and replaces release 1.3's layout of it with one that
carries spare cells. It has release 1.2's function and takes the same slot.
Stepping A1, the level ``kvsq_1ghz_a1``, is a metal-only revision of A0 with
A0's base layers, pins, abstract and outline. It differs from A0 in two
register fields. A register reset that meets a core reset sets FWD_OFF, so
the block leaves power-on with forwarding off, and a register reset alone
keeps it. STATUS bit 25 reads FWD_OFF as the searches take it. Where this
chapter names no stepping, A0 and A1 behave alike.

Release 1.5 adds the 32-entry derivative ``kvsq_e32`` in an outline of its
own, and release 1.6 the low-power revision ``kvsq_lp``, release 1.2's
function with gated bank clocks in release 1.1's slot. Each has a section of
its own at the end of this chapter.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - outline (LEF ``SIZE``)
     - 254.394 x 65.340 um, origin at the lower left corner
   * - core
     - 252.234 x 63.180 um, 1.08 um inside the outline on every side
   * - rows
     - 234 rows of 4,671 ``asap7sc7p5t`` sites, the first at y = 1.08 um
   * - class
     - ``CLASS BLOCK``, with no ``SYMMETRY``
   * - orientation
     - R0 only, north edge towards the vector register file

The abstract states no symmetry, so the block is placed unflipped. A flip
would also turn the pins away from the neighbours that they face.

Pins
----

Every signal pin lies on the outline, on a vertical layer at the north and
south edges and on M4 at the west and east edges. Positions are the pin
centres, in um along the edge from the lower left corner. A pin shape is
0.018 x 0.038 um on M3, 0.024 x 0.084 um on M5 and 0.084 x 0.024 um on M4.

.. list-table::
   :header-rows: 1
   :widths: 24 40 8 12 16

   * - interface
     - ports
     - edge
     - layers
     - positions
   * - enqueue data
     - ``enq_data``, ``enq_mask`` (576 pins)
     - north
     - M3, M5
     - 2.205 to 252.156, over the eight slices
   * - enqueue control
     - ``enq_addr``, ``enq_ckpt``, ``enq_runahead``, ``enq_valid``,
       ``enq_ready`` (46 pins)
     - north
     - M3, M5
     - 100.485 to 153.873
   * - core clock
     - ``clk``
     - north
     - M5
     - 127.164
   * - search mask
     - ``ld_mask`` (64 pins)
     - south
     - M3, M5
     - 3.468 to 250.893, over the slices
   * - search control
     - ``ld_line``, ``ld_age``, ``ld_valid`` (42 pins)
     - south
     - M3, M5
     - 126.153 to 154.092
   * - forward data
     - ``fwd_data``, ``fwd_hit`` (576 pins)
     - south
     - M3, M5
     - 2.133 to 250.716, over the slices
   * - forward control
     - ``fwd_valid``, ``fwd_replay``
     - south
     - M3, M5
     - 124.785 to 125.484
   * - drain data
     - ``drn_data``, ``drn_mask`` (576 pins)
     - south
     - M3, M5
     - 3.609 to 252.252, over the slices
   * - drain control
     - ``drn_line``, ``drn_valid``, ``drn_ready`` (36 pins)
     - south
     - M3, M5
     - 100.269 to 124.092
   * - commit and recovery
     - ``cmt_valid``, ``cmt_ckpt``, ``cmt_drained``, ``rcv_valid``,
       ``rcv_squash``, ``rcv_cause`` (16 pins)
     - west
     - M4
     - 36.252 to 62.364
   * - core reset
     - ``rst_n``
     - west
     - M4
     - 34.524
   * - register port
     - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``,
       ``apb_wdata``, ``apb_rdata``, ``apb_ready``, ``apb_slverr`` (81 pins)
     - west
     - M4
     - 2.220 to 31.452
   * - register clock
     - ``apb_clk``
     - west
     - M4
     - 27.180
   * - register reset
     - ``apb_rst_n``
     - west
     - M4
     - 14.700
   * - scan in
     - ``scan_en``, ``scan_in`` (18 pins)
     - east
     - M4
     - 49.884 to 62.844
   * - scan out
     - ``scan_out`` (17 pins)
     - east
     - M4
     - 2.508 to 16.956

The byte lanes of each 512-bit bus lie within the slice that holds their
bank, so the vector register file and the L1 data cache see the bytes of
column c above and below slice c. Within a slice the north pins are 0.312 um
apart and the south pins 0.148 um apart, alternating between M3 and M5, so
the wires of the south neighbour arrive on both layers.

Keep-out
~~~~~~~~

The abstract blocks M1 to M7 over the whole outline outside the pins and
the M7 strap columns below, and the stack has no layer above M7. The chip
therefore places no cell and draws no wire over the block, and reaches each
pin from outside the outline on the pin's own layer. The only chip metal
inside the outline is the M7 supply wiring that meets the straps.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, and its supply pins are
its M7 straps. The chip's M7 grid continues each strap at the same x, with
the same width, from the north or the south edge. x is measured from the
block's origin.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 12 18 18 22

   * - net
     - straps
     - width
     - pitch
     - first centre x
     - last centre x
     - extent in y
   * - VDD
     - 39
     - 0.288 um
     - 6.4 um
     - 4.304 um
     - 247.504 um
     - 1.071 to 64.269 um
   * - VSS
     - 39
     - 0.288 um
     - 6.4 um
     - 4.752 um
     - 247.952 um
     - 1.064 to 64.276 um

Each VSS strap lies 0.16 um east of its VDD strap. Every strap centre is on
the block's M7 track grid, which starts at x = 0.016 um with a 0.064 um
step, so a placement that puts these tracks on the chip's own M7 tracks keeps
both grids aligned. The straps end about 1.07 um inside the north and south
edges, and that margin holds no other M7 shape in the strap columns. The
abstract leaves each strap's column open on M7 from the south edge to the
north edge, 0.072 um wider than the strap on each side, which is the spacing
that a 0.288 um wire asks. The chip draws its straps across the margin in
these columns as supply wiring, and a router then finds no obstruction in
their way. The views check holds the open columns free of any other M7
shape of the layout.

Layer split
~~~~~~~~~~~

M6 and M7 carry the block's grid and its signals together (the plan,
Power grid and the M6 and M7 split). In run 19 of release 1.1 the split is
as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 14 36 16 24

   * - layer
     - direction
     - grid
     - share of tracks taken by the grid
     - signal wire
   * - M6
     - horizontal
     - combs of six minimum-width lines a strap, 10.26 um pitch
     - 15.0% of 987 tracks
     - 51,745 um
   * - M7
     - vertical
     - 0.288 um pairs at 6.4 um, the supply pins
     - 13.9% of 3,941 tracks
     - 22,703 um

Static drop
~~~~~~~~~~~

The supply drop is limited to 3% of the supply on each rail, counted from
the chip's supply to every cell, and the drops of the chip's grid and of the
block add. The block's own drop in run 19 of release 1.1 is computed at the
typical corner (0.70 V) with every M7 strap held at the supply along its
whole length, at the workload's power with each bank at its Liberty power
plus 2 mW. The chip's share is what remains of the limit, and it must cover
the drop along the straps from the edges where the chip's grid meets them.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - block's drop
     - left for the chip's grid
     - limit
   * - VDD
     - 5.47 mV (0.78%)
     - 15.53 mV (2.22%)
     - 21 mV (3%)
   * - VSS
     - 7.06 mV (1.01%)
     - 13.94 mV (1.99%)
     - 21 mV (3%)

The worst points of both rails lie at the clock trunk near x = 50.7 um,
y = 32.7 um.

Clocks and timing
-----------------

``clk`` (1.25 ns) enters at the north edge and drives a trunk of 15
``BUFx16f_ASAP7_75t_L`` buffers that feeds eight taps along the middle of
the strip. ``apb_clk`` (10 ns) enters at the west edge. The constraints take
a ``BUFx8_ASAP7_75t_L`` as the driver of each clock pin, a
``BUFx2_ASAP7_75t_L`` for every other input and 10 fF on every output.

The insertion delay below, from run 19 of release 1.1, is the mean clock
arrival at the registers, and the spread is the latest arrival less the
earliest. The banks are clocked
earlier than the registers on purpose (the plan, Memories), and are left out
of both figures.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - ``clk`` insertion
     - ``clk`` spread
     - ``apb_clk`` insertion
     - ``apb_clk`` spread
   * - slow
     - 240.9 ps
     - 45.3 ps
     - 128.9 ps
     - 1.8 ps
   * - typical
     - 180.5 ps
     - 30.8 ps
     - 97.1 ps
     - 2.4 ps
   * - fast
     - 146.8 ps
     - 24.4 ps
     - 79.0 ps
     - 2.5 ps

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the registers, not from
the clock pin. An input delay of 500 ps means that the input settles 500 ps
after the clock edge reaches the registers on average, and an output delay
of 500 ps leaves 500 ps outside the block before the next such edge. The
hand-off constraints give each budget as a number against its clock, with
one register's clock pin as ``-reference_pin``. That register lies within
0.1 ps of the mean at every corner, and a timer reads its arrival at its own
corner. The budgets are the same at every corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - clock
     - input delay, max
     - output delay, max
   * - enqueue (north)
     - ``clk``
     - 500 ps
     - 500 ps
   * - search inputs (south)
     - ``clk``
     - 560 ps
     -
   * - forward outputs (south)
     - ``clk``
     -
     - 625 ps
   * - drain (south)
     - ``clk``
     - 500 ps
     - 500 ps
   * - commit and recovery (west)
     - ``clk``
     - 680 ps
     - 680 ps
   * - register port (west)
     - ``apb_clk``
     - 4.0 ns
     - 4.0 ns
   * - scan, chains 0 to 15 and ``scan_en``
     - ``clk``
     - 500 ps
     - 500 ps
   * - scan, chain 16
     - ``apb_clk``
     - 4.0 ns
     - 4.0 ns
   * - every port in the shift mode
     - as above
     - 4.0 ns
     - 4.0 ns

Hold was closed with a minimum delay of 0 ps on every input and every
output, from the same mean arrival. The chip must therefore hold each input
until the clock edge has reached the block's registers, and may take an
output as changing from that moment on. In release 1.1, 1,210 of the
block's hold delay cells lie on paths from its input ports.

Crossing and exceptions
~~~~~~~~~~~~~~~~~~~~~~~

``clk`` and ``apb_clk`` are unrelated. Every value that crosses between them
is held by a request and acknowledge handshake, except FWD_OFF, which
from release 1.2 on crosses as a level into a two-flop synchronizer in the
``clk`` domain. The raw resets go only to two-flop synchronizers. The
constraints therefore bound these paths instead of timing them against the
other clock, and the chip must keep these bounds when it times the block
flat.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - paths
     - exception
   * - ``clk`` to ``apb_clk`` and ``apb_clk`` to ``clk``
     - ``set_max_delay 1250 -ignore_clock_latency``, and
       ``set_false_path -hold``
   * - ``apb_clk`` to ``clk``, from ``u_apb.control_fwd_off`` to
       ``u_apb.u_forward_off_sync``, from release 1.2 on
     - the same as every ``apb_clk`` to ``clk`` path, with no constraint of
       its own
   * - from ``rst_n`` and ``apb_rst_n``
     - ``set_max_delay 1250 -ignore_clock_latency``, and
       ``set_false_path -hold``
   * - from ``scan_en`` in the functional mode
     - ``set_case_analysis 0``, scan is idle
   * - into the scan enables of the ``apb_clk`` domain in the shift mode
     - ``set_case_analysis 1`` on those pins, 56 in release 1.1

In the shift mode ``scan_en`` is timed against ``clk`` under its budget.
Its paths into the scan enables of the ``apb_clk`` chain and of that
domain's clock gate would be crossings from ``clk`` longer than the 1,250 ps
bound, so the shift mode holds those pins high, and the layout flow times
that branch at the core period instead.

Slack
~~~~~

The worst slacks of run 19, release 1.1, in ps, with the committed
constraints read one corner a session. The release 1.2 slacks are given in
the README, Status, with their run.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - mode
     - corner
     - setup
     - hold
     - output hold
   * - functional
     - slow
     - 131.0
     - 16.0
     - 90.1
   * - functional
     - typical
     - 255.8
     - 10.9
     - 62.6
   * - functional
     - fast
     - 314.9
     - 5.9
     - 42.5
   * - shift
     - slow
     - 771.1
     - 16.0
     - 90.1
   * - shift
     - typical
     - 912.2
     - 10.9
     - 62.6
   * - shift
     - fast
     - 990.5
     - 5.9
     - 42.5

Resets
------

``rst_n`` resets the core domain and ``apb_rst_n`` the register domain. Each
is asynchronous at its pin and passes a two-flop synchronizer in its own
domain. Each must be held low for at least 80 ns with both clocks running,
which is 8 ``apb_clk`` cycles and 64 ``clk`` cycles. A core reset alone
clears the queue and the core-domain registers while the register domain
runs on, and an access to a core-domain register then ends with
``apb_slverr``. A register reset alone clears only the APB slave, the
crossing and CONTROL, and the queue runs on. In A1 a register reset alone
keeps CONTROL, and a register reset that meets a core reset sets it to 0x1
instead of clearing it. Forwarding disable gives what the chip, the core
and the software must then do. The interface specification, Resets, gives
the cycle-exact behaviour of each case.

Forwarding disable
~~~~~~~~~~~~~~~~~~

From release 1.2 on, the registers include CONTROL. It lives in the
register domain with ID and CONFIG, so an access to it completes in the
first access cycle, also while the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x014
     - CONTROL
     - RW
     - 0 in release 1.2 and A0, 0x1 in A1
     - 0 FWD_OFF, forwarding off

In release 1.2 and in A0, only ``apb_rst_n`` clears CONTROL, and it keeps
its value through a core reset. To bring the core up with forwarding off,
the chip sets FWD_OFF while ``rst_n`` is still low and releases the core
reset after that write has completed, so that the first search after the
reset already sees it. A write while searches are in flight takes effect
within a window of a few ``clk`` edges, which the interface specification,
Forwarding disable, gives.

While FWD_OFF is set, every load that would forward is replayed, so the
rule for the core changes. A load replayed twice must restore its
checkpoint and execute again with a new checkpoint opened directly before
it, and a load replayed on runahead chunks waits for the runahead exit to
remove them. The interface specification, Rules for the core, gives the
rule in full.

In A1 a register reset sets FWD_OFF only where it meets a core reset. At
power-on the chip must hold both resets low together, each for at least
its minimum length, so that they overlap by two ``apb_clk`` cycles or more.
The block then leaves power-on with forwarding off, and the first search
after the core leaves reset sees FWD_OFF set. A register reset that does
not meet a core reset leaves CONTROL as it was, so without that overlap
CONTROL has no defined value after power-on. When resets set FWD_OFF, the
searches take the new value within the same window as after a write,
counted from the first ``apb_clk`` edge at which the register domain is in
reset and sees the core in reset.

After power-on the chip may apply a register reset alone at any time, also
in mid-traffic, and need not tell the core. FWD_OFF keeps the value that the
core last wrote, and the core follows its rule as before the reset. A core
reset alone leaves CONTROL as it was, as in A0.

Because resets that meet set FWD_OFF in A1 without any write by the core,
the core must apply the widened restore rule above from each of its own
resets until its own write of 0 to FWD_OFF has completed. The interface
specification, Rules for the core, gives which write counts. Without the
rule, a load that would forward from a chunk of its own checkpoint is
replayed for ever.

In A1, software clears FWD_OFF after bring-up with a write of 0 to CONTROL.
STATUS (0x010) bit 25 reads the value of FWD_OFF that the searches take, so
software may read it after that write, or after any reset, to see which
value is in force. The bit reads 0 in release 1.2 and in A0.

Test
----

Every flop is a scan flop on one of 17 chains. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. The 9,459 flops shift with ``scan_en``
high, and the first stage of each synchronizer is kept off the chain ends.
The counts in this section are those of release 1.1. Release 1.2 adds three
registers, and the ECO places each one on a chain of its own clock, ahead of
a register that was already there.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - chains
     - clock
     - flops
   * - 0, 4, 8, 12
     - ``clk``
     - 587 each
   * - 1 to 3, 5 to 7, 9 to 11, 13 to 15
     - ``clk``
     - 588 each
   * - 16
     - ``apb_clk``
     - 55

In A0 and A1 of the 1 GHz grade the chains also hold the 59 spare flops, 55
on the ``clk`` chains and four on chain 16, so 9,521 flops shift. A1
changes no cell, so both steppings have the same chains.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - chains, A0 and A1
     - clock
     - flops
   * - 0 to 2, 4, 5, 7, 8, 10, 11, 13, 14
     - ``clk``
     - 591 each
   * - 3, 6, 9, 12, 15
     - ``clk``
     - 592 each
   * - 16
     - ``apb_clk``
     - 60

Shift runs at 10 ns on both clocks (100 MHz), and every scan port has 40% of
that period, 4.0 ns, as its budget against its chain's clock. ``scan_en``
has the same 4.0 ns against ``clk``. The chip drives ``scan_en`` low in
functional operation, where the constraints hold it at 0.

The 485 clock gates are ``ICGx1_ASAP7_75t_L`` cells, and ``scan_en`` drives
the test enable (``SE``) of every one of them without inversion. With
``scan_en`` high every gate passes its clock, so the chains shift through
the gated registers.

Power
-----

The power below, from run 19 of release 1.1, is that of the testbench's
sustained workload (``+test=workload``) on the final netlist with its
parasitics, at the typical corner, with ``clk`` at 1.25 ns and ``apb_clk``
at 10 ns. The run lasts 25.6 us and uses 1,660 nJ. Glitches are not counted.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - group
     - power
     - share
   * - banks (estimate)
     - 51.67 mW
     - 79.7%
   * - registers
     - 5.68 mW
     - 8.8%
   * - logic
     - 3.96 mW
     - 6.1%
   * - clock tree and gates
     - 3.52 mW
     - 5.4%
   * - total
     - 64.83 mW
     -

Leakage is 1.11 mW of the total. Of the 9,459 registers, 8,138 (86.0%) are
clocked through a clock gate. The other 1,321 run on the ungated clock, 1,279
on ``clk`` and 42 on ``apb_clk``, and the plan, Clocks and resets, says
which registers those are.

Views
-----

``make views`` writes the views below to ``build/views`` from the final
layout and the committed constraints, and checks them against each other and
the RTL. It also times each mode with the hand-off constraints one corner a
session, and compares the slacks with those of the committed constraints
read with every corner loaded. Each file name starts with ``kvsq``. From
release 1.2 on, the final layout that the views are built from is the ECO
database in ``build/eco/forward_off/pnr``, with the same targets and file
names. From release 1.4 on, ``make views`` also writes the views of the
1 GHz grade's steppings, which the section 1 GHz grade names.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - view
     - files
     - contents
   * - layout
     - ``kvsq.gds``
     - the stream of the layout
   * - abstract
     - ``kvsq.lef``
     - outline, pins and supply straps as above, M1 to M7 blocked outside
       the pins and the strap columns
   * - timing
     - ``kvsq_slow.lib``, ``kvsq_typical.lib``, ``kvsq_fast.lib``
     - one model a corner, from the functional constraints without driving
       cells and with ``scan_en`` free, so that it has its arcs
   * - netlist
     - ``kvsq.v``, ``kvsq_pg.v``
     - the final netlist without fill cells, and the same with ``VDD`` and
       ``VSS`` connections
   * - parasitics
     - ``kvsq_slow.spef``, ``kvsq_typical.spef``, ``kvsq_fast.spef``
     - the extraction for each corner
   * - constraints
     - ``kvsq_func.sdc``, ``kvsq_shift.sdc``
     - each mode, read alone at every corner

The corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF at
0.77 V and 0 C. ASAP7 has one set of extraction rules, so the three
parasitics files hold the same extraction.

The timing models of the low-power revision ``kvsq_lp``, which ``make
lp-views`` writes to ``build/lowpower/views``, also carry the block's power
from the power run of the revision's sign-off, part of run 50 in the run
records. That run takes the sustained workload (``+test=workload``) at TT,
0.70 V and 25 C, with ``clk`` at 1.25 ns, and all three models carry its
figures. Each model gives the leakage as ``cell_leakage_power`` and the
dynamic power as ``internal_power`` on ``clk``, the energy of one cycle in
fJ split over its two edges. The dynamic power includes the 2 mW that the
limits add for each of the eight banks, 16 mW in all, because the banks'
Liberty carries only their clock pins' energy and a chip that sees the block
alone has nowhere else to add it. A chip that sums its blocks' Liberty power
therefore counts the sign-off's power figure for the block, with the banks'
share an estimate as below. The views check holds each model's power to the
power table within 0.1%.

Trial in a parent
~~~~~~~~~~~~~~~~~

``make views-top`` places the abstract at R0 in a small parent, with one
``BUFx2_ASAP7_75t_L`` in the parent rows for each signal pin and a parent
port on the die edge that the pin faces. The block's origin lies 20.736 um
and 17.28 um from the die's corner, so every pin and strap is on a parent
track. The parent's M7 grid continues each strap across the block, the
parent is routed on M2 to M7, and it is then timed with each corner's model,
one corner a session. The results below are those of run 19, release 1.1.
The views of release 1.2 gave the same results in run 24.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - result
   * - signal pins joined by routed wire
     - 2,054 of 2,054
   * - router markers after detailed route
     - 0
   * - global-route overflow
     - 0
   * - block straps met by the parent's grid
     - 78 of 78, no marker
   * - block pins on a timed path
     - 2,026 of 2,054
   * - block pins with arcs in each model
     - 2,027 of 2,054

The 27 pins without arcs are inputs that no cell of the block reads
(``apb_addr[1:0]``, ``apb_enable`` and ``apb_wdata[31:8]``). ``scan_en`` has
setup and hold arcs against ``clk`` and ``apb_clk`` in every model, and the
parent's functional constraints hold it at 0, as the chip's do outside the
shift mode.

The models carry the block's clock insertion, and the trial counts the port
budgets from the parent's clock ports rather than from the mean register
arrival that Port budgets names. Its clock pins are also driven by a
``BUFx2_ASAP7_75t_L`` each. At the block's ``clk`` inputs its setup slack is
therefore about 270 ps (SS) to 160 ps (FF) above the block's own port slack,
and its hold slack and the setup slack at the outputs lie about as far
below. These offsets are the insertion, the parent's clock buffer and the
parent's port buffers, and the figures of the models are consistent with
the block's own timing.

Estimates
~~~~~~~~~

The kit gives the banks a typical view only, which every corner uses. The
following figures rest on it and are estimates.

* Every path into or out of a bank, at each corner, is timed with the
  typical view and a 10% derate on the bank's own delays.
* The banks' 51.67 mW is their Liberty power at the workload plus 2 mW
  each, and with it the total power.
* The static drop uses that power, so both rails' drop and the chip's share
  of the 3% follow from it.

1 GHz grade
-----------

The grade runs ``clk`` at 1.000 ns and ``apb_clk`` at 10 ns. Its layout is
its own from synthesis on, in the die, slice columns, bank row, pins and
power grid of release 1.1. From release 1.4 that layout is stepping A0, with
spare cells, and A1 is a metal-only revision of it. The figures below are
from A0's final layout and its sign-off, run 37 in the run records. A1's
figures equal A0's to the digits shown, except where A1's own are given.

A0's views are written by ``make grade-views`` to ``build/grade/1ghz/views``
and A1's by ``make a1-views`` to ``build/grade/1ghz_a1_reset/views``, both
with the file names of the Views section. A1's abstract equals A0's byte for
byte, which ``make a1-views`` checks, so the chip's floorplan and its
routing of the slot need no change between the steppings. The timing
models, netlists, parasitics and stream differ, and the chip times and
checks each stepping with its own views. A1's hand-off constraints set the
same budgets against the same reference register as A0's.

Spare cells
~~~~~~~~~~~

A0 carries 55 groups of spare cells for later metal-only changes. Forty of
them lie in the slice columns. Each column has two groups in the band south
of the bank row and two in the band north of it, at a quarter and three
quarters of the slice width, and one in the bank row beside its bank. The
other 15 lie in the central region, in five columns over the three bands.
The groups stand at the heights 9.720, 33.440 and 56.390 um, and every
register lies within 17.2 um (Manhattan) of a group's centre. Every group
holds the cells below, all LVT (``_ASAP7_75t_L``).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - cell
     - master
     - in each group
   * - inverter, buffer
     - ``INVx1``, ``BUFx3``
     - one each
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - one each
   * - AND2 or OR2
     - ``AND2x2``, ``OR2x2``
     - one, AND2 and OR2 by turns from group to group
   * - AOI21, OAI21
     - ``AOI21x1``, ``OAI21x1``
     - one each
   * - XOR2
     - ``XOR2x2``
     - one
   * - scan flop on ``clk``
     - ``SDFHx1``
     - one
   * - scan flop on ``apb_clk``
     - ``SDFHx1``
     - one in the four groups nearest the register area
   * - tie low
     - ``TIELOx1``
     - one

That is 499 spare cells and 55 ties, 1.15% of the final cells. The cells of
group NN are named ``spare_gNN_*``, for example ``spare_g41_or2_4``. Every
spare cell is fixed. The inputs of the gates and the data inputs of the
flops are tied low to the group's tie, and the gate outputs are left open.
The spare flops are clocked from the ungated ``clk`` or ``apb_clk``, take
``scan_en`` at their scan enable and lie in the chains of their clocks (see
Test). The netlist view contains the spare cells, which have no counterpart
in the RTL, and with ``scan_en`` low no cell reads a spare flop.

A1 uses five spare gates and leaves the others unused. The OR2 and the
OAI21 of group 41, in the central bank row, carry A1's two register fields.
The NOR2 and the NAND2 of group 41 and the AND2 of group 42 above it carry
the register reset mend, by which a register reset sets FWD_OFF only where
it meets a core reset. Group 41 holds an OR2 and not an AND2.

.. list-table::
   :header-rows: 1
   :widths: 26 18 22 34

   * - cell
     - master
     - place
     - A1 change
   * - ``spare_g41_or2_4``
     - ``OR2x2``
     - about 104.8, 33.5 um
     - CONTROL in a register reset
   * - ``spare_g41_oai21_6``
     - ``OAI21x1``
     - about 104.0, 33.2 um
     - STATUS bit 25
   * - ``spare_g41_nor2_3``
     - ``NOR2x1``
     - about 104.4, 33.8 um
     - register reset mend
   * - ``spare_g41_nand2_2``
     - ``NAND2x1``
     - about 104.2, 33.5 um
     - register reset mend
   * - ``spare_g42_and2_4``
     - ``AND2x2``
     - about 104.8, 56.4 um
     - register reset mend, into D of CONTROL

Clock
~~~~~

The tree is built again for the grade's registers and the spare flops, with
the trunk, the early bank clock and the settings of release 1.1. The
insertion delay is the sign-off's mean clock arrival at the registers. The
spread is the latest arrival less the earliest, read on A0 one corner a
session by ``make grade-clock-table``. A1 keeps every cell of A0's tree,
and its spread was not read.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - ``clk`` insertion
     - ``clk`` spread
     - ``apb_clk`` insertion
     - ``apb_clk`` spread
   * - slow
     - 238.9 ps
     - 34.8 ps
     - 139.0 ps
     - 2.3 ps
   * - typical
     - 179.1 ps
     - not read
     - 105.3 ps
     - not read
   * - fast
     - 145.7 ps
     - 20.2 ps
     - 86.0 ps
     - 1.6 ps

Port budgets and accepted delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets keep release 1.2's share of the period, as the interface
specification, Port timing, gives them. They count from the mean clock
arrival at the registers, and the minimum delay is 0 ps on every port. The
table also gives, for each interface, the largest external delay that the
grade's layout accepts at SS: the budget plus the interface's worst setup
slack. That slack is the lower of the sign-off's and that of the hand-off
views' single-corner timing with the committed constraints, since the
sign-off's timing table keeps only the worst path of each register input.
``flow/port_slack.py`` gives the table for each stepping, and the accepted
delays of A0 and A1 agree to the digits shown.

.. list-table::
   :header-rows: 1
   :widths: 24 10 13 13 13 13 14

   * - interface
     - budget
     - slack, sign-off, A0
     - slack, sign-off, A1
     - slack, views, A0
     - slack, views, A1
     - accepted delay
   * - enqueue inputs (north)
     - 400 ps
     - 175.9 ps
     - 176.3 ps
     - 155.9 ps
     - 155.8 ps
     - 556 ps
   * - ``enq_ready`` (north)
     - 400 ps
     - 420.8 ps
     - 420.4 ps
     - 385.7 ps
     - 385.7 ps
     - 786 ps
   * - search inputs (south)
     - 448 ps
     - 321.6 ps
     - 322.0 ps
     - 319.5 ps
     - 319.5 ps
     - 768 ps
   * - forward outputs (south)
     - 500 ps
     - 281.3 ps
     - 280.9 ps
     - 252.6 ps
     - 252.6 ps
     - 753 ps
   * - ``drn_ready`` (south)
     - 400 ps
     - 159.8 ps
     - 160.3 ps
     - 123.1 ps
     - 123.1 ps
     - 523 ps
   * - drain outputs (south)
     - 400 ps
     - 343.3 ps
     - 342.9 ps
     - 318.0 ps
     - 318.0 ps
     - 718 ps
   * - commit and recovery inputs (west)
     - 544 ps
     - 78.1 ps
     - 78.5 ps
     - 73.5 ps
     - 73.5 ps
     - 617 ps
   * - ``cmt_drained`` (west)
     - 544 ps
     - 202.6 ps
     - 202.3 ps
     - 172.9 ps
     - 172.9 ps
     - 717 ps
   * - register port inputs (west)
     - 4.0 ns
     - 5,526.7 ps
     - 5,513.1 ps
     - 5,513.3 ps
     - 5,504.5 ps
     - 9.5 ns
   * - register port outputs (west)
     - 4.0 ns
     - 5,664.3 ps
     - 5,664.3 ps
     - 5,643.2 ps
     - 5,643.3 ps
     - 9.6 ns

The crossings and the resets keep the exceptions of release 1.1, with every
bound at 1,000 ps instead of 1,250 ps. The scan enables of the ``apb_clk``
domain are held high in the shift mode for the same reason as in release
1.1, the 1,000 ps bound. A1 adds no crossing and no exception. Its new
paths, from the register reset, the register domain's synchronized copy of
the core reset and CONTROL itself into CONTROL on ``apb_clk``, and from
FWD_OFF's synchronized copy into STATUS bit 25 on ``clk``, are timed within
their own domains.

Slack
~~~~~

The worst slacks of the grade's sign-off, in ps, with the committed
constraints read one corner a session.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - mode
     - corner
     - setup, A0
     - setup, A1
     - hold, A0
     - hold, A1
   * - functional
     - slow
     - 31.8
     - 31.8
     - 18.3
     - 18.4
   * - functional
     - typical
     - 171.1
     - 171.1
     - 11.1
     - 11.1
   * - functional
     - fast
     - 215.8
     - 215.8
     - 6.0
     - 6.0
   * - shift
     - slow
     - 526.6
     - 526.7
     - 18.3
     - 18.4
   * - shift
     - typical
     - 667.7
     - 667.8
     - 11.1
     - 11.1
   * - shift
     - fast
     - 747.4
     - 747.5
     - 6.0
     - 6.0

Power and drop
~~~~~~~~~~~~~~

The sustained workload runs with ``clk`` at 1.000 ns, because the grade's
design description gives that period. On A0 it lasts 20.52 us for
1,667 nJ at the typical corner. A1's run begins with the write of 0 to
FWD_OFF and lasts 20.55 us for 1,666 nJ. Each bank is taken at its Liberty
power plus 2.5 mW, the 2 mW of release 1.1 scaled with the frequency, so
the bank figures and the totals are estimates.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - group
     - power, A0
     - share, A0
     - power, A1
     - share, A1
   * - banks (estimate)
     - 64.33 mW
     - 79.2%
     - 64.33 mW
     - 79.3%
   * - registers
     - 7.23 mW
     - 8.9%
     - 7.15 mW
     - 8.8%
   * - logic
     - 5.02 mW
     - 6.2%
     - 4.96 mW
     - 6.1%
   * - clock tree and gates
     - 4.66 mW
     - 5.7%
     - 4.65 mW
     - 5.7%
   * - total
     - 81.25 mW
     -
     - 81.09 mW
     -

Leakage is 1.12 mW of the total. The static drop is 1.07% of the supply,
7.51 mV in A0 and 7.50 mV in A1, against 1.01% in release 1.1 with the same
grid. It is below the 2.4% at which the M6 strap pitch would be derived
again.

32-entry derivative
-------------------

The derivative ``kvsq_e32`` of release 1.5 has A1's function at 32 entries
and runs ``clk`` at 1.25 ns and ``apb_clk`` at 10 ns, with the port budgets
of release 1.1. It has the ports, pin order and edges of release 1.1 in an
outline of its own, about 18% smaller, so it takes a slot of its own and not
that of the 48-entry block. Its own layout rests on the same scripts. The
figures below are from its final layout and its sign-off, run 45 in the run
records. Its views are written by ``make e32-views`` to
``build/derivative/e32_reset/views``, with the file names of the Views
section. CONFIG reads 32. FWD_OFF and its resets are A1's, and so are what
the chip and the core must do for them (Forwarding disable above).

Outline and pins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - outline (LEF ``SIZE``)
     - 229.662 x 59.130 um, origin at the lower left corner
   * - core
     - 227.502 x 56.970 um, 1.08 um inside the outline on every side
   * - rows
     - 211 rows of 4,213 ``asap7sc7p5t`` sites, the first at y = 1.08 um
   * - slices and central region
     - slices of 22.950 um, the central region from x = 92.880 to
       136.782 um
   * - banks
     - one row at y = 15.120 um, R0, one in each slice
   * - class and orientation
     - ``CLASS BLOCK``, no ``SYMMETRY``, R0 only

The pins keep release 1.1's edges, layers and order, and lie on spans of
their own, in um along the edge from the lower left corner. Within each
span the pins are spread evenly in the order that the Pins section gives,
alternating between M3 and M5 on the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 30 16 30 24

   * - pins
     - count
     - span
     - spacing
   * - north, slice c (``enq_data``, ``enq_mask`` of bytes 8c to 8c+7)
     - 72 each
     - 2.080 + 22.950 c to 23.030 + 22.950 c for c = 0 to 3; 137.782 +
       22.950 (c - 4) to 158.732 + 22.950 (c - 4) for c = 4 to 7
     - 0.291 um
   * - south, slice c (forward, drain and ``ld_mask`` bits of bytes 8c
       to 8c+7)
     - 152 each
     - as north
     - 0.138 um
   * - north, central, either side of ``clk``
     - 23 and 23
     - 93.880 to 113.831, 115.831 to 135.782
     - 0.867 um
   * - south, central
     - 80
     - 93.880 to 135.782
     - 0.524 um
   * - west, commit, recovery and ``rst_n``
     - 17
     - 30.565 to 57.050
     - 1.558 um
   * - west, register port, ``apb_clk`` and ``apb_rst_n``
     - 83
     - 2.080 to 28.565
     - 0.319 um
   * - east, ``scan_en`` and ``scan_in``
     - 18
     - 45.200 to 57.050
     - 0.658 um
   * - east, ``scan_out``
     - 17
     - 2.080 to 13.040
     - 0.645 um

The exact position of every pin is in the abstract,
``build/derivative/e32_reset/views/kvsq.lef``. The south pins of a slice are
about 7% closer than in release 1.1.

The supply pins are 36 VDD and 35 VSS straps on M7, 0.288 um wide at a
6.4 um pitch, VDD from x = 4.304 to 228.304 um and VSS from 4.752 to
222.352 um, each from about 1.07 um inside the south edge to about 1.07 um
inside the north edge. The margins beyond the strap ends hold no M7 of the
block in the strap columns, which the layout keeps free by M7 keep-outs
there and the views check holds.

Port budgets and accepted delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are release 1.1's. The accepted delay is the budget plus the
lower of the sign-off's and the views' worst setup slack of the interface
at SS, as ``flow/port_slack.py`` gives it.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - interface
     - budget
     - slack, sign-off
     - slack, views
     - accepted delay
   * - enqueue inputs (north)
     - 500 ps
     - 362.3 ps
     - 296.6 ps
     - 796 ps
   * - ``enq_ready`` (north)
     - 500 ps
     - 560.5 ps
     - 527.7 ps
     - 1,027 ps
   * - search inputs (south)
     - 560 ps
     - 461.9 ps
     - 460.8 ps
     - 1,020 ps
   * - forward outputs (south)
     - 625 ps
     - 413.6 ps
     - 388.2 ps
     - 1,013 ps
   * - ``drn_ready`` (south)
     - 500 ps
     - 301.3 ps
     - 216.1 ps
     - 716 ps
   * - drain outputs (south)
     - 500 ps
     - 528.1 ps
     - 492.8 ps
     - 992 ps
   * - commit and recovery inputs (west)
     - 680 ps
     - 175.7 ps
     - 172.4 ps
     - 852 ps
   * - ``cmt_drained`` (west)
     - 680 ps
     - 296.6 ps
     - 253.2 ps
     - 933 ps
   * - register port inputs (west)
     - 4.0 ns
     - 5,512.0 ps
     - 5,506.3 ps
     - 9.5 ns
   * - register port outputs (west)
     - 4.0 ns
     - 5,756.9 ps
     - 5,748.5 ps
     - 9.7 ns

An accepted delay above the period means only that the port's own path is
short. The crossings, resets and exceptions are release 1.2's with A1's
register paths, which are timed within their domains.

Slack, power and drop
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - mode
     - corner
     - setup
     - hold
   * - functional
     - slow
     - 166.9 ps
     - 13.9 ps
   * - functional
     - typical
     - 278.7 ps
     - 10.0 ps
   * - functional
     - fast
     - 335.4 ps
     - 4.8 ps
   * - shift
     - slow
     - 833.5 ps
     - 13.9 ps
   * - shift
     - typical
     - 958.8 ps
     - 10.0 ps
   * - shift
     - fast
     - 1,024.7 ps
     - 4.8 ps

The ``clk`` tree reaches the registers in 221 to 262 ps at SS (mean
243.2 ps, a spread of 40.5 ps) and 135 to 156 ps at FF, and the banks
54.8 ps before the register mean at SS (``make e32-clock-table``).

The sustained workload runs 25.65 us at 1.25 ns for 1,618 nJ at the
typical corner, with FWD_OFF cleared first. Each bank is taken at its
Liberty power plus 2 mW, so the bank figure and the total are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - group
     - power
     - share
   * - banks (estimate)
     - 51.64 mW
     - 81.9%
   * - registers
     - 4.99 mW
     - 7.9%
   * - logic
     - 2.99 mW
     - 4.7%
   * - clock tree and gates
     - 3.44 mW
     - 5.5%
   * - total
     - 63.07 mW
     -

Leakage is 1.09 mW of the total. The static drop is 0.93% of the supply
(6.52 mV), within the 3% a rail.

Spare cells
~~~~~~~~~~~

The derivative carries 52 groups of spare cells by A0's rules, 40 in the
slices (two in each band beside the bank row and one beside the bank) and
12 in the central region, 472 cells and 52 ties in all, 1.36% of the final
layout's cells. Every register lies within 16.3 um of a group after
placement. The masters, the flops in the chains and the method of a
metal-only change are those of A0 (the section Spare cells above). The
register reset mend uses ``spare_g41_nor2_3`` (about 98.2, 29.4 um),
``spare_g41_nand2_2`` (about 98.0, 29.2 um) and ``spare_g40_and2_4`` (about
98.6, 7.6 um), and the others are unused.

Low-power revision
------------------

The low-power revision ``kvsq_lp`` of release 1.6 has release 1.2's function
and registers at 48 entries and runs ``clk`` at 1.25 ns and ``apb_clk`` at
10 ns, with the port budgets of release 1.1. It takes release 1.1's slot:
the outline, pins, pin order, abstract pins, supply straps and keep-outs are
those of release 1.1 (the sign-off's frozen table holds ports, pins, pin
order and outline to release 1.1's layout). The figures below are from its
final layout and its sign-off, run 50 in the run records. Its views are
written by ``make lp-views`` to ``build/lowpower/views``, with the file names
of the Views section. The core sees no difference from release 1.2 at any
port or register.

Bank clocks
~~~~~~~~~~~

Each bank's ``wclk`` and ``rclk`` are driven by a clock gate of their own,
``ICGx8DC_ASAP7_75t_L`` behind ``kvsq_bank_clock_gate``, enabled by the
bank's write and read enables, with ``scan_en`` on the test enable, so both
pins run in every shift cycle. The gates stand in the rows of their pins just
west of each bank's halo and hang on the register tree, 37 to 41 ps ahead
of their pins at SS. The banks are clocked 56.0 ps before the register mean
at SS and 32.4 ps at FF (``make lp-clock-table``), as in the releases with
bank buffers. The chip's clock need not change: the block still takes
``clk`` at its one pin, and the gates lie inside its tree.

Port budgets and accepted delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are release 1.1's. The accepted delay is the budget plus the
lower of the sign-off's and the views' worst setup slack of the interface
at SS, as ``flow/port_slack.py`` gives it.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - interface
     - budget
     - slack, sign-off
     - slack, views
     - accepted delay
   * - enqueue inputs (north)
     - 500 ps
     - 365.6 ps
     - 313.2 ps
     - 813 ps
   * - ``enq_ready`` (north)
     - 500 ps
     - 576.0 ps
     - 538.7 ps
     - 1,038 ps
   * - search inputs (south)
     - 560 ps
     - 449.8 ps
     - 446.0 ps
     - 1,006 ps
   * - forward outputs (south)
     - 625 ps
     - 426.4 ps
     - 388.5 ps
     - 1,013 ps
   * - ``drn_ready`` (south)
     - 500 ps
     - 360.3 ps
     - 240.0 ps
     - 740 ps
   * - drain outputs (south)
     - 500 ps
     - 526.3 ps
     - 509.8 ps
     - 1,009 ps
   * - commit and recovery inputs (west)
     - 680 ps
     - 168.7 ps
     - 155.2 ps
     - 835 ps
   * - ``cmt_drained`` (west)
     - 680 ps
     - 272.5 ps
     - 238.6 ps
     - 918 ps
   * - register port inputs (west)
     - 4.0 ns
     - 5,555.1 ps
     - 5,544.1 ps
     - 9.5 ns
   * - register port outputs (west)
     - 4.0 ns
     - 5,678.5 ps
     - 5,648.9 ps
     - 9.6 ns

Slack, power and drop
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - mode
     - corner
     - setup
     - hold
   * - functional
     - slow
     - 130.9 ps
     - 16.8 ps
   * - functional
     - typical
     - 268.9 ps
     - 11.4 ps
   * - functional
     - fast
     - 322.5 ps
     - 6.0 ps
   * - shift
     - slow
     - 785.9 ps
     - 16.8 ps
   * - shift
     - typical
     - 917.4 ps
     - 11.4 ps
   * - shift
     - fast
     - 989.4 ps
     - 6.0 ps

The ``clk`` tree reaches the registers in 227 to 284 ps at SS (mean
253.5 ps) and 136 to 169 ps at FF. The sustained workload runs 25.6 us at
1.25 ns for 1,219 nJ at the typical corner, against release 1.2's
1,661 nJ. Each bank is taken at its Liberty power plus 2 mW, so the bank
figure and the total are estimates, and the bank model has no enable
condition on its clock energy.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - group
     - power
     - share
   * - banks (estimate)
     - 34.16 mW
     - 71.7%
   * - registers
     - 5.69 mW
     - 11.9%
   * - logic
     - 3.95 mW
     - 8.3%
   * - clock tree and gates, the bank gates' 0.12 mW included
     - 3.83 mW
     - 8.0%
   * - total
     - 47.63 mW
     -

Leakage is 1.11 mW of the total. The static drop is 0.72% of the supply
(5.01 mV), within the 3% a rail, against release 1.2's 1.01%.
