===========================
Segura-TQ integration notes
===========================

The Segura-TQ macro is placed eight times in a column beside the
mode-decision block, every copy from the same layout and in the same
orientation. The copies abut north to south, so the feed bus passes from one
copy's south pins straight into the next copy's north pins. Ports, protocols
and registers are given in the Segura-TQ interface specification, and the
sizes and margins below are derived in the Segura-TQ specification. Figures
name the run that made them, as listed in ``runs/README.rst``.

Outline and array
=================

The die is an L of 219.888 by 124.2 um with a notch of 54.972 by 41.58 um at
its south-east corner. The macro puts no cell, wire or supply shape in the
notch. It holds the mode-decision block's prediction buffer for the same
lane, and nothing else of the chip's may be placed there.

The kit's technology LEF has no OVERLAP layer, so the abstract's SIZE is the
bounding box of the L, and its obstructions cover the L only. A router sees
the notch free on every layer. A placer takes the SIZE as the macro's
footprint, so it puts no standard cell in the notch by itself and reports
the prediction buffer as overlapping the macro. The prediction buffer is
therefore placed as a fixed instance in the notch, and that overlap of the
two boxes is expected.

Copy k (counting from 0 at the top) sits directly below copy k - 1, with the
same x origin and orientation, its north edge on the south edge of the copy
above. A copy mirrored or shifted in x no longer meets its neighbour's pins.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 18 52 10 20

   * - edge
     - ports
     - pins
     - layer
   * - north
     - ``feed_in_data``, ``feed_in_valid``, ``feed_in_last``, ``feed_in_tag``
     - 69
     - M5
   * - south
     - ``feed_out_*``, each at the x offset, layer and size of its north
       twin
     - 69
     - M5
   * - east, above the notch
     - ``result_data``, ``result_valid``, ``result_last``, ``result_ready``,
       ``feed_credit``
     - 68
     - M4
   * - west
     - AHB-Lite (87), ``core_clk`` at mid-edge, ``fabric_clk``,
       ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 108
     - M4
   * - over the die
     - ``VDD``, ``VSS`` straps
     - 10 + 10
     - M9

The sender drives the north pins of the top copy, and the south pins of the
bottom copy are left unconnected. Each copy registers the bus once, so a beat
reaches copy k k cycles after it reaches the top copy. The north-to-south
latency of one cycle is within the specification's limit of two. The result
stream and ``feed_credit`` of each copy leave on the east edge above the
notch.

Timing at the boundary
======================

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the macro
     - outside driver or load
   * - ``feed_in_*``
     - 450 ps
     - BUFx4 (RVT)
   * - ``feed_out_*``
     - 550 ps
     - 3 fF
   * - ``result_*``, ``feed_credit``
     - 450 ps in and out
     - BUFx4, 10 fF
   * - ``ahb_*``, ``scan_in[7]`` in mission mode
     - 1.0 ns in and out, of 2.5 ns
     - BUFx4, 10 fF
   * - ``scan_in[6:0]``, ``scan_out`` in mission mode
     - 450 ps
     - BUFx4, 10 fF
   * - every port in scan shift
     - 2.0 ns of 10 ns
     - BUFx4, 10 fF

The budgets count from the clock edge at the mean arrival at the macro's
registers. The sender and the result receiver must meet them, drive the
inputs at least as strongly as a BUFx4, and load the east outputs with no
more than 10 fF.

Between two copies the feed path is one cycle, 450 ps inside the upper copy
and 550 ps inside the lower one, so the abutted pair has a whole core cycle
for it.

Clocks
======

``core_clk`` (1.0 GHz) enters at the middle of the west edge and
``fabric_clk`` (400 MHz, asynchronous to ``core_clk``) beside it. The macro
builds its own tree from each pin. On the routed macro of release 1.0 the
figures at the pins are (own-4, from the checks of our own):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``core_clk`` insertion delay, pin to every flop and SRAM clock pin
     - 215 to 261 ps
     - 131 to 158 ps
   * - ``core_clk`` skew over the same pins
     - 46 ps
     - 27 ps
   * - ``fabric_clk`` insertion delay
     - mean 60 ps
     - mean 36 ps
   * - slew at ``core_clk`` driven by a BUFx4, and the pin's load
     - 19 ps into 2.35 fF
     - 10 ps into 2.81 fF

