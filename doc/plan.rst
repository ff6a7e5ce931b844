Plan
====

Kirtle-VSQ is the vector store queue of the vector load-store unit. It holds
store chunks from the vector address unit, forwards their bytes to younger
loads, drains committed lines to the L1 data cache and trims itself back to a
checkpoint on a branch, a fault or a runahead exit. It is one flat level,
``kvsq``, closed on ASAP7 with M8 and M9 removed, so signals and the power
grid share M1 to M7, at 800 MHz, and from release 1.3 also in a 1 GHz speed
grade. What is seen at the ports and registers is specified in the interface
chapter. This chapter gives the structure, the pipeline, the clocks, the
floorplan and the budgets behind them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - modules
     - contents
   * - enqueue and allocation
     - ``kvsq_enq``
     - control part of the input register, tail, allocation, ``enq_ready``,
       alignment check
   * - search array
     - ``kvsq_cam``, mask part of ``kvsq_slice``
     - line address, tag, valid, committed and runahead bits of every entry,
       the line compare; byte masks by column in each slice
   * - byte selector
     - ``kvsq_select`` in each ``kvsq_slice``
     - per byte, the youngest matching older chunk; per column, the bank
       read address or a replay
   * - data banks
     - ``kvsq_bank`` in each ``kvsq_slice``
     - one ``fakeregfile_64x64``; word = entry index, bank c = bytes 8c to
       8c+7
   * - commit, drain and recovery
     - ``kvsq_ctl``
     - head, commit pointer, drain read pointer and scheduling, commit and
       squash, starvation guard, ``cmt_drained``
   * - registers
     - ``kvsq_apb``, ``kvsq_cdc``
     - APB slave, control and status, error flags, counters, the crossing
   * - wrappers
     - ``kvsq_clock_gate``, ``kvsq_sync``
     - clock gate cell, two-flop synchronizer

``kvsq_slice`` has eight instances, one a column. Each holds all that belongs
to bytes 8c to 8c+7: the bank, the mask flops, the byte selectors and the
data and mask bits of the enqueue input register, the forward output
register and the three-line drain buffer. Only line addresses, positions and
control live in the central modules.

Pipeline
--------

A search taken at edge k passes one stage a cycle and is answered in the
fifth cycle. The specification's limit is six cycles, but the core's load
pipe takes the forwarded bytes in the fifth, so no stage is added in either
speed grade.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - cycle
     - stage
     - work
   * - 0
     -
     - request on the ``ld_`` ports
   * - 1
     - C
     - line compare against every entry and the enqueue input register;
       valid and older masks from head, tail and ``ld_age``
   * - 2
     - S
     - per byte, candidates = hit, older and mask bit; youngest selected in
       circular order
   * - 3
     - A
     - per column, the eight winners combined; two entries give a replay;
       bank read address, or a drain read when the search needs no bank
   * - 4
     - M
     - bank read, bytes gated by the hit mask
   * - 5
     - O
     - ``fwd_`` ports driven from their registers

A chunk taken at edge u sits in the enqueue input register in cycle u+1 and
is written to its entry flops and its eight bank words at edge u+1. Stage C
compares the input register as well as the entries, so a search taken at
edge u sees it.

A line accepted by the L1D at edge j stays searchable through searches taken
at edge j+2. The last of them reads the banks at edge j+5, so the position
takes a new chunk at edge j+5 at the earliest, whose bank write falls at
edge j+6.

Memories
--------

Eight ``fakeregfile_64x64`` macros, 8.36 x 28 um each, with signal pins on
the west edge in M4 and supply pins on M4. Only the first ``NUM_ENTRIES``
words are used. The kit ships a typical view only, so timing derates them by
10%. Their read delay is 218 ps, or 240 ps derated, and setup and hold are
50 ps, or 55 ps derated. Hold is met mostly by clocking the banks about 60 ps
earlier than the flops that drive them, which also gives the read stage
time. The simulation model with the LEF's ports is the project's own
(``model/fakeregfile_64x64.sv``).

Clocks and resets
-----------------

``clk`` (1.25 ns) and ``apb_clk`` (10 ns) are unrelated. The core clock is
ratio-locked to the memory controller outside the block, so nothing inside
crosses to it. Each reset is synchronized in its own domain behind
``kvsq_sync`` and then acts synchronously, so every flop is a scan flop and
shift needs no reset bypass. Register values cross from ``apb_clk`` to
``clk``, and read data back, through one request and acknowledge handshake
an access. Its held data is never reset and changes only while the handshake
is idle. Either reset clears both halves of the crossing, the far half
through its own synchronized copy of that reset.

The block is one flat level, so the sign-off's timing of the whole layout
is its flat timing, and no separate timing across a hierarchy is run.

Clock gates sit only on data registers (entry line address, tag and mask,
input and output data, drain buffer, counters), and each gate's enable
covers every write of its registers, reset included. Valid, committed and
runahead bits, ``fwd_valid`` and ``drn_valid`` run on the ungated clock.
``scan_en`` drives each gate's test enable.

Test
----

Full scan has 16 chains on ``clk``, balanced within 5%, and one on
``apb_clk``. Flops are swapped for scan flops after the floorplan and
stitched by location after the first global placement. A chain stays on the
clock net of its current flop while a flop on that net lies within 15 um of
the nearest other flop, because a link between two gated trees needs a hold
cell at FF. Shift runs at 10 ns on both clocks. The functional mode holds
``scan_en`` low. The shift mode times it against ``clk`` under its budget
and holds the 56 scan enables of the ``apb_clk`` domain high, since a path
from ``clk`` into them would be a crossing longer than the 1,250 ps bound.
The layout flow lets ``scan_en`` switch in every stage, so that its tree is
built and timed at the core period.

Floorplan
---------

The block is a strip between the vector register file to the north and the
L1 data cache to the south, fed from the chip's M7 grid over its whole area.
The strip is cut into eight column slices, four west and four east of a
central region. Slice c holds bank c, its masks and its byte selectors. The
north pins of ``enq_data`` and ``enq_mask`` for bytes 8c to 8c+7 lie above
it, and the south pins of ``fwd_data``, ``fwd_hit``, ``ld_mask``,
``drn_data`` and ``drn_mask`` for those bytes below it, so the 512-bit buses
run north to south inside their slice and never along the strip. The central
region holds the line-address array and compare, ``kvsq_ctl`` and
``kvsq_enq``, under the ``enq_addr``, ``ld_line``, ``ld_age`` and
``drn_line`` pins. Commit, recovery, APB, resets and ``apb_clk`` are on the
west edge, scan on the east edge, ``clk`` at the centre of the north edge.

The banks form one row at mid-height, one a slice, with their pins facing
the slice's selector logic. Each has a halo for pin access and hold buffers.

Size
~~~~

The outline is sized for 48% utilization of the core by cells and macros.
With the plan's estimate of 5,500 um2 of cells and 1,873 um2 of macros, the
core is 7,373 / 0.48 = 15,360 um2, and at 4:1 it is 248 x 62 um. The figure
is set from the first synthesis and fixed at RTL freeze.

The south edge carries 1,296 pins: 578 of the forward port, 612 of the
drain port and 106 of the search port. On 248 um that is one pin every
0.19 um, so the pins alternate between two vertical layers.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at 48 entries. The outline that 48% utilization of the
frozen synthesis gives is fixed with it: a die of 254.394 x 65.340 um and a
core of 252.234 x 63.180 um (234 rows of 4,671 sites), an aspect ratio of
3.99. Freeze holds the RTL and the outline; the flow's scripts keep changing
during closure, and each change is shown in a run record. A change to the
RTL after freeze needs a reason from a report, a review finding or a failing
test, named in its commit message and in the review table or the run
record. The last violations of a routed layout are fixed by the scripted
ECO stage on its database.

