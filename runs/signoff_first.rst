===========================
First whole sign-off run
===========================

The first whole run of the sign-off command (full-1) read the routed layout
of commit 487a9e3 with the flow's stages as they stood before the SRAM stack
gap (route-5's layout, rebuilt), in both modes at SS, TT and FF. It took 48
minutes on this machine. The verdict was FAIL, with 23 checks passed::

  SIGNOFF FAIL segura_tq (not signed off): 23 passed; failed: routing, ir, drc, lvs, record

What passed: design, bench (eleven runs), coverage (100% of lines and
branches after the listed exclusions), mutants (29 of 30 and 17 of 20),
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
power, electrical, parasitics, slack, corners, clocks, sdc, constrained,
exceptions and goals.

.. list-table::
   :header-rows: 1

   * - figure
     - full-1
   * - setup slack, func SS
     - +33.1 ps
   * - hold slack, func FF
     - +8.8 ps
   * - core_clk insertion at SS (mean arrival)
     - 231 ps
   * - clock skew
     - 21.4 ps
   * - power (workload run)
     - 86.4 mW, of which 73.1 mW in the macros
   * - static IR drop
     - 5.95% on VDD, 6.93% on VSS (limit 2%)
   * - placed cells, synthesized cells
     - 51,526 and 46,269
   * - throughput, 32x32 and 16x16 units
     - 21,735 and 2,933 cycles (goals 28,350 and 3,570)

Failures and their causes:

* routing: the two M4 spacing markers at the SRAM stack joints (see the
  record of the first routed layouts). Fixed for route-6 by the stack gap.
* drc and lvs: the GDS did not match the database (880,952 wires and 296,207
  cells "not at their place"). The GDS of that build folder had been written
  before the final stage ran again with changed fill, and the picture target
  rebuilt only the DEF. In a build that ran every stage in order the GDS is
  checked again below.
* ir: the drop is confined to the macros. Every standard cell stays above
  0.622 V (1.3%), while the regfiles and 256x64 SRAMs read 0.593 to 0.621 V.
  The current map shows one regfile's whole current (10.3 mA) coming down a
  single 0.288 um M7 strap and one M6 to M7 via stack at the macro's corner::

    M7 65.463 103.860 -> M7 65.580 104.220   1.030e-02 A
    M8 60.507 103.707 -> M8 65.463 103.548   8.040e-03 A

  The grid is therefore widened where the macros draw their current: M7
  straps of 0.544 um, M8 straps every 10.8 um in place of 21.6, and M6 every
  2.7 um over the macros.
* record: runs/signoff.csv did not exist yet. It is written by the first run
  with ``--record``.