The specification allows 350 ps of insertion and 80 ps of skew. The
insertion delay counts from the clock edge at the pin, with the BUFx4 that
the constraints put there, so the chip's tree must deliver the edge to the
eight ``core_clk`` pins with a slew no worse than that and with equal
arrival. The port budgets count from the mean arrival at the registers,
which lies 232 ps after the pin at SS and 142 ps at FF.

The feed path between two copies tolerates skew between their ``core_clk``
pins. From the abutment check of own-4, the lower copy's clock may arrive up
to 88.1 ps later than the upper copy's (hold at FF) or up to 447.3 ps
earlier (setup at SS). The chip's tree should keep neighbouring pins well
inside the smaller figure, since its own skew and variation come on top.

Resets
======

``core_rst_n`` is active low and asynchronous at the pin. It must be held low
for at least three ``core_clk`` cycles with the clock running, because every
flop resets synchronously. The internal core reset follows within three
cycles and stays asserted for 16 cycles after the release has been
synchronized, so beats pass again from the 19th or 20th core edge after the
pin rises. ``ahb_hresetn`` is the AHB-Lite reset, asserted and released
synchronously to ``fabric_clk``, which must run during it.

The two resets are independent and may come in either order. A fabric reset
touches only the bridge's fabric side, and during a core reset every AHB
transfer is answered with ERROR. The array must reset the core domain of all
eight copies together with the sender, so that the sender's credit count
returns to zero with the lanes' credited bits and no unit is cut in the
middle of the column. A core reset of one copy alone would cut the beats
passing through to the copies below. The result receiver discards a packet
that a core reset has cut short.

``scan_en`` and ``test_mode`` are held low in mission mode. With
``test_mode`` high the internal core reset skips its 16-cycle stretch, so
test patterns leave reset three cycles after the pin rises.

Registers
=========

Each copy is an AHB-Lite slave with a 4 KiB window, selected by its own
``ahb_hsel``. Only 32-bit word accesses are supported. ``ahb_haddr[1:0]``
and ``ahb_hsize`` are ignored, so a narrower write writes the whole word.
After reset every copy has lane id 0 and is disabled, so software writes a
distinct CONFIG.lane_id (0 to 7) to each copy before it sets CONFIG.enable.
An access takes 5 or 6 wait states after an idle spell and up to 11 when it
follows another at once.

Power
=====

.. list-table::
   :header-rows: 1

   * - mode at SS (0.63 V, 100 C)
     - power
     - made by
   * - mission mode, the workload run of the testbench at 1 GHz
     - 86.3 mW, of which 73.0 mW in the macros
     - the sign-off command's power check, full-4
   * - idle, clocks running, every unit clock gate closed
     - 19.5 mW
     - ``make power-modes``, own-4
   * - scan shift at 100 MHz, half the flops toggling each cycle
     - 10.0 mW
     - ``make power-modes``, own-4
   * - leakage
     - 1.44 mW
     - the sign-off command's power check, full-4

All figures are estimates, because the SRAM and regfile views are typical
only. Mission mode counts the specification's stated macro powers (38 mW for
the ten macros). The idle and shift figures take the macro views as they
are: they charge every clock edge at a macro pin and nothing for an access,
so most of the idle figure is the macros' clock pins.

The supply pins are ten M9 straps of each net, 1.6 um wide, ``VSS`` and
``VDD`` alternating every 10.8 um with each net at a pitch of 21.6 um. The
first ``VSS`` strap starts 5.08 um and the first ``VDD`` strap 15.88 um from
the west edge. The straps of every copy therefore lie on the same x and meet
those of the copies above and below. The five straps east of the notch's west
edge run from the top of the notch (42.58 um) to the north edge. M8 and M9
inside the macro carry power only, and the chip's grid connects to the M9
straps along the whole column.

Static IR drop is judged at SS (0.63 V) with the workload's power. Of the
specification's 2% per rail, the macro takes 1% (6.3 mV) from its M9 pins to
its cells, and 1% is left for the chip's grid up to those pins. The macro's
own drop is 0.54% (3.4 mV) on VDD and 0.80% (5.1 mV) on VSS (full-4), which
leaves the chip 1.46% on VDD and 1.20% on VSS of the rail.

Hand-off views
==============

