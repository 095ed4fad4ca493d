==============================
Release 1.2: the 1.1 GHz grade
==============================

Release 1.2 adds ``segura_tq_1100``, the lane of release 1.1 implemented
from synthesis for a 1.1 GHz core clock (909 ps) in the outline, pins and
pin order of release 1.0.1. This record gives the runs that decided its
implementation, the failed ones too, with the worst paths before and after.
Every run used four threads. Setup is at SS in the functional mode and hold
at FF. Placed figures are with ideal clocks, later ones with the built tree,
and "flow" figures are the flow's own timing on the routed database with
its extraction (``timing_figures.txt``), which read a few picoseconds below
the sign-off command's.

Starting point
==============

Release 1.0.1 closes at 1.0 GHz with +41.5 ps of setup slack at sign-off
(full-4) and no SLVT cell. Its synthesis mapped for 1.0 ns from LVT and RVT.
The worst path runs from an operand or coefficient register to a product
register of the forward engine, with 868 ps of data path from the launching
flop's clock pin (140 ps of it that scan flop's clock-to-QN), the launch
clock at 260 ps and the capture clock at 212 ps at SS. Of that 48 ps, about
23.5 ps is the 5% derate on about 235 ps of latency, so at 909 ps the same
path would miss by about 49 ps and would still miss with equal arrivals. The
data path had to lose at least 25 ps, and the RTL is locked.

The runs
========

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - placed
     - clock tree
     - global route
     - routed (flow)
     - decision
   * - grade-1
     - synthesis for 909 ps from LVT and RVT (47,218 cells, 16% LVT), the
       base's flow otherwise
     - +13.7
     - +24.6, hold +15.0
     - +26.1, hold +12.0
     - +30.5, hold +14.7
     - signed off as grade-full-1 (SIGNOFF PASS); kept as the proof that
       the mix of LVT and RVT closes the period
   * - grade-2
     - as grade-1 with SLVT offered to synthesis as well (46,187 cells, 6.9%
       SLVT)
     - +10.1
     - +16.6, hold +15.0
     - not run
     - not run
     - stopped: SLVT made the mapping smaller but not faster at placement
       or after the tree, so SLVT is not used
   * - grade-3
     - as grade-1, with the bits of unpacked arrays named as the sign-off
       command's RTL reader names them (47,795 cells, 15% LVT)
     - +45.2
     - +20.3, hold +14.9
     - +16.5, hold +10.8
     - +17.0, hold +16.1
     - kept: the rtl check pairs every register by name (grade-rtl-3)
   * - grade-full-2
     - sign-off run of grade-3
     - as grade-3
     - as grade-3
     - as grade-3
     - the slack check passed
     - stopped after two failures: crossings (a renamed register) and
       electrical (one slew over the limit); see below
   * - grade-4
     - grade-3 with the design rules repaired after the routed hold repair
     - +45.2
     - +20.3, hold +14.9
     - +16.5, hold +10.8
     - +17.0, hold +16.1
     - the release layout; grade-full-3 SIGNOFF PASS

grade-1, grade-3 and grade-4 gave the same databases up to the routed hold
repair wherever their settings agree: grade-4 rebuilt the placement, tree,
global and detailed routes of grade-3 byte for byte.

Synthesis at the new period (grade-1)
-------------------------------------

Mapped for 909 ps, synthesis took LVT for 16% of the cells (7,672 of 47,218)
where release 1.0.1 took it for fewer, and more after repair (20.6% at
placement). The worst paths moved out of the forward engine's products into
the quantizer's level and dequantizer products and the cost unit's partial
products, all at +13.7 to +26 ps at placement. After the tree the worst path
was +24.6 ps, and after routing +30.5 ps by the flow. The whole sign-off run
grade-full-1 passed (29 checks): setup +34.5 ps at SS, hold +14.4 ps at FF,
IR 0.59% on VDD and 0.86% on VSS, 94.8 mW in the workload run at 1.1 GHz,
54,340 placed cells, no SLVT. So the cell mix and sizing of synthesis at the
new period took the data paths below what the period needs, with no change
to the tree.

SLVT (grade-2)
--------------

With SLVT offered as well, synthesis mapped 6.9% of the cells to SLVT but
made a smaller netlist (46,187 cells) whose worst placed path was +10.1 ps
and +16.6 ps after the tree, both below grade-1. The faster flavour was
spent on area rather than on the worst paths, and the limit of 35% was
never near. The run was stopped after the tree and SLVT is not offered.

Register names (grade-3)
------------------------

