===================================
Release 1.3: the low-power base
===================================

Release 1.3 adds ``segura_tq_lp``, the lane of release 1.1 implemented from
synthesis at 1.0 GHz with a clock gate on every macro clock pin, clock gates
on the register banks that seldom load, and islands of spare cells, in the
outline, pins, floorplan, macros and grid of release 1.0.1. This record gives
the runs that decided it, the failed ones too. Every layout run used four
threads. Setup is at SS in the functional mode and hold at FF. "Flow"
figures are the flow's own timing on the routed database
(``timing_figures.txt``), which reads a few picoseconds below the sign-off
command's. Power is the sign-off command's power check on the workload run at
SS, an estimate on the macros' typical views.

Starting point
==============

The sign-off power check of release 1.1 was run again on this machine on the
rebuilt layout of release 1.1 (eco-power): 86.35 mW, as in eco-full. Grouped
by ``scripts/power_groups.py``:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1 (mW)
   * - fixed macro powers added by the check
     - 38.00
   * - macros' own Liberty power (clock pins)
     - 35.03
   * - clock tree buffers and gates
     - 3.37
   * - flops (forward 2.16, inverse 1.89, quantizer 1.11, cost 0.89, intake 0.77, others 0.43)
     - 7.25
   * - combinational cells (forward 1.34, inverse 1.06, others 0.30)
     - 2.70
   * - total
     - 86.35

The macros' clock pins are the first target, and among the logic the flops,
whose power is nearly all at their clock pins.

The runs
========

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - routed (flow)
     - power
     - decision
   * - lp-1
     - release 1.1's sources with the macro clock gates (1d95220 before
       commit), no spares; the clock-tree stage hangs each macro gate where
       the macro's BUFx8 stood
     - +31.5, hold +16.6; 55,108 cells
     - 58.20 mW (lp1-power)
     - kept: the macro gates alone meet the 72 mW goal; macro pins at
       225 to 243 ps at SS after routing, all sinks within 49 ps
   * - lp-2
     - as lp-1 with the spares stage (15fd1c5): 533 spares in 41 islands
     - +21.4, hold +15.3; 54,375 cells
     - 58.22 mW (lp-full-1)
     - signed off as lp-full-1: every check passed but the record, which
       had no row yet
   * - pw-A to pw-E
     - clock gates on register banks, one group at a time, on lp-1's flow
       without spares, each in a copy of its own
     - within 1 ps of lp-1 or better
     - see below
     - the five groups kept, the configuration copy reduced
   * - lp-3
     - the register bank gates (4dda1e3) with the spares
     - +28.2, hold +16.3; 55,840 cells
     - see lp-full-2
     - the release's layout (DEF d70e1668)

The register bank gates were measured one group after another, each on the
flow without spares, as lp-1:

.. list-table::
   :header-rows: 1

   * - run
     - gates added
     - power (mW)
     - gain (mW)
   * - pw-A
     - row buffer slots of both engines (4)
     - 56.09
     - -2.11 against lp-1
   * - pw-AB
     - and the engines' output FIFOs (2)
     - 55.71
     - -0.38
   * - pw-ABD
     - and the cost and quantizer queues and the forward sample buffer (3)
     - 54.98
     - -0.73
   * - pw-ABC
     - pw-AB and the whole context of each residual half (2)
     - 55.20
     - -0.51 against pw-AB
   * - pw-A-D
     - pw-ABD and pw-ABC together
     - 54.29
     - -3.91 against lp-1
   * - pw-A-E
     - and the residual, level and reconstruction data registers (5)
     - 53.87
     - -0.43
   * - pw-final
     - pw-A-E with the context gate on the configuration copies only
     - 54.01
     - -4.19 against lp-1