``make views`` writes the views of the routed macro into ``views/`` in the
build folder and then holds them to the routed DEF. Each corner is written in
a layout session of its own, with only that corner's cell views loaded,
because with several corners loaded every model takes the slow corner's
clock-to-output. The session writes the functional model first, then drops
the functional constraints and writes the shift model from the shift SDC.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - content
   * - GDS
     - ``segura_tq.gds``
     - the merged layout that sign-off reads (the kit has no layout for its
       SRAM macros, so those cells stay empty)
   * - LEF
     - ``segura_tq.lef``
     - a CLASS BLOCK abstract whose SIZE is the die box (219.888 by
       124.2 um), with every signal pin as placed, the M9 straps as the
       ``VDD`` and ``VSS`` pins, and obstructions on every layer that the
       macro uses
   * - Liberty
     - ``segura_tq_func_ss.lib``, ``_func_tt.lib``, ``_func_ff.lib``,
       ``segura_tq_shift_ss.lib``, ``_shift_tt.lib``, ``_shift_ff.lib``
     - timing models of each mode at each corner, written from the routed
       macro with its extracted parasitics. The chip times mission mode with
       the ``func`` models and scan test with the ``shift`` models.
   * - netlist
     - ``segura_tq.v``, ``segura_tq_phys.v``
     - the routed netlist without fill and tap cells, and the same with them
       and with every supply connection, for LVS and power
   * - SPEF
     - ``segura_tq_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the routed macro
   * - SDC
     - ``segura_tq_func.sdc``, ``segura_tq_shift.sdc``
     - the constraints of each mode, with propagated clocks and a fixed
       reference register for the port budgets

In the abstract, each layer's obstruction is drawn as an L of two
rectangles, the west arm over the full height and the east arm above the
notch, and a comment in the LEF says so. After writing, ``scripts/check_views.py`` holds the views to the
routed DEF. It finds the SIZE equal to the die box, every pin at the DEF's
position, layer and size, each ``feed_out`` pin at the x, layer and size of
its ``feed_in`` twin, ``VDD`` and ``VSS`` on M9, every metal layer obstructed
over exactly the L, nothing in the notch, and an area and a leakage in each
Liberty model.

The Liberty area is the footprint of the L (25,024 um2), since the notch is
counted with the mode-decision block. Its leakage is the power report's total
at that corner. The ten SRAM and regfile models give 1.29 mW of it at every
corner, because they are typical only, so every figure that rests on them is
an estimate. Both models of a corner carry the leakage of the functional
mode.

Each SDC holds ``scan_en`` and ``test_mode`` constant (0 in ``func``, 1 in
``shift``), so the models give those two pins a capacitance and no arcs. The
chip must hold them low in mission mode and high during shift. In the
``func`` models, ``scan_in[0]`` to ``scan_in[6]`` and ``scan_out`` keep the
arcs of the feed budget on ``core_clk`` that the functional SDC gives them.
``scan_in[7]`` feeds the ``fabric_clk`` flops at the head of chain 7, so it
has the AHB budget and arcs to ``fabric_clk``. The ``shift`` models time
every port against the 100 MHz tester clock on both clock pins.

The asynchronous reset ``core_rst_n`` is bounded to one core period from the
pin to the reset synchronizer by ``set_max_delay -ignore_clock_latency``. The
model writer ignores that bound and would write a plain setup arc to
``core_clk``, which subtracts the clock latency at the synchronizer's first
flop and so reads about 210 ps optimistic at SS. Since release 1.0.1 the pin's
arcs in each ``func`` model come from a second model, written in the same
session with an ideal clock of no latency at that flop, so its setup arc
holds the data delay and the flop's setup time alone. Only the pin's group
is taken from the second model, because its minimum clock tree path is 0.
Under the same latency-free bound at the chip, the arc then agrees with the
macro's extracted timing within 0.03 ps at SS, TT and FF
(the Liberty check on the layout of release 1.0). The chip keeps the
bound as it is and needs no margin of its own for the pin.

The models are written from copies of the two mode SDCs without
``set_driving_cell`` on ``core_clk`` and ``fabric_clk``. A timing-model
writer can fold the clock port's driver, about 25 ps, into every arc, and
port slacks in the views must agree with the macro's extracted timing within
10 ps. On the layout of 94928c2, SS models written with and without the
driver agreed within 0.1 ps on every arc, so with this writer the copy is a
guard.

The block's derates (5% on cells and nets, 10% on the SRAMs) reach only some
arcs. In the same comparison at SS, a model written without them differed by
up to 34 ps in its setup and hold arcs and by 47 ps in the minimum period,
but its clock-to-output arcs and clock latencies were the same within 0.1 ps.
The output arcs therefore carry no derate, and take it from the
chip's own 5% derate on cell delays, which applies to the macro's arcs as to
any cell.

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
extraction. They differ only in the last digit of a few values, because the
extractor runs on several threads.