Power grid and the M6 and M7 split
----------------------------------

The grid is VDD and VSS follow-pin rails on M1 and M2, horizontal straps on
M6 and vertical straps on M7. The M2 rails lie over the M1 rails, joined by
V1 cuts along their whole length as in the kit's own grid, so every rail cut
has M2 beyond it on both sides. The M2 rails sit between the M2 tracks and
take none of them. The rails reach the M7 straps through via stacks from M2,
and M6 and M7 are joined at every crossing. The block's supply pins are its
M7 straps over the whole core, where the chip's M7 grid feeds them. Each
bank's M4 supply pins are joined by M5 straps confined to the bank's
footprint and stacked to M6.

Without the M2 rails, each stack began with a short M2 pad that ended 2 nm
past its outer V1 cuts. A V1 of a cell or of a signal wire diagonally beside
such a cut then broke the deck's corner-to-corner rule for cuts without an
M2 end-cap (V1.S.3, 30 nm), which the technology LEF does not state.

The M7 straps are VDD and VSS pairs of 0.288 um at a 6.4 um pitch. That
width is the one at which the kit's wide V6 via exists, and the deck asks
for it, so the pitch is closer than the plan's 10 um to keep the share. A
wide M6 strap over the rows would cover the rails and block their stacks to
M7, so each M6 strap is a comb of six minimum-width lines between the rails,
at a 10.26 um pitch. A bank's edge never lies under an M7 strap, because the
M6 line that ends there would need a V6 narrower than the strap; the
floorplan moves each bank by whole sites until its edges are clear.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - grid
     - share of tracks taken by the grid
     - what the rest carries
   * - M6
     - horizontal
     - combs of six lines a strap, 10.26 um pitch
     - 15.0%
     - 51,745 um of signal wire, the most along the strip
   * - M7
     - vertical
     - 0.288 um pairs, 6.4 um pitch, the block's supply pins
     - 13.9%
     - 22,703 um of signal wire

The track shares are counted from the grid stage's straps over the core's
tracks, and the signal wire lengths are the sign-off's on the routed layout
(run 19 in the run records, the run of release 1.1). The clock trunk runs
on M6 and M7. The static drop with 2 mW a bank is 1.01% (7.06 mV) at the
typical corner, within the 3% limit.

Budgets
-------

Stage logic at SS, 0.63 V, 100 C: the 1,250 ps period less 40 ps of setup
uncertainty, about 110 ps of clock-to-output and 30 ps of setup of the scan
flop leaves 1,070 ps, and the 5% derate leaves about 1,000 ps. Paths into the
banks lose the 60 ps of early bank clock and 55 ps of derated setup instead
of the flop's, so they have about 925 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - interface
     - outside
     - inside the block
   * - enqueue inputs (north)
     - 500 ps
     - 750 ps less setup and uncertainty
   * - search inputs (south)
     - 560 ps
     - 690 ps less setup and uncertainty
   * - commit and recovery inputs (west)
     - 680 ps
     - 570 ps less setup and uncertainty
   * - forward outputs (south)
     - 625 ps
     - 625 ps from the clock edge
   * - drain outputs and ``drn_ready`` (south)
     - 500 ps
     - 750 ps
   * - APB (west)
     - 4.0 ns
     - 6.0 ns of 10 ns
   * - scan
     - 40% of 10 ns
     - 6 ns

Every core-clock input at 0 ps minimum input delay needs a hold cell at FF,
which the plan put at about 740 cells in the port rows. The routed layout
of run 19 has 2,175 hold delay cells: 1,210 on paths from input ports (880
of them on ``enq_data``), 413 at bank inputs for the bank's 50 ps hold, 350
at scan inputs and 202 elsewhere. The routed repair runs one corner a
session, as the sign-off times them: setup, the electrical limits and hold
with the slow corner loaded, then hold with the fast corner loaded.

The static drop limit is 3% of the supply on each rail, with 2 mW for each
bank. SLVT cells are at most 35% of all cells.

The plan's size estimate at 40 entries, built from the flops up, is about
8,800 flops (entry state 1,600, masks 2,560, search pipeline 1,450, drain
buffer 1,830, enqueue input 640, registers and control 750) and about 23,000
gates, or 32,000 synthesized cells, and 40,000 to 45,000 after scan, clock
tree, hold and repair.

Entry count
~~~~~~~~~~~

The first synthesis at 40 entries gave 35,147 cells (8,516 registers, 413
clock gates and 8 macros), and a trial at 48 entries gave 39,938 cells (9,468
registers). The entry count is the one nearest the planned 47,000
synthesized cells within the accepted range, so ``NUM_ENTRIES`` is 48. The
planned size is corrected to about 40,000 synthesized cells at 48 entries.
The shortfall lies in the byte selection, which the plan put at 16,000
gates. Each selector is a rotated priority scan over one older mask shared by
the whole queue, not a comparison of ages, and a whole slice with its eight
selectors, masks, bank port and column registers synthesizes to about 3,000
cells at 40 entries. The queue's function fixes that logic, so no cell is
added to reach the planned count.
The counts are in the run record of the first synthesis.

Views for integration
---------------------

The chip receives the routed block as the views below, which are written from
the final database and checked against each other and the RTL. Each file
name starts with ``kvsq``. The 1 GHz grade's views have the same names and
contents, written from its own final database to ``build/grade/1ghz/views``
and checked in the same way.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - view
     - files
     - contents
   * - layout
     - ``kvsq.gds``
     - the signed-off stream
   * - abstract
     - ``kvsq.lef``
     - outline, every signal pin on its edge and layer, VDD and VSS as the
       M7 straps, M1 to M7 blocked everywhere outside the pins
   * - timing
     - ``kvsq_CORNER.lib``
     - one model a corner, from the functional constraints
   * - netlist
     - ``kvsq.v``, ``kvsq_pg.v``
     - the final netlist without fill cells, and the same with its supply
       connections
   * - parasitics
     - ``kvsq_CORNER.spef``
     - the extraction for each corner
   * - constraints
     - ``kvsq_MODE.sdc``
     - each mode, read alone at every corner

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - corner
     - process
     - supply
     - temperature
   * - slow
     - SS
     - 0.63 V
     - 100 C
   * - typical
     - TT
     - 0.70 V
     - 25 C
   * - fast
     - FF
     - 0.77 V
     - 0 C

ASAP7 has one set of extraction rules, so the three parasitics files hold
the same extraction. Each model is written in a session with only its
corner's libraries and parasitics loaded, because with several corners
loaded the fast model takes the slow clock-to-output. The models are written
without driving cells, which would add the clock driver's delay to every
arc, and with ``scan_en`` free, because a port held by case analysis gets
no arc. Their clock-to-output arcs carry no on-chip variation derate.

The port budgets count from the mean clock arrival at the registers. The
hand-off constraints give each budget as a number against the clock with a
register's clock pin as ``-reference_pin``, so a timer reads that register's
arrival at its own corner. The register is the one that the committed
constraints choose with all three corners loaded, the one nearest the mean
at every corner. With every corner in one session the committed and the
hand-off constraints give the same worst slacks and port slacks, which
``make views`` compares. Sign-off reads one corner a session, where the
choice can fall on another register at each corner. Its arrival differs
from the hand-off register's by a fraction of a picosecond, but it shares
another part of the clock tree with the port registers. Port slacks then
move by the common-path credit, up to about 20 ps, while the worst slacks
move by about 1 ps.

Release 1.2: forwarding disable as an ECO
-----------------------------------------

Release 1.2 adds CONTROL and its bit FWD_OFF (see the interface
specification, Forwarding disable) as a functional ECO on the routed
database of release 1.1. The RTL, scripts and database of release 1.1 are
not changed, and ``make`` still rebuilds them. The RTL, reference-model,
testbench and message-model changes are patches in ``eco/forward_off/``,
which ``make eco-src`` applies to a copy under ``build/eco/forward_off/``.

