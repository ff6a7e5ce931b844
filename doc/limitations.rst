Known limitations
=================

Kirtle-VSQ is signed off on six levels: ``kvsq`` (release 1.1),
``kvsq_forward_off`` (release 1.2), the two steppings of the 1 GHz grade,
``kvsq_1ghz`` (A0) and ``kvsq_1ghz_a1`` (A1), the 32-entry derivative
``kvsq_e32`` (release 1.5) and the low-power revision ``kvsq_lp`` (release
1.6). No level has anything open in its sign-off. This chapter lists what stays estimated, held by a
rule of the flow, or unchecked on those levels. Runs are numbered as in the
run records.

Every level
-----------

The bank macro ``fakeregfile_64x64`` has a typical view only. The timing of
paths through a bank, the banks' power and the static IR drop are therefore
estimates in both grades, in the derivative and in the low-power revision.

The drc check of the sign-off reads 37 of the die's 182 windows in a run,
drawn by its seed, and 36 of the derivative's 138. Further seeds read the
GDS of release 1.2, A0, A1, the derivative and the low-power revision with
no marker, and the table
gives the windows that no run read. Windows are about 9.8 x 9.3 um and are
named by column and row from the south-west.
Most of the unread ones lie over a bank, which the check reads as a black
box, and the draw seldom picks such windows. The windows each run read are
listed in ``runs/drc_windows.tsv``. The rows of A1 and the derivative were
read again on their GDS with the register reset mend, with the same seeds,
and came out the same, every run with no marker (run 60).

=============  ============  =============  ===================================
level          windows read  seed runs      windows never read
=============  ============  =============  ===================================
release 1.2    176 of 182    52, run 31     4,4 9,3 25,2 25,3 25,4 25,6
A0             175 of 182    19, run 36     those of release 1.2, and 9,2
A1             175 of 182    19, run 60     those of release 1.2, and 9,2
derivative     132 of 138    22, run 60     6,2 6,3 15,2 17,2 17,3 22,4
low-power      176 of 182    22, run 51     those of release 1.2
=============  ============  =============  ===================================

Two mutants of the lower removal scan survive in every level, so 29 of 30
and 19 of 20 mutants are caught (28 of 30 in the low-power revision, below).
Each changes ``removed`` only when at least 42 uncommitted chunks carry the
tag committed at the recovery edge. The limit of 32 chunks a checkpoint
rules that case out. At 32 entries the draw differs, and all 30 and 20 of
the derivative's mutants are caught (runs 41 and 58).

The scan enables of the ``apb_clk`` domain are held high in the shift mode,
because a path from ``clk`` into them would be a crossing longer than the
bound (1,250 ps, and 1,000 ps in the grade). The layout flow times that
branch at the core period.

Hold is repaired with delay cells, most of them for the 0 ps minimum input
delay of the ports and for the banks' 50 ps hold.

====================  ==========  ===============  ===============  =========
layout                hold cells  for input delay  for bank hold    run
====================  ==========  ===============  ===============  =========
releases 1.1 and 1.2  2,175       1,210            413              19 and 23
release 1.3's grade   2,031       1,186            455              32
A0 and A1             2,193       1,320            448              34
derivative            1,997       1,158            429              45
low-power revision    1,765       1,237            171              50
====================  ==========  ===============  ===============  =========

The netlists of both grades and of the derivative were simulated without
delays. The FWD_OFF window of release 1.2, the grade and the derivative was
run in the bench at RTL only.

Release 1.2
-----------

The ECO's cone script chooses cuts and gates by patterns. Every cut and
gate is therefore proved by the equivalence checker before use, and the
whole ECO netlist is proved again against the patched RTL.

The Murphi message model with FWD_OFF leaves out the store mask of column 1
to stay under five minutes (``make model-eco``, run 26). The models have no
clock period and were not run again for the grade.

1 GHz grade
-----------

These hold for A0 and A1 alike.

In the grade's shift mode the crossing of the held request word is listed
as scheme ``other`` and is not verified by the crossing check. The
functional mode verifies it. The cause lies in the check, not in the
design, the constraints or the chain order. The shift constraints hold SE of
the 56 ``apb_clk`` registers and of the request clock gate by case analysis
on those pins, and the timer keeps the value on those pins. The check holds
their whole nets instead and carries the value on through the ``scan_en``
buffers behind them. In the layout of release 1.3's grade that held SE high
on 118 core-domain flops, among them the first stages of the request and
FWD_OFF synchronizers, so the word's paths into GUARD, ERROR and the
response word were left with no synchronizer to qualify them. In release
1.2's layout the same spread hid every such path, so its clean shift-mode
result is no evidence either. The check also takes every ``scan_in`` as 0,
which makes the ``apb_clk`` chain reset-only in the shift mode. The project
cannot change either behaviour in the check's configuration, and the check
passes with the entry, so no pending row stands.