The SDC views are the committed constraints with the sign-off port budget
helper replaced by its result on this layout. The clocks are propagated, and
each clock's budgets count from the register nearest its mean arrival at SS.
On the layout of 94928c2 these files gave the flow's own worst slacks at SS in
both modes, and at FF a setup slack 1.4 ps better than the flow's, whose
reference register is chosen over both corners. The chip must change three
things before it applies them to the macro in place. The clocks must be
created at the chip's own sources, the names of pins and ports must take the
instance path, and the port delays, drivers and loads must be replaced by
those of the real neighbours.

Release 1.1
===========

Release 1.1 is a functional ECO on the routed macro of release 1.0.1. Two
things change, both visible to software and to the result receiver:

* the header beat of every result packet carries CONFIG.lane_id in bits
  [21:19], so that a receiver that merges the eight lanes' streams into one
  queue can tell the packets apart without a port for each lane;
* the ID register reads 0x5E67_0002 in place of 0x5E67_0001, so that software
  can tell the two releases apart.

The interface specification gives the rule for a write of CONFIG.lane_id
while packets are in flight. A receiver that keeps the lane ids fixed after
reset, as the array does, sees every packet of a lane carry that lane's id.

Nothing else changes. The outline, the pins and their order, the abstract,
the clock tree and the place of every cell of release 1.0.1 are kept, so the
chip's floorplan, its pin routing and its clock planning stay as they are.
The LEF abstract of release 1.1 is the same file as that of 1.0.1
(``make check-lef-eco``). The edit adds four cells and widens three gates in
place, and only 23 nets are routed again. The Liberty models, SPEF, netlists
and GDS of release 1.1 are written from its own routed database into
``build/segura_tq_eco/views/``, and the Liberty and abutment checks run on
them as on the base.

Each release is built from the same checkout. ``make`` builds release 1.0.1,
``make release-1.1`` builds release 1.1 on it, and ``make signoff`` builds
every release from a clean build folder and signs off each. The record of the edit, its timing and
its sign-off is ``runs/eco_release_1_1.rst``.

Release 1.2: the 1.1 GHz grade
==============================

Release 1.2 adds a second hardened grade of the lane, ``segura_tq_1100``,
for a column of lanes clocked at 1.1 GHz. It has the function of release 1.1
(the lane id in the header, ID 0x5E67_0002) and is implemented from
synthesis for a 909 ps core clock. Releases 1.0.1 and 1.1 are unchanged and
are built from the same checkout byte for byte.

Choosing a grade
----------------

A chip whose column runs at 1.0 GHz takes release 1.1 (or 1.0.1, without
the lane id). A chip whose column runs at 1.1 GHz takes the grade. The
1.0 GHz releases are not timed above 1.0 GHz and must not be clocked faster.
Clocked at 1.0 GHz, the grade's setup margins only grow, since its port
budgets are the same in picoseconds and hold does not depend on the period,
but it was signed off at 909 ps only. All eight copies of a column are of one grade, because the
feed path between abutted copies is checked between two copies of the same
grade. The views of both carry the cell name ``segura_tq``, so a chip
takes the views of one grade into its build.

What is the same
----------------

* The outline, notch, pins, pin order and supply straps. The grade's LEF
  abstract is the same file as that of release 1.0.1
  (``make check-lef-grade``), so the chip's floorplan, array sites, pin
  routing and grid do not change with the grade.
* The function, registers, reset behaviour and cycle counts of release 1.1,
  and the throughput in cycles (21,735 cycles for a 32x32 unit and 2,933 for
  a 16x16 unit at eight multiply-accumulators per engine).
* The port budgets in picoseconds: feed in 450 ps, feed out 550 ps, result
  stream and credit 450 ps each way, AHB 1.0 ns. The neighbours' paths keep
  their budgets; the macro takes the shorter period inside itself.
* Scan: eight chains, shifted at 100 MHz with the shift models.

What differs
------------

* The core clock: the grade's constraints clock ``core_clk`` at 909 ps, and
  its crossings and reset pin are bounded by 909 ps. Its functional SDC
  view is ``build/segura_tq_1100/views/segura_tq_func.sdc``.
* The Liberty models, SPEF and netlists: the grade is a different netlist
  and layout (synthesized for 909 ps with more LVT cells and no SLVT), so
  its models must be used with it. They are written into
  ``build/segura_tq_1100/views/`` in the same way, one session a corner.
