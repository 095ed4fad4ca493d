=======================
First routed layouts
=======================

The first pass from clock tree to detailed routing (route-1) routed cleanly
in the router's own terms but failed sign-off in four groups. The sign-off
timer stopped on the SPEF at every corner::

  ERROR slack  openroad exited with 1: [ERROR STA-1670] .../parasitics/SS.spef line 48768, syntax error

The line held the name of a macro clock buffer that the clock-tree script had
made with backslashes in it. The buffers were renamed, after which slack,
clocks and electrical ran. Electrical then failed on slew::

  fail slew/func/SS: 50 pins over; worst rebuffer149/A 0.3438 ns (at most 0.32)

These pins were on the scan_en tree. The layout tool treats a net under case
analysis as ideal, so its repair had shrunk the scan_en buffers to delay
cells and left the tree at up to 925 ps of slew. Repair now lifts the case
analysis on scan_en while it runs and reads the SDC again afterwards. The 119
ports that had no buffer also got one (buffer_ports in the clock-tree stage).

Route-5 then passed placement, grid, macros, electrical, slack and clocks,
and failed routing only::

  fail rules/Metal_Spacing/M4: 2 ... _008968_ and inst:u_buffers.g_recon[1].u_recon.u_ram at 152.788 81.144 um,
       _009160_ and inst:u_buffers.g_level[1].u_level.u_ram at 88.258 81.144 um

Both markers sit at y = 81.144 um, the joint between the two macros of a
stacked pair. The pairs abutted, so a pin at the lower macro's top edge and
the upper macro's shapes stood closer than the M4 spacing rule. The stacks
now stand three M4 tracks (0.288 um) apart, and the floorplan check allows
that gap. Route-6 has no router marker.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-5
     - route-6
   * - setup WNS at SS (ps)
     - sign-off not run
     - +35.3
     - +31.1
   * - hold WNS at FF (ps)
     - +5.5
     - +5.7
     - +10.4
   * - pins over slew
     - 50
     - 0
     - not run in sign-off yet
   * - router markers
     - 2
     - 2
     - 0
   * - core_clk insertion at SS (ps)
     - 202 to 229
     - 206 to 246
     - 179 to 236

The flow's own timing after routing stays within 5 ps of the sign-off
command's. The hold margin at FF (7 to 10 ps) is small against the 4 to 6 ps
that a level above can cost, which is noted for the abutment check.
