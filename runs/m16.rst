=========================================
Release 1.6: the sixteen-MAC derivative
=========================================

Release 1.6 (``segura_tq_m16``) is release 1.4's lane with 16
multiply-accumulators per engine, implemented from synthesis in the first
site's outline, notch, pins and abstract. This record gives the runs that
decided it. Every layout run used four threads.

Before any layout
=================

The locked release 1.4 bench ran unchanged on the patched sources at 16
(bench16, ``signoff run --only bench``): all 16 runs passed, and the
workload measured 11,115 cycles for a 32x32 unit and 1,665 for a 16x16 unit
(times M/8: 22,230 and 3,330 against the goals of 28,350 and 3,570). No run
failed, so no bench assumption was listed and no RTL change was needed
beyond the top's default of 16.

The first synthesis at 16 (16 s on four threads) gave 59,820 cells
and 10,637 registers, 14,127.7 um2 with the macros, against 47,227 cells and
8,965 registers of release 1.3 built the same way. ``scripts/unit_areas.py``
gave the forward engine 2,703 um2 (1,875 at 8) and the inverse engine
2,551 um2 (1,703). The synthesis estimate of the layout missed the clock by 12 ps on the
path from ``ahb_hresetn`` into the bridge's reset synchronizer, as it did
for release 1.3 (15 ps); the placed and routed layout met it.

First floorplan: m16-1
======================

The region table in the specification came from that synthesis: each
engine needs about 4,300 to 4,600 um2 of rows at 70% local density. Release
1.3's floorplan gives the forward engine about 3,960 um2 beside pair F and
the west region's south beside it, but the inverse engine only the arm, on
the far side of the reconstruction pair from pair I. m16-1 therefore moved
the reconstruction pair into the arm above the notch, side by side with pin
edges facing one 10.26 um channel, and kept every other macro at release
1.3's x and orientation, so pair I's pin edge faces 37 um of full-height
rows (5,048 um2). Settings, grid, spares and repairs are release 1.3's. The
floorplan reads 61.8% of the L after the scan swap, against the stated 61%.

.. list-table::
   :header-rows: 1

   * - stage of m16-1
     - setup at SS (ps)
     - hold at FF (ps)
     - other
   * - detailed placement (ideal clocks)
     - +47.6
     - not timed
     - release 1.3 placed at +38.7 ps in the same session
   * - global route
     - +14.3
     - +6.9
     - 5 gcell edges over by one track each; insertion 243 to 301 ps at SS
   * - detailed route, hold repair, final
     - +26.3
     - +16.3
     - 0 router violations, 0 antenna violations; 70,150 cells, 9,591.9 um2

At placement the worst path ran in the inverse engine's core, from an
operand register through the multiplier to a product register
(``u_inverse_engine.u_core.operand[60]`` to ``product[3][21]``), the
kernel-ROM-to-product kind of path that the plan named, at +47.6 ps. The
engine-to-regfile paths were not among the worst. At global route the worst
setup path was the ``result_ready`` port budget into the result unit
(+14.3 ps), and no path inside the engines was within 5% of the period, so
no RTL change was made. The sign-off slack check of m16-1-signoff read
+29.7 ps of setup at SS and +16.1 ps of hold at FF. The flow's worst path
report of the routed design (``build/segura_tq_m16/reports/worst_paths.txt``,
made by ``make release-1.6``, read from m16-1-b2, the same DEF) gives the
paths (names without the flop cell suffixes), with the flow's own figures of
+26.34 ps and +16.28 ps::

  Setup at SS, functional mode
    register to register
         +31.7 ps  u_quantizer.dequant_multiplier[11] -> u_quantizer.scale_product_high[0][46]
         +31.7 ps  u_inverse_engine.u_core.operand[3] -> u_inverse_engine.u_core.product[0][94]
    input to register
         +26.3 ps  result_ready -> u_result.queue_count[2]
  Hold at FF, functional mode
    register to register
         +16.3 ps  u_quantizer.level_write_data[7] -> u_quantizer.level_held[3] (scan input)
         +16.6 ps  u_cost.partial_low[32] -> u_cost.error[29] (scan input)