* Power: the workload run at 1.1 GHz is higher than release 1.0.1's at
  1.0 GHz (see the table below), and the SRAM powers for IR scale with the
  clock.
* The clock tree: insertion delay and skew differ slightly (table below).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1 at 1.0 GHz
     - the grade at 1.1 GHz
   * - setup slack at SS, hold slack at FF (sign-off)
     - +41.5 ps, +15.7 ps (full-4)
     - +28.0 ps, +15.6 ps (grade-full-3)
   * - ``core_clk`` insertion delay at SS and FF (our own check)
     - 215 to 261 ps, 131 to 158 ps (own-4)
     - 214 to 240 ps, 128 to 152 ps (grade-own-4)
   * - ``core_clk`` skew at SS and FF (our own check)
     - 46 ps, 27 ps (own-4)
     - 26 ps, 24 ps (grade-own-4)
   * - feed path between two abutted copies: how late (hold at FF) and how
       early (setup at SS) the lower copy's clock may come
     - 88.1 ps, 447.3 ps (own-4)
     - 84.6 ps, 325.5 ps (grade-own-4)
   * - power at SS, workload run
     - 86.3 mW, 73.0 mW of it in the macros (full-4)
     - 94.9 mW, 80.2 mW of it in the macros (grade-full-3)
   * - power at SS, idle lane and scan shift
     - 19.5 mW and 10.0 mW (own-4)
     - 21.3 mW and 10.3 mW (``make grade-power-modes`` on grade-4)
   * - leakage at SS
     - 1.44 mW (full-4)
     - 1.45 mW (grade-full-3)
   * - static IR drop at SS, VDD and VSS
     - 0.54% and 0.80% (full-4)
     - 0.59% and 0.88% (grade-full-3)
   * - cells placed, LVT share, SLVT share
     - 53,220, 16.4%, 0% (full-4, own-4)
     - 54,668, 18.4%, 0% (grade-full-3, grade-own-4)

The power and IR figures rest on the SRAM and regfile views, which are
typical only, and are estimates. The grade's macro powers for IR are the
specification's scaled to 1.1 GHz.

``make release-1.2`` builds the grade into ``build/segura_tq_1100/``,
``make grade-views`` writes its views, and ``make check-lef-grade`` compares
its abstract with release 1.0.1's. The record of its runs is
``runs/grade_1100.rst``.

Release 1.3: the low-power base
===============================

Release 1.3 adds ``segura_tq_lp``, the lane of release 1.1 (the lane id in
the header, ID 0x5E67_0002, the same results cycle for cycle) implemented
from synthesis at 1.0 GHz for low power, with spare cells. It is built in the
outline, pins, floorplan, macro placement and supply grid of release 1.0.1,
and its LEF abstract is the same file (``make check-lef-lp``), so the chip
places it at the same array site. Releases 1.0.1, 1.1 and 1.2 are unchanged
and are built from the same checkout byte for byte.

Choosing a release
------------------

A chip whose column runs at 1.0 GHz takes release 1.3 where power matters
and release 1.1 where the released layout of 1.0.1 must be kept; both have
the same function and cycle counts. Release 1.4 is release 1.3 with counters
that a write clears (see below). Release 1.0.1 lacks the lane id, and the
1.1 GHz grade (release 1.2) serves a column clocked at 1.1 GHz. Release 1.3
is timed at 1.0 GHz only and must not be clocked faster. All eight copies of
a column are of one release, because the feed path between abutted copies is
checked between two copies of the same release. The views of every release
carry the cell name ``segura_tq``, so a chip takes the views of one release
into its build.

.. list-table::
   :header-rows: 1

   * - power at SS (0.63 V, 100 C)
     - release 1.0.1
     - release 1.1
     - release 1.2 (1.1 GHz)
     - release 1.3
   * - workload run
     - 86.3 mW (full-4)
     - 86.3 mW (eco-full)
     - 94.9 mW (grade-full-3)
     - 54.0 mW (lp-full-2)
   * - of which the specified macro powers
     - 38.0 mW
     - 38.0 mW
     - 41.8 mW (scaled to 1.1 GHz)
     - 38.0 mW
   * - of which the macros' own views
     - 35.0 mW
     - 35.0 mW
     - 38.4 mW
     - 7.1 mW
   * - idle lane, clocks running
     - 19.5 mW (own-4)
     - 19.5 mW (power-bad)
     - 21.3 mW (grade-4)
     - 2.4 mW (lp-own-2)
   * - scan shift at 100 MHz
     - 10.0 mW (own-4)
     - 10.0 mW (power-bad)
     - 10.3 mW (grade-4)
     - 7.8 mW (lp-own-2)
   * - leakage
     - 1.44 mW
     - 1.44 mW
     - 1.45 mW
     - 1.45 mW

