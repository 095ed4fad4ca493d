==================================================
Release 1.7: the sixteen-MAC lane at 1.1 GHz
==================================================

Release 1.7 (``segura_tq_m16_1100``) is release 1.6's lane with the release
1.7 patch, implemented from synthesis for a 909 ps core clock in the first
site's outline, notch, pins and abstract. This record gives the runs that
decided it. Every layout run used four threads.

Release 1.6 at 909 ps
=====================

Before the first synthesis, release 1.6's routed database (rebuilt by
``make release-1.6``, final DEF ec4c4fe6, byte for byte the released one)
was timed with the grade's functional SDC and its own SPEF
(``make m16-at-909``, which runs ``scripts/failing_paths.tcl``). At SS, 530
endpoints missed setup, with a worst slack of -64.7 ps and a total of
-10,853 ps:

.. list-table::
   :header-rows: 1

   * - endpoints
     - failing
     - worst (ps)
   * - ``u_result.queue_count``, ``u_result.reserved`` (from ``result_ready``)
     - 4
     - -64.7
   * - quantizer products and scale products
     - 79
     - -59.4
   * - inverse engine products
     - 205
     - -59.3
   * - forward engine products
     - 119
     - -49.5
   * - cost unit (rates, squares, partial sums, cost)
     - 58
     - -44.2
   * - ``u_result.result_data``, ``result_last`` (from ``result_ready``)
     - 65
     - -13.9

Every port and macro path other than ``result_ready`` met at 909 ps:
``feed_out_*`` +39.8 ps, ``feed_in_*`` +83.3 ps, ``feed_credit`` +139.3 ps,
``result_valid`` +152.9 ps, ``result_last`` +177.7 ps, ``result_data``
+186.3 ps, paths into a macro +108.6 ps and out of one +288.7 ps.

The worst path runs from ``result_ready`` into ``u_result.queue_count[2]``.
Of its 416 ps inside the macro, the input buffer takes 26 ps, a hold buffer
on the input net 36 ps, the inverter and the pop gate (AO32) 66 ps, a
buffer 38 ps, and the count's sum with the pop inside it three full adders
and an AND, 244 ps. The wire from the east pins is short (1.8 fF on the
buffered input net), and the capturing flop's clock arrives at 221.9 ps
against the mean of 266.0 ps that the port budget counts from, which costs
44 ps. The reservation count ``reserved`` has the same adder behind the pop
(-63.2 ps), and the output register's enable reaches its 65 flops through an
OR4 and one inverter of fanout 65 (-13.9 ps). The logic is the cause, so the
fix went into the release 1.7 patch rather than the rows: both counts are
formed from registers without and with a pop, the fill flag is a register,
and ``result_ready`` only selects. The engine and cost paths are the kind
that release 1.2 recovered by synthesis at the new period, so they were left
to the first synthesis. The worst engine path, from
``u_inverse_engine.u_core.operand[3]`` to ``product[0][94]`` (-59.3 ps), has
885 ps of data path from the launching clock pin: 110 ps of the operand
flop's clock-to-QN into a fanout of 15, about 120 ps of partial-product
decode, about 250 ps of selection and 400 ps of adders. The capture clock
arrives 38.6 ps before the launch clock, 17.5 ps after the reconvergence
credit, so the data path is the cause. In release 1.7, synthesized for
909 ps, the worst engine path routed (``operand[47]`` to ``product[1][43]``)
has 790 ps of data path and +32.7 ps.

Shift constraints on the first placed database
==============================================

With the macro gates closed while ``scan_en`` is high, release 1.2's shift
SDC holds ``scan_en`` at 1 and stops all 14 macro clocks. The flow's checks of
m17-1's stitched placement, run once with that SDC, fail::

  checks: shift FAIL check_setup found 2 kind(s) of gap, unconstrained endpoints among them
  checks: shift FAIL 14 of 14 macro clock pins see no clock
  Warning: There are 10 unclocked register/latch pins.
  Warning: There are 1084 unconstrained endpoints.