The rtl check of the sign-off command pairs the final netlist's registers
with the RTL's by name, and falls back on its random runs for those that it
cannot pair. Its RTL reader names the bits of an unpacked array by first
index and bit (``u_forward_engine.u_core.accumulator[0][126]``), while
synthesis by default names them by element
(``u_forward_engine.u_core.accumulator[0][3][30]``). In release 1.1's
``points.txt`` (eco-rtl-retry, below) that left 897 registers of the netlist
and 924 of the RTL without a partner: the accumulators (256 of each engine)
and products (192 of each engine) of the forward and inverse engines, the
lockup latch, and 28 bits of ``u_quantizer.total`` that synthesis does not
keep. Whether the check then passes rests on its draw.

grade-3 synthesizes with the reader's naming (``SYNTH_NAMES=slang``). Its
rtl check alone (grade-rtl-3) passed with every engine register paired by
name: only the 28 unkept bits of ``u_quantizer.total`` and the lockup latch
have no partner, and 685 of 28,171 compare points (the products and
partial products of the multipliers) rest on the random runs. The
equivalence checker proves the placed netlist equal to the release 1.1 RTL
with the reference written under the same naming (EQUIVALENT, 91 s).

The naming also names a register that drives its module's output port
straight after the port. Seven registers changed name this way, among them
the reset synchronizer's ``rst_q``, which became ``u_reset_sync.rst``. The
configuration's crossing entries named ``rst_q``, so grade-full-2 failed
crossings; with the grade's name in its configuration the check passed
(grade-cross).

Synthesis of grade-3 differs from grade-1's in more than names, and its
worst paths after the tree came out a few picoseconds worse (+20.3 against
+24.6) though its placement was better (+45.2 against +13.7). Both close.

Slew after the routed hold repair (grade-4)
--------------------------------------------

grade-full-2 also failed electrical on one pin: ``hold9444``, a BUFx2 put in
by the hold repair on the routed database, drove eleven ``wmask_in`` pins of
the forward engine's two transpose regfiles over 33 um with 463 ps of slew
at SS, over the limit of 320 ps. The routed hold repair of the base flow is
followed by no design-rule repair. With ``ROUTED_DESIGN_RULES=1`` the stage
now repairs slew, capacitance and fanout on the routed parasitics after the
hold repair, and before the edits are placed and routed. On grade-4 it
resized one cell and put in one buffer, and the flow's limits report after
the stage is empty. Release 1.0.1 does not set it, and its layout is
unchanged.

The routed hold repair put in 1,318 hold buffers on grade-4 (FF hold from
+7.6 to +16.1 ps by the flow); most are on the scan paths and on the
inputs of the SRAMs and regfiles.

The release layout (grade-4)
============================

grade-full-3 is the whole sign-off run of the grade's configuration on
grade-4 (commit 2432638), with ``--record``: **SIGNOFF PASS**, 29 checks
passed, none open. Its figures are in ``signoff.csv``:

* setup +28.0 ps at SS (func), hold +15.6 ps at FF in both modes (+42.6 ps
  at SS, +25.7 ps at TT), shift setup +4,763 ps;
* 47,795 synthesized and 54,668 placed cells, 7,616 um2 of cell area, 8,965
  registers, no SLVT;
* clock latency 218 ps and skew 23 ps by sign-off; slew 27.9 ps at TT;
  registers at the ports within 9.8 ps of the mean (limit 45 ps);
* IR drop 0.59% on VDD and 0.88% on VSS at SS with the SRAM powers scaled to
  1.1 GHz, both within the 1% that the macro's own grid is given;
* power 94.9 mW in the workload run at 1.1 GHz (80.2 mW in the macros),
  against 86.3 mW for release 1.0.1 at 1.0 GHz (full-4); 1.45 mW leakage;
* 21,735 cycles for a 32x32 unit and 2,933 for a 16x16 unit, as release 1.1;
* coverage 100% of lines and branches, mutants 30 of 30 and 18 of 20, both
  faults of release 1.1 caught, gatesim passing from four starts on both
  netlists;
* rtl: 8,284 of 8,969 registers proved and the rest on 64 random runs, with
  every engine register paired by name;
* DRC: 0 markers in the deck's default draw (58 of 286 windows), LVS clean,
  0 router violations.