Every figure is an estimate. The SRAM and regfile views are typical only and
charge 1.345 pJ on every clock edge, accessed or not, and nothing for an
access. Of release 1.3's saving of 32.3 mW in the workload run, 27.9 mW is on
the macros' clock pins, which its gates stop between accesses, and 4.4 mW is
in the logic (flops 3.1 mW and clock tree 1.3 mW, from the register bank
gates). A real memory's deselected clock power is lower than these views
charge, so the macro part of the saving will be smaller on silicon with real
memories, and the logic part stays.

What differs
------------

* Every macro clock pin has its own clock gate, enabled by its port's access.
  The gates' test enable is tied low, so in scan shift the macros are
  clocked on the shifted enables and can be written at random. They are
  outside the chains, as in every release.
* Sixteen more clock gates clock the register banks that seldom load. Their
  test enable is ``scan_en``, as for the unit gates.
* The Liberty models, SPEF and netlists are those of release 1.3's own
  layout (``build/segura_tq_lp/views/``). The clock tree differs a little:
  insertion delay 230 to 271 ps at SS and 137 to 171 ps at FF, skew 42 and
  34 ps (lp-own-2). Two abutted copies meet the feed path with hold +100.2 ps
  at FF and setup +399.5 ps at SS from the Liberty views.
* 533 spare cells stand in 41 islands for metal-only changes.

Spare cells
-----------

The spare cells let a later fix be made in the metal layers alone, without
new base layers. Each island holds one scan flop, two inverters, two
buffers, two NAND2, two NOR2, an AOI22, an OAI22 and two tie-low cells.
The logic spares' inputs are tied low and their outputs are open; a change
cuts an input from its tie net, connects it and routes the output. The spare
flop is clocked by ``core_clk`` from a leaf beside its island and sits in a
scan chain with D tied low; a change that uses it takes D from the new
logic, so the tree and the chains stay as they are. The islands lie on a
grid over the standard-cell rows, with three more beside each of the
sequencer, the register file, the cost unit and the result stream.
``build/segura_tq_lp/views/segura_tq_spares.txt`` lists every spare with its
cell, place in microns, orientation, island and use (free, used, or tie for
the tie cells). A gate is used once its output drives a net, the flop once
its D leaves the tie net.

``make release-1.3`` builds the release into ``build/segura_tq_lp/``,
``make lp-views`` writes its views and the spare list, and
``make check-lef-lp`` compares its abstract with release 1.0.1's. The record
of its runs is ``runs/low_power.rst``.

Release 1.4: counters that a write clears
=========================================

