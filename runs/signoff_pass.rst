==========================
Whole sign-off run, passed
==========================

Full-2 read the routed layout of commit 668dd9a (route-7: the SRAM stacks
three M4 tracks apart and the widened power grid) in both modes at SS, TT and
FF, with ``--record``. It took 44 minutes at six jobs::

  PASS  routing      5 of 5 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 58 of the die's 286 windows; --seed draws others
  PASS  lvs          7 of 7 items passed
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS segura_tq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run was made in a copy of the checkout with no lock folder beside it, so
lock was not applicable there. CI compares the lock on every landing.

.. list-table::
   :header-rows: 1

   * - figure
     - full-1
     - full-2
   * - setup slack, func SS
     - +33.1 ps
     - +33.1 ps
   * - hold slack, FF
     - +8.8 ps
     - +5.7 ps
   * - static IR drop, VDD / VSS
     - 5.95% / 6.93%
     - 1.47% / 1.71%
   * - router markers
     - 2
     - 0
   * - placed cells
     - 51,526
     - 51,921
   * - power
     - 86.4 mW
     - 86.3 mW

Left unchecked or thin: DRC ran on 58 windows of 286, as the command draws
them; the macros have typical-only views, so their paths, power and IR are
estimates; hold at FF is +5.7 ps, which the level above can erode by a few
picoseconds; the drop of 1.71% leaves 0.29% of the rail for the level above
against the 1% allotted in the specification.

Full-3 repeated the run in the repository itself, on the same layout and
the committed figures of ``signoff.csv``, with the lock compared. It ended
in SIGNOFF PASS with the same figures.
