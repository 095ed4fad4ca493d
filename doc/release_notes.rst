=======================
Segura-TQ release notes
=======================

Segura-TQ is built in several releases from one checkout. Releases 1.0.1 to
1.4, 1.6 and 1.7 share the outline, pins and supply straps of release 1.0.1,
and their LEF abstracts are the same file, so the chip can put any of them at
the same array site. Release 1.5 has an outline of its own for a smaller
site. One ``make signoff`` rebuilds all eight from a clean checkout. ``make
views`` writes the hand-off views of each (GDS, LEF abstract, netlists,
Liberty and SPEF at SS, TT and FF, and the SDC of each mode) into
``build/segura_tq/views/``, ``build/segura_tq_eco/views/``,
``build/segura_tq_1100/views/``, ``build/segura_tq_lp/views/``,
``build/segura_tq_lp_eco/views/``, ``build/segura_tq_compact/views/``,
``build/segura_tq_m16/views/`` and ``build/segura_tq_m16_1100/views/``. The integration notes describe the views,
how to choose a release and how software tells the releases apart.

Every figure names the run that made it, as listed in the run table (Runs).
Figures that rest on the SRAM and regfile views are estimates, because the
kit's views are typical only. This applies to power, IR drop and the macro
paths. The worst setup and hold paths do not pass through a macro.

Release 1.7
===========

Release 1.7 (``segura_tq_m16_1100``) is release 1.6's lane for a 1.1 GHz
core clock, for the first encoder's faster bin. Its function, registers,
results and cycle counts are release 1.6's (ID 0x5E67_0003, CAPS 16), so a
32x32 unit takes 10.1 us. It is built from release 1.6's patches and a
release 1.7 patch, implemented from synthesis at 909 ps with release 1.3's
macro gates, register bank gates and spare islands, in release 1.0.1's
outline, notch, pins and supply pins, and its LEF abstract is release
1.0.1's file (Segura-TQ integration notes, Release 1.7).

The release 1.7 patch makes two changes. Every macro clock gate stays
closed while ``scan_en`` is high, which takes the macros' random clocking
out of scan shift (8.17 mW against 9.75 mW for release 1.6), and the result
unit forms its next counts from registers so that ``result_ready`` only
selects, which gives the result port +48.1 ps at 909 ps where release 1.6's
layout misses by 64.7 ps. The shift SDC times ``scan_en`` as an input
instead of holding it, so that the stopped macro clocks do not leave the
macro pins untimed (Segura-TQ specification, The sixteen-MAC lane at
1.1 GHz).

How it was made
---------------

Release 1.6's routed database was first timed with the grade's SDC: 530
endpoints missed, the result port by up to 64.7 ps and the products by up
to 59 ps. ``m16_1100/segura_tq_m16_1100.mk`` runs the base's flow in a
second make into ``build/segura_tq_m16_1100/``, with synthesis at 909 ps
from LVT and RVT and release 1.6's floorplan, macros and grid. The first run
met every target (m17-1): +24.8 ps at global route with the tree built,
setup +40.0 ps at SS and hold +16.1 ps at FF at sign-off, power 65.38 mW
against 72 mW, IR 0.54% and 0.78%, idle 2.67 mW and shift 8.17 mW, and
every sign-off check but the record and faults passed (m17-1-signoff).
m17-2, on the layout rebuilt from the committed flow, recorded the
release's row and ended in SIGNOFF PASS (29 checks, faults 6 of 6). DRC with
the default draw and seeds 1 to 6 covered 179 of the 266 windows outside
the notch with no judged marker; the rest of the die was not checked.
release-10, ``make signoff`` of all eight releases from a clean checkout of
7d8a659 beside the locked files, rebuilt releases 1.0.1 to 1.6 byte for
byte and gave release 1.7 SIGNOFF PASS (30 checks) with the release bars,
lock and record compared, in 111 minutes.

The bench catches both planted faults in the new result logic and release
1.6's clip and throttle faults. It misses the FIFO depth fault, which
``check-transform-stall`` catches, and a regfile read gate without its
shift term, because it holds ``scan_en`` low. ``check-macro-gates`` of
release 1.7 shifts and catches that one.

.. figure:: images/segura_tq_m16_1100.png

   The routed sixteen-MAC macro at 1.1 GHz (m17-1), made by ``make
   release-1.7``.

Release 1.6
===========

Release 1.6 (``segura_tq_m16``) is release 1.4's lane with 16
multiply-accumulators per engine, for the first encoder's site. Its
function, registers and results are release 1.4's (ID 0x5E67_0003), CAPS
reads 16, and it finishes a 32x32 unit in 11,115 cycles and a 16x16 unit in
1,665 (21,735 and 2,933 at 8). It is built from release 1.1's, 1.3's and
1.4's patches and a release 1.6 patch that sets the top's default to 16,
implemented from synthesis at 1.0 GHz with release 1.3's macro gates,
register bank gates and spare islands, in release 1.0.1's outline, notch,
pins and supply pins. Its LEF abstract is release 1.0.1's file (Segura-TQ
integration notes, Release 1.6).

How it was made
---------------

