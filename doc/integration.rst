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

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed macro merged with the standard-cell layouts (the kit has
       no layout for its SRAM macros, so those cells stay empty)
   * - LEF
     - abstract with pins, M9 supply pins, obstructions and the notch
   * - Liberty
     - timing models at SS, TT and FF, written from the routed macro with
       extracted parasitics, one corner per session
   * - netlist
     - the routed Verilog netlist
   * - SPEF
     - parasitics of the routed macro
   * - SDC
     - constraints of the ``func`` and ``shift`` modes

The Liberty views are written from a copy of the SDC without
``set_driving_cell`` on ``core_clk``. The timing-model writer would otherwise
fold the clock port's driver, about 25 ps, into every arc, and port slacks
in the views must agree with the macro's extracted timing within 10 ps. The
SRAM models of the kit are typical only, so every figure that rests on them
is an estimate.