The ECO stage (``make eco-layout``, in ``tools/eco.mk``) runs these steps
on the release 1.1 database:

#. The patched copy is synthesized with the release's settings.
#. ``flow/eco_cones.py`` compares the two synthesized netlists endpoint by
   endpoint (register and macro inputs, output ports). A cone that differs
   in structure is compared by function: over every input up to 18 leaves,
   else on 32,768 biased patterns, in half of whose blocks all leaves share
   one density. The endpoints that differ are the changed ones, the banks'
   read enables and addresses included.
#. The patch is sought in the routed netlist. A net whose value, held at 0
   or at 1 while the synchronized FWD_OFF is 1, gives every endpoint that it
   reaches its new function is cut: its driver moves to a new net, and an
   AND or OR gate with FWD_OFF drives the old net. The cuts, and each gate
   on a single endpoint, are proved by the equivalence checker before they
   are used. A cut or gate that is not proved is left out and the search
   runs again, up to six rounds. An endpoint that no proved cut or gate
   serves takes its whole new cone, cut at nets of the routed database
   that are equal in structure or in function.
#. Dead gates are swept. New cells are placed in free sites with every
   start cell locked, and the new flops join the nearest scan chain of
   their clock.
#. The patched netlist is proved equal to the patched RTL before any
   routing.
#. The changed nets are routed incrementally and the rows filled again.
#. Setup, the electrical limits and hold are repaired at the slow corner
   on the new cells alone. The start cells are held by dont_touch and
   locked, and any start cell that the resizer shifts while it places a
   buffer is put back before legalization.
#. The release's fast-corner hold round, final reports, GDS and pictures
   follow.

The ECO has its own sign-off configuration, ``signoff/kvsq_forward_off.toml``,
with the limits of release 1.1. Its frozen table starts from the release 1.1
routed DEF and keeps the ports, pin shapes and order, outline, the place of
every start cell and the clock tree. The exceptions are listed by name: the
three new registers and the cells that the sweep removed. Its goals on
cells added, cells removed and nets rerouted were fixed before the first
routed ECO run and are not raised.

Release 1.3: a 1 GHz speed grade
--------------------------------

The application processor's faster bin runs the core clock at 1 GHz, 5:4 of
the LPDDR5-6400 controller clock. Release 1.3 adds a speed grade of the block
for that bin, the level ``kvsq_1ghz``, whose sign-off configuration has the
same name. It has the function of release 1.2, CONTROL and FWD_OFF included,
and the die, pin shapes and pin order of release 1.1, so the chip can place
either grade in the same slot. Its layout is its own from synthesis on.
Releases 1.1 and 1.2 are not changed, and ``make`` still rebuilds them.

Targets
~~~~~~~

Every target of release 1.2 holds for the grade at its own period, except
where the table below gives another figure.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - release 1.2
     - 1 GHz grade
   * - ``clk`` period at SS, 0.63 V, 100 C with 5% OCV
     - 1.250 ns
     - 1.000 ns
   * - clock uncertainty
     - 40 ps setup and 8 ps hold, hold also checked at FF
     - the same
   * - input delay of enqueue, search, ``drn_ready``, commit and recovery
     - 500, 560, 500 and 680 ps
     - 400, 448, 400 and 544 ps
   * - output delay of forward, drain, ``enq_ready`` and ``cmt_drained``
     - 625, 500, 500 and 680 ps
     - 500, 400, 400 and 544 ps
   * - crossing bound (longest ``set_max_delay``)
     - 1.25 ns
     - 1.00 ns
   * - bank power for the IR analysis
     - 2.0 mW each
     - 2.5 mW each
   * - forwarding latency
     - 5 cycles, limit 6
     - exactly 5 cycles
   * - enqueue, search and drain rates
     - 100%
     - 100%
   * - die
     - 254.394 x 65.340 um
     - the same
   * - pin shapes and pin order
     - release 1.1's
     - release 1.1's
   * - cells set for the size check
     - 94,000, twice the first planned size
     - 80,000, twice the size as corrected at RTL freeze

The register port keeps its 100 MHz clock and 4.0 ns budgets, and scan shift
keeps its 10 ns period and budgets of 40% of it. The static drop limit of 3%
a rail, the SLVT share of at most 35% of cells, the layer rules, DRC and LVS
are unchanged. The bank power is the 2 mW of release 1.1 scaled with the
frequency.

The port budgets keep the share of the period that they have in release
1.2, because the vector register file and the L1 data cache are closed at
1 GHz in the same bin and their own paths shrink by the same factor. The
integration chapter gives, for each interface, the largest external delay
that the grade's layout accepts, which is its budget plus its worst port
slack at SS, so that the chip's budgets can be checked against the layout
and not only against the limits.

Budgets at 1 GHz
~~~~~~~~~~~~~~~~

At SS, 0.63 V, 100 C a stage loses 40 ps of setup uncertainty, about 50 ps
of derate, about 110 ps of clock-to-output and 30 ps of setup of the scan
flop from the 1,000 ps period. That leaves about 770 ps for logic, against
about 1,000 ps at 1.25 ns. Paths into the banks lose the 60 ps of early bank
clock and 55 ps of derated setup instead of the flop's, so they have about
690 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - interface
     - outside
     - inside the block
   * - enqueue inputs (north)
     - 400 ps
     - 600 ps less setup and uncertainty
   * - search inputs (south)
     - 448 ps
     - 552 ps less setup and uncertainty
   * - commit and recovery inputs (west)
     - 544 ps
     - 456 ps less setup and uncertainty
   * - forward outputs (south)
     - 500 ps
     - 500 ps from the clock edge
   * - drain outputs and ``drn_ready`` (south)
     - 400 ps
     - 600 ps
   * - ``enq_ready`` (north) and ``cmt_drained`` (west)
     - 400 and 544 ps
     - 600 and 456 ps from the clock edge
   * - APB (west)
     - 4.0 ns
     - 6.0 ns of 10 ns
   * - scan
     - 40% of 10 ns
     - 6 ns

Paths between ``clk`` and ``apb_clk``, and from ``rst_n`` and ``apb_rst_n``
to their synchronizers, are bounded by 1,000 ps, one core period. The
minimum delay stays 0 ps on every port, so hold at FF again needs delay
cells on the paths from the inputs.

Sources and layout
~~~~~~~~~~~~~~~~~~

The grade is built from the sources of release 1.2, which are the release
1.1 sources with the forwarding-disable patches applied, and any patch in
``grade/1ghz/`` is applied on top. A patch of the grade must carry a
reason from a timing report. ``make`` writes these sources under
``build/grade/1ghz/src``, with a design description of their own that gives
``clk`` as 1.000 ns, so the testbench and the workload that sets power and
IR drop run at 1 GHz. Synthesis, scan, the floorplan, the power grid,
placement, the clock tree, routing, the repair stages, fill and GDS then run
for the grade in ``build/grade/1ghz``.

The constraints by mode are ``constraints/kvsq_1ghz_func.sdc`` and
``constraints/kvsq_1ghz_shift.sdc``. They have the clocks, ports,
exceptions and modes of release 1.1's constraints, with the grade's period,
budgets and 1,000 ps bounds. The layout scripts are release 1.1's. The
settings in which the grade differs are in ``flow/grade_1ghz.tcl``, which
is read over ``flow/settings.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 18 24 24 34

   * - setting
     - release 1.1
     - 1 GHz grade
     - reason
   * - constraints (``SDC_FILE``)
     - ``constraints/kvsq_func.sdc``
     - ``constraints/kvsq_1ghz_func.sdc``
     - The grade has its own period, budgets and bounds.
   * - core and slice width (``GRADE_FROZEN_SLICE_WIDTH``)
     - core from 48% utilization of the synthesized cells and macros, slice
       width from the slices' share of the cell area
     - core from the frozen die, 234 rows of 4,671 sites (252.234 x
       63.180 um), and release 1.1's slice width of 24.462 um
     - The slice columns, banks, pins and keep-outs stay those of release
       1.1, and utilization at the floorplan moves only with the netlist's
       cell area.
   * - setup margin of the routed repair (``ECO_SETUP_MARGIN``)
     - 115 ps
     - 20 ps
     - Setup reads about 15 ps better at sign-off than on the routed
       database, and the grade closes with far less slack than release 1.1.