The spare mix is one cell of each simple function, AOI21, OAI21 and XOR2 in
each group, and one flop. A later change that needs more than a group holds,
or a flop where the nearest group's is already used, takes cells from a
farther group, up to about 12 um away in the slices.

The grade's clock spread was read at SS and FF, not at TT. A1's clock
spread was not read by the clock table, since its tree is A0's.

Stepping A1
-----------

A1's proofs run without synthesis hints. With the hints of the grade's
synthesis or of A1's own, the equivalence checker left the two changed
compare points undecided. The grade's hints lead from the grade's RTL, and
A1's lead to A1's own netlist, which differs from A0's, so neither set leads
from A1's RTL to A0's netlist (run 35). The register reset mend's proofs on
A1 and the derivative run without hints as well, since the mended netlist
is the released one with a patch.

The A1 bench's register case fails at register-clock periods other than the
10.0 ns of its run, because the released bench drives some core inputs
straight after a register access, which ends on an ``apb_clk`` edge. It was
seen at 10.01 and 9.99 ns, the same before and after A1's patch. The runs of
the configuration, at 10.0, 9.97 and 10.03 ns, are not affected, and A1's
own code steps to a ``clk`` edge after every register access.

The A1 reference model, which the derivative shares, takes FWD_OFF's
window as the interface specification gives it, from edge p-2 to edge p.
In the bench's window rounds at RTL every search at edge p-1 takes the new
value and none at p-2 does. The outer edges of the window allow for the two
clock trees, which the RTL does not have.

At the specified clocks no STATUS read can sample inside a window. A read
set up straight after a CONTROL write reaches the core domain two
``apb_clk`` cycles after W, and a register reset clears the crossing before
W. The registers run therefore slows ``clk`` to just under 40 ns (39 ns in
A1, 38.75 ns in the derivative) for 20 writes of FWD_OFF, each with two
STATUS reads straight behind it. The first read after each of the 16 writes
that change FWD_OFF spans the window, and in 6 of them in A1 and 10 in the
derivative bit 25 reads a value that only the window allows. The second
read lies after the window and must read the new value. A STATUS read never
shows the value of edge p-2, because its request reaches the core domain
after W, so that edge is exercised by searches alone.

A1's message model with the mend (``make model-a1r``) adds to release
1.2's the core reset, with or without a register reset, and the register
reset alone. It leaves out runahead and the store mask of column 1, which
take it past five minutes (441 s with runahead). It also leaves out the APB
slave and the crossing, any window of the core reset, which it takes as one
step that drops all in flight, the three ``apb_clk`` cycles after ``rst_n``
rises, a register reset and a write at one edge, and an overlap of the two
resets shorter than two ``apb_clk`` cycles, whose two outcomes it covers as
a reset of both domains and a core reset alone.

The bench applies the two resets only where their overlap is clear: both
low together for more than two ``apb_clk`` cycles, a register reset that
starts more than three ``apb_clk`` cycles after ``rst_n`` rises, or a
register reset alone in mid-traffic. Overlaps and gaps shorter than that,
in which resets may set FWD_OFF or keep it, are not exercised, in A1 or in
the derivative.

32-entry derivative
-------------------

At 32 entries an ``ld_age`` whose index lies from 32 to 63 is not a
position of the queue. The interface specification gives the block's
answer to such an age from the RTL's compare, and the core never presents
one, so the bench does not present one either and that answer is not
exercised.

The derivative's bench patch bounds the wrapped commit runs of the recovery
run to 26 chunks at 32 entries, so that blocking and squashed chunks fit.
Longer wrapped runs at 32 entries are built only by the sweep that the
patch adds below 34 entries, with at most one blocking and one squashed
chunk behind the run (run 41).

The crossing check passes the derivative's shift mode with no entry for the
held request word. The check spreads the case-analysis values over the
``scan_en`` nets as in the grade, so that clean result is no evidence that
the word is qualified in the shift mode. The functional mode verifies it.

The congestion map that judged the south edge and the bank row before
detailed routing comes from the open router's global route of the placed
DEF, with the flow's layers and adjustments, since the flow's own database
cannot be read there. The flow's own global route gives only the edges over
capacity, 4 after its repair (run 43).

The message models were not run for the derivative, because they run at the
smallest size at which requests collide, which the entry count does not
set.

Low-power revision
------------------

The bank model charges its clock energy on every edge of ``rclk`` and
``wclk`` and has no enable condition on it, so the revision's saving, its
power of 47.63 mW and the banks' 18.16 mW by their model are estimates from
the typical-only view. A bank whose own clocks are gated inside would save
less.

The mutant that holds the enable of bank 2's write gate at 1 survives, so
28 of 30 and 19 of 20 mutants are caught, the removal-scan pair included. It
lets ``wclk`` run in every cycle while the macro's own ``wen_in`` still
qualifies every write, so no port or register shows it, and only the power
does. No testbench that watches the ports can catch it, and the design is
not changed for it. The sign-off's proof that sets such mutants aside did
not decide on this design within its time (run 50).