The locked release 1.4 bench passed all its runs on the patched sources at
16 before any layout, within the throughput goals. ``m16/segura_tq_m16.mk``
runs the base's flow in a second make into ``build/segura_tq_m16/`` with a
macro script of its own (``flow/m16_macros.tcl``): the reconstruction pair
moves to the arm above the notch, so pair I faces 37 um of full-height rows
for the inverse engine, and every other macro keeps release 1.3's place.
The floorplan check holds the 61% that the specification states for the
fixed site at 16 (Segura-TQ specification, The sixteen-MAC derivative). The
first floorplan met every target (m16-1): IR 0.40% and 0.63%, so release
1.3's strap pitch stays, setup +29.7 ps at SS, hold +16.1 ps at FF, power
59.56 mW against 72 mW, and every sign-off check but the record passed.
m16-2, on the layout rebuilt from the committed flow, recorded the
release's row and ended in SIGNOFF PASS (29 checks). DRC with the default
draw and seeds 1 to 3 covered 137 of the 266 windows outside the notch with
no judged marker; the rest of the die was not checked.
release-9, ``make signoff`` of all seven releases from a clean checkout of
8a793d2 beside the locked files, rebuilt every release byte for byte and
gave release 1.6 SIGNOFF PASS (30 checks) with the release bars, lock and
record compared, in 97 minutes.

Of three planted faults in logic that only 16 uses, the locked bench misses
one: the output FIFO's pointers kept at three bits, which matters only past
8 of its 16 entries. A backpressure test of our own
(``check-transform-stall``) catches it and is the fault's catch in the
sign-off configuration.

.. figure:: images/segura_tq_m16.png

   The routed sixteen-MAC macro (m16-1), made by ``make release-1.6``.

Release 1.5
===========

Release 1.5 (``segura_tq_compact``) is the lane for the second encoder's
smaller lane site, an L whose bounding box is at most 23,200 um2 with the
same 54.972 x 41.580 um notch. Its function is release 1.4's exactly (ID
0x5E67_0003), built from release 1.1's, 1.3's and 1.4's patches applied in
order to a copy of its own, with release 1.4's patched bench, and
implemented from synthesis at 1.0 GHz with release 1.3's macro gates,
register bank gates and spare islands. Its LEF is a new outline and is not
interchangeable with release 1.0.1's (Segura-TQ integration notes,
Release 1.5).

How it was made
---------------

``compact/segura_tq_compact.mk`` runs the base's flow in a second make into
``build/segura_tq_compact/``, with its own outline and macro placement
(``flow/compact_floorplan.tcl``, ``flow/compact_macros.tcl``) and the feed
column moved west by a setting of the shared pin script. The outline was
derived region by region from the first synthesis (Segura-TQ specification,
The compact derivative): 199.962 x 115.830 um (23,161.6 um2), the
reconstruction pair unstacked above the notch, a 22 um west region and an
inverse engine region between pair I and the notch. The site sets the
outline, so utilization is reported (65.1% after the scan swap), and the
notch takes 27.5% of the width and 35.9% of the height. The grid is release
1.3's, since IR on the first compact floorplan read 0.48% and 0.71%.

The first floorplan was kept. Its first layout (compact-1) left 33 router
violations at two regfiles' edge pins. Moving the SRAM row by 0.324 um onto
release 1.3's place on the M5 track grid routed clean (compact-2), and the
final DEF of that flow rebuilds byte for byte. compact-3 signed it off
(SIGNOFF PASS), and release-7, ``make signoff`` of all six releases from a
clean checkout of de929e5, rebuilt every release byte for byte and gave release
1.5 PASS (30) with the release bars in 211 minutes.

.. figure:: images/segura_tq_compact.png

   The routed compact macro (compact-2), made by ``make release-1.5``.

Release 1.4
===========

Release 1.4 (``segura_tq_lp_eco``) is a metal-only ECO on the routed database
of release 1.3. A write of any value to MALFORMED or DROPPED clears that
counter, and a clear on the same edge as an event wins. ID reads 0x5E67_0003.
UNITS_DONE and every result and cycle count are release 1.3's (Segura-TQ
interface, Clearing the counters). We made the change so that software can
clear the counters in a running array, where a lane's core is never reset
alone.

How it was made
---------------

The RTL and bench changes are patches in ``eco/`` (``release_1_4_rtl.patch``
and ``release_1_4_tests.patch``) on top of release 1.3's. The stage
(``lowpower/segura_tq_lp_eco.mk``, ``flow/eco_release_1_4.tcl`` and
``scripts/eco_wires.py``) builds into ``build/segura_tq_lp_eco/``. It first
checks the rebuilt release 1.3 DEF against the sha256 of the released one.
It then builds the new logic from six spare cells (two OAI22, three
inverters and a NOR2) in the two islands beside the register file, and moves
the 33 gate inputs where ``rst`` enters the counters to the new reset nets.
Only the wiring below V4 that served the moved pins is removed, and the new
connections are routed on M1 to M4 with every other net held.

No cell is added, removed, moved or resized. Every shape on V4 to M9 and
every cell, pin and supply wire is release 1.3's. ``make lp-eco-masks``
finds 17 nets changed, with shapes changed on M1 to M4 and V1 to V3 only.
The comparison was seen failing on a net ripped up whole (masks-fail-1), and
the start check on a changed DEF (start-fail-1). The equivalence checker
proves the final netlist equal to the patched RTL (eco14-eq-1). The run
record (Release 1.4: counters that a write clears) gives the details.

.. figure:: images/segura_tq_lp_eco_change.png

   The change over release 1.3's layout, with the six spares it uses and the
   nets it changed on M1 to M4, made by ``make lp-eco-picture`` on the layout
   of route-d.

Results
-------

The sign-off run eco14-2, on the layout of commit 27a7228 (route-d, final DEF
e8000629), passed every check with the frozen table and ended in SIGNOFF PASS
(30 checks). It found 0 cells added, removed, moved and resized, the base
layers kept and V4 to M9 held. Setup is +37.8 ps at SS and hold +16.0 ps at
FF. Power is 54.0 mW in the workload run, with 2.44 mW idle and 7.77 mW in
shift (lp-eco-own-1). Coverage is 100% of lines and branches, mutants 29 of 30
and 18 of 20, and the three planted faults are caught. The views pass the
Liberty and abutment checks. The abstract comparison failed once
(lp-eco-own-1), because the abstract listed the supply pins first, and after
the stage was fixed the abstract is the same file as release 1.0.1's
(lp-eco-own-2). The views include the list of spare cells, with those that
release 1.4 uses marked. The release is signed off by
``signoff/segura_tq_lp_eco.toml``.

