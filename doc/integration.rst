===========================
Segura-TQ integration notes
===========================

The Segura-TQ macro is placed eight times in a column beside the
mode-decision block, every copy from the same layout and in the same
orientation. The copies abut north to south, so the feed bus passes from one
copy's south pins straight into the next copy's north pins. Ports, protocols
and registers are given in the Segura-TQ interface specification, and the
sizes and margins below are derived in the Segura-TQ specification.

Array
=====

The feed pins are on M5, and each south pin has the x offset, layer and shape
of its north twin. Abutted copies therefore connect without routing, and the
array adds no wire or buffer on the feed bus between copies. The sender drives
the north pins of the top copy, and the south pins of the bottom copy are left
unconnected.

Each copy registers the bus once, so a beat reaches copy k (counting from 0
at the top) k cycles after it reaches the top copy. The north-to-south
latency of one cycle is within the specification's limit of two.

The south-east notch of every copy is reserved for the mode-decision block's
prediction buffer for that lane. The macro puts no cell, wire or supply
shape there. The result stream and ``feed_credit`` of each copy leave on the
east edge above the notch.

Each copy is an AHB-Lite slave with a 4 KiB window, selected by its own
``ahb_hsel``. After reset every copy has lane id 0 and is disabled, so
software writes a distinct CONFIG.lane_id (0 to 7) to each copy before it
sets CONFIG.enable.

Timing at the boundary
======================

.. list-table::
   :header-rows: 1

   * - ports
     - outside delay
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
   * - ``ahb_*``
     - 1.0 ns in and out, of 2.5 ns
     - BUFx4, 10 fF

Between two copies the feed path is one cycle, 450 ps inside the upper copy
and 550 ps inside the lower one. The two-instance abutment check verifies
setup and hold of that path on the routed macro at SS and FF, with equal
clock arrival at the two ``core_clk`` pins. Skew between the ``core_clk``
pins of neighbouring copies comes out of that margin, so the chip's clock
tree must balance the eight pins. The macro's own insertion delay is at most
350 ps and its skew at most 80 ps at SS and FF.

The sender and the result receiver must meet the boundary budgets above,
drive the inputs at least as strongly as a BUFx4, and load the east outputs
with no more than 10 fF.

Clocks and resets
=================

The chip supplies:

* ``core_clk`` at 1.0 GHz to the pin at the middle of the west edge;
* ``fabric_clk`` at 400 MHz, asynchronous to ``core_clk``, to the AHB side;
* ``core_rst_n``, active low, asynchronous assertion, held low for at least
  three ``core_clk`` cycles with the clock running;
* ``ahb_hresetn``, the AHB-Lite reset, synchronous to ``fabric_clk``;
* ``scan_en``, ``test_mode`` and the eight scan chains for test, with
  ``scan_en`` and ``test_mode`` low in functional use.

Every flop resets synchronously, so both clocks must run during their resets.
The array must reset the core domain of all eight copies together with the
sender, so that the sender's credit count returns to zero with the lanes'
credited bits and no unit is cut in the middle of the column. The result
receiver discards a packet that a core reset has cut short.

Power
=====

The supply pins are the macro's M9 straps, at a pitch that repeats from copy
to copy, so the straps of the column line up and the chip's grid can connect
along the whole column. M8 and M9 inside the macro carry power only. Static
IR drop is judged at SS (0.63 V). Of the specification's 2% per rail, the
macro takes 1% (6.3 mV) from its M9 pins to its cells, and 1% is left for the
chip's grid up to those pins.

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

The kit's technology LEF has no OVERLAP layer, so the abstract cannot mark
the notch as outside the macro. Instead, each layer's obstruction is drawn as
an L of two rectangles, the west arm over the full height and the east arm
above the notch, and the notch is left free on every layer. A comment in the
LEF says so. After writing, ``scripts/check_views.py`` holds the views to the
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
pin to the reset synchronizer by ``set_max_delay -ignore_clock_latency``. Our
model writer ignores that bound and writes the plain setup arc to
``core_clk``, which subtracts the clock latency at the synchronizer. Under
the same bound at the chip, the ``func`` model is therefore optimistic by
that latency, about 190 ps at SS, 145 ps at TT and 120 ps at FF. The chip must
tighten its bound on the pin by that much, or time the reset flat.

The models are written from copies of the two mode SDCs without
``set_driving_cell`` on ``core_clk`` and ``fabric_clk``. A timing-model
writer can fold the clock port's driver, about 25 ps, into every arc, and
port slacks in the views must agree with the macro's extracted timing within
10 ps. On the routed baseline, SS models written with and without the driver
agreed within 0.1 ps on every arc, so with our writer the copy is a guard.

The block's derates (5% on cells and nets, 10% on the SRAMs) reach only some
arcs. In the same comparison at SS, a model written without them differed by
up to 34 ps in its setup and hold arcs and by 47 ps in the minimum period,
but its clock-to-output arcs and clock latencies were the same within 0.1 ps.
The outputs are therefore modelled without derate, and take it from the
chip's own 5% derate on cell delays, which applies to the macro's arcs as to
any cell.

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
extraction. They differ only in the last digit of a few values, because the
extractor runs on several threads.

The SDC views are the committed constraints with the sign-off port budget
helper replaced by its result on this layout. The clocks are propagated, and
each clock's budgets count from the register nearest its mean arrival at SS.
On the routed baseline these files gave the flow's own worst slacks at SS in
both modes, and at FF a setup slack 1.4 ps better than the flow's, whose
reference register is chosen over both corners. The chip must change three
things before it applies them to the macro in place. The clocks must be
created at the chip's own sources, the names of pins and ports must take the
instance path, and the port delays, drivers and loads must be replaced by
those of the real neighbours.
