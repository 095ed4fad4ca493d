====
Runs
====

Each row is one run of the flow on the design as it stood at the commit
named. Setup is the worst slack at SS in func mode and hold the worst at FF,
both with extracted parasitics after routing (ideal clocks at placement).
DRC is the router's count of markers, and area is the standard-cell area
without fill, taps or macros. The records beside this file give the runs
that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - place-1
     - 8300c99
     - detailed placement
     - +40.9
     - 0
     - not timed
     - not routed
     - not routed
     - 7,101 (after scan swap)
   * - route-1
     - 8300c99 and the first back-end stages
     - routed, sign-off groups
     - sign-off could not read the SPEF
     - 0
     - +5.5
     - 0
     - 2
     - 7,420
   * - route-5
     - 8300c99 and the back-end stages of 487a9e3
     - routed, sign-off groups
     - +35.3 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 2
     - 7,427
   * - logic-1
     - 22dec5d
     - routed, logic groups
     - not run
     - not run
     - not run
     - 0
     - 2
     - 7,420
   * - route-6
     - 487a9e3 with the SRAM stack gap
     - GDS
     - +31.1
     - 0
     - +10.4
     - 0
     - 0
     - 7,430
   * - route-7
     - 668dd9a
     - GDS
     - +24.8
     - 0
     - +6.2
     - 0
     - 0
     - 7,440

   * - full-1
     - 487a9e3
     - whole sign-off run
     - +33.1
     - 0
     - +8.8
     - 0
     - 2
     - 7,433
   * - full-2
     - 668dd9a
     - whole sign-off run, SIGNOFF PASS
     - +33.1
     - 0
     - +5.7
     - 0
     - 0
     - 7,440

   * - full-3
     - 89e8cd5 (layout of 668dd9a)
     - whole sign-off run in the repository, SIGNOFF PASS
     - +33.1
     - 0
     - +5.7
     - 0
     - 0
     - 7,440

   * - grid-2
     - layout of 94928c2 with the hold repair stage and the grid over the
       macros
     - sign-off groups
     - +28.1
     - 0
     - +13.9
     - 0
     - 0
     - 7,533

   * - full-4
     - 5935864
     - whole sign-off run in the repository, SIGNOFF PASS, recorded
     - +41.5
     - 0
     - +15.7
     - 0
     - 0
     - 7,525
   * - release-1
     - 444d082, clean checkout
     - make signoff with the release bars
     - +41.5
     - 0
     - +15.7
     - 0
     - 0
     - 7,525
   * - release-2
     - 9048034, clean checkout (release 1.0.1)
     - make signoff with the release bars
     - +41.5
     - 0
     - +15.7
     - 0
     - 0
     - 7,525
   * - eco-full
     - release 1.1 stage of 3580fef on the layout of release-2
     - whole sign-off run of release 1.1, SIGNOFF OPEN (rtl, tool row), recorded
     - +41.5
     - 0
     - +15.7
     - 0
     - 0
     - 7,525
   * - release-3 (first try)
     - c07db54, clean checkout
     - make signoff of both releases; stopped at the release 1.1 stage on a Tcl bracket error
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 7,525 (release 1.0.1)
   * - release-3
     - 8bcbbb0, clean checkout (releases 1.0.1 and 1.1)
     - make signoff of both releases: 1.0.1 SIGNOFF PASS, 1.1 SIGNOFF OPEN (rtl, tool row)
     - +41.5 (both)
     - 0
     - +15.7 (both)
     - 0
     - 0
     - 7,525 (both)

   * - eco-rtl-retry
     - layout of release-3, sign-off command 1.6d
     - rtl check of release 1.1 again on its default draw: open as before (8,071 of 8,967 registers paired)
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 7,525
   * - grade-1
     - working tree of 7e9f594, 1.1 GHz grade, LVT and RVT
     - routed, GDS
     - +30.5 (flow)
     - 0
     - +14.7 (flow)
     - 0
     - 0
     - 7,600
   * - grade-full-1
     - layout of grade-1
     - whole sign-off run of the grade, SIGNOFF PASS (29)
     - +34.5
     - 0
     - +14.4
     - 0
     - 0
     - 7,600
   * - grade-2
     - as grade-1 with SLVT offered to synthesis
     - clock tree (stopped)
     - +16.6 (flow, clock tree)
     - 0
     - +15.0 (flow, clock tree)
     - not routed
     - not routed
     - not measured
   * - grade-3
     - as grade-1 with SYNTH_NAMES=slang (7e9f594)
     - routed, GDS
     - +17.0 (flow)
     - 0
     - +16.1 (flow)
     - 0
     - 0
     - 7,616
   * - grade-rtl-3
     - layout of grade-3
     - the rtl check alone: PASS, every engine register paired by name
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 7,616
   * - grade-full-2
     - layout of grade-3, 7e9f594
     - whole sign-off run, stopped after crossings and electrical failed
     - passed (slack check)
     - 0
     - passed (slack check)
     - 0
     - 0
     - 7,616
   * - grade-cross
     - layout of grade-3, 94894ed
     - the crossings check alone: PASS
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 7,616
   * - grade-4
     - 2432638
     - routed, GDS, views
     - +17.0 (flow)
     - 0
     - +16.1 (flow)
     - 0
     - 0
     - 7,616
   * - grade-full-3
     - layout of grade-4, 2432638
     - whole sign-off run of the grade, SIGNOFF PASS (29), recorded
     - +28.0
     - 0
     - +15.6
     - 0
     - 0
     - 7,616
   * - grade-own-4
     - layout of grade-4, 4c99c69
     - the checks of our own on the grade, all passing
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 7,616
   * - grade-drc
     - layout of grade-4
     - DRC draws of seeds 1 to 3 beside grade-full-3's default draw: 0 markers, 119 of 266 windows (45%)
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 7,616
   * - release-4
     - df79109, clean checkout (releases 1.0.1, 1.1 and 1.2)
     - make signoff of all three: 1.0.1 SIGNOFF PASS, 1.1 SIGNOFF OPEN (rtl, tool row), the grade SIGNOFF PASS; every check of our own passed; exit 0
     - +41.5, +41.5, +28.0
     - 0
     - +15.7, +15.7, +15.6
     - 0
     - 0
     - 7,525, 7,525, 7,616
   * - grade-release
     - df79109, clean checkout, layout of release-4
     - the grade's configuration with the release bars: SIGNOFF PASS (29)
     - +28.0
     - 0
     - +15.6
     - 0
     - 0
     - 7,616
   * - eco-power
     - layout of release 1.1 rebuilt from 4493b54
     - the power check of release 1.1 alone: 86.35 mW, grouped in runs/low_power.rst
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 7,525
   * - lp-1
     - working tree of 1d95220, macro clock gates, no spares
     - routed, GDS
     - +31.5 (flow)
     - 0
     - +16.6 (flow)
     - 0
     - 0
     - 7,645
   * - lp1-power
     - layout of lp-1
     - the power check alone: 58.20 mW
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 7,645
   * - lp-2
     - 15fd1c5, with 533 spare cells
     - routed, GDS, views
     - +21.4 (flow)
     - 0
     - +15.3 (flow)
     - 0
     - 0
     - 7,617
   * - lp-full-1
     - layout of lp-2
     - whole sign-off run, every check passed but the record (no row yet): 58.22 mW
     - +31.2
     - 0
     - +15.1
     - 0
     - 0
     - 7,617
   * - lp-own-1
     - layout of lp-2
     - checks of our own all passing; the power-mode script stopped on a script fault, then shift 7.86 and idle 3.28 mW
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 7,617
   * - power-bad
     - release 1.1's layout, 479c50e
     - power-mode script with release 1.3's limits: fails, shift 10.04 and idle 19.51 mW
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 7,525
   * - pw-A to pw-final
     - copies of the working tree, register bank gates, no spares
     - routed and the power check alone: 56.09 to 53.87 mW, kept set 54.01 mW
     - within 1 ps of lp-1 or better (flow)
     - 0
     - +16.6 (flow, pw-final)
     - 0
     - 0
     - not measured
   * - lp-3
     - 4dda1e3
     - routed, GDS, views, pictures
     - +28.2 (flow)
     - 0
     - +16.3 (flow)
     - 0
     - 0
     - 7,679
   * - lp-full-2
     - layout of lp-3, 4dda1e3
     - whole sign-off run, SIGNOFF PASS (29), recorded: 54.01 mW
     - +37.8
     - 0
     - +16.0
     - 0
     - 0
     - 7,679
   * - lp-own-2
     - layout of lp-3
     - checks of our own all passing, idle 2.44 and shift 7.77 mW
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 7,679
   * - lp-cov-2
     - RTL of 4dda1e3 with the nine exclusions
     - the coverage check alone: 100% lines, 100% branches
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - eq-11
     - placed netlist of lp-3
     - equivalence with release 1.1's RTL: NOT-EQUIVALENT at the SRAM clock pins, as expected
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - base-rerun, grade-rerun
     - 15fd1c5
     - releases 1.0.1 and 1.2 rebuilt with the changed scripts: routed DEFs ca1b7255 and 812a0a97 as before
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 7,525, 7,616
   * - ci-1
     - 479c50e, clean checkout, empty home folder
     - make ci: 15 passed, 0 failed, 8 minutes
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - lp-drc
     - layout of lp-3
     - DRC draws of seeds 1 to 5 beside lp-full-2's default draw: 0 markers, 133 of 266 windows (50%)
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 7,679
   * - ci-2
     - 1fa394b, clean checkout, empty home folder
     - make ci: 15 passed, 0 failed, 24 minutes beside the release run and another sign-off run
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - release-5
     - 1fa394b, clean checkout (all four releases)
     - make signoff: the four DEFs byte for byte as before; 1.1 SIGNOFF OPEN (rtl, tool row), the grade SIGNOFF PASS (30); our own checks passed on 1.0.1, 1.1 and the grade; 1.0.1's run stopped by the kernel for memory; the make stopped at its release 1.3 run
     - +37.8 (1.3), +28.0 (grade)
     - 0
     - +16.0, +15.6
     - 0
     - 0
     - 7,525, 7,525, 7,616, 7,679
   * - lp-release
     - layout of release-5, 1fa394b
     - release 1.3's configuration with the release bars: SIGNOFF PASS (30), nothing open
     - +37.8
     - 0
     - +16.0
     - 0
     - 0
     - 7,679
   * - lp-own-3
     - layout of release-5
     - checks of our own on release 1.3, all passing, idle 2.44 and shift 7.77 mW
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 7,679
   * - base-signoff-rerun
     - layout of release-5
     - release 1.0.1's sign-off run again, alone: SIGNOFF PASS (29, lock and record compared)
     - +41.5
     - 0
     - +15.7
     - 0
     - 0
     - 7,525
   * - route-a
     - uncommitted stage before 27a7228
     - release 1.4 wiring, tapped nets whole, M1 barred: stopped, three moved inputs without access and three tapped nets wired on M5 and M6
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 7,679
   * - route-b
     - uncommitted stage before 27a7228
     - M1 allowed, one pin a tapped net: 137 router violations left
     - not timed
     - not timed
     - not timed
     - 0
     - 137
     - 7,679
   * - route-c
     - uncommitted stage before 27a7228
     - only nets wired below V4 tapped, one pin a tapped net: 105 router violations left
     - not timed
     - not timed
     - not timed
     - 0
     - 105
     - 7,679
   * - route-d
     - 27a7228
     - tapped nets given whole: 0 violations, V4 to M9 and every cell, pin and supply wire as release 1.3
     - +28.2 (flow)
     - 0
     - +16.3 (flow)
     - 0
     - 0
     - 7,679
   * - eco14-1
     - layout of route-d, bench patch before 991f788
     - release 1.4 sign-off: every check passed but the record, which had no row yet
     - +37.8
     - 0
     - +16.0
     - 0
     - 0
     - 7,679
   * - eco14-eq-1
     - layout of route-d
     - make lp-eco-equivalence: final netlist EQUIVALENT to the patched RTL, 109 s
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 7,679
   * - masks-fail-1
     - layout of route-d
     - make check-lp-eco-masks-fail: net2002 ripped up whole, the comparison fails on 3 V4 and 5 M5 shapes
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 7,679
   * - start-fail-1
     - 27a7228
     - make check-lp-eco-start-fail: the edit stops on a start DEF with one spare cell moved
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - lp-eco-own-1
     - layout of route-d
     - checks of our own on release 1.4: all passed; check-lef-lp-eco failed, the abstract listed the supply pins first
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 7,679
   * - lp-holdmux
     - layout of release 1.3 (d70e1668)
     - power check alone and scripts/hold_mux_cost.py: 776 hold-path cells behind the register bank gates, 61.9 um2, 4.4 uW
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 7,679
   * - eco14-2
     - layout of route-d, 991f788 bench
     - release 1.4 sign-off with --record: SIGNOFF PASS (30), frozen table met, record row written
     - +37.8
     - 0
     - +16.0
     - 0
     - 0
     - 7,679
   * - lp-eco-own-2
     - layout of 9aa2f21 (final DEF as route-d)
     - checks of our own on release 1.4 again: all passed, check-lef-lp-eco the same file
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 7,679
   * - eco14-drc-1 to -3
     - layout of route-d
     - DRC draws of seeds 1 to 3 beside eco14-2's default draw: 0 markers, 114 of 266 windows (43%), one of the four windows with changed shapes
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 7,679
   * - ci-3
     - 5b08ecc, clean checkout, empty home folder
     - make ci: 18 passed, 1 failed (lp-eco-equivalence: no rule for release 1.3's start database), 23 minutes beside two sign-off runs
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - ci-3-lane
     - 3d86271 in ci-3's clone
     - make lp-eco-equivalence after the fix: passed, 4.6 minutes
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 7,679
   * - release-6
     - 7faa869, clean checkout (all five releases), alone on the machine
     - make signoff LP_ECO_SIGNOFF_FLAGS=--release, exit 0 in 191 minutes: the five DEFs byte for byte; 1.0.1 PASS (29), 1.1 OPEN (rtl, tool row), the grade and 1.3 PASS (30), 1.4 with the release bars PASS (31, nothing open); our own checks passed on all five
     - +41.5, +37.8 (1.4)
     - 0
     - +15.7, +16.0 (1.4)
     - 0
     - 0
     - 7,525, 7,525, 7,616, 7,679, 7,679
   * - ci-4
     - 7faa869, clean checkout, empty home folder
     - make ci: 19 passed, 0 failed, 19 minutes, after release-6
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - compact-1
     - fdaff23 and 05f5de0 with the residual buffer at 22.032 um
     - release 1.5, routed: 33 router violations at two regfiles' edge pins, hold stage stopped on 3 shorts
     - +19.7 (global route)
     - 0
     - +13.0 (global route)
     - 5 edges, 1 track each
     - 33
     - not measured
   * - compact-2
     - 05f5de0
     - release 1.5 to GDS, the row on release 1.3's M5 track offsets
     - +30.2 (flow)
     - 0
     - +16.5 (flow)
     - 1 edge, 1 track
     - 0
     - 7,604
   * - compact-2-b2
     - 05f5de0, another build folder
     - release 1.5 to GDS again: the same final DEF byte for byte (dd9b7364)
     - +30.2 (flow)
     - 0
     - +16.5 (flow)
     - 1 edge, 1 track
     - 0
     - 7,604
   * - compact-2-signoff
     - layout of compact-2
     - sign-off, 29 passed, failed only on the record (no row yet), 36 minutes, peak 6.3 GB
     - +39.2
     - 0
     - +16.3
     - 1 edge, 1 track
     - 0
     - 7,604
   * - compact-own-1
     - views of compact-2
     - checks of our own: all passed (Liberty within 5.2 ps, abutment +477.7 / +86.4 ps, idle 2.42 mW, shift 7.72 mW)
     - not timed
     - not timed
     - not timed
     - 1 edge, 1 track
     - 0
     - 7,604
   * - compact-3
     - layout of compact-2, rebuilt from 05f5de0 (the same DEF)
     - sign-off with --record: SIGNOFF PASS (29 passed; record written to signoff.csv), 41 minutes
     - +39.2
     - 0
     - +16.3
     - 1 edge, 1 track
     - 0
     - 7,604
   * - compact-drc-1 to -3
     - layout of compact-2
     - --only drc with seeds 1, 2 and 3: 0 markers each; with the default draw 97 of the 220 windows outside the notch
     - not timed
     - not timed
     - not timed
     - 1 edge, 1 track
     - 0
     - 7,604
   * - release-7
     - de929e5, clean checkout (all six releases), alone on the machine
     - make signoff LP_ECO_SIGNOFF_FLAGS=--release COMPACT_SIGNOFF_FLAGS=--release, exit 0 in 211 minutes, peak 35.5 GB in use: the six DEFs byte for byte; 1.0.1 PASS (29), 1.1 OPEN (rtl, tool row), the grade and 1.3 PASS (30), 1.4 PASS (31) and 1.5 PASS (30) with the release bars; both netlists of 1.5 equal to its RTL; our own checks passed on all six
     - +41.5, +37.8 (1.4), +39.2 (1.5)
     - 0
     - +15.7, +16.0 (1.4), +16.3 (1.5)
     - 0
     - 0
     - 7,525, 7,525, 7,616, 7,679, 7,679, 7,604
   * - ci-5
     - d81b581, clean checkout, empty home folder
     - make ci: 24 passed, 0 failed, 20 minutes, after release-7
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - bench16
     - 471e3af
     - locked release 1.4 bench on the patched sources at 16 (--only bench): 16 of 16 runs passed, 11,115 and 1,665 cycles
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - m16-1
     - cc49f3e
     - release 1.6 to GDS, the reconstruction pair in the arm above the notch
     - +26.3 (flow)
     - 0
     - +16.3 (flow)
     - 5 edges, 1 track each
     - 0
     - 9,592
   * - m16-1-signoff
     - layout of m16-1
     - sign-off, 28 passed, failed only on the record (no row yet), about 40 minutes
     - +29.7
     - 0
     - +16.1
     - 5 edges, 1 track each
     - 0
     - 9,592
   * - m16-faults-1 and -2
     - 9bc853a
     - --only faults: the locked bench caught the clip and throttle faults and missed the FIFO depth fault; with the backpressure test named for that fault, 3 of 3
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - m16-own-1
     - views of m16-1
     - checks of our own: all passed (Liberty within 10 ps on 3,645 paths, abutment +479.0 / +82.6 ps, idle 2.57 mW, shift 9.75 mW, backpressure test)
     - not timed
     - not timed
     - not timed
     - 5 edges, 1 track each
     - 0
     - 9,592
   * - m16-1-b2
     - b608ea5, another build folder
     - release 1.6 to GDS again: the same final DEF byte for byte (ec4c4fe6), 8 minutes
     - +26.3 (flow)
     - 0
     - +16.3 (flow)
     - 5 edges, 1 track each
     - 0
     - 9,592
   * - m16-2
     - layout of m16-1-b2 (the same DEF)
     - sign-off with --record: SIGNOFF PASS (29 passed; record written to signoff.csv), 17 minutes on eight threads, peak 9.0 GB
     - +29.7
     - 0
     - +16.1
     - 5 edges, 1 track each
     - 0
     - 9,592
   * - m16-drc-1 to -3
     - layout of m16-1-b2
     - --only drc with seeds 1, 2 and 3: 0 judged markers each; with the default draw 137 of the 266 windows outside the notch
     - not timed
     - not timed
     - not timed
     - 5 edges, 1 track each
     - 0
     - 9,592
   * - release-8
     - 6da5faf, clean checkout (all seven releases), alone on the machine
     - make signoff with the release bars on 1.4, 1.5 and 1.6, exit 0 in 94 minutes, largest process 9.6 GB: the seven DEFs byte for byte; 1.0.1 PASS (28), 1.1 OPEN (rtl, tool row), the grade and 1.3 PASS (29), 1.4 PASS (30), 1.5 and 1.6 PASS (29) with the release bars; lock not compared (no locked files beside the clone); both netlists of 1.6 equal to its RTL; our own checks passed on all seven
     - +41.5, +37.8 (1.4), +39.2 (1.5), +29.7 (1.6)
     - 0
     - +15.7, +16.0 (1.4), +16.3 (1.5), +16.1 (1.6)
     - 0
     - 0
     - 7,525, 7,525, 7,616, 7,679, 7,679, 7,604, 9,592
   * - release-9
     - 8a793d2, clean checkout beside the locked files (all seven releases), alone on the machine
     - make signoff with the release bars on 1.4, 1.5 and 1.6, exit 0 in 97 minutes, peak 35.8 GB in use: the seven DEFs byte for byte; 1.0.1 PASS (29), 1.1 OPEN (rtl, tool row), the grade and 1.3 PASS (30), 1.4 PASS (31), 1.5 and 1.6 PASS (30) with the release bars, lock and record compared; both netlists of 1.6 equal to its RTL; our own checks passed on all seven
     - +41.5, +37.8 (1.4), +39.2 (1.5), +29.7 (1.6)
     - 0
     - +15.7, +16.0 (1.4), +16.3 (1.5), +16.1 (1.6)
     - 0
     - 0
     - 7,525, 7,525, 7,616, 7,679, 7,679, 7,604, 9,592
   * - ci-6
     - 0a0272c, clean checkout, empty home folder
     - the CI script (make ci): 30 passed, 0 failed, 7 minutes, after release-9
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - m16-at-909
     - 7c49573 (layout of release 1.6, ec4c4fe6)
     - release 1.6's routed database timed with the 1.1 GHz functional SDC (make m16-at-909): 530 failing endpoints, result_ready into the result unit's counts worst
     - -64.7 (flow)
     - -10,853
     - not timed
     - 5 edges, 1 track each
     - 0
     - 9,592
   * - m17-t2
     - placement of m17-1
     - the flow's shift checks with release 1.2's shift SDC: 1,084 unconstrained endpoints, 14 of 14 macro clock pins unclocked; with the grade's shift SDC clean
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - m17-1
     - 7c49573 with the release 1.7 files of 401ea79
     - release 1.7 to GDS in release 1.6's floorplan; placed +26.8, global route +24.8 / +12.7 ps
     - +32.1 (flow)
     - 0
     - +16.6 (flow)
     - 3 edges, 1 track each
     - 0
     - 9,562
   * - m17-1-signoff
     - layout of m17-1
     - sign-off without faults and record (--only): 28 passed, 16 minutes on eight threads
     - +40.0
     - 0
     - +16.1
     - 3 edges, 1 track each
     - 0
     - 9,562
   * - m17-own-1
     - views of m17-1
     - checks of our own: the Liberty check failed in shift (1,068 findings, about 9,010 ps), because the model session took the crossing bounds; the others passed
     - not timed
     - not timed
     - not timed
     - 3 edges, 1 track each
     - 0
     - 9,562
   * - m17-own-2
     - views of m17-1 rebuilt with the mended shift SDC (the same DEF)
     - checks of our own: all passed (Liberty within 4.0 ps on 3,651 paths, abutment +375.7 / +88.9 ps, idle 2.67 mW, shift 8.17 mW with every macro gate closed, macro gates with 1,946 shift cycles, backpressure test)
     - not timed
     - not timed
     - not timed
     - 3 edges, 1 track each
     - 0
     - 9,562
   * - m17-faults-1
     - scratch copies of the release 1.7 sources
     - the locked bench on six planted faults: caught both result faults, the clip and the throttle; missed the FIFO depth (check-transform-stall catches it) and the regfile read gates' shift term (check-macro-gates catches it)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - m17-2
     - 401ea79 (layout of m17-1, the same DEF)
     - sign-off with --record: SIGNOFF PASS (29 passed, faults 6 of 6; record written to signoff.csv), 18 minutes on eight threads
     - +40.0
     - 0
     - +16.1
     - 3 edges, 1 track each
     - 0
     - 9,562
   * - m17-drc-1 to -3
     - layout of m17-1
     - --only drc with seeds 1, 2 and 3: 0 judged markers each; with the default draw 143 of the 266 windows outside the notch
     - not timed
     - not timed
     - not timed
     - 3 edges, 1 track each
     - 0
     - 9,562
   * - m17-drc-4 to -6
     - layout of m17-1, after release-10
     - --only drc with seeds 4, 5 and 6: 0 judged markers each; with the seven draws 179 of the 266 windows outside the notch
     - not timed
     - not timed
     - not timed
     - 3 edges, 1 track each
     - 0
     - 9,562
   * - eco-rtl-retry-2
     - layout of release 1.1 rebuilt at 092a8f4
     - the sign-off rtl check of release 1.1 again (--only rtl, sign-off command 1.6d): still 128 of 8,071 paired registers reported different, so the tool row stays
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - ci-7
     - 092a8f4, clean checkout, empty home folder
     - the CI script (make ci): 35 passed, 1 failed (m16-1100-checks, two makes stamping release 1.7's patched copy at once), 7 minutes
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - ci-8
     - 7d8a659, clean checkout, empty home folder
     - the CI script (make ci): 36 passed, 0 failed, 7 minutes
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - release-10
     - 7d8a659, clean checkout beside the locked files (all eight releases), alone on the machine
     - make signoff with the release bars on 1.4 to 1.7, exit 0 in 111 minutes, peak 34.7 GB in use: the eight DEFs byte for byte (1.7 ac39c48e); 1.0.1 PASS (29), 1.1 OPEN (rtl, tool row), the grade and 1.3 PASS (30), 1.4 PASS (31), 1.5, 1.6 and 1.7 PASS (30) with the release bars, lock and record compared; both netlists of 1.6 and 1.7 equal to their RTL; our own checks passed on all eight
     - +41.5, +37.8 (1.4), +39.2 (1.5), +29.7 (1.6), +40.0 (1.7 at 909 ps)
     - 0
     - +15.7, +16.0 (1.4), +16.3 (1.5), +16.1 (1.6), +16.1 (1.7)
     - 0
     - 0
     - 7,525, 7,525, 7,616, 7,679, 7,679, 7,604, 9,592, 9,562
   * - eco-rtl-retry-3
     - layout of release 1.1 rebuilt at 81f82be (DEF d7f90f7b byte for byte)
     - the sign-off rtl check of release 1.1 again (--only rtl, sign-off command 1.6d, 12 minutes): still 128 of 8,071 paired registers reported different, so the tool row stays
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - packet-1
     - RTL and patched copies at 81f82be
     - the bench's workload run in the simulator with a monitor beside it (not kept) that counts core edges from a packet's header transfer to its last transfer, both included, with result_ready high: 1,348 cycles for each 32x32 packet and 340 for each 16x16, the same at 8 (rtl), 16 (release 1.7's copy at 909 ps) and 4 (release 1.4's copy with the top's parameter set to 4) multiply-accumulators; the bench passed in all three
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured

Records: ``route_first.rst`` (route-1 to route-6), ``crossings.rst``
(logic-1), ``signoff_first.rst`` (full-1), ``signoff_pass.rst`` (full-2),
``hold_and_ir.rst`` (eco-0 to grid-2), ``handoff_views.rst`` (the views and
their checks) and ``release.rst`` (full-4, own-4, release-1 and release-2) and
``eco_release_1_1.rst`` (eco-1, eco-full, eco-own and release-3) and
``grade_1100.rst`` (grade-1 to grade-4, grade-full-1 to grade-full-3,
grade-own-4, grade-drc, eco-rtl-retry, release-4 and grade-release),
``low_power.rst`` (release 1.3), ``eco_release_1_4.rst`` (release 1.4),
``compact.rst`` (release 1.5), ``m16.rst`` (release 1.6, release-8 and
release-9) and ``m16_1100.rst`` (release 1.7 and release-10). ``signoff.csv`` holds the main figures of
each release, written by the sign-off command's ``--record``, and later
runs are held to them within 2%.