The grade's shift SDC times ``scan_en`` as an input with the shift budget and
carries the bridge's crossing bounds, and the same checks pass::

  checks: shift constraints, 10 macros, 14 macro clock pins and the supply nets are clean

The first routed run's Liberty check then failed in shift (1,068 findings,
every port about 9,010 ps off), because the model session counted the
macro's own timing model as a register of both clocks and applied the
crossing bounds to every port. The bounds are now set only where the kit's
flip-flops are seen. The layout was rebuilt with that SDC and its DEF is the
same file.

First run: m17-1
================

Synthesis at 909 ps from LVT and RVT (7 s) gave 60,304 cells and 10,638
registers. The floorplan, macros, grid, spares and settings are release
1.6's, and the floorplan check read 62.0% of the L against the stated 61%.

.. list-table::
   :header-rows: 1

   * - stage of m17-1
     - setup at SS (ps)
     - hold at FF (ps)
     - other
   * - detailed placement (ideal clocks)
     - +26.8
     - not timed
     - worst path ``u_inverse_engine.u_core.operand[61]`` to ``product[3][22]``
   * - global route
     - +24.8
     - +12.7
     - 3 gcell edges over by one track each; insertion 251 to 293 ps at SS
   * - detailed route, hold repair, final
     - +32.1
     - +16.6
     - 0 router violations; 69,700 cells, 9,561.7 um2

At global route the worst setup paths were engine products
(``u_inverse_engine.u_core.operand[57]`` to ``product[3][23]`` at +24.8 ps),
and the result port was not among the ten worst, so it had at least
+29.8 ps with the tree built, against the -77 ps that release 1.6's layout
would give. No macro moved and the grid stayed. The flow's worst path report
of the routed design (``make m16-1100-paths``) gives::

  Setup at SS, functional mode
    register to register
         +32.1 ps  u_quantizer.magnitude_slot -> u_quantizer.product_high[22]
         +32.7 ps  u_inverse_engine.u_core.operand[47] -> u_inverse_engine.u_core.product[1][43]
    input to register
         +48.1 ps  result_ready -> u_result.state[2]
    register to output
         +73.7 ps  u_intake.feed_out_data[17] -> feed_out_data[17]
  Hold at FF, functional mode
    register to register
         +16.6 ps  u_inverse_engine.u_core.operand[32] -> u_inverse_engine.u_core.operand[44]/SI
    input to register
         +18.0 ps  ahb_hwdata[14] -> u_ahb_bridge.hold_wdata[14]

.. list-table::
   :header-rows: 1

   * - path at SS (ps)
     - release 1.6 at 909 ps
     - release 1.7
   * - ``result_ready`` to ``u_result.queue_count[2]``
     - -64.7
     - +129.5
   * - ``result_ready`` to ``u_result.reserved[2]``
     - -63.2
     - +123.3
   * - ``result_ready`` to ``u_result.result_data``
     - -13.9
     - +67.9
   * - ``result_ready``, worst endpoint
     - -64.7
     - +48.1 (``u_result.state[2]``)
   * - worst register path
     - -59.4
     - +32.1
   * - ``feed_out_*``
     - +39.8
     - +73.7

Shift power by group
====================

``make m16-power-modes`` and ``make m16-1100-power-modes`` on the routed
releases, at SS with scan data toggling at half the shift rate (mW):

.. list-table::
   :header-rows: 1

   * - release
     - total
     - clock network
     - registers
     - logic
     - SRAMs, regfiles
     - leakage (in the groups)
   * - 1.3
     - 7.77
     - 0.46
     - 1.57
     - 2.88
     - 2.86
     - 1.44
   * - 1.6
     - 9.75
     - 0.55
     - 1.87
     - 4.41
     - 2.92
     - 1.48
   * - 1.7
     - 8.17
     - 0.54
     - 1.88
     - 4.45
     - 1.30
     - 1.51