The full context gate took the header fields' reset block into the gated
process, and release 1.1's planted fault on the lane id edits that block, so
the fault no longer applied to the patched copy. Gating the configuration
copies alone (354 of the 434 context flops) keeps the block as it was and
gives up 0.14 mW. Holding the operands of idle multipliers was not built: the
engines issue in about 79% of the cycles, with a gap every 200 to 530 cycles,
so zeroing the operands would save well under 1% of their switching. Plain
data enables were not tried, since a flop's power is at its clock pin.

The macro gates and the tree
============================

With the macro gate in the wrapper, the clock-tree stage of release 1.0.1
found no leaf under the macro pins' driver, as the design review expected
(L1). The stage now takes each macro gate off its clock before the tree is
built and connects its clock input to the net above the nearest leaf's
parent, in the pin channel beside the macro. In lp-1 the ten macros' clock
pins landed at 205 to 223 ps at SS after the tree (release 1.0.1: 204 to
235 ps), with every sink within 38.9 ps. Release 1.0.1 rebuilt with the
changed scripts gave the same routed DEF (ca1b7255), and the grade the same
as grade-4 (812a0a97).

Equivalence
===========

The equivalence checker proves each placed netlist of the release equal to
the release's own RTL (lp-2: 39 s, with the 41 spare flops and their tie
cells among the candidate's dropped instances). It was also run against
release 1.1's RTL (eq-11). That run ends NOT-EQUIVALENT at the first SRAM
clock pin, because the checker compares the macros at their pins, where the
gated clock differs from the free-running one by design. Release 1.3's
function is therefore held to release 1.1's by the bench, bit-exact against
the model on every candidate with the same cycle counts, and not by a proof.

Power modes
===========

The power-mode script stopped on lp-2 (lp-own-1), because it took a cell
name from a pin. With that mended it gave shift 7.86 mW and idle 3.28 mW on
lp-2. Run with the release's limits on release 1.1's routed database it
fails as it should: shift 10.04 mW and idle 19.51 mW, both over (power-bad).
On lp-3 (lp-own-2) the script gives 2.44 mW for an idle lane, against a
limit of 5 mW, and 7.77 mW for scan shift, against 10.0 mW:

.. code-block:: text

   mode    clocks              total  internal  switching  leakage  clock network  registers  logic  SRAMs, regfiles (mW)
   shift   100 MHz, 100 MHz     7.77      4.21       2.12     1.44           0.46       1.57   2.88            2.86
   idle    1000 MHz, 400 MHz    2.44      0.67       0.31     1.45           0.51       0.52   0.11            1.29
   shift: 7.77 mW, within the limit of 10.00 mW
   idle: 2.44 mW, within the limit of 5.00 mW

The release's sign-off (lp-full-2)
==================================

The whole sign-off run on lp-3 ended in SIGNOFF PASS (29 checks) and wrote
the release's row of figures (``--record``):

* setup +37.8 ps at SS (inverse engine, operand to product), hold +16.0 ps
  at FF (SS +40.3, TT +25.7), shift setup +4,775 ps;
* clock latency 239 ps and skew 38.5 ps by the command, port registers
  within 10.1 ps of the mean, clock slew 28.4 ps;
* power 54.01 mW in the workload run (goal at most 72 mW), leakage
  1.45 mW, static IR 0.44% on VDD and 0.80% on VSS;
* rtl: 8,340 of 9,023 registers' next states proved and the rest on 64
  random runs, every register paired by name; equiv passes;
* coverage 100% of lines and 99.1% of branches: the nine arms not reached
  are the else arms of the processes behind the register bank gates, which
  run only when their condition holds. They are excluded with that reason,
  and the coverage check alone then gives 100% and 100% (lp-cov-2). In four
  modules the same line stands in another process too, which the exclusion
  leaves out with it; the bench reached those arms in lp-full-2;
* mutants 29 of 30 and 18 of 20. The new survivor is a level buffer's macro
  gate enable stuck at 1, which changes only power. The check of our own
  ``check-macro-gates`` fails on such a mutant on every gate type;
