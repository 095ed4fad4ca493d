========================================
Release 1.1: the ECO on the routed macro
========================================

Release 1.1 puts CONFIG.lane_id into bits [21:19] of every result header and
reads the ID register as 0x5E67_0002. The RTL change is
``eco/release_1_1_rtl.patch``, and ``flow/eco_release_1_1.tcl`` makes the
same change on the routed database of release 1.0.1 (``build/segura_tq/
final.odb``, the layout of release-2). The figures below are from eco-1, the
stage as ``make release-1.1`` runs it at four threads on that database, and
from the sign-off run of the release 1.1 configuration on its result.

The edit
========

Synthesis of the patched RTL showed where the change lands. In the result
unit, the output queue's four entries share one net for each data bit, which
carries the complement of the queue's input, and for bits 19 to 21 that net
is 1 while the header beat is pushed. So the new header field is one more OR
term on the gate that drives it. In the register file, the read data of ID
bit 0 comes through a NAND5 one of whose inputs is the ID term, and bit 1 has
no ID term at all, while the decode of address 0 already exists as a net.
The stage finds each of these from the names of the registers that they
feed (``u_result.queue_data``, ``u_registers.reg_rdata``,
``u_registers.cfg_lane_id``, ``u_result.state``), checks the masters and
fan-outs, and works out the function of each cone from the Liberty before
and after the edit. It stops at the first thing that differs from what it
expects. A copy with the check on the queue's data net broken stopped there.

.. list-table::
   :header-rows: 1

   * - cell
     - change
     - place (um)
     - what it does
   * - ``eco_lane_id_19``, ``_20``, ``_21``
     - BUFx4 added
     - (17.442, 60.210), (17.118, 60.750), (14.580, 61.560)
     - drive ``cfg_lane_id[0..2]`` (QN) from the register file on the west
       side to the result queue on the east side
   * - ``_051236_``, ``_051238_``, ``_051240_``
     - OA22x2 swapped for OA222x2 in place
     - (163.134, 84.780), (162.810, 84.510), (162.216, 86.400)
     - the queue's data nets of bits 19 to 21 take (NOT header push OR NOT
       lane id) as a third term; C1 is the existing NOT header push
       (``net1656``), C2 the buffered lane id
   * - ``remap3591``
     - pin E reconnected from ``_010375_`` to ``_010367_``
     - unchanged
     - the NAND5 of read data bit 0 loses the ID term; the stage checks that
       its other inputs read 1 at address 0 in every state
   * - ``eco_id_read_1``
     - OR2x2 added
     - (9.936, 79.110)
     - read data bit 1 OR the existing address 0 decode (``_010374_``)
   * - ``_049898_``
     - pin A1 reconnected to ``eco_id_read_1_value``
     - unchanged
     - the next state of ``reg_rdata[1]``

The three buffers are there for slew. Without them, the lane id registers'
QN outputs drove 150 um of wire to the result queue with a slew of 437 ps at
SS, over the 320 ps limit, and 15 slew checks failed. Each new cell takes
exactly the sites of the filler cells that it replaces (18 fillers in all:
four for each buffer, three for the OR2 and one beside each OA222, which is
one site wider than the OA22). No start cell moves, and nothing is
legalised again.

The wires of the 23 nets whose pins changed were removed and routed again
incrementally: the three lane id nets, their three buffered nets, the three
queue data nets, the six nets of the OA222 inputs that the swap moved
(``_000800_`` to ``_000802_``, ``_000864_`` to ``_000866_``), ``net1656``,
``net1806``, ``net1807``, and the five nets of the ID edit. The router
finished with no violation, and the final stage's DRC check found none.

Timing
======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
   * - setup, func, SS (flow / sign-off)
     - +30.7 / +41.5 ps
     - +30.7 / +41.5 ps
   * - hold, func, FF (flow / sign-off)
     - +16.0 / +15.7 ps
     - +16.0 / +15.7 ps
   * - setup, shift, SS (flow)
     - +4,759 ps
     - +4,759 ps
   * - worst setup at SS of the 14 edited endpoints
     - +265.8 ps (``reg_rdata[0]``)
     - +244.5 ps (``reg_rdata[1]``)
   * - worst hold at FF of the 14 edited endpoints
     - +35.7 ps
     - +35.7 ps
   * - slew and capacitance violations
     - 0
     - 0

Proofs
======

The equivalence checker proves release 1.1's final netlist equal to the
patched RTL with the base's strict job (``make eco-equivalence``, EQUIVALENT,
111 s). The patched RTL has the same 41 x defaults in its reference, since the
change adds no branch. The netlist of release 1.0.1 against the patched RTL
is NOT EQUIVALENT at ``ahb_hrdata[0]``, so the proof sees the change.

Sign-off
========