The worst setup path is the ``result_ready`` port budget, as at global
route, and the worst register path inside an engine is the inverse engine's
multiplier, 31.7 ps inside the period. The worst hold paths are scan
stitches between neighbouring flops, as in release 1.3.

Static IR on the first floorplan (review row S1): the sign-off IR check of
m16-1-signoff, with the 16-MAC workload's activity, read 0.40% on VDD
(2.49 mV at ``clkbuf_0_core_clk`` by the clock pin) and 0.63% on VSS
(3.98 mV at ``clkbuf_6_1__f_core_clk`` in the west region), within the 1%
share. The worst points are clock tree buffers, as in releases 1.3 and 1.5,
so release 1.3's strap pitch stays and no strap was added over the
engine-to-regfile tracks.

No other floorplan was tried, since the first met every target.

Sign-off
========

m16-1-signoff ran every check on the layout of m16-1 in about 40 minutes on
seven threads and passed 28, failing only the record check, which needed
the release's first row::

  PASS  ir           2 of 2 items passed
          0.39524 % (at most 2), 2.49 mV at clkbuf_0_core_clk (1.782, 62.37)
          0.6319 % (at most 2), 3.98 mV at clkbuf_6_1__f_core_clk (32.562, 106.92)
  PASS  goals        8 of 8 items passed
          unit32_cycles_at_8 22230 (at most 28350), unit16_cycles_at_8 3330 (at most 3570)
          die_area_um2 27310 (at most 27311), bench_macs_per_engine 16
          power_mw 59.56 (at most 72), hold_slack_ns 0.016086 (at least 0.01)
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL segura_tq_m16 (not signed off): 28 passed; failed: record;
  not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +29.7 ps at SS, hold +16.1 ps at FF, power 59.56 mW
(46.19 mW in the macros, an estimate on their typical views), clock
insertion 246 ps mean at SS, port skew 23.3 ps, coverage 100% of 1,699 lines
and 884 branches, mutants 96.7% (29 of 30) and 90% (18 of 20), DRC 0
markers on 58 of the die's 286 windows, LVS clean. The coverage exclusion
of ``clip_upper`` that releases 1.3 to 1.5 keep was taken out, and the
upper pair's clip and the 4-point throttle are covered at 16; the other
exclusions are release 1.3's, each with its reason in the configuration.
The mutant survivors are release 1.3's: a macro gate enable stuck at 1,
which ``check-macro-gates`` catches, and two control mutants.

Faults at 16 (m16-faults-1 and -2): three planted faults in logic that only
16 uses. The locked bench caught the upper pair's clip taking its two totals
in the wrong order and the throttle left off on a 4-point second pass
(which stalls the pass), and missed the output FIFO's pointers kept at
three bits: that fault changes nothing unless more than 8 of the 16 entries
are filled, so the locked bench never fills the FIFO past 8. This is the
locked bench's weakness at 16. ``check-transform-stall`` was written for it:
two transform cores at 16 take the same 40 commands, one with its output
always ready and one held off in stretches of up to 200 cycles, and their
3,960 output pairs must be equal. It passes on the patched sources and
failed with 910 differences with the FIFO fault and with a stall with the
throttle fault; with the clip fault both copies agree, as a differential
test must. The configuration names the test as the catch for the FIFO
fault, and m16-faults-2 passed 3 of 3.

m16-2 ran the whole sign-off again, on the layout rebuilt from the committed
flow in a fresh build folder (m16-1-b2, the same final DEF, ec4c4fe6), with
``--record``, on eight threads. It wrote the release's 18 figures to
``signoff.csv`` and ended in SIGNOFF PASS with 29 checks passed, in 17
minutes with at most 9.0 GB of memory in one process tree, and the same
figures as m16-1-signoff::

  PASS  faults       3 of 3 items passed, 70 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: ... synth_cells=59810 ... cell_area_um2=9591.9 ... power_mw=59.56
    setup_slack_ns=0.029659 hold_slack_ns=0.016086 ... unit32_cycles_at_8=22230
    unit16_cycles_at_8=3330
  SIGNOFF PASS segura_tq_m16: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, record

