Release 1.2 ECO, first runs
===========================

Release 1.2 adds register CONTROL with FWD_OFF as a functional ECO on the
routed database of release 1.1 (``build/pnr/final.odb`` of run 19's build,
whose DEF equals that run's byte for byte). These runs ran on working trees
of commits 4deeb1d to 2538760. None of them is a sign-off.

Cone
----

The patched RTL synthesizes to 40,179 cells against release 1.1's 40,191.
Synthesis restructures far more than the patch changes: 3,038 endpoints
(register and clock-gate inputs, bank pins, output ports) have a cone of
another structure. The cone script compares each such endpoint's function
in both netlists, over every input where its support is 18 leaves or fewer
(1,747 endpoints) and over 32,768 patterns of varied density otherwise
(1,144), and takes as changed every endpoint whose cone reads a new
register. A first attempt with uniform patterns alone missed every stage A
endpoint, because uniform patterns nearly always give two winners in a
column, and a second with the density blocks alone missed ``apb_slverr``,
whose change needs one register address.

147 endpoints change: the 64 ``match`` registers, the read address and
enable of all eight banks (56 pins), ``guard_count``, ``drain_point``,
``fill_valid``, ``event_hit``, ``event_replay``, ``event_guard``,
``apb_rdata[0]``, ``apb_slverr``, and the D and clock pins of the three new
registers. The new cones are cut at nets of the routed database whose
driver computes the same function, by structure (196 nets) or by function
(37 proved over every input, 3 by patterns alone). A port whose one load is
an inverter is read through a second inverter, so the port keeps one load.

=====================================  =======
patch stage figure                     count
=====================================  =======
endpoints rewired                      141
logic cells added                      294
registers added                        3
cells swept from the old cones         306
nets to route                          340
=====================================  =======

The ECO netlist before routing was proved equal to the patched RTL with
``scan_en`` held low and the scan outputs taken off.

Goals
-----

The goals were committed in 53926c6, before the first routed ECO run. The
patch stage alone (no routing, no repair) had run before them, to check the
cone script. Each goal is the cone plus an allowance.

=================  ======  ===============================================
figure             goal    derivation
=================  ======  ===============================================
``cells_added``    480     297 of the cone, 150 hold cells (about one a
                           rewired pin), 30 repair buffers
``cells_removed``  340     306 swept, 10% for cells that repair replaces
``nets_rerouted``  1,050   340 of the patch, 300 split by hold cells, 60
                           by repair buffers, 340 for neighbours and clock
                           nets that the router moves
=================  ======  ===============================================

Routing and repair
------------------

The first routed run left setup at -173.4 ps at SS over 46 ends, all on
the new cones. The worst path ran from ``combined[46]`` of slice 7 through
14 new cells to ``match[7]`` of slice 0, through an inverter with a fanout
of 64 and a NOR2 at 370 ps of slew into a bank pin. The cones come from
synthesis without the buffering that layout gave the old ones. The repair
stage that followed sizes and buffers the new cells alone, with every start
cell held by dont_touch and locked in place.

==============================  =========  =========
figure (flow, slow corner)      routed     repaired
==============================  =========  =========
setup WNS, ps                   -173.4     +13.2
setup TNS, ps                   -4,291.6   0
ends violating setup            46         0
hold at SS, ps                  +21.1      +21.2
cells without fill              49,380     49,442
router markers                  0          0
==============================  =========  =========

The release's fast hold round then added one delay cell and left hold at
+6.3 ps at FF. A run whose patched copy was left half made by a failed
patch synthesized the release RTL and found no change; the copy is now made
beside its place and moved in whole, and the cone script fails when it
finds no changed endpoint.

Partial sign-off
----------------

Run 22 ran the sign-off's frozen, goals, slack and electrical checks on run
21's layout. Slack passed in both modes at every corner, setup +57.2 ps at
SS and hold +6.0 ps at FF, and so did the electrical limits. cells_added was
360 against at most 480 and cells_removed 306 against at most 340.
nets_rerouted was 1,366 against at most 1,050, a miss that stays in
``signoff/pending``; the goal is not raised. The frozen check found the
three new registers on the clock tree and 307 placement changes, 306 of them
the swept cells and one the inverter ``_43726_``, one site east of its start
place. Which stage moved it is not yet found.

Later runs
----------

The patch that took the place of these runs, its sign-off and the release
runs are in the release 1.2 run record.