Release 1.4 (``segura_tq_lp_eco``) is release 1.3 with MALFORMED and DROPPED
cleared by a write of any value, so that software can clear them in a
running array, where a lane's core is never reset alone. ID reads
0x5E67_0003. A clear on the same core edge as an event wins, and a write
during a core reset is answered with ERROR and not performed. UNITS_DONE
stays read only, and everything else (results, cycle counts, ports, timing
views' arcs within the usual 10 ps, power) is release 1.3's.

Software that runs on several releases reads ID first. Releases 1.0.1 to
1.3 answer a write to a counter with OKAY and change nothing, so a driver
that clears counters on 0x5E67_0003 and takes differences on older releases
serves all of them.

The change was made in the metal layers of release 1.3 with six of its
spare cells: every cell stands where it stood and every shape on V4 and above
is release 1.3's, so only the masks M1 to M4 and V1 to V3 are new. For the
chip, release 1.4 takes release 1.3's place with the same abstract (the same
LEF file as release 1.0.1's), the same power and the same timing at the
ports. The spare list in the views marks the six spares as used.

``make release-1.4`` builds the release into ``build/segura_tq_lp_eco/`` from
a rebuild of release 1.3, which it first checks against the released DEF,
``make lp-eco-views`` writes its views, and ``make check-lef-lp-eco``
compares its abstract with release 1.0.1's. The record of its runs is
``runs/eco_release_1_4.rst``.

Release 1.5: the compact derivative
===================================

Release 1.5 (``segura_tq_compact``) is the lane for the second encoder's
lane site, an L whose bounding box is at most 23,200 um2 with the same
54.972 x 41.580 um notch for the prediction buffer. Its function is release
1.4's exactly: software sees ID 0x5E67_0003, counters that a write clears,
and the same results cycle for cycle. It was implemented anew from synthesis
in an outline of 199.962 x 115.830 um (23,161.6 um2).

Choosing a release
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - site
     - outline
     - release
   * - first encoder, 219.888 x 124.200 um
     - the LEF of release 1.0.1
     - 1.0.1, 1.1, 1.2, 1.3, 1.4 or 1.6
   * - second encoder, at most 23,200 um2
     - the LEF of release 1.5
     - 1.5

The compact LEF is a new outline. Its SIZE, pin offsets on the north, south
and west edges, obstructions and M9 straps differ from release 1.0.1's, so
the two abstracts are not interchangeable, and a chip must not place one
in the other's site. Within the second encoder's column every copy is the
same layout, and copies abut as at the first site.

What is the same
----------------

* Ports, their edges, order, layers and shapes, and the pitches of each
  edge. North and south feed pins have the same x offsets within a copy.
* Port budgets, the one-cycle feed latency and the abutment of two copies.
* Clocks, resets, registers, the ID (0x5E67_0003) and the results.
* The M9 supply straps at a pitch of 21.6 um from the west edge, so the
  straps of abutted copies meet.
* The views (GDS, LEF, Liberty at SS, TT and FF in both modes, netlists,
  SPEF and SDC) and the list of spare cells.

What differs
------------

* The outline: 199.962 x 115.830 um with the notch at x = 144.990 um.
* The feed column: the 69 feed pins start at x = 5.772 um (18.012 um in
  release 1.0.1), so the column of copies passes the bus 12.24 um further
  west than at the first site.
* The west pins lie around mid-height of the smaller outline, with
  ``core_clk`` at y = 57.9 um.
* The reconstruction buffers stand above the notch, so the arm above the
  notch is obstructed on every layer like the rest of the L.

``make release-1.5`` builds the release into ``build/segura_tq_compact/``,
``make compact-views`` writes its views and ``make compact-own-checks`` runs
the checks of our own on them. The record of its runs is
``runs/compact.rst``.

Release 1.6: the sixteen-MAC derivative
=======================================

Release 1.6 (``segura_tq_m16``) is release 1.4's lane with 16
multiply-accumulators per engine, for the first encoder's site. Software
sees release 1.4's function and registers: ID 0x5E67_0003, counters that a
write clears and the same results bit for bit. CAPS reads 16 (8 in every
other release), which is how a driver tells the two rates apart. It was
implemented anew from synthesis in release 1.0.1's outline, notch, pins and
supply pins, and its LEF abstract is release 1.0.1's file (``make
check-lef-m16``), so it drops into the first site in place of releases
1.0.1 to 1.4, and all eight copies of a column are then release 1.6.

Rate
----

The lane finishes units in about half the cycles (the locked bench at 16,
runs bench16 and m16-2):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - unit
     - interval at 8
     - interval at 16
     - speed-up
   * - 32x32
     - 21,735 cycles
     - 11,115 cycles
     - 1.96
   * - 16x16
     - 2,933 cycles
     - 1,665 cycles
     - 1.76

The 16x16 gain is smaller because the 4-point passes of its splits stay at
half rate, bound by the two quantizer and dequantizer lanes.

Feed bus
--------

Eight lanes at these intervals load the feed bus to about 31% with 16x16
units (65 beats per 1,665 cycles a lane) and 18.5% with 32x32 units (257
beats per 11,115 cycles), against 18% and 9.5% at 8. From a credit the sender has 2W cycles to
deliver the next unit before the lane waits for it: 8,192 cycles for 32x32
units and 1,024 for 16x16, half the time at 8. The bus, its protocol and the one-cycle feed latency
are unchanged.

Supply
------

The workload takes 59.56 mW at SS (runs m16-1-signoff and m16-2), 94.5 mA at 0.63 V a lane or
about 0.76 A for a column of eight, against 54.01 mW and 85.7 mA for
release 1.3. An idle lane takes 2.57 mW and scan shift 9.75 mW. The macro's
own static IR drop is 0.40% on VDD and 0.63% on VSS (2.49 and 3.98 mV),
within its 1% share, so the chip keeps 1.60% and 1.37% of the rail. The M9
supply pins are release 1.0.1's. Every figure is an estimate on the typical
SRAM and regfile views.

What differs
------------