* faults 3 of 3: release 1.1's two on this copy and the late macro gate;
* DRC 0 markers in the default draw (58 of 286 windows), LVS clean, 0
  router violations.

The checks of our own on lp-3 (lp-own-2) all pass: reset X on the RTL and
the netlist, the shift of all eight chains (1,125 to 1,126 flops, the 41
spare flops among them), the clock tree over every flop and macro clock pin
(SS 230 to 271 ps, skew 42 ps; FF 137 to 171 ps, skew 34 ps), the cells (0%
SLVT, 8,804 LVT and 47,036 RVT, 56.9% of the L), the Liberty views (3,645
port paths within 7.6 ps of flat timing at SS, TT and FF in both modes), the
abutment of two copies (setup +399.5 ps at SS and hold +100.2 ps at FF from
the Liberty views), the macro gate bench and the power modes. The abstract
is the same file as release 1.0.1's (check-lef-lp).

DRC draws
=========

The deck runs on 58 of the die's 286 windows of 10 um in each draw. On the
layout of lp-3 the default draw (in lp-full-2) and seeds 1 to 5, each run
with ``--only drc`` and its own ``--out``, found 0 markers beyond the rules
that stock blocks break. Each window's place was taken from the intersection
of the extents of its clipped layers, which placed 320 of the 348 clips.
Together the six draws covered 133 of the 266 windows outside the notch
(50%), growing by 53, 29, 15, 17, 10 and 9. Each draw took 15 to 19 minutes
beside other runs. Seeds 6 and 7 were started and stopped unfinished, to
leave the cores to the release run. The other 133 windows were not checked
by the deck.

The release run (release-5, lp-release)
=======================================

``make signoff`` ran on a clean clone of commit 1fa394b with a fresh build
folder and an empty home folder (release-5). It rebuilt every stage of the
four releases byte for byte: release 1.0.1's routed DEF ca1b7255..., release
1.1's d7f90f7b..., the grade's 812a0a97... and release 1.3's d70e1668...,
that of lp-3. All four abstracts were the same file (check-lef-eco,
check-lef-grade, check-lef-lp).

While the sign-off runs went on, the release bars run of release 1.3 and a
CI run of another clone were started beside them, and the machine ran out of
memory: the kernel stopped release 1.0.1's sign-off run after its equiv check
and one tile of the release bars run's routing check. The peak with two
sign-off runs alone was 41 GB of the machine's 47. The release bars run was
started again alone beside the make (lp-release), and release 1.0.1's
sign-off run again on the same build once the release bars run had ended
(base-signoff-rerun). ``make signoff`` itself therefore exits with an error.

* release 1.0.1: run again alone on the same build (base-signoff-rerun),
  SIGNOFF PASS (29 checks, lock and record compared), setup +41.5 ps and
  hold +15.7 ps as in full-4; every check of our own passed in the make;
* release 1.1: SIGNOFF OPEN (30 checks passed, lock and record compared),
  the rtl check open on its ``tool:`` row as before; every check of our own
  passed;
* release 1.2: SIGNOFF PASS (30 checks, lock and record compared); every
  check of our own passed;
* release 1.3 with the release bars (lp-release): SIGNOFF PASS, 30 checks
  with lock and record compared and nothing open: setup +37.8 ps, hold
  +16.0 ps, 54.01 mW. Its checks of our own on the same build all passed
  (lp-own-3): idle 2.44 mW and shift 7.77 mW.

``make signoff`` was stopped at its own sign-off run of release 1.3, which
repeats lp-release on the same build without the release bars, so that the
work could land in time. Its checks of our own on release 1.3 were run by
``make lp-own-checks`` on the same build instead (lp-own-3).

Left as it is
=============

* The tree behind the register gates still takes 1.5 mW; placing the gates
  and building the tree to shorten the gated branches was not tried.
* The register bank gates are a second level of gating inside the engines;
  the tree builder balanced them within the skew limits without help.
