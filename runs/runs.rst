Runs
====

One row for each run that decided something. Slack is in ps at SS, 0.63 V,
100 C with 5% derate and 40 ps setup uncertainty; hold is at FF with 8 ps.
Before the clock tree, clocks are ideal and hold is not repaired. Area is the
cell area the placer reports, taps and macros included. The commit is the
one whose RTL and scripts made the run; runs 1 to 3 ran on working copies
that the named commit and the few after it took in, and runs 11 and 12 on
working copies of the named commit with the sign-off configuration and the
shift constraints still changing. Run 18 ran on the working copies that led
to the named commit, with the views of run 14's build. Run 23 ran on the
working copy of the named commit, with the frozen exceptions and the
pending list that c93d759 then took in. Runs 28 and 29 ran on the working
copies that 2517f4e to 67f153f took in, and run 30 on those that led to
569fe16. Run 34 ran on the working copies that 2c7bc5b to 69faa53 took in,
and run 35 on those of f7329f5 to 743a8ed, with the bench fix of its
gate-level miss in the commits after them. Runs 39 to 45 ran on the working
copies that the named commits took in, run 44's layout fixes in 3cf264c and
c3f6d47. Runs 48 to 50 ran on the working copies that the named commits
took in, run 48's first placement on that of 93f8d30. Run 53 ran on the
working build of 354f7c9, whose final DEFs equal run 52's. Runs 55 and 56
ran on the working copy of 17387fb on an earlier machine. Run 57's bench
runs, and runs 59 and 60, ran in the checkout of run 58, pulled to 0373b9d
for the derivative's clock table and final proof and to 0e970a5 for run 59,
and run 57's message model in the working tree of ff4c1c8.