The bank row, keep-outs, pins and power grid therefore come out as in
release 1.1. Release 1.1's static drop was 1.01% of the supply, so the same
grid has room for the 1.25 times higher current and the leakage of more
SLVT cells. If the grade's drop exceeds 2.4%, the M6 strap pitch is derived
again from its own analysis, and the M7 straps, which are the supply pins,
are kept. The clock tree is built again for the grade's registers.

The grade's sign-off configuration adds a frozen table against release
1.1's routed layout that keeps the ports, pin shapes, pin order and outline,
so the sign-off checks that the grade fits release 1.1's slot.

The search path
~~~~~~~~~~~~~~~

In release 1.1's routed layout the longest path ran from ``u_cam.high``
through the youngest-older search, a ripple of 17 AND3 gates of about
510 ps, into ``combined`` of slice 6. At 1 GHz that netlist would miss on
this path by about 135 ps. The RTL describes the search as a prefix of six
levels (``kvsq_select``), which synthesis at 1.25 ns had mapped as that
ripple. Synthesis at 1.000 ns maps it as a chain of 11 AND gates (AND2 to
AND4, most of them SLVT) of about 360 ps, so the same path takes 873 ps
where release 1.1's took 1,066 ps at placement, and the grade needs no
patch of its own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - worst end at placement, SS, ideal clocks
     - release 1.1 at 1.25 ns
     - grade at 1.000 ns
   * - search into ``combined``
     - +115.8 ps
     - +59.0 ps
   * - squash counter of ``kvsq_enq``
     - +102.0 ps
     - +43.0 ps
   * - event counters of ``kvsq_apb``
     - +100.8 ps
     - +48.7 ps
   * - bank read address and enable
     - +289.1 ps
     - +99.2 ps

The first synthesis of the grade gave 40,540 cells, 9,462 of them
registers, with 5.1% SLVT cells. Placement met setup at SS with ideal
clocks by +43.0 ps, and hold stood at -8.3 ps before repair. Utilization at
the floorplan was 48.24%, and the pins were identical to release 1.1's
(run 28). The routed results are in the run records.

Release 1.4: spare cells and a metal-only revision
--------------------------------------------------

A block that goes to masks carries spare cells, so that a late change can be
made in the metal layers alone and the base layers are reused. Release 1.4
designs spare cells into the layout of the 1 GHz grade and proves them with
a metal-only revision. The grade's layout with spare cells is stepping A0 and
keeps the level ``kvsq_1ghz``, its limits, the function of release 1.2 and
its frozen table against release 1.1. The metal-only revision is stepping
A1, the level and configuration ``kvsq_1ghz_a1``, whose locked limits are
the grade's. A1 is made in two metal-only steps on A0's spare cells, its
register change and the register reset mend, and the second step serves
the derivative of release 1.5 as well. Releases 1.1 and 1.2 keep their
layouts without spare cells, and ``make`` still rebuilds them unchanged.

Spare cells in A0
~~~~~~~~~~~~~~~~~

A late change of this block's logic is most often a gate on an enable or a
select, a term of a decode, an inverted or buffered signal, or a register
bit. The grade's synthesized netlist (40,532 cells) holds 9,452 flip-flops,
9,308 of them ``DFFHQNx1``, about 8,100 inverters, and AND, OR and AND-OR
gates for most of the rest (``AO21x1`` alone 3,203, ``XOR2x2`` 974). Each
group therefore holds one cell of each simple function, the two inverting
complex gates from which an AND-OR or an OR-AND is made with an inverter, an
XOR for a compare or parity bit, and a scan flop:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - class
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
     - one; four groups add one on ``apb_clk``
   * - tie
     - ``TIELOx1``
     - one, for every input of the group

Each master is the LVT cell that the netlist uses most for its class, found
by query at the spare stage, and the flop is the scan twin of the netlist's
commonest flop. All spare cells are LVT.

The groups stand on a grid derived from the floorplan. Each slice column
has two groups in the band south of the bank row and two in the band north
of it, at a quarter and three quarters of the slice width (12.231 um
apart), and one in the bank row beside its bank, in the wider part of the
column. The central region has five columns at 11.308 um in all three
bands. That gives 55 groups, 40 in the slices and 15 in the central region,
at the heights 9.720, 33.440 and 56.390 um, and every register lies within
17.2 um (Manhattan) of a group's centre after placement, and within 17.1 um
in the final layout, against the plan's 20 um. The four groups nearest
the centre of the ``apb_clk`` registers carry a flop on ``apb_clk`` too. In
all there are 499 spare cells and 55 ties, 1.15% of the final cells.

Spare flops are scan flops on the ungated ``clk``, or on ``apb_clk``, with
D tied low. A metal-only change can neither join a flop to the built clock
tree without unbalancing a leaf nor keep full scan with a flop outside the
chains, so the spare flops are inserted before scan stitching and the
clock tree, and the chains and the tree take them like any register. The
16 ``clk`` chains hold 591 or 592 flops (0.17% apart) and the ``apb_clk``
chain 60.

The spare stage (``flow/spare.tcl``) runs after the first global placement
and before scan stitching, where the grade's settings set ``SPARE_CELLS``.
It finds free sites by query in each row piece, beside the taps and bank
halos, places the cells of each group nearest its grid point, and fixes
them. The cells that are only globally placed are moved off the spare
sites by detailed placement. Gate inputs and flop data inputs go to the
group's tie, gate outputs are left open, and gates, ties and tie nets are
held from repair and resizing. The flops are not held, because the tree
builder stops at a held sink. Spare cells are named ``spare_*`` and are not
among the synthesized cells. Release 1.1's settings do not set
``SPARE_CELLS``, so its stages and its ECO's run as before.

The project's floorplan and scan check counts the spare cells and groups,
their spread, their masters, places and ties, and the spare flops in the
chains of their clocks on ungated branches. The equivalence job takes the
unused spare cells out of its copy of the netlist and lists the spare
registers with the reason: nothing reads them with ``scan_en`` held low.

The metal-only method
~~~~~~~~~~~~~~~~~~~~~

A1's register change is a patch of two statements in ``eco/a1/rtl.patch``,
with the reference-model, testbench and message-model patches beside it,
applied by ``make`` on top of release 1.2's patched copy. The register reset
mend below is applied on top of it. The register change on the layout
(``make a1-layout``, in ``tools/a1.mk``) starts from A0's routed and filled
database and gives the released A1 database:

#. ``flow/a1_map.py`` finds the cuts in the A0 netlist: by name, the
   inverted output of the register reset synchronizer and of FWD_OFF's
   synchronized copy, and by function, the net that decodes "not STATUS"
   from the crossing's held register index (every net within five gates of
   the four index bits is evaluated over their 16 values). It takes the
   unused spare gate of each kind nearest to the endpoint.
#. ``flow/a1_patch.tcl`` reconnects the spare inputs, releases their ties
   and moves the endpoint pins. No cell is added, removed, moved or
   resized, fill included, which the stage checks against the start.
#. The patched netlist is proved equal to the A1 RTL by the equivalence
   checker before routing.
