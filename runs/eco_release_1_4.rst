==========================================
Release 1.4: counters that a write clears
==========================================

Release 1.4 (``segura_tq_lp_eco``) is a metal-only change of release 1.3's
routed database. A write of any value to MALFORMED or DROPPED clears that
counter, the clear winning over an event on the same edge, and ID reads
0x5E67_0003. Six spare cells of release 1.3 take the new logic, no cell is
added, removed, moved or resized, and nothing on V4 and above changes. This
record gives the runs that decided the stage, the failed ones too. Every
layout run used four threads. "Flow" figures are the flow's own timing on
the routed database.

The edit
========

``flow/eco_release_1_4.tcl`` first compares the sha256 of the rebuilt
release 1.3 DEF with the released one in ``eco/release_1_3_final_def.sum``
and stops on a difference. It then finds every object from register names
and Liberty functions:

* the reset tree, from ``u_reset_sync.rst`` through its buffers and
  inverters (42 nets, each of rst or rst_n polarity);
* the gate inputs where a reset net enters each counter's next-state logic,
  15 for MALFORMED and 18 for DROPPED, each gate checked to feed only its own
  counter's flops;
* the decode nets, by truth tables over reg_addr[9:0], reg_valid and
  reg_write: NOT write strobe (``_010543_``), address not 0x012
  (``_010324_``), address not 0x013 (``_010327_``), address 0 (``_010336_``)
  and address not 0 (``_010337_``);
* the read term of reg_rdata[0], the one input of its D gate that reads 1 at
  address 0 whatever the registers hold.

The logic is one OAI22 and one inverter for each counter, and an inverter and
a NOR2 for ID bit 0::

    reset    = OAI22(write_n, address_n, rst_n, rst_n)   = rst OR clear
    reset_n  = NOT reset
    term'    = NOR2(NOT term, address_is_0)              = term AND address_n

Each counter input that took rst_n moves to reset_n, and each that took rst
to reset. The NAND2 form of ID bit 0 was not used, because the only net of
address not 0 runs on M6 (E5). The read term's own pin at the read gate
reaches its net through M5 and M6, so the edit moves an input of the term's
AND4 driver instead, which gives the same function.

.. code-block:: text

   spares used: 6
     spare_30_oai0 OAI22x1_ASAP7_75t_R (14.634, 94.365)        reset of MALFORMED
     spare_30_inverter1 INVx1_ASAP7_75t_R (14.121, 93.825)     reset_n of MALFORMED
     spare_23_oai0 OAI22x1_ASAP7_75t_R (12.690, 86.535)        reset of DROPPED
     spare_23_inverter1 INVx1_ASAP7_75t_R (12.285, 86.265)     reset_n of DROPPED
     spare_30_inverter0 INVx1_ASAP7_75t_R (13.959, 93.825)     ID bit 0
     spare_30_nor1 NOR2x1_ASAP7_75t_R (13.608, 94.365)         ID bit 0
   pins connected: 53, new nets: 6, nets tapped: 7, nets that gave up pins: 6

Islands 23 and 30 stand beside the register file in the west arm. Their
other spares, and the 39 other islands, are left (404 logic spares and the
41 spare flops free). ``eco_release_1_4_edit.txt`` in the reports folder lists every
pin.

The wiring
==========

The wiring is changed on the DEF in four steps of
``scripts/eco_wires.py`` and one router session:

1. prune: for every net that gives up pins, the wiring that served only
   those pins is removed. An element stays while it lies on a path between
   two pins that the net keeps. Wiring that forms loops (a patch over a via
   and a segment) is taken block by block. The step stops if it would remove
   anything on V4 or above, or if a remaining shape touches a pin that left.
2. scratch: every net but the 13 changed ones is held as special wiring
   with its own shapes. The edit taps only nets wired below V4 as a whole.
3. route (``flow/eco_spare_route.tcl``): the router routes the new nets and
   the new pins of the tapped nets on M1 to M4 and must end with no
   violation.
4. splice: the routed nets' wiring goes into the pruned design, which must
   hold nothing above M4 for them.
5. compare: every shape on V4 to M9, every component, pin, special net and
   via definition must be release 1.3's, before anything else is run, and
   again on the final DEF.