Eco-full ran the whole sign-off command on the release 1.1 configuration in
the repository, on the layout of eco-1, with the lock compared and
``--record``, which wrote the configuration's figures into ``signoff.csv``.
It took 30 minutes::

  PASS  frozen       9 of 9 items passed
  PASS  equiv        6 of 6 items passed
  OPEN  rtl          5 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  goals        7 of 7 items passed
  PASS  faults       2 of 2 items passed
  SIGNOFF OPEN segura_tq_eco (not signed off): 29 passed; open: rtl; not applicable: antenna, rebuilt, levels, record

The frozen check found what the stage reports: cells_added 4, cells_removed
0, cells_resized 3, cells_moved 0 and nets_rerouted 24 (it counts one more
net than the stage, whose list leaves out a net that only lost a pin). The
goals hold these to the edit's own counts and the hold slack to +10 ps.
Setup (+41.5 ps), hold (+15.7 ps at FF, +42.9 at SS, +25.5 at TT), IR (0.80%)
and power (86.3 mW) are those of release 1.0.1, and the bench's figures are
the same. Coverage stays 100% of lines and branches, and 30 of 30 and 18 of
20 mutants are caught.

The rtl check is open, and the cause is the check. Under its default draw it
paired only 8,071 of the 8,967 registers of the final netlist with the
patched RTL, left 924 registers of the RTL and 897 of the netlist without a
partner (``u_quantizer.total``, ``u_forward_engine.u_core.accumulator`` and
others that the edit does not touch), and reported 128 ``total`` registers of
the two engines as different through them. The same netlist and RTL,
checked with ``--seed 1`` into a folder of its own, paired and passed with 0
differences in 64 random runs of 20,000 cycles. The equivalence checker
proves the whole netlist equal to the patched RTL, and the equiv check of
the same run proves all 8,967 registers equal to the resynthesised netlist.
The item stands in ``tb/pending`` as a tool row, with the equivalence proof
of ``make eco-equivalence`` in its place. No ``[[retimed]]`` entry was made,
because synthesis did not move these registers.

The views of release 1.1 were written and checked as the base's (eco-own)::

  check_views: PASS
  PASS check-lef-eco: the abstracts of releases 1.0.1 and 1.1 are the same file
  PASS check-reset-x: control outputs known after 4 resets, unknown data outputs: none
  PASS check-reset-x-netlist: control outputs known after 4 resets, unknown data outputs: scan_out
  PASS check-scan: 8 chains shifted exactly (1121,1121,1120,1121,1121,1120,1121,1120 flops)
  PASS check-clock-tree: SS latency 215 to 261 ps, skew 46; FF latency 131 to 158 ps, skew 27
  PASS check-cells: SLVT 0.0% of 53224 cells (8725 LVT, 44499 RVT, 0 SLVT), utilization 56.3% of the L (24330 um2)
  PASS check-liberty: 3645 port paths within 10 ps at ss, tt, ff in func, shift
  PASS check-abutment: feed pins and M9 straps meet, and the feed path meets setup at SS and hold at FF from the Liberty views and flat

Not run: DRC on the windows that the default draw does not reach, as for the
base.

Release-3: both releases from a clean checkout
==============================================

Release-3 ran ``make signoff`` on a clean clone of 8bcbbb0 with a new
``build/`` link, an empty home folder and the locked folder beside the clone.
A first try on c07db54 had stopped at the release 1.1 stage, on a bracket
that a rewrite of the stage's slack line had left inside an ``lmap`` body;
8bcbbb0 mends it, and the stage then gave the same database as before.

The flow rebuilt release 1.0.1 from synthesis with its routed DEF byte for
byte that of release-2 (sha256 ca1b7255...), then release 1.1 on it, whose
routed DEF is byte for byte that of eco-1 (sha256 d7f90f7b...). The whole run
took 75 minutes::

  PASS check-lef-eco: the abstracts of releases 1.0.1 and 1.1 are the same file
  Verdict: EQUIVALENT (exit 0) ... (make eco-equivalence, 87 s)
  SIGNOFF PASS segura_tq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS check-reset-x, check-reset-x-netlist, check-scan, check-clock-tree, check-cells, check-liberty, check-abutment (release 1.0.1)
  OPEN  rtl          5 of 6 items passed
  PASS  goals        7 of 7 items passed
  PASS  faults       2 of 2 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF OPEN segura_tq_eco (not signed off): 30 passed; open: rtl; not applicable: antenna, rebuilt, levels
  PASS check-reset-x, check-reset-x-netlist, check-scan, check-clock-tree, check-cells, check-liberty, check-abutment (release 1.1)

``make signoff`` exited 0, since the one open item of release 1.1 stands in
``tb/pending``. The rtl check failed as in eco-full, on the same 128
registers of the engines with 924 and 897 registers left without a partner,
and the record check found every figure of release 1.1 within 2% of
eco-full's.