#. ``flow/a1_route.tcl`` routes the touched nets again incrementally, with
   the fill untouched, and the release's final stages write the final
   database and the GDS. The final netlist is proved again.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - change
     - spare gate
     - new function of the endpoint
   * - CONTROL in a register reset
     - OR2
     - D of ``u_apb.control_fwd_off`` = register reset OR old D, where the
       old D already loads 0 in reset
   * - STATUS bit 25
     - OAI21
     - D of ``u_apb.u_cdc.response_held[25]`` = NOT((not STATUS OR NOT
       FWD_OFF) AND NOT old D), which is old D OR (STATUS AND FWD_OFF); the
       inverter that drove the old D loses its output

The mend takes the OR2's output as the old D of CONTROL.

The configuration ``signoff/kvsq_1ghz_a1.toml`` adds a frozen table that
starts from A0's final DEF and keeps the base layers, ports, pins, pin
order and outline, and goals of no cell added, removed, moved or resized.
Its goal on rerouted nets counts each touched net, three moved neighbours
for each where the router makes room for the new wires, and one pin-access
repair for each reconnected pin. The register change touches 8 nets and
reconnects 8 pins, which gives 40, fixed before the first routed A1 run.
With the mend's 46 the goal is at most 86 rerouted nets. Nothing checks
that the other wires stay as they were.

The register change's new paths are the register reset into CONTROL
(``apb_clk``, 10 ns) and FWD_OFF's synchronized copy into bit 25 of the
response word (``clk``, 1.000 ns), each through one spare gate within 12 um
of its endpoint. A metal-only change can add no hold cell, so a spare buffer
would serve where a new path needed delay. Neither did.

Register reset mend
~~~~~~~~~~~~~~~~~~~

In A1 and in the derivative a register reset sets FWD_OFF only where it
meets a core reset. At each ``apb_clk`` edge at which the register domain is
in reset, CONTROL takes 0x1 if the register domain also sees the core in
reset (its two-flop synchronized copy of ``rst_n`` is low), and keeps its
value otherwise. Both resets together, as at power-on, therefore set
FWD_OFF, and a register reset alone leaves it at the value that the core
last wrote. The core need not see a register reset alone and keeps the
restore rule that it had, so such a reset must not turn forwarding off. The
interface specification gives the behaviour in Forwarding disable and
Resets, and the core's rule in Rules for the core.

The RTL change is ``eco/a1_reset/rtl.patch``, with the reference-model and
testbench patches beside it. ``make`` applies them on top of the released
patches (release 1.2's ``eco/forward_off/``, then ``eco/a1/``, and for the
derivative its ``derivative/e32/`` patches) in copies under
``build/grade/1ghz_a1_reset/src`` and ``build/derivative/e32_reset/src``.
The released patches are not changed. The same copies without the RTL
patch (``make a1r-src-unmended`` and ``make e32r-src-unmended``) carry the
new bench, which must fail on them.

The mend is a metal-only change on each level's released routed database.
For A1 that is the released A1 database, A0's with the register change's
two spare gates, and for the derivative its released database.
``flow/reset_map.py`` finds the cuts by query in the routed netlist. The
register reset is QN of the register reset synchronizer's last stage
(``u_apb.u_apb_reset_sync.stage_last``), and the core reset as the register
domain sees it is QN of ``u_apb.u_apb_core_reset_sync.stage_last``.
FWD_OFF is the net that carries the register's value, found near the
register and proved to be the complement of its QN. The new D is old D AND
NOT (register reset AND NOT core reset AND NOT FWD_OFF), which three unused
spare gates give, each the nearest of its kind to the register. The
endpoint is D of ``u_apb.control_fwd_off``, and the distances are from that
register.

.. list-table::
   :header-rows: 1
   :widths: 10 34 28 28

   * - gate
     - function
     - A1
     - derivative
   * - NOR2
     - NOT (core reset OR FWD_OFF)
     - ``spare_g41_nor2_3``, 11.1 um
     - ``spare_g41_nor2_3``, 13.6 um
   * - NAND2
     - NOT (register reset AND the NOR2's output)
     - ``spare_g41_nand2_2``, 11.1 um
     - ``spare_g41_nand2_2``, 13.1 um
   * - AND2
     - D of ``u_apb.control_fwd_off`` = old D AND the NAND2's output
     - ``spare_g42_and2_4``, 22.3 um
     - ``spare_g40_and2_4``, 19.1 um

Group 41 of A1 holds an OR2 and not an AND2, so A1's AND2 comes from group
42. Outside a register reset the NAND2's output is high and D is the old D.
Within a register reset the old D is 1, and D is 1 where the core is in
reset or FWD_OFF is set, so CONTROL is set or kept and never cleared.

Each patch touches 9 nets (the three new gate outputs, the three cuts,
CONTROL's old D net and two tie nets) and reconnects 10 pins. No cell is
added, removed, moved or resized, fill included. The stages are those of
A1's register change (``flow/a1_patch.tcl`` and ``flow/a1_route.tcl``,
driven by ``tools/a1_reset.mk``):

#. The mended sources are synthesized as the level's are, as the reference
   of the proofs.
#. ``flow/reset_map.py`` finds the cuts and the spare gates.
#. ``flow/a1_patch.tcl`` reconnects the spare inputs and releases their
   ties.
#. The patched netlist is proved equal to the mended RTL by the
   equivalence checker before routing.
#. ``flow/a1_route.tcl`` routes the touched nets again with the fill
   untouched, and the release's final and GDS stages follow. The final
   netlist is proved again.

The new paths run on ``apb_clk`` (10 ns) through the three gates and are
far from critical.

A1's goals are given above. The derivative's configuration,
``signoff/kvsq_e32.toml``, has a frozen table against its released final
DEF that keeps the base layers, ports, pins, pin order and outline, and
goals of no cell added, removed, moved or resized and at most 46 rerouted
nets. The mend's allowance of 46 on each level follows the rule of A1's
register change and was fixed before the mend's first routed run. It is
made of 9 touched nets, 27 moved neighbours and 10 pin-access repairs.

The sign-off of A1 and of the derivative, the project's own checks on them
(scan shift, the four-state run, the GDS layer, floorplan and target
checks), their views and their drc seed runs read the mended layouts. The
scan shift runs through A0's chains for A1 and through the released
derivative's chains for the derivative, and the derivative's floorplan
check reads its released placement, since the mend changes no cell.
``make`` still rebuilds the released A1 and derivative final
DEFs byte for byte, since they are the mend's start. CI's function runs of
both levels use the mended copies, and A1's early sign-off reads the
synthesis of A1's mended copy. The derivative's placement in CI is the
released one, which the metal-only mend keeps.

The bench's register reset case brings the core up, forwards a chunk, applies
a register reset alone of 80 ns in mid-traffic with no register access, then
offers a chunk and a younger load of one checkpoint, which must forward in the
fifth cycle. It fails on the copies without the RTL patch. The register reset
cases expect a register reset alone to keep FWD_OFF, and the cases with both
resets expect it set. A further case applies both resets overlapping by more
than two ``apb_clk`` cycles, which must set FWD_OFF, and a register reset that
starts more than three ``apb_clk`` cycles after ``rst_n`` rises, which must
keep it. A1's message model with the mend and its two variants
(``make model-a1r``) cover a register reset that the core does not see.

Release 1.5: a 32-entry derivative
----------------------------------

A derivative keeps the function and ports of a released block and takes
another entry count and outline, laid out again by the release's scripts.
Release 1.5 adds the derivative ``kvsq_e32``, whose level and sign-off
configuration have that name. It is the 800 MHz block with the function of
stepping A1 at 32 entries, the smallest count that the requirements accept,
in an outline of its own from 48% utilization of its own synthesis. Its die
is 18.3% smaller than release 1.1's, for a slot that does not need 48
stores in flight. Its final layout is the register reset mend (under
release 1.4) on its released routed database. Release 1.5 does not change
releases 1.1 and 1.2 or steppings A0 and A1, and ``make`` still rebuilds
each of their released final DEFs byte for byte.

Targets
~~~~~~~

Every target of release 1.2 holds for the derivative, except where the
table below gives another figure.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - target
     - release 1.2
     - derivative
   * - entries (``NUM_ENTRIES``, read in CONFIG)
     - 48
     - 32
   * - function
     - release 1.2's
     - A1's, where resets that meet set FWD_OFF, a register reset alone
       keeps it and STATUS bit 25 reads FWD_OFF as the searches take it
   * - synthesized cells
     - about 40,000, with 94,000 set for the size check
     - about 30,400, with 60,800 set for the size check and the check's
       ratio at 1.0
   * - outline
     - 254.394 x 65.340 um
     - its own, from 48% utilization at the floorplan at about 4:1, with
       the long edges north and south
   * - pins
     - release 1.1's
     - release 1.1's sides and order, with 1,296 pins on the south edge,
       152 of them below each slice
   * - spare cells
     - none
     - by A0's rules, in groups of 8 to 12 cells with every register
       within about 20 um of a group
   * - forwarding latency
     - 5 cycles, limit 6
     - exactly 5 cycles

The 1.25 ns clock, the clock uncertainty, the 5% OCV derate, the port
budgets and the crossing bound are release 1.1's. The enqueue, search and
drain rates stay at 100%, the static drop at most 3% a rail with 2 mW a
bank, and SLVT cells at most 35% of all cells. The size check's ceiling is
twice the planned size. A netlist left at 48 entries, such as release 1.2's
of 40,171 cells, also stays under it, so the entry count is held through
CONFIG and not through the cell count.

Sources and entry count
~~~~~~~~~~~~~~~~~~~~~~~

The derivative is built from A1's sources at 800 MHz. These are release
1.2's patched copy (the release 1.1 sources with the patches of
``eco/forward_off/``) with A1's RTL, reference-model and testbench patches
of ``eco/a1/`` on top. ``make e32-src`` then applies the derivative's bench
patch, ``derivative/e32/tb.patch``, and its entry-count patch,
``derivative/e32/entries.patch``, and writes the copy under
``build/derivative/e32/src`` with a design description of its own, which
gives ``clk`` as 1.25 ns. That copy builds the released layout.
``make e32r-src`` applies the register reset mend's patches of
``eco/a1_reset/`` on top, in ``build/derivative/e32_reset/src``, which the
sign-off and CI's function runs read.