.. list-table::
   :header-rows: 1
   :widths: 6 14 10 12 9 7 9 11 8 14

   * - run
     - what
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
   * - 1
     - first synthesis, 40 entries
     - 78b7a6b
     - synthesis
     - +5 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 6,824 (cells)
   * - 2
     - placement, 40 entries
     - 48c7c98
     - detailed placement
     - +117.9
     - 0
     - -8.1
     - none estimated
     - n/a
     - 7,769
   * - 3
     - routing, 40 entries
     - a5fce72
     - detailed route and ECO
     - +60.6
     - 0
     - +5.3
     - 0
     - 0 markers
     - 8,226
   * - 4
     - synthesis, 48 entries
     - 7e6ac49
     - synthesis
     - +1 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 7,611 (cells)
   * - 5
     - grid stage on the 48-entry floorplan
     - b0b3742
     - power grid (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 6
     - placement, 48 entries
     - 7f63659
     - detailed placement
     - +96.9
     - 0
     - -8.2
     - none estimated
     - n/a
     - 8,655
   * - 7
     - routing, 48 entries
     - 4f16e5c
     - detailed route and ECO
     - +117.6
     - 0
     - +2.1
     - 21 after the first pass, 0 after rerouting
     - 0 markers
     - 9,164
   * - 8
     - first whole sign-off
     - 4f16e5c
     - sign-off
     - +128.7
     - 0
     - -0.2
     - 0
     - 26 V1.S.3
     - 7,245 (cells)
   * - 9
     - whole sign-off, ports on their own nets
     - 53af29a
     - sign-off
     - +127.9
     - 0
     - +0.9
     - 0
     - 26 V1.S.3
     - 7,245 (cells)
   * - 10
     - ``make signoff`` from a clean checkout
     - a37d02e
     - sign-off and own checks
     - +127.9
     - 0
     - +0.9
     - 0
     - 26 V1.S.3 (open)
     - 7,245 (cells)
   * - 11
     - M2 follow-pin rails
     - f09d621
     - sign-off
     - +124.3
     - 0
     - +0.1
     - 0
     - no V1.S.3 marker
     - 7,240 (cells)
   * - 12
     - hold one corner a session, chains along clock nets, ``scan_en`` timed
     - c108633
     - sign-off
     - +131.0
     - 0
     - +5.9
     - 0
     - pass
     - 7,090 (cells)
   * - 13
     - whole sign-off with ``--record``, ``scan_en`` against ``clk``
     - 162f96a
     - sign-off
     - +131.0
     - 0
     - +5.9
     - 0
     - pass
     - 7,090 (cells)
   * - 14
     - release 1.0, ``make signoff`` from a clean checkout
     - 3d3c4b4
     - sign-off, own checks and views
     - +131.0
     - 0
     - +5.9
     - 0
     - pass
     - 7,090 (cells)
   * - 15
     - release bars (``--release``) on run 14's build
     - 3d3c4b4
     - sign-off
     - +131.0
     - 0
     - +5.9
     - 0
     - pass
     - 7,090 (cells)
   * - 16
     - protocol models and their 19 broken variants (``make model``)
     - 0207523
     - model checking
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 17
     - full-queue bench at 32 and 48 entries (``make bench-sizes``)
     - 0207523
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 18
     - the views of release 1.0 in a parent (``make views-top``)
     - 55592a6
     - parent routed and timed
     - n/a
     - n/a
     - n/a
     - 0
     - 312 supply markers, 0 after the fix
     - n/a
   * - 19
     - release 1.1, ``make signoff`` from a clean checkout
     - bcac177
     - sign-off, own checks, views and their trial
     - +131.0
     - 0
     - +5.9
     - 0
     - pass
     - 7,090 (cells)
   * - 20
     - release bars (``--release``) on run 19's build
     - bcac177
     - sign-off
     - +131.0
     - 0
     - +5.9
     - 0
     - pass
     - 7,090 (cells)
   * - 21
     - release 1.2 ECO on run 19's routed database, flow reports
     - 2538760
     - ECO through GDS
     - +13.2
     - 0
     - +6.3
     - 0
     - 0 (router)
     - 9,045 (placer)
   * - 22
     - ``kvsq_forward_off``, frozen, goals, slack and electrical on run 21's layout
     - 2538760
     - sign-off, partial
     - +57.2
     - 0
     - +6.0
     - 0
     - not run
     - not read
   * - 23
     - release 1.2 ECO cut at proved nets, whole ``kvsq_forward_off`` sign-off with ``--record``
     - 4f54f53
     - sign-off
     - +130.7
     - 0
     - +5.9
     - 0
     - pass
     - 7,096.8 (cells)
   * - 24
     - release 1.2, ``make signoff`` from a clean checkout, both levels
     - c93d759
     - sign-off, own checks, views and their trial
     - +130.7
     - 0
     - +5.9
     - 0
     - pass
     - 7,096.8 (cells)
   * - 25
     - release bars (``--release``) on run 24's build, both levels
     - c93d759
     - sign-off
     - +130.7
     - 0
     - +5.9
     - 0
     - pass
     - 7,096.8 (cells)
   * - 26
     - message and pipeline models with FWD_OFF, and their broken variants
     - e6a4493
     - model
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 27
     - drc with 37 further seeds on the ECO's GDS, 174 of 182 windows read
     - 0aac3eb
     - drc
     - n/a
     - n/a
     - n/a
     - n/a
     - pass, 0
     - n/a
   * - 28
     - 1 GHz grade, first synthesis and placement
     - 67f153f
     - detailed placement
     - +43.0
     - 0
     - -8.3
     - none estimated
     - n/a
     - 8,708
   * - 29
     - 1 GHz grade, first routed layout and whole ``kvsq_1ghz`` sign-off
     - 67f153f
     - sign-off, crossings and record failed
     - +27.4
     - 0
     - +6.0
     - 0
     - pass
     - 7,178.5 (cells)
   * - 30
     - 1 GHz grade with the shift crossing entry, own checks, views, sign-off with ``--record``
     - 569fe16
     - sign-off, own checks, views and their trial
     - +27.4
     - 0
     - +6.0
     - 0
     - pass
     - 7,178.5 (cells)
   * - 31
     - drc with further seeds, 52 runs on release 1.2's GDS and 23 on the grade's, 176 of 182 windows read on each
     - 9a527d5
     - drc
     - n/a
     - n/a
     - n/a
     - n/a
     - pass, 0
     - n/a
   * - 32
     - release 1.3, ``make signoff`` from a clean checkout, three levels
     - 11a4a5e
     - sign-off, own checks, views and their trials
     - +27.4 (grade), +130.7 (release 1.2)
     - 0
     - +6.0, +5.9
     - 0
     - pass
     - 7,178.5, 7,096.8 (cells)
   * - 33
     - release bars (``--release``) on run 32's build, three levels
     - 11a4a5e
     - sign-off
     - +27.4 (grade), +130.7 (release 1.2)
     - 0
     - +6.0, +5.9
     - 0
     - pass
     - 7,178.5, 7,096.8 (cells)
   * - 34
     - A0, the grade with 554 spare cells and ties, through the whole sign-off
     - 69faa53
     - sign-off
     - +31.8
     - 0
     - +6.0
     - 0
     - pass
     - 7,246.7 (cells)
   * - 35
     - A1, the metal-only change on A0's routed database, 8 nets rerouted
     - 743a8ed
     - sign-off, failed gatesim (bench race) and record, then passed
     - +31.8
     - 0
     - +6.0
     - 0
     - pass
     - 7,246.7 (cells)
   * - 36
     - drc with the 18 grade seeds on A0's and A1's GDS
     - d4bf7ff
     - drc
     - n/a
     - n/a
     - n/a
     - n/a
     - pass, 0
     - n/a
   * - 37
     - release 1.4, ``make signoff`` from a clean checkout, four levels
     - ffedaac
     - sign-off, own checks, views and their trials
     - +31.8 (A0, A1), +130.7 (release 1.2)
     - 0
     - +6.0, +6.0, +5.9
     - 0
     - pass
     - 7,246.7, 7,246.7, 7,096.8 (cells)
   * - 38
     - release bars (``--release``) on run 37's build, four levels
     - ffedaac
     - sign-off
     - +31.8 (A0, A1), +130.7 (release 1.2)
     - 0
     - +6.0, +6.0, +5.9
     - 0
     - pass
     - 7,246.7, 7,246.7, 7,096.8 (cells)
   * - 39
     - derivative, first synthesis at 32 entries and its outline
     - 9687e49
     - synthesis, floorplan
     - +0 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 4,348.8 (cells)
   * - 40
     - derivative, placement with 52 spare groups
     - 5bf3f99
     - detailed placement
     - +163.2
     - 0
     - -8.2
     - none estimated
     - n/a
     - 7,089
   * - 41
     - derivative, bench at 32 entries before and after its patch, coverage and mutants, the patch at 48
     - 100a0ef
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 42
     - A0 and release 1.1 with the spare stage reading the regions
     - 5bf3f99
     - final DEF, unchanged
     - +31.8, +130.7
     - 0
     - +6.0, +5.9
     - n/a
     - n/a
     - n/a
   * - 43
     - derivative, global route and congestion map beside release 1.1
     - 6898466
     - global route
     - +132.8
     - 0
     - +5.0
     - 4 edges, 1 track each
     - n/a
     - 7,463
   * - 44
     - derivative, first routed layout, sign-off, views and drc seeds
     - 959ab97
     - sign-off, failed bench, goals, crossings and record; views and trial fixed
     - +166.9
     - 0
     - +4.8
     - 0
     - pass, 0
     - 5,520.6 (cells)
   * - 45
     - derivative, sign-off with the bench patch and its record
     - 100a0ef
     - sign-off
     - +166.9
     - 0
     - +4.8
     - 0
     - pass
     - 5,520.6 (cells)
   * - 46
     - release 1.5, ``make signoff`` from a clean checkout, five levels
     - b774248
     - sign-off, own checks, views and their trials
     - +166.9 (derivative), +31.8 (A0, A1), +130.7 (release 1.2)
     - 0
     - +4.8, +6.0, +6.0, +5.9
     - 0
     - pass
     - 5,520.6, 7,246.7, 7,246.7, 7,096.8 (cells)
   * - 47
     - release bars (``--release``) of the derivative
     - b57e9e8
     - sign-off
     - +166.9
     - 0
     - +4.8
     - 0
     - pass
     - 5,520.6 (cells)
   * - 48
     - low-power revision, synthesis, enable duty and placement with the gate latencies
     - f61d259
     - detailed placement
     - +86.9
     - 0
     - -8.2
     - none estimated
     - n/a
     - 8,666
   * - 49
     - low-power revision, first routed layout, power and sign-off
     - 93f8d30
     - sign-off
     - +128.6
     - 0
     - +6.1
     - not read
     - pass
     - 7,126.7 (cells)
   * - 50
     - low-power revision, held slice registers and tree trials, sign-off with its record
     - e971d70
     - sign-off
     - +130.9
     - 0
     - +6.0
     - 8 edges
     - pass
     - 7,118.2 (cells)
   * - 51
     - low-power revision, drc seed runs
     - e2463d8
     - sign-off drc
     - n/a
     - n/a
     - n/a
     - n/a
     - pass, 176 of 182 windows
     - n/a
   * - 52
     - release 1.6, ``make signoff`` from a clean checkout, six levels
     - 354f7c9
     - sign-off, own checks, views and their trials
     - +130.9 (low-power), +166.9 (derivative), +31.8 (A0, A1), +130.7 (release 1.2)
     - 0
     - +6.0, +4.8, +6.0, +6.0, +5.9
     - 0
     - pass
     - 7,118.2, 5,520.6, 7,246.7, 7,246.7, 7,096.8 (cells)
   * - 53
     - release bars (``--release``) of the low-power revision, the derivative and A1
     - 354f7c9
     - sign-off
     - +130.9, +166.9, +31.8
     - 0
     - +6.0, +4.8, +6.0
     - 0
     - pass
     - 7,118.2, 5,520.6, 7,246.7 (cells)
   * - 54
     - CI (``.ci/run``) on a clean clone with an empty HOME, 12 min 10 s
     - 67fe013
     - CI: function runs, placement, proofs, floorplan checks, early sign-off
     - +86.9 (low-power, placed)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - 55
     - register reset mend of A1, first routed layout, sign-off without the function runs
     - 17387fb
     - sign-off
     - +31.8
     - 0
     - +6.0
     - 0
     - pass
     - 7,246.7 (cells)
   * - 56
     - register reset mend of the derivative, first routed layout, sign-off without the function runs
     - 17387fb
     - sign-off
     - +166.9
     - 0
     - +4.8
     - 0
     - pass
     - 5,520.6 (cells)
   * - 57
     - bench of A1 and the derivative without the RTL mend (fails reset_register, as it must); message model with the mend
     - 55b1665
     - bench, model
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 58
     - release 1.6.1, ``make signoff`` from a clean checkout, six levels with the mend
     - 55b1665
     - sign-off, own checks, views and their trials (the derivative's clock table and final proof after 0373b9d)
     - +130.9 (low-power), +166.9 (derivative), +31.8 (A0, A1), +130.7 (release 1.2)
     - 0
     - +6.0, +4.8, +6.0, +6.0, +5.9
     - 0
     - pass
     - 7,118.2, 5,520.6, 7,246.7, 7,246.7, 7,096.8 (cells)
   * - 59
     - release bars (``--release``) of A1 and the derivative, mended
     - 0e970a5
     - sign-off
     - +31.8, +166.9
     - 0
     - +6.0, +4.8
     - 0
     - pass
     - 7,246.7, 5,520.6 (cells)
   * - 60
     - drc seed runs on the mended GDS of A1 and the derivative
     - 55b1665
     - sign-off drc
     - n/a
     - n/a
     - n/a
     - n/a
     - pass, 0 markers in 175 of 182 and 132 of 138 windows
     - n/a
   * - 61
     - CI (``.ci/run``) on a clean clone with an empty HOME, 16 min 50 s
     - 08dc3e7
     - CI: function runs, placement, proofs, floorplan checks, early sign-off
     - +86.9 (low-power, placed)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - 62
     - release 1.6.1, ``make signoff`` from a clean checkout of the final commit, six levels with the mend
     - dbc5ccd
     - sign-off, own checks, views and their trials
     - +130.9 (low-power), +166.9 (derivative), +31.8 (A0, A1), +130.7 (release 1.2)
     - 0
     - +6.0, +4.8, +6.0, +6.0, +5.9
     - 0
     - pass
     - 7,118.2, 5,520.6, 7,246.7, 7,246.7, 7,096.8 (cells)
