=====================================
Release 1.5: the compact derivative
=====================================

Release 1.5 (``segura_tq_compact``) is release 1.4's lane implemented from
synthesis in the second encoder's lane site, an L of at most 23,200 um2 of
bounding box with the first site's notch. This record gives the runs that
decided its outline and layout, the failed one too. Every layout run used
four threads, and every run started from synthesis of the same patched
sources (46,517 cells, 12,404 um2 with the macros, 19 s).

First floorplan
===============

The outline came from the region budgets of the first synthesis (the
specification's section on the compact derivative): 199.962 x 115.830 um,
the SRAM row from the residual buffer to pair I west of the notch, the
reconstruction pair unstacked above the notch, a 22 um west region with the
feed column over its rows, and release 1.3's grid, settings, repairs and
spare rules. The floorplan reported 61.7% of the L at synthesis and 65.1%
after the scan swap (floorplan check).

The placement density was set to 0.70 from the start, against release
1.3's 0.62, because the cells fill more of the rows: 7,141 um2 after the
scan swap in 13,043 um2 of rows (55%), against 7,158 um2 in 42% of release 1.3's
17,177 um2. The congestion map at global route then showed one or a few
gcell edges one track over (below), so no padding was added and no other
density was tried.

compact-1 placed with +60.9 ps at SS and reached global route with +19.7 ps
of setup and +13.0 ps of hold, and 5 gcell edges over by one track each at
the south-west corner, where the forward engine's multipliers are densest.
The units followed the data flow (picture at global route): forward engine
below the SRAM row, quantizer in the forward channel and at the top of the
inverse region, inverse engine under the reconstruction pair, cost unit
between them and result against the east pins.

Detailed routing did not close. It left 33 violations after five rounds, all
on M4 and M5 at the edge pins of two regfiles::

  Violations left: 14 Metal Spacing on M4, 10 Lef58SpacingEndOfLine on M4,
  3 Short on M4, 2 Corner Spacing on M4, 2 Lef58EolKeepOut on M5, ...
  (49.116, 87.80) net:_009526_ inst:u_forward_engine...g_transpose[0]...
  (113.774, 81.24) net:_009416_ net:VDD

and the hold stage stopped on the three shorts (RCX-0577). The two macros
were pair F[0] (pin edge west at x = 49.032 um) and pair I[0] (pin edge east
at x = 113.822 um). The row has release 1.3's order, orientations and
gaps, and release 1.3's row routed clean. What differed was the row's place
on the M5 track grid: release 1.3's residual buffer stands at 34.02 um, and
here at 22.032 um, 11.988 um west, which is not a whole number of M5 tracks
(0.048 um), so pair F's pin edge fell a quarter track away from where it
lies in release 1.3. We took that as the cause.

compact-2 moved the whole row by 0.324 um, to 22.356 um, so that every
macro of the row keeps release 1.3's x modulo 0.432 um (a whole number of
sites and of M5 tracks). Nothing else changed.

.. list-table::
   :header-rows: 1

   * - run
     - residual buffer x
     - placed setup
     - global route setup, hold
     - overflow
     - router violations
     - routed setup, hold (flow)
   * - compact-1
     - 22.032 um
     - +60.9 ps
     - +19.7, +13.0 ps
     - 5 edges, 1 track each
     - 33 (regfile edge pins)
     - stopped (3 shorts)
   * - compact-2
     - 22.356 um
     - +53.9 ps
     - +23.0, +11.9 ps
     - 1 edge, 1 track
     - 0
     - +30.2, +16.5 ps

compact-2's hold stage added 1,448 delay cells and took hold at FF from
+9.4 to +16.5 ps. The routed design has 54,621 cells in 7,604 um2.

The flow's worst path report of the routed design
(``build/segura_tq_compact/reports/worst_paths.txt``, made by ``make
release-1.5``, read from release-8, the same DEF as compact-2) gives these
worst setup paths at SS and hold paths at FF in functional mode (names
without the flop cell suffixes)::

  Setup at SS, functional mode
    register to register
         +30.2 ps  u_forward_engine.u_core.u_kernel.coef[9] -> u_forward_engine.u_core.product[0][70]
         +30.5 ps  u_forward_engine.u_core.u_kernel.coef[17] -> u_forward_engine.u_core.product[0][44]
         +31.0 ps  u_quantizer.scale_product_low[0][39] -> u_quantizer.round_total[0][66]
    input to register
         +45.3 ps  result_ready -> u_result.queue_count[2]
  Hold at FF, functional mode
    register to register
         +16.5 ps  u_inverse_engine.u_core.u_kernel.coef[26] -> u_inverse_engine.u_core.u_kernel.coef[24] (scan input)
         +16.7 ps  u_inverse_engine.u_core.a_group[3] -> u_inverse_engine.u_core.a_group[4] (scan input)
    input to register
         +17.7 ps  ahb_hwdata[19] -> u_ahb_bridge.hold_wdata[19]