Because the design description has no key for a parameter and the testbench
may not override one, the entry count is set by a patch of the copy. It
changes the default of ``NUM_ENTRIES`` from 48 to 32 in the top module and
in the testbench, and nothing else in the RTL. Synthesis, equivalence, the
testbench and the gate-level runs all read the copy through the derivative's
design description. The workload run reads CONFIG and prints ``FIGURE
config_entries N``, and the derivative's locked goal
``bench_config_entries`` holds N to exactly 32, so a copy left at 48 fails
the sign-off. ``make e32-src-48`` writes the same copy without the
entry-count patch, on which that goal must fail.

CONFIG reads 32. ``ld_age`` keeps its 7 bits, and the interface
specification (Queue positions and Search) gives the ages that a 32-entry
queue takes and what it does with the others. A checkpoint holds at most 32
chunks, so at 32 entries one checkpoint may hold every entry.

The released testbench ran at 32 entries only in its forwarding, enqueue
and mix runs (``make bench-sizes``). Its recovery run needs up to 38
entries in one round, the 32 chunks of one checkpoint followed by blocking
and squashed chunks while nothing is committed, and at 32 entries it waits
for ever on a full queue. Each of the twelve runs is therefore tried at 32
entries on the locked testbench first. A run that cannot pass at 32 because
of its own stimulus takes a bound derived from the reference model's entry
count in the derivative's bench patch. Built at 48 entries, the patched
testbench drives exactly the stimulus of the locked one, and its logs
differ from the locked testbench's only in the added FIGURE line, for every
run and seed.

Size
~~~~

The first synthesis at 32 entries and 1.25 ns (run 39) gave 29,992 cells,
7,558 of them registers, with 590 SLVT cells (2.0%), and synthesis's own
estimate met the 1,250 ps period. The plan's estimate of about 30,400 took
599 cells an entry, the step between the first syntheses at 40 and 48
entries. The count lies 408 cells (1.3%) below it, which is within what one
synthesis differs from the next, so the planned size of about 30,400 cells
and the ceiling of 60,800 stand.

Memories
~~~~~~~~

The derivative keeps the eight ``fakeregfile_64x64`` banks, one a column of
8 bytes, and uses rows 0 to 31 of each, with the top address bit of every
bank constant 0. The kit has no 1R1W macro of 32 words of 64 bits. A column
would take two of the 46-bit ``fakeregfile_32x46`` and leave 28 bits
unused. The IR analysis keeps 2 mW a bank.

Outline
~~~~~~~

The first synthesis has 4,348.8 um2 of cells and 1,872.6 um2 of banks. At
48% utilization and 4:1, the floorplan derives from them a core of 227.502 x
56.970 um (211 rows of 4,213 sites) and a die of 229.662 x 59.130 um
(13,579.9 um2), an aspect ratio of 3.99 (run 39). The die is 18.3% smaller
than release 1.1's 16,622.1 um2. The outline is fixed from that synthesis
on. The floorplan stops on any other die, the floorplan and scan check
holds the placed die to it, and the derivative's sign-off configuration
holds ``die_area_um2`` to it as a goal.

Floorplan
~~~~~~~~~

The floorplan has the structure of release 1.1. The slice and central
widths, the bank places, keep-outs and pin spans and the spare grid come
from the derivative's own netlist and die through the queries of release 1.1
and A0, and the taps and straps are laid on its own core at release 1.1's
pitches. No figure is taken over from release 1.1's floorplan. The banks
keep their 1,872.6 um2 in the slices while the logic shrinks, and the slices
therefore take a larger share of the core while the central region narrows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - floorplan
     - release 1.1 (run 19)
     - derivative (run 39)
   * - slice width
     - 24.462 um, 77.7% of the cell and macro area in slices
     - 22.950 um, 80.8%
   * - central region
     - 56.538 um
     - 43.902 um, 92.880 to 136.782 um
   * - bank row
     - y = 19.440 um
     - y = 15.120 um, R0, the banks at x = 13.500, 36.450, 59.184,
       82.350, 148.770, 172.152, 195.102 and 218.052 um
   * - tap cells
     - 2,653
     - 2,407
   * - north pins of a slice
     - 72 on 22.46 um, 0.312 um apart
     - 72 on 20.95 um, 0.291 um apart
   * - south pins of a slice
     - 152 on 22.46 um, 0.148 um apart
     - 152 on 20.95 um, 0.138 um apart
   * - central north pins
     - 46 in two spans of 23 beside ``clk``, 1.142 um apart
     - the same, 0.867 um apart
   * - central south pins
     - 80, 0.682 um apart
     - 80, 0.524 um apart
   * - west pins (M4)
     - 17 core-clock control pins above mid-height, 1.741 um apart, and
       83 register pins below, 0.357 um apart
     - the same, 1.558 and 0.319 um apart
   * - east pins (M4)
     - 18 scan inputs, 0.763 um apart, and 17 scan outputs, 0.899 um
       apart
     - the same, 0.658 and 0.645 um apart

The north and south pins alternate between M3 and M5 as in release 1.1. The
152 south pins of a slice are those of ``fwd_data``, ``fwd_hit``,
``drn_data``, ``drn_mask`` and ``ld_mask`` for the slice's 8 bytes. They lie
about 7% closer than in release 1.1, at the edge where the requirements
already expect congestion.