.. code-block:: text

   splice _010324_: 118 of 120 elements unchanged, 9 added, up to M4
   splice _010327_: 60 of 61 elements unchanged, 9 added, up to M4
   splice _010330_: 0 of 0 elements unchanged, 15 added, up to M4
   splice _010336_: 7 of 7 elements unchanged, 9 added, up to M3
   splice _010543_: 25 of 26 elements unchanged, 19 added, up to M4
   splice eco_reset_dropped_n: 110 added, up to M4
   splice eco_reset_malformed_n: 81 added, up to M4
   splice net2000: 89 of 92 elements unchanged, 10 added, up to M4
   splice net2004: 58 of 92 elements unchanged, 31 added, up to M4

The tapped nets kept their wiring but for a few elements near the new
connections, which the router split or moved on M2 to M4. net2004 also gave
up 18 counter inputs, and the router moved 34 of its 92 elements around
them. ``_010330_`` lost its only load to the edit and was routed whole.

Masks
=====

``make lp-eco-masks`` compares the final DEF with release 1.3's (shapes as
drawn, each via with its cut and both enclosures):

.. code-block:: text

   layer   removed    added
   M1           48       69
   V1           48       57
   M2          141      228
   V2           37       77
   M3           76      178
   V3            8       34
   M4           17       58
   components, pins, special nets and the rest outside the nets: the same
   via definitions added: 0
   nets with changed shapes: 17
   compare: PASS (layers V4 and above the same)

M1 changes only by the bottom enclosures of V1 vias and by router patches,
since no net was routed on M1 itself (0.28 um of M1 wire in the whole macro,
as in release 1.3).

The runs
========

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
     - decision
   * - route-a
     - first wiring: tapped nets given to the router whole, M1 barred; the
       reset taken from an rst net and ID bit 0 from the address-not-0 net
     - stopped: three moved counter inputs had no access point, because the
       held M2 wire of their old net passes over them; three tapped nets
       (an rst net, net2129 and ``_010337_``) had wiring on M5 and M6, which
       the router would have routed anew
     - allow M1; show the router only one pin of each tapped net
   * - route-b
     - M1 allowed; each tapped net shown by its new pins and one pin of its
       own with that pin's wiring, the rest held as the net's special wiring
     - 137 router violations left, Min Area and Short on the held wiring of
       the tapped nets themselves, whose other pins had been taken off
     - tap only nets wired below V4 as a whole
   * - route-c
     - reset from rst_n by the OAI22 and ID bit 0 by the NOR2 form, so every
       tapped net is wired below V4; still one pin a tapped net
     - 105 router violations left, of the same kind
     - give the router each tapped net whole, which is safe now
   * - route-d
     - each tapped net given whole with its new pins (the stage as
       committed)
     - 0 violations in 13 s; compare PASS
     - kept
   * - eco14-1
     - the sign-off command on the layout of route-d, with the bench patch
       as it then stood
     - see below
     -
   * - masks-fail-1
     - ``make check-lp-eco-masks-fail``: net2002, a reset net that gives up
       counter inputs and runs on M5, ripped up whole and routed again
     - compare FAIL: 3 V4 and 5 M5 shapes removed, "held layers changed on
       net2002"
     - the comparison sees a net ripped up whole (E1)
   * - start-fail-1
     - ``make check-lp-eco-start-fail``: the edit on a copy of the start DEF
       with one spare cell placed elsewhere
     - stopped: sha256 462bdc59... against the released d70e1668...
     - the start check stops (E4)
   * - eco14-eq-1
     - ``make lp-eco-equivalence``: the final netlist against the patched RTL
     - EQUIVALENT in 109 s
     - the edit is the patched RTL's function

The start check was first seen stopping on a bad input by accident: the sum
was first committed to the stage as a file named ``*.sha256``, which the
Makefile's content-stamp rule rewrote with the sum of an empty list, and the
edit stopped with "the released release 1.3 DEF has f4e467bb...". The file
was renamed to ``release_1_3_final_def.sum``.

Timing
======

The flow's timing after the change is release 1.3's: setup +28.2 ps at SS
and hold +16.3 ps at FF (worst paths elsewhere in the macro), shift setup
+4,772 ps. At the edited endpoints, setup is at least +207 ps at SS
(MALFORMED bit 11, through the saturation logic) and hold at least +35.9 ps
at FF (reg_rdata[0]). The new reset nets need no buffer: no slew,
capacitance or fanout violation.

Sign-off
========

eco14-2 is the sign-off command on the layout of route-d with the bench
patch as committed (991f788), run with ``--record``. Every check passed with
the frozen table (start: release 1.3's routed DEF; ports, pins, pin order,
outline, clock tree, placement and base layers kept; V4, M5, V5, M6, V6, M7,
V7, M8, V8 and M9 held), with no ``except`` entry: the six spares keep their
names, cells and places.