The worst setup path is the forward engine's kernel ROM coefficient through
the multiplier into a product register (a kernel-ROM-to-product path), and the worst hold paths are scan stitches between
neighbouring flops of the inverse engine. The sign-off slack check, with its
own derating, read +39.2 ps and +16.3 ps (compact-2-signoff, below).

A rebuild of compact-2's flow from the committed sources in another build
folder (compact-2-b2), with the feed column moved by a setting of the shared
pin script instead of a script of its own, gave the same final DEF byte for
byte (sha256 dd9b7364...), as did the rebuild in the default folder. The
shared pin script's change left release 1.3's pins database the same file.

Sign-off
========

compact-2-signoff ran every check on the layout of compact-2 in 36 minutes
(peak 6.3 GB) and passed 29, failing only the record check, because the
project had no recorded row for the release yet::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
          0.48222 % (at most 2), 3.04 mV at clkbuf_2_0__f_core_clk (40.878, 61.29)
          0.71302 % (at most 2), 4.49 mV at clkbuf_1_0_0_core_clk (40.716, 61.56)
  PASS  mutants      2 of 2 items passed
          96.667 % (at least 85), 29 of 30 caught
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL segura_tq_compact (not signed off): 29 passed; failed: record

Its figures: setup +39.2 ps at SS, hold +16.3 ps at FF, insertion 230.5 ps
mean with 48.9 ps of skew at SS, port skew 17.8 ps, power 53.98 mW (45.09 mW
of it in the macros, an estimate on their typical views), IR 0.48% and
0.71%, coverage 100% of lines and branches, mutants 96.7% and 90% (release
1.3's survivors: a macro gate enable stuck at 1, which ``check-macro-gates``
catches, and two control mutants), the three planted faults caught, DRC 0
markers on the default draw of 48 of the die's 240 windows, LVS clean, die
23,161.6 um2.

The IR figures answer the review's C3. The estimate that scaled release
1.3's 0.80% on VSS by the 1.29 times higher current per row area gave about
1.04%. The worst points in both layouts are upper clock tree buffers, not
the engine rows, so the drop stayed at 0.71% and release 1.3's strap pitch
was kept.

The checks of our own (compact-own-1, on compact-2's views) passed: no
control output unknown after the four resets on the RTL and the netlist,
eight chains of 1,125 and 1,126 flops shifted, clock tree 226 to 276 ps at
SS (skew 50) and 137 to 163 ps at FF (skew 26), SLVT 0% (8,037 LVT, 46,584
RVT), utilization 67.9% of the L after routing, Liberty within 5.2 ps on
3,645 port paths, two compact copies abutted with +477.7 ps of setup at SS
and +86.4 ps of hold at FF from the models (+478.1 and +86.3 ps flat), the
macro gates, idle 2.42 mW and shift 7.72 mW.

compact-3 ran the whole sign-off again on the layout rebuilt from the
committed flow (the same DEF) with ``--record``, which wrote the release's
figures to ``signoff.csv``, and ended in SIGNOFF PASS with 29 checks passed
and the same figures. Three seeded DRC draws (compact-drc-1 to -3, each
``--only drc --seed N`` with its own folder) found 0 markers beyond the
rules that stock blocks break. With the default draw they covered 97 of the
220 windows of 10 um outside the notch (44%) by our count of the drawn
windows. The rest of the die was not checked by the deck.

The placed netlist of compact-2 is proved equal to the patched RTL
(``make compact-equivalence``, 111 s), and the command's early run on the
placed design passed its five checks.

Release run
===========

release-7 ran ``make signoff LP_ECO_SIGNOFF_FLAGS=--release
COMPACT_SIGNOFF_FLAGS=--release`` on a clean clone of de929e5 with a fresh
build folder and an empty home folder, alone on the machine. It exited 0 in
211 minutes, with at most 35.5 GB of memory in use. The six sign-off runs
went two at a time on seven cores each. Every final DEF came out byte for
byte as before: 1.0.1 ca1b7255, 1.1 d7f90f7b, the grade 812a0a97, 1.3
d70e1668, 1.4 e8000629 and 1.5 dd9b7364 (compact-2's). The placed and final
netlists of release 1.5 are proved equal to its patched RTL. Verdicts:
1.0.1 PASS (29), 1.1 OPEN on its rtl tool row, the grade and 1.3 PASS (30),
1.4 PASS (31) and 1.5 PASS (30) with the release bars (lock and record compared,
nothing open). Every check of our own passed on all six, as did the start
and mask checks of release 1.4.