Three seeded DRC draws ran beside it (m16-drc-1 to -3, each ``--only drc
--seed N`` with its own folder, two threads each). Each passed with 0
judged markers; the markers that the command sets aside lie in the 13 or
14 rules that stock blocks break too. Each draw covers 58 of the die's 286
windows of 10 um. With the default draw they covered 137 distinct windows,
by our count of the window centres in the four draws' layouts (52% of the
266 windows outside the notch). The rest of the die was not checked by the
deck.

The checks of our own (m16-own-1, on m16-1's views) passed: no control
output unknown after the four resets on the RTL and the netlist, eight
chains of 1,336 flops shifted, clock tree 241 to 285 ps at SS (skew 45)
and 141 to 169 ps at FF (skew 28), SLVT 0% (12,846 LVT, 57,304 RVT),
utilization 64.8% of the L after routing, Liberty within 10 ps on 3,645
port paths, two copies abutted with the feed path met, the macro gates,
the backpressure test, idle 2.57 mW and shift 9.75 mW. The abstract is
release 1.0.1's file (``make check-lef-m16``), the PINS section of the
floorplan is release 1.3's (``make check-pins-m16``, seen failing against
the compact floorplan), and the placed netlist is proved equal to the
patched RTL (``make m16-equivalence``, 48 s) with 43 reviewed register
holds; with release 1.3's 41 the job stopped, as it should, and the two more
are the engines' 4-point throttle flags, constant at 8.

Release runs
============

release-8 ran ``make signoff LP_ECO_SIGNOFF_FLAGS=--release
COMPACT_SIGNOFF_FLAGS=--release M16_SIGNOFF_FLAGS=--release`` on a clean
clone of 6da5faf with a fresh build folder and an empty home folder, alone
on the machine. It exited 0 in 94 minutes; the largest single process held
9.6 GB, and the memory in use on the whole machine was not sampled. Every
final DEF came out byte for byte as before: 1.0.1 ca1b7255, 1.1 d7f90f7b,
the grade 812a0a97, 1.3 d70e1668, 1.4 e8000629, 1.5 dd9b7364 and 1.6
ec4c4fe6 (m16-1's). Release 1.6's abstract is release 1.0.1's file, its 316
pins are release 1.3's, and its placed and final netlists are proved equal
to the patched RTL. Verdicts: 1.0.1 PASS (28), 1.1 OPEN on its rtl tool
row, the grade and 1.3 PASS (29), 1.4 PASS (30), 1.5 PASS (29) and 1.6 PASS
(29), the last three with the release bars (record compared, nothing open).
The clone stood where no locked files lie beside it, so the lock check had
nothing to compare in any of the seven (N/A), which is why each count is one
lower than in release-7. Every check of our own passed on all seven, as did
the start and mask checks of release 1.4.

release-9 ran the same command on a clean clone of 8a793d2 (the same
sources and flow as 6da5faf, with only run records changed), placed beside
the locked files so that the lock is compared, with a fresh build folder and
an empty home folder, alone on the machine. It exited 0 in 97 minutes, with
at most 35.8 GB of memory in use on the machine (sampled every 10 s) and
9.4 GB in the largest single process. The seven final DEFs came out byte for
byte as in release-8. Verdicts: 1.0.1 PASS (29), 1.1 OPEN on its rtl tool
row, the grade and 1.3 PASS (30), 1.4 PASS (31), 1.5 PASS (30) and 1.6 PASS
(30), the last three with the release bars (lock and record compared,
nothing open)::

  SIGNOFF PASS segura_tq_m16: 30 passed; not applicable: frozen, antenna,
    rebuilt, levels

Release 1.6's abstract, pins and two netlist proofs passed as in release-8,
and every check of our own passed on all seven, with the start and mask
checks of release 1.4.