.. code-block:: text

   PASS  frozen       17 of 17 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 17
   setup +37.8 ps at SS, hold +16.0 ps at FF (SS +40.3, TT +25.7), shift setup +4,775 ps
   power 54.01 mW, IR 0.44% VDD and 0.80% VSS, clock skew 38.5 ps
   coverage 100% lines and branches, mutants 96.7% and 90%
   gatesim: every bench run on the synthesized and the final netlist from four start states

The worst paths are release 1.3's, away from the change. The surviving
mutant is release 1.3's (a level buffer's macro gate enable stuck at 1,
which changes only power); ``check-macro-gates`` catches it. The bench's
counter steps ran on the final netlist in gatesim, so the clear, the sweep
and the saturation of both counters passed on the ECO netlist too (E2). The
three planted faults were caught: the clear decoded on the other counter's
address (the idle clear in ``malformed``), a clear that loses to an increment
(2 at the shared edge in ``backpressure``) and bit 15 of MALFORMED left on
the old reset (0x8000 after the clear at saturation).

Checks of our own
=================

lp-eco-own-1 ran every check of our own on the views and the final netlist
of route-d: reset and scan (eight chains of 1,125 to 1,126 flops shifted),
the clock tree (SS 230 to 271 ps, skew 42 ps; FF 137 to 171 ps, skew 34 ps),
SLVT 0% and utilization 56.9%, the Liberty models within 7.6 ps on 3,645
port paths, the abutment (setup +399.5 ps at SS, hold +100.2 ps at FF), the
macro gate bench and the power modes (idle 2.44 mW, shift 7.77 mW), all as
release 1.3. Its comparison of abstracts failed: the layout stage had read
the changed design back from the DEF into a new database, whose pins then
came in the DEF's order with the supply pins first, and the abstract listed
them first. The stage now takes the new wiring into the edited database,
which keeps release 1.3's order, and gives the same final DEF.

lp-eco-own-2 ran them again on the layout built by the committed stage:
every check passed, and the abstract is the same file as release 1.0.1's
(check-lef-lp-eco). The power modes were not run again, because the make of
our own checks takes the final files as they are; the final DEF is the same
file as route-d's (sha256 e8000629...), so lp-eco-own-1's figures stand.

DRC draws
=========

The deck runs on about 53 of the die's windows of 10 um in each draw. On the
layout of route-d the default draw (eco14-2) and seeds 1 to 3 (eco14-drc-1 to
eco14-drc-3, each ``--only drc --seed N`` with its own ``--out``) found 0
markers beyond the rules that stock blocks break. Together they covered 114
of the 266 windows outside the notch (43%), growing by 53, 29, 15 and 17.
The shapes that changed lie in four windows, (10-20, 80-90), (10-20, 90-100),
(20-30, 80-90) and (20-30, 90-100) um. Only (10-20, 90-100) um, which holds
island 30 and the new reset and ID wiring beside it, was drawn (seeds 1 and
3). The other three, with island 23 and most of the moved counter inputs,
were not checked by the deck. The router's own check found no violation in
the routing session (route-d), and the final stage's check of the whole
design found none either (``final_drc.rpt`` is empty).

The release run (release-6)
===========================

``make signoff LP_ECO_SIGNOFF_FLAGS=--release`` ran on a clean clone of
commit 7faa869 with a fresh build folder and an empty home folder, with
nothing else running on the machine, and exited 0 after 191 minutes. It
rebuilt every stage of the five releases byte for byte: release 1.0.1's
routed DEF ca1b7255..., release 1.1's d7f90f7b... (the release 1.1 stage now
shares its netlist procedures with release 1.4's), the grade's 812a0a97...,
release 1.3's d70e1668... and release 1.4's e8000629..., that of route-d.
Release 1.4's stage found the rebuilt release 1.3 DEF to be the released one.
All five abstracts were the same file, and every equivalence proof passed.

* release 1.0.1: SIGNOFF PASS (29 checks);
* release 1.1: SIGNOFF OPEN (30 checks passed, the rtl check open on its
  ``tool:`` row);
* release 1.2: SIGNOFF PASS (30 checks);
* release 1.3: SIGNOFF PASS (30 checks);
* release 1.4 with the release bars: SIGNOFF PASS (31 checks, lock and
  record compared, nothing open), with the figures of eco14-2.

Every check of our own passed on every release, release 1.4's idle and shift
power were 2.44 mW and 7.77 mW, and ``check-lp-eco-start-fail`` and
``check-lp-eco-masks-fail`` passed, each by seeing its check fail on its bad
input.
