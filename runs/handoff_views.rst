===================================
Hand-off views and their two checks
===================================

``make views`` wrote the first views from the routed layout of 94928c2, and
``check-liberty`` and ``check-abutment`` were then run on them. The abutment
check passed at once. The Liberty check compares the setup and hold slack of
every port path of each model with flat timing of the macro (final netlist,
that corner's SPEF, propagated clocks) in the same boundary context, at SS,
TT and FF in both modes, and it failed with nine findings.

.. list-table::
   :header-rows: 1

   * - finding
     - corners
     - difference (model minus flat)
     - cause
   * - ``core_rst_n`` setup, func
     - SS, TT, FF
     - +192, +146, +120 ps
     - the pin's bound leaves out clock latency, the model's arc takes it in
   * - ``scan_in[7]`` setup, func
     - SS, TT, FF
     - +51, +38, +31 ps
     - the same, through the max-delay bounds between the clocks
   * - ``core_rst_n`` hold, shift
     - SS, TT, FF
     - timed flat, missing in the model
     - only a functional model was written

The functional SDC gave ``scan_in[7]`` the feed budget on ``core_clk``,
although chain 7 starts with the ``fabric_clk`` flops of the bridge. Its path
was therefore a crossing, bounded by the max-delay constraints between the
two clocks, which the model writer drops. With the AHB budget on
``fabric_clk`` it is a same-clock path, and the model agreed with flat timing
within 0.5 ps at every corner (94f40f6). The views now hold a model of each
mode at each corner, and the shift models agree on every port path.

``core_rst_n`` stays bounded without clock latency. The sign-off command
asks every asynchronous input for exactly that form of bound
(``set_max_delay -ignore_clock_latency`` with a hold false path), and the
specification's limit on such paths is locked at one core period. The writer ignores the bound and writes a
plain setup arc to ``core_clk``. Models written with bounds of 1000 and
800 ps and with no bound at all gave the same arcs. The miss stands in
``tb/pending`` with its figures, and the integration notes give the chip the
margin to take off.

On the layout of full-4 (own-4)::

  check-liberty ss func: 607 port paths compared, worst difference +210.3 ps at core_rst_n setup
  check-liberty ss shift: 608 port paths compared, worst difference -8.4 ps at scan_in[0] setup
  check-liberty tt func: 607 port paths compared, worst difference +158.1 ps at core_rst_n setup
  check-liberty tt shift: 608 port paths compared, worst difference -7.3 ps at scan_in[0] setup
  check-liberty ff func: 607 port paths compared, worst difference +129.3 ps at core_rst_n setup
  check-liberty ff shift: 608 port paths compared, worst difference -6.4 ps at scan_in[0] setup
  FAIL check-liberty: findings 3, the first: ss func: core_rst_n setup differs by +210.3 ps (flat 827.2, model 1037.5) ...

  check-abutment geometry: 69 feed pin pairs meet at the shared edge, 15 M9 straps line up, 5 straps of B end at A's notch
  check-abutment Liberty: 69 feed bits, setup at SS +447.3 ps (feed_in_valid), hold at FF +88.1 ps (feed_in_tag[1])
  check-abutment flat: 69 feed bits, setup at SS +448.2 ps (feed_in_valid), hold at FF +88.1 ps (feed_in_tag[1])
  PASS check-abutment

The first abutment run on this layout stopped on a driver pin that is on no
net, which its reading of the parasitics report had not expected (d86c190).

Each check was seen to fail on a bad input. The Liberty check failed with 974
findings on an SS model written without parasitics and stopped on a TT model
cut short. A model written with the clock's driving cell left in was byte
for byte the one written without it, so this writer gives no bad model of
that kind. The abutment check failed on a copy of the LEF with
``feed_in_data[5]`` moved by 48 nm. The views check failed on a moved pin, on
M3 obstructed over the notch, on a pin drawn as a polygon, and on a missing
shift model.

Not checked: the GDS view's content beyond what sign-off's drc and lvs read,
and SDC views at TT.

Release 1.0.1: the arcs of the core reset pin
=============================================

The miss above had one cause. ``core_rst_n`` is bounded by
``set_max_delay -ignore_clock_latency``, so flat timing compares the data
delay to the reset synchronizer's first flop with 1000 ps, while the model's
setup arc is the data delay less the clock latency at that flop plus its
setup time. The writer takes no notice of the bound (models written with
bounds of 1000 and 800 ps and with none were the same). Only one flop takes
the pin, ``u_reset_sync.pin_stage``, through the input buffer and one hold
buffer. The attempts below were made in turn on the routed layout of release
1.0 (the layout of full-4), each with all six models written and the check
run at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - attempt
     - ``core_rst_n`` setup slack, model minus flat (SS, TT, FF)
     - other arcs
     - outcome
   * - 0, the release 1.0 models
     - +210.3, +158.1, +129.3 ps
     - as written
     - miss
   * - 1, the functional model written with an ideal clock of no latency at
       the pin flop (``set_clock_latency 0`` on its clock pin)
     - -0.02, -0.02, -0.02 ps
     - ``min_clock_tree_path`` of ``core_clk`` fell from 199 to 0 ps (SS),
       151 to 0 (TT) and 122 to 0 (FF), because the writer takes the
       smallest latency over every clock pin
     - miss: the port check passes, but the model states a wrong insertion
       delay
   * - 2, as 1 in a second model of the same session, whose ``core_rst_n``
       group alone replaces the writer's in the functional model
     - -0.02, -0.02, -0.02 ps
     - none: the functional models differ from those of attempt 0 only in
       the two constraint tables of ``core_rst_n`` (``diff``), and the shift
       models are the same byte for byte
     - pass

Attempt 2 is what ``flow/views.tcl`` now does. It finds the pin's flops by
walking the port's net through buffers to the first cell with a clock pin,
so it follows a change of the layout, and it stops when it finds none or
when either model lacks a single group for the pin. The new arc holds the
data delay and the flop's setup time, about 162 ps at SS, in place of
-44 ps. The ``tb/pending`` row of the Liberty check is removed.

With the new views, on the same layout::

  check-liberty ss func: 607 port paths compared, worst difference -8.4 ps at scan_in[0] setup
  check-liberty tt func: 607 port paths compared, worst difference -7.3 ps at scan_in[0] setup
  check-liberty ff func: 607 port paths compared, worst difference -6.4 ps at scan_in[0] setup
  PASS check-liberty: 1821 port paths within 10 ps at ss, tt, ff in func

The layout itself did not change, and the abutment check reads only the
feed pins' arcs, which are the same.