Release run
-----------

Release-6 ran ``make signoff LP_ECO_SIGNOFF_FLAGS=--release`` alone on the
machine, on a clean clone of commit 7faa869 with a fresh build folder and an
empty home folder. It exited 0 after 191 minutes. Every stage of the five
releases came out byte for byte (release 1.0.1 ca1b7255, release 1.1
d7f90f7b, the grade 812a0a97, release 1.3 d70e1668 and release 1.4 e8000629,
that of route-d). The five abstracts were the same file, and the five
netlists were proved equal to their RTL. The verdicts were:

* release 1.0.1, SIGNOFF PASS (29 checks)
* release 1.1, SIGNOFF OPEN (rtl, its ``tool:`` row)
* the grade and release 1.3, SIGNOFF PASS (30 checks each)
* release 1.4 with the release bars, SIGNOFF PASS (31 checks, lock and record
  compared, nothing open)

Every check of our own passed on each release, and the start and mask checks
of release 1.4 were seen failing on their bad inputs. CI (``make ci``) on a
clean checkout of the same commit with an empty home folder took 19 minutes,
with 19 steps passed and 0 failed (ci-4).

Figures
-------

The figures against the targets of the specification, with the run that
made each:

.. list-table::
   :header-rows: 1
   :widths: 30 20 35 15

   * - target
     - limit
     - result
     - run
   * - core clock, setup at SS with 5% OCV and 30 ps uncertainty
     - 1.0 GHz, slack >= 0
     - +37.8 ps (release 1.3's path); the edited counter endpoints +207 ps or more in the flow
     - eco14-2
   * - hold at FF (and SS, TT), both modes
     - slack >= 0 with 10 ps uncertainty
     - +16.0 ps (SS +40.3, TT +25.7); the edited endpoints +35.9 ps or more in the flow
     - eco14-2
   * - fabric clock, 400 MHz, asynchronous
     - slack >= 0
     - met
     - eco14-2
   * - scan shift, 100 MHz
     - slack >= 0
     - setup +4,775 ps, hold +16.0 ps
     - eco14-2
   * - core_clk insertion delay at SS / FF
     - <= 350 ps
     - SS 230 to 271 ps, FF 137 to 171 ps
     - lp-eco-own-2
   * - core_clk skew at SS / FF
     - <= 80 ps
     - SS 42 ps, FF 34 ps; 38.5 ps by sign-off
     - lp-eco-own-2, eco14-2
   * - north-to-south feed latency
     - <= 2 cycles
     - 1 cycle
     - eco14-2
   * - port budgets (feed 450/550 ps, east 450 ps, AHB 1.0 ns)
     - as locked
     - as release 1.0.1; sdc and slack checks pass
     - eco14-2
   * - throughput, 32x32 unit (scaled to 8 MACs)
     - <= 28,350 cycles
     - 21,735
     - eco14-2
   * - throughput, 16x16 unit (scaled to 8 MACs)
     - <= 3,570 cycles
     - 2,933
     - eco14-2
   * - multiply-accumulators per engine
     - 4 to 16
     - 8
     - eco14-2
   * - placed cells
     - about 50,000
     - 55,840 placed, the same cells in the same places; 6 spares used, 445 left
     - eco14-2
   * - utilization of the L
     - start at 54%
     - 56.9% placed
     - lp-eco-own-2
   * - signal layers
     - M1 to M7
     - M2 to M7 used, none above; only M1 to M4 and V1 to V3 changed
     - eco14-2
   * - static IR drop per rail at SS
     - <= 2% (1% for the macro's own grid)
     - 0.44% VDD, 0.80% VSS (estimate)
     - eco14-2
   * - SLVT share of cells
     - <= 35%
     - 0% (15.8% LVT)
     - lp-eco-own-2
   * - scan
     - 8 chains, full scan
     - 8 chains of 1,125 to 1,126 flops, shift simulated through all
     - eco14-2
   * - power at SS, workload run
     - (reported)
     - 54.0 mW; idle 2.4 mW, shift 7.8 mW (estimates; goals 72, 5 and 10.0 mW)
     - eco14-2, lp-eco-own-1
   * - outline
     - L-shaped, wider than tall
     - as release 1.0.1, LEF abstract the same file
     - lp-eco-own-2
   * - DRC and LVS
     - clean
     - 0 router markers, drc (default draw and seeds 1 to 3, 114 of 266 windows) and lvs pass
     - eco14-2, eco14-drc-1 to -3
   * - coverage of the RTL
     - 90% lines and branches
     - 100% and 100% (patched bench, the nine exclusions of release 1.3)
     - eco14-2
   * - mutants caught
     - 85% and 70%
     - 96.7% and 90% (the same survivor as release 1.3; check-macro-gates catches it)
     - eco14-2
   * - Liberty port slacks against extracted timing
     - within 10 ps
     - within 7.6 ps on all 3,645
     - lp-eco-own-2
   * - two-instance abutment, feed path at SS and FF
     - setup and hold met
     - setup +399.5 ps at SS, hold +100.2 ps at FF from the Liberty views
     - lp-eco-own-2
   * - ECO edit on the released layout
     - no start cell moved
     - metal only: 0 cells added, removed, moved or resized, V4 to M9 unchanged (frozen check, goals and mask comparison)
     - eco14-2, route-d
   * - equivalence with the RTL
     - proved
     - rtl and equiv pass; the equivalence checker proves the final netlist equal to the patched RTL
     - eco14-2, eco14-eq-1

Open items
----------

* DRC ran on the 10 um windows that the sign-off command draws. Four draws
  (the default and seeds 1 to 3) covered 114 of the 266 windows (43%) with no
  marker (eco14-drc-1 to -3). Of the four windows that hold the changed
  shapes only one (10-20, 90-100 um) was drawn. The rest of the die was not
  checked by the deck.
* The bench checks the clear's same-edge case by sweeping the write across
  an event, one core cycle apart, and takes the last offset that reads 0 as
  the shared edge. The offset was found by that sweep and not derived, it is
  exact only at the 1 ns core period, and the clear at saturation reuses it.
* The sign-off command takes at most twelve bench runs, so the new steps are
  appended to four of release 1.1's runs rather than given runs of their own.
* The router moved 34 of the 92 wiring elements of net2004 (a reset net that
  gave up 18 counter inputs and is tapped) on M2 to M4 around its new
  connections, and split or moved a few elements of the other tapped nets.
  V4 and above are unchanged on every net.
* The mutant survivor and the coverage exclusions of release 1.3 carry over.

Release 1.3
===========

Release 1.3 adds ``segura_tq_lp``, the lane of release 1.1 implemented from
synthesis at 1.0 GHz for low power. It has the lane id in the header, reads
ID 0x5E67_0002 and gives the same results cycle for cycle. It is built in
the outline, pins, floorplan, macro placement and grid of release 1.0.1, and
its LEF abstract is the same file as release 1.0.1's (``make
check-lef-lp``). Its islands of spare cells serve later metal-only changes,
as in release 1.4.

How it was made
---------------

One RTL patch on top of release 1.1's (``eco/release_1_3_rtl.patch``) gives
every SRAM and regfile clock pin its own clock gate, enabled by that port's
access, and puts sixteen clock gates on register banks that seldom load.
Release 1.1's bench runs on it unchanged. The release is built the same way
as the grade, from release 1.1's sources with the patch applied and the
settings of ``lowpower/segura_tq_lp.mk``, into ``build/segura_tq_lp/``. The
clock-tree stage hangs each macro gate where release 1.0.1 hangs the macro's
clock buffer. A spares stage adds 533 spare cells in 41 islands after global
placement. The run record (Release 1.3: the low-power base) gives the
details.

The routed layout is ``doc/images/segura_tq_lp.png``, and its spare islands
over the units are in ``doc/images/segura_tq_lp_spares.png``. Both are made by
``make lp-image lp-pictures`` on the layout of lp-3.

Results
-------

The sign-off run lp-full-2, on the layout of commit 4dda1e3 (lp-3), ended in
SIGNOFF PASS (29 checks). Setup is +37.8 ps at SS and hold +16.0 ps at FF,
with no SLVT cell. The workload run at SS takes 54.0 mW against a goal of at
most 72 mW and release 1.1's 86.3 mW. Of the saving, 27.9 mW is on the
macros' clock pins and 4.4 mW in the logic. The power-mode script gives
2.4 mW for an idle lane (at most 5 mW, release 1.1 19.5 mW) and 7.8 mW for
scan shift (at most 10.0 mW). Every check of our own passes on it (lp-own-2).

Release-5 ran ``make signoff`` on a clean checkout of commit 1fa394b for the
first four releases. Every stage came out byte for byte, release 1.3's DEF
as d70e1668, that of lp-3. Release 1.1 ended in SIGNOFF OPEN (rtl, its
``tool:`` row) and the grade in SIGNOFF PASS, and every check of our own
passed on each. Release 1.0.1's sign-off run was stopped by the kernel for
memory, and it ended in SIGNOFF PASS (29 checks, lock and record compared)
when run again alone on the same build (base-signoff-rerun). The make
stopped at its release 1.3 run. Release 1.3's configuration with the release
bars, run on that build (lp-release), ended in SIGNOFF PASS (30 checks, lock
and record compared, nothing open). Every check of our own passed on the
same build (lp-own-3). Release 1.3 is signed off by
``signoff/segura_tq_lp.toml``.

Figures
-------

The figures against the targets of the specification, with the run that
made each:

.. list-table::
   :header-rows: 1
   :widths: 30 20 35 15

   * - target
     - limit
     - result
     - run
   * - core clock, setup at SS with 5% OCV and 30 ps uncertainty
     - 1.0 GHz, slack >= 0
     - +37.8 ps (register to register in the inverse engine)
     - lp-full-2
   * - hold at FF (and SS, TT), both modes
     - slack >= 0 with 10 ps uncertainty
     - +16.0 ps (SS +40.3, TT +25.7)
     - lp-full-2
   * - fabric clock, 400 MHz, asynchronous
     - slack >= 0
     - met
     - lp-full-2
   * - scan shift, 100 MHz
     - slack >= 0
     - setup +4,775 ps, hold +16.0 ps
     - lp-full-2
   * - core_clk insertion delay at SS / FF
     - <= 350 ps
     - SS 230 to 271 ps, FF 137 to 171 ps over every flop and macro clock pin
     - lp-own-2
   * - core_clk skew at SS / FF
     - <= 80 ps
     - SS 42 ps, FF 34 ps; 38.5 ps by sign-off
     - lp-own-2, lp-full-2
   * - north-to-south feed latency
     - <= 2 cycles
     - 1 cycle
     - lp-full-2 bench
   * - port budgets (feed 450/550 ps, east 450 ps, AHB 1.0 ns)
     - as locked
     - as release 1.0.1; sdc and slack checks pass
     - lp-full-2
   * - throughput, 32x32 unit (scaled to 8 MACs)
     - <= 28,350 cycles
     - 21,735
     - lp-full-2 bench
   * - throughput, 16x16 unit (scaled to 8 MACs)
     - <= 3,570 cycles
     - 2,933
     - lp-full-2 bench
   * - multiply-accumulators per engine
     - 4 to 16
     - 8
     - lp-full-2 bench
   * - placed cells
     - about 50,000
     - 55,840 placed (47,217 synthesized), 533 of them spares
     - lp-full-2
   * - utilization of the L
     - start at 54%
     - 56.9% placed
     - lp-own-2
   * - signal layers
     - M1 to M7
     - M2 to M7 used, none above
     - lp-full-2
   * - static IR drop per rail at SS
     - <= 2% (1% for the macro's own grid)
     - 0.44% VDD, 0.80% VSS (estimate)
     - lp-full-2
   * - SLVT share of cells
     - <= 35%
     - 0% (15.8% LVT)
     - lp-own-2
   * - scan
     - 8 chains, full scan
     - 8 chains of 1,125 to 1,126 flops with the 41 spare flops, shift simulated through all
     - lp-own-2
   * - power at SS, workload run
     - (reported)
     - 54.0 mW, of which 45.1 mW in the macros (38.0 of them the specified macro powers); idle 2.4 mW, shift 7.8 mW (estimates; goals 72, 5 and 10.0 mW)
     - lp-full-2, lp-own-2
   * - outline
     - L-shaped, wider than tall
     - as release 1.0.1, LEF abstract the same file
     - lp-own-2
   * - DRC and LVS
     - clean
     - 0 router markers, drc (default draw) and lvs pass
     - lp-full-2
   * - coverage of the RTL
     - 90% lines and branches
     - 100% and 100% (release 1.1's bench; 99.1% of branches before nine listed exclusions of gated else arms)
     - lp-full-2, lp-cov-2
   * - mutants caught
     - 85% and 70%
     - 96.7% and 90% (a macro gate's enable stuck at 1 survives the bench; check-macro-gates catches it)
     - lp-full-2
   * - Liberty port slacks against extracted timing
     - within 10 ps
     - within 7.6 ps on all 3,645
     - lp-own-2
   * - two-instance abutment, feed path at SS and FF
     - setup and hold met
     - setup +399.5 ps at SS, hold +100.2 ps at FF from the Liberty views (+400.5 and +100.2 flat)
     - lp-own-2
   * - equivalence with the RTL
     - proved
     - rtl and equiv pass, every register paired by name; the equivalence checker proves the placed netlist equal to the release's RTL
     - lp-full-2, lp-2

Open items
----------

* DRC ran on the 10 um windows that the sign-off command draws. Six draws
  (the default and seeds 1 to 5) covered 133 of the 266 windows (50%) with no
  marker (lp-drc). The rest of the die was not checked by the deck.
* One mutant of the sign-off command's draw survives (a level buffer's macro
  gate enable stuck at 1), because an open macro gate changes only power and
  the bench is release 1.1's. The figure is 29 of 30 against release 1.1's
  30 of 30, and ``check-macro-gates`` catches it. Nine else arms of the gated
  register banks are reached only in scan shift and are excluded from
  coverage with that reason.
* The function is held to release 1.1's by the bench, bit-exact on every
  candidate with the same cycle counts, and not by a proof. The equivalence
  checker compares macros at their pins, where the gated clocks differ by
  design (eq-11). Each netlist is proved equal to its own RTL.
* The macro saving rests on the macro views, which charge every clock edge.
  A real memory's deselected clock power is lower, so that part of the
  saving is an upper bound.
* The register bank gates keep each bank's load condition inside the gated
  process, so synthesis builds a hold path for all 4,194 flops behind them.
  Only 634 of them (the level, reconstruction and residual read registers
  and the two configuration copies) load on every edge that their gate
  passes, and there that logic is dead. It takes 776 cells, 61.9 um2 (0.8% of
  the standard-cell area) and 4.4 uW of the 54.0 mW workload power, by
  ``scripts/hold_mux_cost.py`` on the routed netlist with the power check's
  per-instance figures (lp-holdmux). The other 3,560 sit in queues, FIFOs,
  row slots and the sample buffer, where an entry that is not written must
  hold. Taking the condition out of those processes is a small cleanup for
  the next base rather than a power saving, and it cannot change in a
  metal-only release.

Release 1.2
===========

Release 1.2 adds ``segura_tq_1100``, the lane of release 1.1 implemented
from synthesis for a 1.1 GHz core clock (909 ps). It has the lane id in the
header and reads ID 0x5E67_0002. It is built in the outline, pins and pin
order of release 1.0.1, and its LEF abstract is the same file as release
1.0.1's (``make check-lef-grade``).

How it was made
---------------

The grade is built from release 1.1's patched sources by the same flow
scripts in a second make with the settings of ``grade/segura_tq_1100.mk``,
into ``build/segura_tq_1100/``. It has its own constraints
(``constraints/segura_tq_1100_*.sdc``), with the port budgets kept in
picoseconds. Synthesis maps for the new period from LVT and RVT and names
the registers as the sign-off command's RTL reader names them. A
design-rule repair follows the routed hold repair. The run record (Release
1.2: the 1.1 GHz grade) gives the details.

Its routed layout, with the same floorplan, macros and pins, is
``doc/images/segura_tq_1100.png``, made by ``make grade-image`` on the layout
of grade-4.

Results
-------

The sign-off run grade-full-3, on the layout of commit 2432638 (grade-4),
ended in SIGNOFF PASS (29 checks). Setup is +28.0 ps at SS and hold +15.6 ps
at FF, with no SLVT cell, and the workload run takes 94.9 mW at 1.1 GHz.
Every check of our own passes on it (grade-own-4). The grade's limits are
those of the specification with the core clock at 1.1 GHz.

Release-4 ran ``make signoff`` on a clean checkout of commit df79109 in
137 minutes. Releases 1.0.1 and 1.1 came out byte for byte as in release-2
and eco-full, and ended in SIGNOFF PASS and SIGNOFF OPEN (the rtl check
alone) as before. The grade came out byte for byte as grade-4 and ended in
SIGNOFF PASS (30 checks, lock and record compared). The three abstracts were
the same file, and every check of our own passed on all three, so ``make
signoff`` exited 0. The grade's configuration with the release bars on the
same build (grade-release) ended in SIGNOFF PASS (29 checks, nothing open).
CI (``make ci``) passed on the same commit in 8 minutes (10 steps). The
grade is signed off by ``signoff/segura_tq_1100.toml``.

Figures
-------

The figures against the targets of the specification, with the run that
made each:

.. list-table::
   :header-rows: 1
   :widths: 30 20 35 15

   * - target
     - limit
     - result
     - run
   * - core clock, setup at SS with 5% OCV and 30 ps uncertainty
     - 1.1 GHz, slack >= 0
     - +28.0 ps at 909 ps (register to register in the quantizer)
     - grade-full-3
   * - hold at FF (and SS, TT), both modes
     - slack >= 0 with 10 ps uncertainty
     - +15.6 ps (SS +42.6, TT +25.7)
     - grade-full-3
   * - fabric clock, 400 MHz, asynchronous
     - slack >= 0
     - met
     - grade-full-3
   * - scan shift, 100 MHz
     - slack >= 0
     - setup +4,763 ps, hold +15.6 ps
     - grade-full-3
   * - core_clk insertion delay at SS / FF
     - <= 350 ps
     - SS 214 to 240 ps, FF 128 to 152 ps
     - grade-own-4
   * - core_clk skew at SS / FF
     - <= 80 ps
     - SS 26 ps, FF 24 ps; 23.0 ps by sign-off
     - grade-own-4, grade-full-3
   * - north-to-south feed latency
     - <= 2 cycles
     - 1 cycle
     - grade-full-3 bench
   * - port budgets (feed 450/550 ps, east 450 ps, AHB 1.0 ns)
     - as locked
     - as release 1.0.1 picoseconds at 909 ps; sdc and slack checks pass
     - grade-full-3
   * - throughput, 32x32 unit (scaled to 8 MACs)
     - <= 28,350 cycles
     - 21,735
     - grade-full-3 bench
   * - throughput, 16x16 unit (scaled to 8 MACs)
     - <= 3,570 cycles
     - 2,933
     - grade-full-3 bench
   * - multiply-accumulators per engine
     - 4 to 16
     - 8
     - grade-full-3 bench
   * - placed cells
     - about 50,000
     - 54,668 placed (47,795 synthesized)
     - grade-full-3
   * - utilization of the L
     - start at 54%
     - 54.5% at the floorplan, 56.6% placed
     - grade-own-4
   * - signal layers
     - M1 to M7
     - M2 to M7 used, none above
     - grade-full-3
   * - static IR drop per rail at SS
     - <= 2% (1% for the macro's own grid)
     - 0.59% VDD, 0.88% VSS with the SRAM powers scaled to 1.1 GHz (estimate)
     - grade-full-3
   * - SLVT share of cells
     - <= 35%
     - 0% (18.4% LVT)
     - grade-own-4
   * - scan
     - 8 chains, full scan
     - 8 chains of 1,120 to 1,121 flops, shift simulated through all
     - grade-own-4
   * - power at SS, workload run
     - (reported)
     - 94.9 mW at 1.1 GHz, of which 80.2 mW in the macros; idle 21.3 mW, shift 10.3 mW (estimates)
     - grade-full-3, grade-4
   * - outline
     - L-shaped, wider than tall
     - as release 1.0.1, LEF abstract the same file
     - grade-own-4
   * - DRC and LVS
     - clean
     - 0 router markers, drc and lvs pass
     - grade-full-3
   * - coverage of the RTL
     - 90% lines and branches
     - 100% and 100% (release 1.1's bench)
     - grade-full-3
   * - mutants caught
     - 85% and 70%
     - 100% and 90%
     - grade-full-3
   * - Liberty port slacks against extracted timing
     - within 10 ps
     - within 5.1 ps on all 3,645
     - grade-own-4
   * - two-instance abutment, feed path at SS and FF
     - setup and hold met
     - setup +325.5 ps at SS, hold +84.6 ps at FF from the Liberty views (+326.8 and +84.6 flat)
     - grade-own-4
   * - equivalence with the RTL
     - proved
     - rtl and equiv pass, every engine register paired by name; the equivalence checker proves the placed netlist equal to the release 1.1 RTL
     - grade-full-3, grade-3

Open items
----------

* DRC ran on the 10 um windows that the sign-off command draws. Four draws
  (the default and seeds 1 to 3) covered 119 of the 266 windows (45%) with no
  marker (grade-drc). The rest of the die was not checked by the deck.
* The worst path, in the quantizer's product, has +28.0 ps at sign-off. No
  useful skew or tree change was needed or tried.
* The grade runs release 1.1's bench, which simulates one lane (see release
  1.1).

Release 1.1
===========

Release 1.1 is a functional ECO on the routed database of release 1.0.1.
The header beat of every result packet carries the lane id in bits [21:19],
and the ID register reads 0x5E67_0002.

How it was made
---------------

The RTL and test changes are patches in ``eco/`` that make applies to a copy
under the build folder. ``flow/eco_release_1_1.tcl`` makes the change on the
routed database into ``build/segura_tq_eco/``. It adds four cells, swaps
three OA22 gates for OA222 in place, reconnects two pins, removes 18 fillers
and routes 23 nets again, and no start cell moves. Its layout is therefore
release 1.0.1's with four cells added and three gates widened in place. The
equivalence checker proves its netlist equal to the patched RTL, the patched
bench passes on it, and its views and every check of our own pass. The run
record (Release 1.1: the ECO on the routed macro) gives the details.

Sign-off
--------

The sign-off runs eco-full and release-3 (commit 8bcbbb0) ended in SIGNOFF
OPEN. Every other check passed, 29 in eco-full and 30 in release-3, which
also compared the record. The rtl check stays open on a ``tool:`` row in
``tb/pending``. Under its default draw it paired only 8,071 of the 8,967
registers and flagged registers that the edit does not touch, while the
same netlist passes with another draw. Release 1.1 is therefore not signed
off by the command, and the equivalence proof of ``make eco-equivalence``
stands in for that one check. The check was tried again with the sign-off
command 1.6d (eco-rtl-retry, release-4, eco-rtl-retry-2 and
eco-rtl-retry-3) and is open as before.

The check's ``points.txt`` shows the cause. The released netlist names the
bits of the engines' accumulator and product arrays by element, while the
check's RTL reader names them by first index and bit, so 897 registers can
be paired only by the draw (Release 1.2: the 1.1 GHz grade, section Retry
of release 1.1's rtl check). The released netlist keeps its names, and the
grade is synthesized with the reader's naming and pairs them all.

Release-3 ran ``make signoff`` for the first two releases on commit 8bcbbb0.
Release 1.0.1 came out byte for byte as in release-2 and ended in SIGNOFF
PASS. Release 1.1 came out byte for byte as in eco-full and ended in
SIGNOFF OPEN with the rtl check alone open. The equivalence proof of release
1.1 passed, the abstracts of the two releases were the same file, and every
check of our own passed on both, so ``make signoff`` exited 0. CI (``make
ci``) passed on the same commit in 11 minutes. Release 1.1 is checked by
``signoff/segura_tq_eco.toml``.

Figures
-------

The figures against the targets of the specification, with the run that
made each:

.. list-table::
   :header-rows: 1
   :widths: 30 20 35 15

   * - target
     - limit
     - result
     - run
   * - core clock, setup at SS with 5% OCV and 30 ps uncertainty
     - 1.0 GHz, slack >= 0
     - +41.5 ps
     - eco-full
   * - hold at FF (and SS, TT), both modes
     - slack >= 0 with 10 ps uncertainty
     - +15.7 ps (SS +42.9, TT +25.5)
     - eco-full
   * - fabric clock, 400 MHz, asynchronous
     - slack >= 0
     - met
     - eco-full
   * - scan shift, 100 MHz
     - slack >= 0
     - as release 1.0.1
     - eco-full
   * - core_clk insertion delay at SS / FF
     - <= 350 ps
     - as release 1.0.1
     - eco-own
   * - core_clk skew at SS / FF
     - <= 80 ps
     - as release 1.0.1
     - eco-own, eco-full
   * - north-to-south feed latency
     - <= 2 cycles
     - 1 cycle
     - eco-full bench
   * - port budgets (feed 450/550 ps, east 450 ps, AHB 1.0 ns)
     - as locked
     - as release 1.0.1
     - eco-full
   * - throughput, 32x32 unit (scaled to 8 MACs)
     - <= 28,350 cycles
     - 21,735
     - eco-full bench
   * - throughput, 16x16 unit (scaled to 8 MACs)
     - <= 3,570 cycles
     - 2,933
     - eco-full bench
   * - multiply-accumulators per engine
     - 4 to 16
     - 8
     - eco-full bench
   * - placed cells
     - about 50,000
     - 53,224 placed
     - eco-full
   * - utilization of the L
     - start at 54%
     - 56.3% placed
     - eco-own
   * - signal layers
     - M1 to M7
     - as release 1.0.1
     - eco-full
   * - static IR drop per rail at SS
     - <= 2% (1% for the macro's own grid)
     - as release 1.0.1 (estimate)
     - eco-full
   * - SLVT share of cells
     - <= 35%
     - 0%
     - eco-own
   * - scan
     - 8 chains, full scan
     - as release 1.0.1
     - eco-own
   * - power at SS, workload run
     - (reported)
     - 86.3 mW, 73.0 mW in the macros (estimate)
     - eco-full
   * - outline
     - L-shaped, wider than tall
     - as release 1.0.1, LEF abstract the same file
     - eco-own
   * - DRC and LVS
     - clean
     - as release 1.0.1
     - eco-full
   * - coverage of the RTL
     - 90% lines and branches
     - 100% and 100% (patched RTL and bench)
     - eco-full
   * - mutants caught
     - 85% and 70%
     - 100% and 90%
     - eco-full
   * - Liberty port slacks against extracted timing
     - within 10 ps
     - within 8.5 ps on all 3,645
     - eco-own
   * - two-instance abutment, feed path at SS and FF
     - setup and hold met
     - as release 1.0.1
     - eco-own
   * - ECO edit on the released layout
     - no start cell moved
     - 4 cells added, 3 swapped, 0 moved (frozen check and goals)
     - eco-full
   * - equivalence with the RTL
     - proved
     - proved by the equivalence checker; equiv passes, rtl open (``tool:``)
     - eco-full

Open items
----------

* The rtl check of the sign-off command, as above.
* DRC ran on the default draw of the sign-off command only.
* The testbench simulates one lane, as the sign-off command requires, so the
  second lane of the lane id run is traffic on the feed bus only (Testbench,
  section What is not covered).

Release 1.0.1
=============

Release 1.0.1 is the first layout of the lane, and it is what ``rtl/``,
``tb/``, ``constraints/`` and ``flow/`` build into ``build/segura_tq/``. It
differs from release 1.0 only in its functional Liberty models, whose
``core_rst_n`` arcs now agree with flat timing (Hand-off views and their two
checks, section Release 1.0.1), and in a make rule for the pictures.

The RTL in ``rtl/`` is frozen at the content of release 1.0 (commit f357b20
and the one later change aa9867e, the unit queue's unreachable second
entry). The design is one flat level, so the sign-off run's timing is its
flat timing.

The routed macro (219.9 x 124.2 um, supply straps hidden) is
``doc/images/segura_tq.png``, made by ``make image``. The ten SRAMs line the
north edge, and the south-east notch is kept free for the mode-decision
block's prediction buffer.

Results
-------

full-4 is the whole sign-off run on the layout of commit 5935864, which
release-1 (444d082) and release-2 (9048034) rebuilt unchanged. own-4 is the
checks of our own on that layout, and release-2 ran them again with the
same figures.

Release-2 ran ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit 9048034. It rebuilt every stage from synthesis to GDS, byte for byte
the routed layout of release 1.0, and ended in SIGNOFF PASS (29 checks, lock
and record compared), with every check of our own passing. Release 1.0.1 is
signed off by ``signoff/segura_tq.toml``. The run record (Release candidate,
1.0 and 1.0.1) gives the details.

Figures
-------

The figures against the targets of the specification, with the run that
made each:

.. list-table::
   :header-rows: 1
   :widths: 30 20 35 15

   * - target
     - limit
     - result
     - run
   * - core clock, setup at SS with 5% OCV and 30 ps uncertainty
     - 1.0 GHz, slack >= 0
     - +41.5 ps (register to register in the forward engine)
     - full-4
   * - hold at FF (and SS, TT), both modes
     - slack >= 0 with 10 ps uncertainty
     - +15.7 ps (SS +42.9, TT +25.5), at least +10 ps kept for the array
     - full-4
   * - fabric clock, 400 MHz, asynchronous
     - slack >= 0
     - met (included in the figures above)
     - full-4
   * - scan shift, 100 MHz
     - slack >= 0
     - setup +4,765 ps, hold +15.7 ps
     - full-4
   * - core_clk insertion delay at SS / FF
     - <= 350 ps
     - SS 215 to 261 ps, FF 131 to 158 ps
     - own-4
   * - core_clk skew at SS / FF
     - <= 80 ps
     - SS 46 ps, FF 27 ps over every flop and SRAM clock pin; 28.1 ps by sign-off
     - own-4, full-4
   * - north-to-south feed latency
     - <= 2 cycles
     - 1 cycle (checked on every beat by the testbench)
     - full-4
   * - port budgets (feed 450/550 ps, east 450 ps, AHB 1.0 ns)
     - as locked
     - in the SDC, sdc and slack checks pass
     - full-4
   * - throughput, 32x32 unit (scaled to 8 MACs)
     - <= 28,350 cycles
     - 21,735
     - full-4
   * - throughput, 16x16 unit (scaled to 8 MACs)
     - <= 3,570 cycles
     - 2,933
     - full-4
   * - multiply-accumulators per engine
     - 4 to 16
     - 8
     - full-4
   * - placed cells
     - about 50,000
     - 53,220 placed (46,182 synthesized), ten SRAMs
     - full-4
   * - utilization of the L
     - start at 54%
     - 54.2% at the floorplan, 56.3% placed
     - own-4
   * - signal layers
     - M1 to M7
     - M2 to M7 used, none above
     - full-4
   * - static IR drop per rail at SS
     - <= 2% (1% for the macro's own grid)
     - 0.54% VDD, 0.80% VSS (estimate)
     - full-4
   * - SLVT share of cells
     - <= 35%
     - 0%
     - own-4
   * - scan
     - 8 chains, full scan
     - 8 chains of 1,120 to 1,121 flops, shift simulated through all
     - own-4
   * - power at SS, workload run
     - (reported)
     - 86.3 mW, of which 73.0 mW in the macros (estimate); idle 19.5 mW, shift 10.0 mW (estimates)
     - full-4, own-4
   * - outline
     - L-shaped, wider than tall
     - 219.9 x 124.2 um die, 55.0 x 41.6 um notch
     - full-4
   * - DRC and LVS
     - clean
     - 0 router markers, drc and lvs pass
     - full-4
   * - coverage of the RTL
     - 90% lines and branches
     - 100% and 100% (six listed exclusions)
     - full-4
   * - mutants caught
     - 85% and 70%
     - 100% and 90%
     - full-4
   * - Liberty port slacks against extracted timing
     - within 10 ps
     - within 8.4 ps on all 3,645 port paths of both modes at SS, TT and FF (``core_rst_n`` within 0.02 ps)
     - release-2
   * - two-instance abutment, feed path at SS and FF
     - setup and hold met
     - setup +447.3 ps at SS, hold +88.1 ps at FF from the Liberty views (+448.2 and +88.1 flat); pins and straps meet
     - own-4
   * - equivalence with the RTL
     - proved
     - the rtl and equiv checks pass
     - full-4

Open items
----------

* DRC ran on the 10 um windows that the sign-off command draws. Seven draws
  (the default and seeds 1 to 6) covered 148 of the 266 windows outside the
  notch (56%) with no marker. The rest of the die was not checked by the
  deck.
