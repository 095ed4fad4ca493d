========================================
Hold margin and the grid over the macros
========================================

Full-2 had passed with +5.7 ps of hold at FF and a static drop of 1.47% on
VDD and 1.71% on VSS. Both were thin for the array. Flat timing of a block in
its parent has read hold 4 to 6 ps worse than the block alone on this kit,
and the specification gives the macro's own grid 1% of the rail. These runs
started from a copy of the routed layout of 94928c2 (the layout of full-2)
and were judged with ``signoff run --only slack,electrical,clocks,routing``
and ``--only power,ir``.

Hold
====

The worst hold paths of full-2 were not at the SRAM inputs or the ports. They
were scan hops in the inverse engine, a flop's QN wired straight to the next
flop's SI, where the capture clock arrives about 30 ps after the launch clock
across two leaf buffers of the engine's gated clock::

  u_inverse_engine.u_core.rf_wvalue[0][7] -> fifo[6][17]/SI      +5.7 ps
      (clock 130.6 ps at launch, 160.3 ps at capture)
  u_inverse_engine.u_core.product[1][0][23] -> total[0][23]/SI   +5.9 ps

The repairs before routing ran on estimated wires with a 15 ps margin, and
routing took the margin back on these short paths. A new stage after detailed
routing (``flow/eco.tcl``) extracts the routed wires, reads them at both
corners in both modes, repairs hold with a 14 ps margin and routes again only
the nets of new or changed cells. Its own timing matched sign-off within
0.5 ps.

Grid over the macros
====================

A regfile draws about 12 mA a rail (its 4.5 mW of Liberty power and the 3 mW
given for IR) in a column 8.4 um wide, about 35 times the current density of
the cells. The core grid put one M7 strap a net over each regfile pair, and
with M8 every 10.8 um that strap carried the current up to 5.4 um. An
estimate in the layout tool with the same powers, which reads 20 to 35% above
sign-off, put 4.3 and 7.5 mV of the drop (VDD and VSS) in M7 and 3.6 and
5.6 mV in M8, and little in the vias and in M5 and M6.

Grid G1 gives the macros M7 straps of their own, 0.288 um every 2.16 um with
vias up to M8, which leaves about three quarters of the M7 tracks over the
macros to signals, and repeats M8 every 5.4 um instead of 10.8 um. Its first
M8 offset put an M8 edge over a core M6 strap, where the grid placed a second
V6 array and broke the cut spacing 24 times under the bottom SRAMs. With the
M8 straps midway between M6 straps, routing was clean again. One grid met the
allotment, so no other was tried.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS (ps)
     - hold FF func / shift (ps)
     - IR VDD / VSS
     - cells
     - router markers
   * - eco-0
     - layout of full-2
     - +33.1
     - +5.7 / +5.7
     - 1.47% / 1.71%
     - 51,921
     - 0
   * - eco-1
     - eco-0 and the hold repair stage
     - +33.0
     - +16.3 / +16.3
     - not run
     - 53,363
     - 0
   * - grid-1
     - eco-1 and grid G1
     - +21.5 (flow)
     - +15.9 (flow)
     - not run
     - 53,042
     - 24
   * - grid-2
     - grid-1 with the M8 offset moved
     - +28.1
     - +13.9 / +13.9
     - 0.54% / 0.66% (3.40 / 4.14 mV)
     - 53,683
     - 0

The hold stage cost about 1,440 delay cells (2.8% of the cells) and 84 um2 of
cell area (1.1%) on the same placement, and no setup slack. Grid-2's lower
setup slack comes from the new placement that the grid brought, not from the
repair. The drop's worst points are now the forward regfile pair on VDD and
the cell rails beside the clock buffers on VSS.

Not run on these layouts: drc and lvs, and the other groups. The release
runs cover them on the final layout.