The crossing check needs two shift-mode entries in the revision's layout,
where the case analysis leaves some synchronizers' ``scan_en`` nets free:
the held request word, taken as scheme "other" as in the 1 GHz grade, and
the register reset's path into the core domain's synchronizer, taken as a
reset. The shift mode therefore does not verify the held request word's
crossing, and the functional mode does.

The placement moves a slice register back towards its column where the
timed pass took it more than half a column out. In run 50 that was one
register, and its 48 loads stay where the timed pass put them. The other
levels do not use the setting.

The gate enables are timed in the final database by the flow's placement
estimate (+219.4 ps on the read gates). The sign-off times every path with
extracted parasitics and reads its worst setup elsewhere, so the enables
have at least its +130.9 ps, but it reports no figure of their own.

The revision's timing models carry the TT power of the sign-off's workload
run at every corner, since the power run is made at TT alone.

The netlists were simulated without delays, so the bank gates' latches and
the glitches on the gated clocks were not simulated with their timing, and
the power run leaves glitch power out.

The message models were not run for release 1.6, because the revision's
function is release 1.2's.

Views and integration
---------------------

The Integration chapter, Port budgets and accepted delays, gives for each
interface of the grade the largest external delay that its layout accepts.
The figure is the lower of the sign-off's and the views' worst port slack,
because the sign-off's timing table keeps only the worst path of each
register input.

The hand-off constraints count each mode's port budgets from one register's
clock pin, chosen with every corner loaded. Read one corner a session, a
port's slack differs from that of the committed constraints by up to
18.4 ps (release 1.1's views).

The views' trials in a parent check the routing to every pin, the supply
straps and the models' arcs. Their slacks count from the parent's clock
ports and are no bar, and no DRC deck or drop analysis ran on the parent.

Release 1.4 runs
----------------

Release 1.4 was checked by these runs:

- run 37, ``make signoff`` from a clean checkout: the whole sign-off of the
  four levels, the project's own scan shift, four-state, GDS layer,
  floorplan and SLVT checks on the four layouts, the views of release 1.2,
  A0 and A1 with their checks and their trials in a parent, each with its
  wrong inputs, and A1's final proof
- run 38, the release bars on that build
- run 36, the drc seed runs on A0's and A1's GDS
- ``make model-a1``, whose A1 model reached 269,367 states and whose variant
  failed on the livelock, as it must

Release 1.5 runs
----------------

Release 1.5 was checked by these runs:

- run 46, ``make signoff`` from a clean checkout: the whole sign-off of the
  five levels, the project's own scan shift, four-state, GDS layer,
  floorplan and SLVT checks on the five layouts, the views of release 1.2,
  A0, A1 and the derivative with their checks and their trials in a parent,
  each with its wrong inputs, and A1's final proof
- run 47, the derivative's release bars
- run 44, the drc seed runs on the derivative's GDS
- run 41, the derivative's bench at 32 entries before and after its patch,
  and ``make e32-bench-compare`` at 48 entries

The message models were not run for release 1.5.


Release 1.6 runs
----------------

Release 1.6 was checked by these runs:

- run 52, ``make signoff`` from a clean checkout: the whole sign-off of the
  six levels, the project's own scan shift, four-state, GDS layer,
  floorplan and SLVT checks on the six layouts, the views of release 1.2,
  A0, A1, the derivative and the low-power revision with their checks and
  their trials in a parent, each with its wrong inputs, and A1's final
  proof
- run 53, the release bars of the low-power revision, the derivative and A1
- run 51, the drc seed runs on the low-power revision's GDS
- run 48, the enable duty on release 1.2's copy and the gate enables at
  placement, and ``make lp-bench`` on the revision's copy

The message models were not run for release 1.6.


Release 1.6.1 runs
------------------

The register reset mend of A1 and the derivative was checked by these runs:

- runs 55 and 56, the sign-off's layout checks on the first routed mend of
  each level
- run 57, the sign-off's bench on the copies without the RTL mend, which
  fails the register reset run on both levels, and A1's message model with
  the mend and its two variants
- run 58, ``make signoff`` from a clean checkout: the whole sign-off of the
  six levels, the project's own checks on the six layouts, the views with
  their checks and trials, and the final proofs of A1 and of the derivative
  (the derivative's clock table and final proof after its make rule was
  mended)
- run 59, the release bars of A1 and the derivative
- run 60, the drc seed runs on the mended GDS of A1 and the derivative
- run 61, CI
- run 62, ``make signoff`` from a clean checkout of the final commit, every
  part of it

The mend changes no cell, so the placement figures and the spare spread
stand from the released layouts. The port budget figures quoted are those of
the released layouts' views; the mended layouts' views passed their checks
and their trials in a parent (run 58).