Spare cells
~~~~~~~~~~~

Spare cells follow A0's rules, with the same masters chosen by query, the
same group of nine cells and a tie, and a flop on ``apb_clk`` in the four
groups nearest the ``apb_clk`` registers. The spare stage takes the slice
and central columns from the floorplan's placement regions, which it reads
from the floorplan's DEF because placement drops them after its first
pass. Since it no longer reads the grade's frozen slice width, it serves a
derived floorplan as well as a frozen one, and A0's final DEF stays byte
for byte as in release 1.4.

Each slice has two groups in the band south of the bank row and two in the
band north of it, 11.475 um apart at a quarter and three quarters of the
slice width, and one in the bank row beside its bank. The central region
takes four columns, 10.976 um apart, in all three bands. The bands lie at
7.560, 29.120 and 51.125 um. That gives 52 groups, 40 in the slices and 12
in the central region, with 472 spare cells and 52 ties, 524 in all (run
40). The 20 um reach, not a share of the cells, sets the count. The spare
cells and ties are 1.62% of the placed cells, within the band of 0.5 to
2.0% that the floorplan and scan check allows, and 1.36% of the 38,505
cells of the final layout (run 45), against about 1.5% estimated. Every
register lies within 16.3 um of a group after placement.

Layout and settings
~~~~~~~~~~~~~~~~~~~

``make`` builds the derivative in ``build/derivative/e32``
(``derivative/e32/e32.mk``): synthesis at 1.25 ns with release 1.1's
constraints, scan, the floorplan, the spare stage, placement, the clock
tree, routing, the ECO stages and GDS. The layout scripts are release
1.1's. The settings in which the derivative differs are in
``flow/grade_e32.tcl``, which is read over ``flow/settings.tcl``. Every
other figure of the layout is derived by the same queries as in release
1.1.

.. list-table::
   :header-rows: 1
   :widths: 22 22 24 32

   * - setting
     - release 1.1
     - derivative
     - reason
   * - die (``FROZEN_DIE``)
     - 254.394 x 65.340 um
     - 229.662 x 59.130 um
     - The floorplan derives the core from 48% utilization of the
       derivative's first synthesis and stops on any other die, which holds
       the outline from run 39 on.
   * - spare stage (``SPARE_CELLS``)
     - not set
     - 1
     - The derivative carries spare cells by A0's rules.
   * - spare masters (``SPARE_GATE_CLASSES``, ``SPARE_FLOP``,
       ``SPARE_TIE``)
     - not set
     - A0's eight gate classes, ``SDFHx1_ASAP7_75t_L`` and
       ``TIELOx1_ASAP7_75t_L``
     - Each group holds what a late change of this logic most often needs.
   * - spare columns a slice (``SPARE_SLICE_COLUMNS``)
     - not set
     - 2
     - The derived slice of 22.950 um is close to A0's 24.462 um, and A0's
       two columns a slice serve it.
   * - spare flops on ``apb_clk`` (``SPARE_REGISTER_FLOPS``)
     - not set
     - 4
     - The register domain has a spare flop near its registers, as in A0.
   * - spare reach (``SPARE_REACH``)
     - not set
     - 20 um
     - A0's largest distance from a register to its nearest group.

The derivative does not set the grade's frozen slice width, and the
floorplan derives the slice width from the slices' share of its own cell
area. Its constraints and the setup margin of its routed repair are
release 1.1's. The register reset mend (under release 1.4) then runs on
the released database in ``build/derivative/e32_reset``
(``make e32r-layout``). The configuration, ``signoff/kvsq_e32.toml``,
holds the die area as a goal, and its frozen table against the released
final DEF holds the mend to a metal-only change.

Placement
~~~~~~~~~

Just after the spare stage, the worst setup path at SS runs from
``scan_en`` (500 ps of external delay) straight to the SE pins of the 56
spare flops, 57 loads of 182.3 fF with a slew of 1,211 ps, at -140.2 ps
(run 40). The stage joins the spare flops to the port's net before repair
has buffered it, and the repair stage then builds the ``scan_en`` tree, after
which setup reads +168.4 ps. The functional sign-off holds ``scan_en`` low,
and the flow times it so that repair buffers it.

After detailed placement, setup at SS with scan, clock gates, OCV and
uncertainty and ideal clocks reads +163.2 ps, on the path from
``u_enq.write_valid`` to ``u_enq.squash_count[3]``, where release 1.1 read
+100.8 ps at the same point (run 40). The global-route estimate at
placement puts 0% of the die above 100% of what detailed routing fills with
ease. Its tightest area, in the central region near the north edge, asks
for 104%. The global route itself left 4 gcell edges one track over after
its repair, none at the south edge, and a congestion map of the placed
layout reads the south edge as release 1.1's (run 43), so the denser pin
spans cost nothing there.

Risks
~~~~~

* The slices hold 80.8% of the cell and macro area, against 77.7% in
  release 1.1, because the banks do not shrink with the logic. The central
  region narrows from 56.538 to 43.902 um under the same 46 north and 80
  south pins.
* The south pins of a slice are about 7% denser than in release 1.1. The
  pin spans and the global-route overflow at the south edge and at the bank
  row are judged before any detailed route.
* Timing at 800 MHz should be easier than in release 1.1, since the search
  covers fewer entries, and the placed slack bears that out.

Verification
~~~~~~~~~~~~

The locked testbench, with A1's patches, the derivative's bench patch and
the mend's patches, runs at 32 entries and 1.25 ns: every case, the
workload's latency, rate and entry-count goals, and a full queue held by
one checkpoint. Coverage and mutants run at 32 entries. The message models
are not changed, because they run at the smallest size at which requests
collide, which the entry count does not set. The twelve runs at 32 entries
before and after the derivative's bench patch, and the patched
testbench's logs at 48 entries against the locked testbench's, are
recorded. ``make signoff`` signs off ``kvsq``, ``kvsq_forward_off``,
``kvsq_1ghz`` (A0), ``kvsq_1ghz_a1`` and ``kvsq_e32``, with the project's
own checks on each layout.

Release 1.6: gated bank clocks, a low-power revision
----------------------------------------------------

The eight banks take most of the block's power, and most of theirs is
clock. Release 1.6 adds the low-power revision ``kvsq_lp``, whose level and
sign-off configuration have that name. It is release 1.2's function at 48
entries and 800 MHz with each bank clock pin gated by its own enable, and it
takes release 1.1's slot with the same die, pins, pin order and port
budgets. Releases 1.1 and 1.2, steppings A0 and A1 and the derivative are
not changed, and ``make`` still rebuilds each of their final DEFs byte for
byte.

Targets
~~~~~~~

Every target of release 1.2 holds for the revision, except where the table
below gives another figure.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - target
     - release 1.2
     - low-power revision
   * - power at the workload, TT
     - 64.86 mW (run 37)
     - at most 52.0 mW, at least 19.8% less, with about 47.4 mW expected
   * - forwarding latency
     - 5 cycles, limit 6
     - exactly 5 cycles, as the core's load pipe expects
   * - synthesized cells
     - 40,171, with 94,000 set for the size check
     - about 40,200 (sixteen gates and their enables), with 94,000 set for
       the size check and the check's ratio at 1.0
   * - outline, pins
     - 254.394 x 65.340 um die
     - release 1.1's die, pin shapes and pin order

The 1.25 ns clock, the clock uncertainty, the 5% OCV derate, the port
budgets, the crossing bound, the static drop of at most 3% a rail with 2 mW
a bank, the SLVT share, the layer rules, DRC and LVS are release 1.1's. The
enqueue, search and drain rates stay at 100%.

Bank clock power
~~~~~~~~~~~~~~~~