* Inside the outline the reconstruction buffers stand above the notch, and
  the abstract obstructs every layer over the whole L as before, so nothing
  changes for the chip's router.
* The clock tree reaches 10,699 pins; insertion reads 241 to 285 ps at SS
  and 141 to 169 ps at FF (run m16-own-1), within the 350 ps and 80 ps of
  skew, and the port budgets count from the mean arrival at the registers
  as before.
* The Liberty models carry the release's own arcs, within 10 ps of its
  extracted timing at SS, TT and FF, and two copies abut with the feed path
  met at SS and FF (run m16-own-1).

``make release-1.6`` builds the release into ``build/segura_tq_m16/``,
``make m16-views`` writes its views and ``make m16-own-checks`` runs the
checks of our own on them. The record of its runs is ``runs/m16.rst``.

Release 1.7: the sixteen-MAC lane at 1.1 GHz
=============================================

Release 1.7 (``segura_tq_m16_1100``) is release 1.6's lane implemented for
a 1.1 GHz core clock, for the first encoder's faster bin, which today takes
release 1.2. It drops into the first site like releases 1.2 and 1.6: its
outline, notch, pins and supply pins are release 1.0.1's, and its LEF
abstract is release 1.0.1's file (``make check-lef-m16-1100``). Software
sees release 1.6: ID 0x5E67_0003, CAPS 16, the same results bit for bit and
the same cycle counts. No register tells release 1.7 from release 1.6, as
none tells release 1.2 from release 1.1, so the chip knows the grade by its
part.

Unit times at the bins' clocks (the locked bench's intervals):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - unit
     - release 1.2, 1.1 GHz
     - release 1.6, 1.0 GHz
     - release 1.7, 1.1 GHz
   * - 32x32
     - 19.76 us
     - 11.12 us
     - 10.10 us
   * - 16x16
     - 2.67 us
     - 1.67 us
     - 1.51 us

In cycles the feed bus carries release 1.6's load, about 31% with 16x16
units and 18.5% with 32x32 units for eight lanes, and the sender has the
same 2W cycles from a credit. The bus, its protocol, the one-cycle feed
latency and the port budgets in picoseconds (see The 1.1 GHz grade) are
unchanged, so two copies abut with the feed path met at SS and FF at 909 ps
(run m17-own-2).

The workload takes 65.38 mW at SS and 1.1 GHz (run m17-1-signoff), 103.8 mA
at 0.63 V a lane or about 0.83 A for a column of eight, against 94.5 mA for
release 1.6 at 1.0 GHz and 150.6 mA for release 1.2. An idle lane takes
2.67 mW and scan shift 8.17 mW. The macro's own static IR drop is 0.54% on
VDD and 0.78% on VSS (3.41 and 4.89 mV), within its 1% share. Every figure
is an estimate on the typical SRAM and regfile views.

What differs from release 1.6:

* The SRAM and regfile clocks are stopped while ``scan_en`` is high, so
  scan shift neither clocks nor writes the macros. Capture and the
  functional mode are unchanged.
* The shift-mode SDC and Liberty models time ``scan_en`` as an input on the
  tester clock with the 2.0 ns shift budget. In release 1.6 it is held at 1.
* The clock tree reads 244 to 279 ps at SS and 146 to 164 ps at FF, with
  skews of 35 and 19 ps (run m17-own-2).

``make release-1.7`` builds the release into ``build/segura_tq_m16_1100/``,
``make m16-1100-views`` writes its views and ``make m16-1100-own-checks``
runs the checks of our own on them. The record of its runs is
``runs/m16_1100.rst``.

Known limits
============

* The SRAM and regfile views of the kit are typical only, and they serve at
  every corner with the 10% derate of the constraints. Every timing, power
  and IR figure that passes through a macro is an estimate.
* The ``core_rst_n`` setup arc of the ``func`` models has no clock latency
  in it, which is right only for a latency-free bound such as the one that
  the constraints give. A chip that times the pin against the propagated
  clock must add the macro's insertion delay at its synchronizer to the arc
  (about 200 ps at SS, 150 ps at TT and 120 ps at FF, the minimum clock tree
  path of the model).
* The three SPEF files hold the same extraction, because the kit has one set
  of extraction rules.
* The Liberty models give the output arcs without the block's derate, so the
  chip's own derate on cell delays must apply to the macro's arcs.
* DRC ran on windows of 10 um of the die, as the sign-off command draws
  them. Seven draws covered 148 of the 266 windows outside the notch (56%)
  with no marker. The rest was not checked by the deck.