grade-own-4 is the checks of our own on grade-4, all passing: reset X on the
RTL and the netlist, the shift of all eight chains (1,120 to 1,121 flops),
the clock tree (SS 214 to 240 ps, skew 26 ps; FF 128 to 152 ps, skew 24 ps),
the cells (0% SLVT, 10,058 LVT and 44,610 RVT, 56.6% of the L), the Liberty
views (3,645 port paths within 5.1 ps of flat timing at SS, TT and FF in both
modes) and the abutment of two copies (setup +325.5 ps at SS and hold
+84.6 ps at FF from the Liberty views, +326.8 and +84.6 ps flat; the lower
copy's clock may come up to 84.6 ps late or 325.5 ps early). The grade's
abstract is the same file as release 1.0.1's (check-lef-grade). The power
of the idle lane is 21.3 mW and of scan shift 10.3 mW (estimates,
``make grade-power-modes``), against 19.5 and 10.0 mW for release 1.0.1.

DRC over the die (grade-drc)
============================

The deck runs on 58 of the die's 286 windows of 10 um in each draw. On the
layout of grade-4 the default draw (in grade-full-3) and seeds 1 to 3, each
run with ``--only drc`` and its own ``--out``, found 0 markers beyond the
rules that stock blocks break. Each window's place was taken from the
intersection of the extents of its clipped layers (long straps and wires
come whole into a clip), which placed 214 of the 232 clips. Together the
four draws covered 119 of the 266 windows outside the notch (45%), growing
by 54, 31, 19 and 15. Each draw took 41 to 44 minutes on two cores beside
other runs. Seeds 4 to 6 were started and stopped unfinished, to leave the
cores to the release run. The other 147 windows were not checked by the
deck.

Worst paths
===========

Release 1.0.1 at 1.0 GHz (full-4): forward engine, operand or coefficient to
product, data path 868 ps, launch clock 260 ps, capture clock 212 ps,
+41.5 ps.

grade-1 at 909 ps (flow, ``make paths``): quantizer,
``magnitude_slot`` to ``product_low[21]``, data path 801.6 ps, launch clock
255.4 ps, capture clock 218.5 ps, +31.4 ps; the forward engine's products
are no longer among the worst.

grade-4 at 909 ps (flow, ``make paths``): quantizer, ``magnitude_slot`` to
``product_high[43]``, data path 806.2 ps, launch clock 233.8 ps, capture
clock 197.6 ps, +17.0 ps. By sign-off (grade-full-3) the same path has its
launch clock at 232.1 ps, 795.1 ps of data path and +28.0 ps of slack. The
launching flop is an SDFHx4 in LVT (66.7 ps clock-to-QN), and the data path
is the quantizer's level times scale product, a carry-save tree of full
adders ending in a carry chain of AO21 gates.

The forward engine's product path, the worst of release 1.0.1, is not among
the worst of the grade. No useful skew, clock tree change or sizing of the
launching flops beyond synthesis and repair was needed.

Retry of release 1.1's rtl check (eco-rtl-retry)
================================================

The sign-off command (1.6d) ran the rtl check of release 1.1 again on its
default draw. It ended as before: 8,071 of 8,967 registers paired, 128
``total`` registers of the two engines reported different, and the check
open on its ``tool:`` row. ``points.txt`` shows the cause given above: the
released netlist names the engines' accumulator and product bits by element,
the check's reader by first index and bit, so 897 registers are paired by
the draw and not by name. The released netlist keeps its names, so the row
stays.

The release run (release-4, grade-release)
==========================================

``make signoff`` ran on a clean clone of commit df79109 with a fresh build
folder and an empty home folder, in 137 minutes (exit 0). It rebuilt every
stage of the three releases:

* release 1.0.1: routed DEF byte for byte that of release-2 (sha256
  ca1b7255...), SIGNOFF PASS (28 checks, record compared);
* release 1.1: routed DEF byte for byte that of eco-full (d7f90f7b...),
  SIGNOFF OPEN with 29 checks passed and the rtl check open on its ``tool:``
  row, the equivalence proof passing;
* the grade: routed DEF byte for byte that of grade-4 (812a0a97...),
  SIGNOFF PASS (30 checks, lock and record compared);
* the abstracts of release 1.1 and of the grade the same file as release
  1.0.1's, and every check of our own passing on all three (23 checks).

The lock was not beside the clone when the runs of 1.0.1 and 1.1 started,
so their lock items are N/A; ``signoff lock`` in the clone afterwards passed
(34 files, 0 pending rows off the list), and the grade's run compared it.

grade-release is the grade's configuration with ``--release`` on the same
clone and layout, run beside it: **SIGNOFF PASS**, 29 checks passed, the
record compared (20 figures within 2%), nothing open. Its lock item is N/A
for the same reason.