In release 1.2's sign-off the workload draws 64.86 mW (run 37). The banks
take 51.67 mW of it: 34.49 mW internal power on their clock pins, 1.03 mW
of leakage, 0.15 mW of switching at their pins, and the 2 mW a bank that
the limits add for the IR analysis. The bank's Liberty model charges
1.345 pJ on every rise and every fall of ``rclk`` and of ``wclk``, whatever
``ren_in`` and ``wen_in`` say, so each clock pin costs 2.152 mW at 800 MHz
and the sixteen cost 34.4 mW. A clock pin gated by its port's enable is
charged only in the cycles in which that port is used.

The duty of each enable was measured on release 1.2's copy in the
workload run (seed 1), by a counter bound into each slice that counts the
core cycles in which the enable is high (``make lp-duty``, run 48). Of the
20,415 cycles out of core reset, the write enable of every bank is high in
8,068 (39.5%), because every accepted chunk writes all eight banks. The
read enables differ by bank, because a search reads only the banks of the
columns that it forwards.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - enable
     - least
     - most
     - mean
     - clock pin power saved
   * - write, ``write_valid``
     - 39.5%
     - 39.5%
     - 39.5%
     - 10.41 mW
   * - read, ``(take & found) | drain_read``
     - 56.0% (bank 0)
     - 61.1% (bank 3)
     - 59.1%
     - 7.04 mW
   * - read fallback, ``found | (pending & room)``
     - 85.5% (bank 0)
     - 87.1% (bank 4)
     - 86.6%
     - 2.31 mW

The saving of a pin is 2.152 mW times the share of cycles in which its
enable is low. With both gates on their exact enables the revision should
draw 64.86 - 10.41 - 7.04 = 47.41 mW, 26.9% below release 1.2. Write gating
alone gives 54.45 mW, so the read gates must stay closed in more than 14.2%
of cycles for the 52.0 mW target. The exact read enable closes them in
40.9%. The fallback closes them in only 13.4% and gives 52.14 mW, which
misses the target, so it serves only if the exact enable cannot meet
timing. The bank model is typical-only and has no enable condition on its
clock energy, so these figures and the saving are estimates.

Bank clock gates
~~~~~~~~~~~~~~~~

``kvsq_bank`` gets two clock gates behind a wrapper of their own,
``kvsq_bank_clock_gate``. The write gate drives ``wclk`` and is enabled by
the bank's write enable. The read gate drives ``rclk`` and is enabled by its
read enable. ``scan_en`` drives their test enables, as on every other gate.
Each gate drives one 25 fF macro clock pin. The data registers' gate
``ICGx1_ASAP7_75t_L`` of ``kvsq_clock_gate`` takes about 150 ps into such a
pin at SS with about 300 ps of slew, and the repairs may not resize it, so
the bank gates use ``ICGx8DC_ASAP7_75t_L``, about 40 ps into one pin at SS
on the built tree (run 49).

The macro keeps its own ``ren_in`` and ``wen_in`` exactly as in release
1.2, and its read port holds its output when it is not enabled, as a bank
whose read clock is stopped does. Each gate's enable is exactly the macro's
enable of that port, so no gate enable is a superset and no power is spent
on a clock edge that the macro does not use. Nothing changes at the ports:
the revision gives the same answers, in the same cycles, with the same
registers as release 1.2 (the interface specification).

The write enable comes straight from a register of the enqueue input
stage (``write_valid``). The read enable is stage A's ``(take & found) |
drain_read``, where ``take`` is decided in the central region from every
slice's conflict. The only superset of it that is free of that decision is
``found | (pending & room)``, because ``drain_read`` itself contains
``~take``, and the table above shows that it misses the power target.

Timing of the enables
~~~~~~~~~~~~~~~~~~~~~

A gate's enable is checked at the gate's own clock pin, which the tree
clocks one gate delay before the bank pin, and the bank pin CTS_BANK_EARLY
(60 ps) before the registers that drive it. Placement times with ideal
clocks, which reads every bank input 60 ps too well and a gate enable about
100 ps too well. From placement to the clock tree the flow therefore sets a
clock latency of -60 ps on every bank clock pin and of -96 ps (the early
lead and 36 ps of gate delay) on every gate clock pin, and the tree stage
takes both off before it times the built tree.

At placement, with scan, clock gates, OCV, uncertainty and these
latencies, the worst read-gate enable has +176.6 ps (bank 7) and the worst
write-gate enable +585.9 ps (bank 0), and the worst bank ``ren_in``, now
read 60 ps earlier, +246.8 ps (run 48). Release 1.1's bank read address and
enable had +289.1 ps at placement with ideal clocks (the 1 GHz grade's
search path above). The exact enable therefore makes it with room, and the
fallback is not used. Setup at SS
after detailed placement is +86.9 ps, within 5% of the period (-62.5 ps).

Tree
~~~~

The rows are cut around each bank's halo, so no cell can stand in it. The
placement stage puts each gate in the row of the clock pin that it drives,
just west of the halo, where release 1.1's bank buffer sits, and holds it
there. ``wclk`` and ``rclk`` lie 0.096 um apart on the bank's west edge, in
two adjacent rows, so the two gates of a bank stand one above the other.

The tree stage takes the gates off the clock net while the tree is built,
as release 1.1 takes the banks off. It then hangs each gate, in place of
the bank buffer, on the tree net near its pin whose arrival, with the
gate's delay into the pin, comes closest to CTS_BANK_EARLY before the mean
arrival of the registers that drive the bank. The stage reports target and
arrival of every gate and bank pin at SS and FF, and the bank's lead over
its drivers, which the hold at the bank's inputs rests on.

Layout and settings
~~~~~~~~~~~~~~~~~~~

``make`` builds the revision in ``build/lowpower`` (``lowpower/lp.mk``):
synthesis at 1.25 ns with release 1.1's constraints, scan, the floorplan,
placement, the clock tree, routing, the ECO stages and GDS, with release
1.1's scripts. The settings in which it differs are in
``flow/grade_lp.tcl``, which is read over ``flow/settings.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 24 32

   * - setting
     - release 1.1
     - low-power revision
     - reason
   * - slice width (``GRADE_FROZEN_SLICE_WIDTH``)
     - derived, 24.462 um
     - 24.462 um
     - The slice columns, and so the banks, keep-outs and pins, are release
       1.1's whatever the revision's cell area, as in the 1 GHz grade.
   * - bank clock gates (``BANK_CLOCK_GATES``)
     - not set
     - 1
     - Each gate is placed beside its pin, the gate clock pins and bank pins
       carry their early latency until the tree stands, and the tree hangs
       the gates where release 1.1 has the bank buffer.
   * - gate delay (``BANK_GATE_DELAY``)
     - not set
     - 36 ps
     - The delay of ``ICGx8DC`` into one macro clock pin at SS, counted in
       the placement latency of the gate clock pins.

Every other setting is release 1.1's. The configuration,
``signoff/kvsq_lp.toml``, has a frozen table against release 1.1's routed
layout that keeps ports, pins, pin order and outline.

Verification
~~~~~~~~~~~~

The locked testbench with the release 1.2 patches, unchanged, runs at 48
entries and 1.25 ns on the revision's RTL and netlists: every case, the
workload's latency and rate goals, and the workload's power. Coverage and
mutants run on the revision's copy, so a gate enable that misses a write or
a drain read must be caught by the testbench. A gate enable held at 1 only
spends power, because the macro's own enable still qualifies every access,
and no port shows it. The equivalence checker proves the revision's
netlists equal to its own RTL, with the gates compared as cells. The
message models do not change. ``make signoff`` signs off ``kvsq``,
``kvsq_forward_off``, ``kvsq_1ghz`` (A0), ``kvsq_1ghz_a1``, ``kvsq_e32``
and ``kvsq_lp``, with the project's own checks on each layout.