Release 1.6's estimate of 9.2 mW scaled all of release 1.3's shift power by
the flops (10,688 / 9,006). The clock network and registers did scale so
(0.55 and 1.87 against 0.55 and 1.86 mW), but the macros did not grow (2.92
against 3.39 mW by the ratio), and the logic grew 53% against 19% more
flops (4.41 against 3.42 mW), because the sixteen multiply-accumulators add
more combinational cells behind each flop than the lane had. The logic's
+0.99 mW less the macros' -0.47 mW is the 0.53 mW, or 6%, by which the
routed figure exceeded the estimate. In release 1.7 every macro gate is
closed in shift, so the macros draw 1.30 mW (their leakage and pin energy,
as idle), and the 14 macro clock pins are stopped. The rest is release
1.6's within 0.05 mW. The check fails on release 1.6's routed database::

  make m16-power-modes SHIFT_MACRO_GATES_CLOSED=1
  Error: power modes: 14 of 14 macro clock gates can open in shift

Sign-off and checks
===================

m17-1-signoff ran every check but faults and the record on m17-1's layout
(``signoff run --only``, 16 minutes on eight threads): 28 passed, antenna
N/A. The sign-off figures are setup +40.0 ps at SS and hold +16.1 ps at FF,
power 65.38 mW for the workload at 1.1 GHz (50.67 mW of it the macros), IR
0.54% on VDD and 0.78% on VSS (4.89 mV, at a clock buffer), against the
plan's 0.44% and 0.70%. The bench gave 11,115 and 1,665 cycles, release
1.6's, and the mutants 96.7% and 90%.

m17-2, on the same layout rebuilt from commit 401ea79 (the same DEF),
recorded the release's row with ``--record`` and ended in SIGNOFF PASS with
29 checks passed, faults 6 of 6, in 18 minutes on eight threads. DRC with
the default draw and seeds 1 to 6 (m17-drc-1 to -6) found no judged marker,
and the seven draws covered 179 distinct windows of 10 um, by our count of
the window centres in the draws' layouts (67% of the 266 windows outside
the notch; 143 after the first four). The rest of the die was not checked by the deck.

The checks of our own on the views of m17-1 (m17-own-2, after the SDC fix)
all passed: both reset checks, eight chains of 1,336 to 1,337 flops, clock
tree 244 to 279 ps at SS (skew 35) and 146 to 164 ps at FF (skew 19), SLVT
0%, 3,651 Liberty port paths within 10 ps, abutment, the macro gates with
1,946 shift cycles, and the transform core under backpressure. Idle power
is 2.67 mW and shift 8.17 mW. The equivalence checker proved the placed and
final netlists equal to the patched RTL with release 1.6's 43 reviewed
holds.

Faults (m17-faults-1, the simulator on scratch copies of the patched
sources): the bench catches the result stage that pops while stalled (8 of
its 12 runs fail, with "result beat changed while result_ready was low") and
the fill flag that stays set (all 12), as well as release 1.6's clip and
throttle faults. It misses the FIFO depth fault, as on release 1.6, which
``check-transform-stall`` catches, and the regfile read gates without their
shift term, because it holds ``scan_en`` low; the shift run of
``check-macro-gates`` catches that one (FAIL at cycle 1066, "regfile rclk
rose with scan_en high"). A gentler slip of the fill flag, one that only
adds a cycle after a push into an empty queue, passes all 12 bench runs with
unchanged cycle counts and is caught only by the RTL assertion
``filled_flag``.

Release run
===========

release-10 ran ``make signoff`` with the release bars on releases 1.4 to
1.7 from a clean checkout of 7d8a659 beside the locked files, with a fresh
build link, alone on the machine. It exited 0 in 111 minutes, with at most
34.7 GB of memory in use (sampled every 10 s). Every final DEF of releases
1.0.1 to 1.6 equals the released one byte for byte, and release 1.7's is
m17-1's (ac39c48e). Release 1.7 ended in SIGNOFF PASS with the release
bars, lock and record compared (30 checks), its placed and final netlists
were proved equal to the patched RTL, its views were built and checked, its
abstract is release 1.0.1's file, and our own checks passed. Release 1.1
stays OPEN on its tool row, as before.

