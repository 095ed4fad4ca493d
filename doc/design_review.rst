=======================
Segura-TQ design review
=======================

Before design work started, the plan was reviewed by reviewers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it step by step (ordinary operation, limits and mode
changes, timing and power budgets) and recomputed its figures. Only faults
that could be shown with a failing case were recorded. The plan was then
fixed, and the fixed plan was reviewed a second time in the same way, which
found S1 and S2. The testbench runs named below are those of the top-level
testbench, and every one of them compares each result bit for bit with the
reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The residual half was credited after the forward engine's last read.
       With back-to-back 32x32 units the next unit overwrites the half by
       about cycle 18,700, while the cost unit reads it for the SSE until
       26,624.
     - high
     - The half is freed only after the unit's last candidate has been
       costed (made later still by S1).
     - ``workload`` run, with the sender answering each credit at once
   * - R2
     - On a 4-point first pass (4x16 forward) pass 2 reads the transpose pair
       at cycle 34, while the last pass-1 write of that word lands at 36.
     - medium
     - Pass control holds pass 2's first read until the write pipeline is
       empty, about six cycles, and the cycle counts include it.
     - ``strips`` run (16x16 quarter-width forward, quarter-height inverse);
       the engine assertion on pass-2 reads
   * - R3
     - Three candidates' rates are live at once (cycles 13,312 to 16,384 of
       a 32x32 unit), and the next unit starts while this one still needs
       its QP and lambda. One rate register gives J0 = D0 + lambda*R1, and
       one header copy dequantizes with the next unit's QP.
     - medium
     - A unit context per residual half, every candidate tagged with its
       half, and the rate summed in the cost unit during the inverse pass.
     - ``context`` run (back-to-back units with different QP, lambda and
       size); ``registers`` and ``ties`` runs
   * - R4
     - Level words are stored by column, but the stream is raster, so one
       read per beat sends the levels transposed.
     - low
     - The result unit reads four level words per beat, 1,348 cycles
       per 32x32 packet (run packet-1), which the schedule allows.
     - every run, each result beat checked
   * - R5
     - At 12 multiply-accumulators, groups of three outputs do not divide 4,
       8, 16 or 32, and a 16x16 unit takes 2,560 cycles against a scaled goal
       of 2,380. At 16 the 4-point passes are bound by the quantizer lanes
       and the regfile write port.
     - medium
     - Only 4, 8 and 16 are allowed. The next unit's whole-block forward pass
       overlaps the last inverse pass (interval 2W + S). Figures at 16 are
       measured, not scaled.
     - ``workload`` run, which prints ``unit32_cycles``, ``unit16_cycles``
       and ``macs_per_engine``; the throughput goals at sign-off
   * - R6
     - With the result unit's clock gate closed at power-up its flops never
       see the reset, so ``result_valid`` is X in a four-state run and 1 in a
       gate simulation started from all ones.
     - high
     - Each clock gate opens while its domain's reset is asserted.
     - the four-state reset simulation; the gate simulation from all ones
   * - R7
     - An AHB access in the first cycle after a fabric reset completes OKAY
       and is lost, because a synchronized release keeps the bridge in reset
       two more edges.
     - medium
     - ``ahb_hresetn`` is used directly as the fabric side's synchronous
       reset.
     - ``fabric_reset`` run (a write, then a read, in the first cycle after
       the reset)
   * - R8
     - A core reset alone breaks the handshake. The reset clears read data
       before the fabric samples it, so a read returns 0 with OKAY. After a
       short reset the core performs a write that was answered with ERROR.
     - medium
     - Held crossing fields have no reset. The core reset is stretched to at
       least 16 cycles and crosses to the bridge, which answers ERROR and
       drops its request.
     - ``core_reset`` run (reset during a read and during a write, then an
       access in the first cycle after it)
   * - R9
     - A 16x16 unit sent without its last beat absorbs the next header as its
       65th beat, one half is never freed, and the sender keeps one credit
       for two free halves. A second such unit hangs the lane.
     - medium
     - A unit ends at its count or an earlier last. Missing or early last and
       unsupported headers are malformed, dropped and counted.
     - ``malformed`` and ``lanes`` runs (bad units interleaved with good ones
       for this lane and others, credits counted throughout)
   * - R10
     - With one unit in half 0 and one credit held, a disable and enable
       returns two more credits, and the third unit finds no free half.
     - medium
     - A credited bit per half, and credits only for free halves whose bit is
       clear. A unit that finds no half is dropped and counted.
     - ``enable`` run
   * - R11
     - The Liberty views carry the clock port's driving cell, about 25 ps on
       every arc, so port slacks differ from extracted timing by more than
       10 ps, and an abutment check on the views would see FF hold 23 ps
       better than it is.
     - medium
     - The views are written one corner per session from an SDC without
       ``set_driving_cell`` on ``core_clk``.
     - the Liberty-against-extracted script at SS, TT and FF; the abutment
       check on the routed netlist and SPEF
   * - R12
     - IR judged at TT understates the drop at the stated SS corner. The
       SRAM current is 11% higher at 0.63 V and 2% of the rail is 10%
       smaller, so 1.7% at TT is about 2.1% at SS.
     - medium
     - IR is judged at SS with the stated macro powers.
     - the sign-off IR check at the SS power corner
   * - S1
     - A freed half lets the next header overwrite the context that the
       result stream still uses. 32x32 unit A is in half 0, its last residual
       read frees the half, and 16x16 unit C's header arrives about 20 cycles
       later and overwrites A's id, size, QP and lambda while A's
       1,348-cycle packet streams.
     - high
     - The half is freed only after the final J is decided and the result
       unit has copied the id, mode, size and J into its own registers.
     - ``backpressure`` run (mixed sizes with long periods of
       ``result_ready`` low)
   * - S2
     - A header was not tied to a credited half. With both halves credited,
       A takes half 0 while the lane is disabled and finishes, B then takes
       half 0 again, and half 1 stays credited with its credit spent. After
       the enable, half 1 is never credited again.
     - medium
     - A header takes a free half whose credited bit is set and clears it. A
       unit that finds none is dropped with both halves unchanged.
     - ``enable`` run

The plan of the 1.1 GHz grade (release 1.2) was worked through with
concrete cases before its implementation, and two failing cases were found.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Port budgets written as a share of the period shrink with the clock.
       The east ports' 450 ps is 45% of 1.0 ns; at 909 ps the same share is
       409 ps, so the east neighbour would get 409 ps where the
       specification promises 450.
     - high
     - The grade keeps every port budget in picoseconds as at 1.0 GHz (feed
       in 450, feed out 550, east 450 each way, AHB 1.0 ns), and the macro
       takes the shorter period inside itself (359 ps for the feed outputs,
       459 ps for the inputs).
     - the sign-off command's sdc check of the grade against its locked
       limits, and the two-instance abutment check between two copies of
       the grade at SS and FF (grade-full-3, grade-own-4)
   * - G2
     - The worst path's budget counted on the 48 ps difference between the
       launch clock (260 ps) and the capture clock (212 ps) of release
       1.0.1's worst path, as if a balanced tree would give it back. About
       23.5 ps of it is the 5% derate on about 235 ps of latency, which no
       balancing removes, so with the 868 ps data path the path would still
       miss at 909 ps.
     - high
     - The data path itself must lose at least 25 ps: the grade is
       synthesized for the 909 ps period, from LVT and RVT, and its worst
       path is judged after routing with the derate in place.
     - the sign-off command's slack check of the grade at SS (grade-1,
       grade-full-1, grade-full-3)

Two points were not faults as written and went into the plan as decisions.
The clock tree is LVT, because an RVT tree from the mid-west pin estimates
about 440 ps at SS, over the 350 ps limit. The level word layout is stated
in the specification.

The low-power base
==================

The plan of the low-power base (release 1.3: a clock gate on every macro
clock pin, enables in the logic and islands of spare cells, in the outline
and pins of release 1.0.1) was worked through with concrete cases before its
implementation, and four failing cases were found.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The clock-tree stage hangs each macro clock pin on a BUFx8 two levels
       above the nearest leaf under the pin's driver. With the gate in the
       wrapper that driver is the gate, which has no leaf under it, so the
       stage stops. An ICGx1 in the buffer's place would take about 144 ps
       with 291 ps of slew into a 25 fF macro clock pin at SS, against 53 ps
       for the BUFx8, which puts the macro pins near the 350 ps insertion
       limit, past the 80 ps skew limit and past the macros' 227 ps input
       slew, and takes about 36 ps from the macro input holds at FF.
     - high
     - The macro gate is an ICGx4 LVT cell of its own, one for each SRAM and
       one for each regfile port. The clock-tree stage takes each macro gate
       off its clock, builds the tree, and hangs the gate's clock input where
       the BUFx8 would stand.
     - the clock-tree check of our own over every flop and macro clock pin
       at SS and FF, and the sign-off slew, setup and hold checks
       (lp-2, lp-full-1)
   * - L2
     - A macro gate forced off in shift (enable ANDed with not scan_en)
       stops the macro clocks under the shift SDC's constant scan_en. The 14
       macro clock pins then become unclocked register pins and about 1,080
       macro inputs unconstrained endpoints.
     - high
     - The macro gate's SE is tied low and its enable is the port's access
       alone, with no scan_en term. In shift the gates follow the shifted
       enables, so every macro stays clocked and timed.
     - the checks of the placed design in both modes (lp-2 and CI), the
       sign-off timing in shift (lp-full-1), and the shift power figure
   * - L3
     - A spare flop with its clock tied is not a scan flop in a chain, so it
       fails the floorplan and scan checks, the clock-tree sink count and the
       timer's unclocked-pin check, and a later change could not use it
       without adding an unbalanced sink to a finished tree.
     - medium
     - Spare flops are scan flops with D tied low, on a core_clk leaf beside
       their island, stitched into the chains, which stay balanced.
     - the floorplan check with the spare count, the shift of all eight
       chains and the clock-tree check (lp-2, lp-own-1)
   * - L4
     - The power-mode script stops unless it finds exactly six clock gates,
       and in shift it drives every gate output at the clock rate, which
       would charge the macro pins whatever their gating does.
     - low
     - The script tells the unit gates (six, driving registers) from the
       macro gates (14, driving macro clock pins alone). When idle the macro
       gates are closed, and in shift each follows the propagated duty of its
       enable.
     - the idle and shift power figures of release 1.3 (lp-own-1)

The metal-only ECO
==================

The plan of release 1.4 (counters that a write clears and ID 0x5E67_0003,
made with release 1.3's spare cells and metal only, V4 and above held) was
worked through with concrete cases against the limits, error cases, mode
changes and budgets before the stage was written. Five cases came out, one
of them not a fault of the design.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A changed net loses wiring on the held layers. A reset net of about
       25 sinks that runs on M5 with V4 drops carries several of the
       counters' reset inputs. Moving those inputs makes it a changed net,
       and a router rips such a net up and routes it again, which changes
       the V4 and M5 masks. Tapped decode nets and the tie nets carry the
       same risk.
     - high
     - Changed nets keep their wiring. Only the wiring below V4 that served
       a pin leaving its net is removed, only the new connections are
       routed (M1 to M4), every other net is held, and a moved pin whose own
       wiring reaches V4 is replaced by another input of the same function.
       A net is tapped only if all its wiring lies below V4. The layers V4
       to M9 are compared with release 1.3's right after the splice and
       again on the final DEF.
     - the stage's comparison (route-d, PASS; masks-fail-1, FAIL on net2002
       ripped up whole), the sign-off frozen check with the base layers kept
       and V4 to M9 held (eco14-1)
   * - E2
     - A clear of a small count exercises only the low counter bits, so a
       high bit left on the old reset net would pass every run that clears
       3. A 16-bit counter saturates in about 130,000 to 330,000 cycles, as
       long as the workload run, so no stand-in is needed.
     - medium
     - The bench drives each counter to 0xFFFF, checks that it holds on one
       more event, and clears it on the same edge as an event, expecting 0,
       on the RTL and on the ECO netlist.
     - the bench's counter runs; the planted fault
       ``lp_eco_bit15_reset.patch`` (bit 15 of one counter on the old reset)
   * - E3
     - A clear could find the register bank's clock gate closed if its
       enable held only decoded writes to writable registers and the count
       events, so a write answered OKAY would leave the counter as it was.
     - none as built
     - No fix: the gate's enable is any of ``reg_valid``, ``result_done``,
       ``malformed_inc``, ``dropped_inc`` or ``rst``, so every register
       access opens it.
     - the bench's clear of each counter with the lane idle
   * - E4
     - The frozen check compares with a rebuilt release 1.3, not the
       released one, so a tool or thread-count change that moved one cell
       by a site would let the change pass every frozen check on masks that
       differ from the released ones.
     - medium
     - The stage compares the rebuilt start DEF with the released DEF's
       sha256, committed with it, and stops on a difference.
     - start-fail-1 (a copy with one spare cell placed elsewhere)
   * - E5
     - ID bit 0 cannot be set with one spare gate. The new bit is the OR of
       its read term and the address-0 decode, and the island mix has no
       OR2, so one inverting gate serves only where both complements exist
       and can be tapped.
     - low
     - An inverter on the read term and a NOR2 with the address-0 decode,
       since the only net of address not 0 runs on M6 and is not tapped.
     - the bench's ID reads; the sign-off setup check on the read path
       (eco14-1, reg_rdata[0] at +321 ps at SS in the flow)

The compact derivative
======================

The plan of release 1.5 (release 1.4's function in a site of at most
23,200 um2 of bounding box with the same notch) was reviewed in the same
way, with its area and dimensions, pins, boundary timing, clock, IR, power,
scan, spares and run time recomputed. Each finding was fixed in the plan
before the floorplan was written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The height test counted only the 84 um stacks and their channel. At
       about 210 x 110 um with the core margin, 16.4 um of rows are left
       below the stacks across 131.6 um of macros and channels, about
       2,160 um2 against about 3,980 um2 in release 1.3. The multiplier
       arrays, row buffers and quantizer lanes placed there take 2,500 um2
       or more before any density margin, so the engines would spill into
       the pin channels away from their SRAMs.
     - high
     - Each region gets a budget of its units from the first synthesis at
       about 70% local density, and width and height follow. The
       reconstruction pair moves unstacked into the arm above the notch,
       the west region shrinks to 22 um, and the pin channels keep release
       1.3's 10.26 um. The box is 199.962 x 115.830 um with 28 um of rows
       below the stacks (4,094 um2).
     - the specification's region table from the first synthesis
       (``scripts/unit_areas.py``); global route of the first compact
       floorplan, one gcell edge over by one track, and its units picture
       (compact-2)
   * - C2
     - A utilization floor of 65% fails on release 1.3's own count
       (13,170 um2 of cells and macros in an L of 20,300 um2 is 64.9%), and
       the specification's 54% would need about 27,600 um2 of box, which
       the site cannot give. The plan changed the figure without saying so.
     - medium
     - The site is the limit (box at most 23,200 um2, the exact notch).
       Utilization is reported, not targeted, and the specification says
       that the site sets the outline.
     - the die area goal of the locked limits; the floorplan check's site
       box and notch, with utilization reported (65.1%, compact-2)
   * - C3
     - Keeping the strap pitch raises IR drop: the cells' power stays while
       their rows shrink from 18,350 to about 14,300 um2, so current per row
       area rises about 1.29 times. Release 1.3's 0.80% on VSS would become
       about 1.04%, past the macro's own 1% share.
     - medium
     - IR is run on the first compact floorplan with the specified macro
       powers before the strap pitch is set, and the pitch over the engine
       rows shrinks if the drop passes 1%. It read 0.48% and 0.71%, so the
       pitch stays and no strap takes tracks over the macros.
     - the IR check of compact-2 on the first floorplan; the sign-off IR
       check
   * - C4
     - The notch cannot stay about a quarter of the width and a third of
       the height. The fixed 2,286 um2 notch is 9.85% of a 23,200 um2 box,
       against 8.3% for a quarter by a third, so at 209 x 111 um it is 26.3%
       of the width and 37.5% of the height, and the plan's targets did not
       mention it.
     - low
     - The notch keeps its exact size, and the specification gives the
       shares that the outline makes (27.5% and 35.9% at 199.962 x
       115.830 um) and why they differ from the first site's.
     - the floorplan check of the notch size against the site's; the
       specification's section on the site

The same reading found the pin counts (69 feed pins a side over the feed
column, 68 east pins above the notch, 108 west pins), the port budgets, the
feed latency, the abutment of two compact copies, the clock reach, the power
goals, the scan chains and the spares sound. It did not check the run time
of a sign-off of six releases, for which the plan had no time per level.

The sixteen-MAC derivative
==========================

The plan of release 1.6 (release 1.4's function at 16 multiply-accumulators
per engine, in the first site's outline, pins and abstract) was reviewed
with its cycle counts, area, flop count, power and IR recomputed, and with
back-to-back units followed through the buffers. Each finding was fixed in
the plan before the floorplan was written, and each row names the run or
test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Static IR under the engines. At 16 the logic's switching roughly
       doubles while the engine rows grow by at most about 15%, so power
       per row area rises about 1.74 times. If release 1.3's worst drop
       (0.80% on VSS) came from the engine cells, it would reach about 1.4%
       (8.8 mV) with release 1.3's M5 to M7 strap pitch, past the macro's
       own 1% share (6.3 mV). A moved macro also leaves its rails and
       straps where they were.
     - high
     - The M8 and M9 straps and the supply pins stay. IR is run on the
       first floorplan with the 16-MAC workload's activity before the M5
       to M7 pitch over the engines is set, and the grid is generated
       around the macros where they now stand. It read 0.40% on VDD and
       0.63% on VSS, with the worst points at clock tree buffers, so the
       pitch stays and no strap is added over the engine-to-regfile
       tracks. The integration notes give the supply current.
     - the IR check of m16-1 on the first floorplan, and of m16-2; the
       project's 1% share in the specification
   * - S2
     - The plan said that the release doubles throughput. The fill of 245
       cycles stays and the 4-point passes stay at half rate, bound by the
       two quantizer and dequantizer lanes that the specification fixes,
       so the estimates were 10,983 and about 1,653 cycles (speed-ups of
       1.98 and 1.77). The feed-bus load was taken from 2W + S, not from
       the intervals.
     - medium
     - The goals are the specification's 27,000 and 3,400 cycles plus 5%
       against the measured intervals times M/8 (at most 14,175 and 1,785
       at 16). The bench measured 11,115 and 1,665 cycles, speed-ups of
       1.96 and 1.76; the lanes stay as specified, and the feed-bus load
       comes from the measured intervals.
     - the locked bench on the patched RTL before any layout (16 of 16
       runs); the throughput goals of the sign-off
   * - S3
     - The 54% starting utilization cannot hold in the fixed outline: the
       engines add about 1,620 um2 of cells, so the start is about 61%
       ((7,130 + 1,620 + 6,039) / 24,389), and a figure that is only
       reported leaves the floorplan check holding nothing.
     - medium
     - The specification states 61% at the floorplan for release 1.6 with
       its reason, and the floorplan check holds the placed design to it
       within the base's 3 points, as it holds release 1.0.1 to 54%.
     - the floorplan check on the m16 placement (61.8%, m16-1), seen
       failing against 54%
   * - S4
     - The flop count left out the upper output pair: two reductions of
       four partial sums and two round-and-clip stages per engine, about
       460 flops, so about 1,750 more flops in all, and the clock tree and
       chains grow more than planned.
     - low
     - The count is taken from the first synthesis at 16 (1,672 more
       registers than release 1.3's synthesis, 10,688 scan flops in the
       chains), and the shift-power and insertion estimates are made again
       from it before the tree is built.
     - the first synthesis at 16; the clock tree check (241 to 285 ps at
       SS, skew 45 ps) and the shift power (9.75 mW) of m16-1

The same reading found the schedule at 16, the 16x16 interval against its
goal and the residual port sound. It did not estimate the run time of a
sign-off of seven releases.

The sixteen-MAC lane at 1.1 GHz
===============================

The plan of release 1.7 (release 1.6's lane at 909 ps in the first site's
outline, pins and abstract, with the low-power base's budgets) was reviewed
with its period, port budgets, power, shift power, IR, cell count and
throughput recomputed, and with the macro gates followed through the
functional, shift and capture modes. Each finding was fixed in the plan
before the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Shift power was to be judged on the first placed database against
       a trigger of 9.5 mW before the macro gates got a shift term. The
       placed figure lacks the tree (about 0.55 mW in shift) and the routed
       hold buffers, and release 1.6's own estimate was 6% below its routed
       9.75 mW, so a placed reading near 9.5 mW would leave the gates as
       they are and the routed figure would miss 10.0 mW, sending the
       release back to synthesis.
     - medium
     - The release 1.7 patch closes every macro gate while ``scan_en`` is
       high from the first synthesis. Routed shift power is 8.17 mW, with
       the macros at 1.30 mW against 2.92 mW in release 1.6.
     - the power-mode check on the routed release, against 10.0 mW and
       with every macro gate required closed in shift (seen failing on
       release 1.6)
   * - T2
     - With release 1.2's shift SDC, ``scan_en`` is held at 1, so each
       macro gate's enable is a constant 0 and the timer stops all 14
       macro clocks in shift. The macros' address, data, mask and enable
       pins then have no timing check, and the constraint checks fail at
       the first landing of the patch.
     - high
     - The grade's shift SDC times ``scan_en`` as an input on the tester
       clock with the shift budget and keeps the functional crossing
       bounds on the bridge, with the reason written beside them. The
       flow's checks now also fail where a macro clock pin sees no clock.
     - the flow's checks on m17-1's placement: with release 1.2's shift
       SDC 1,084 unconstrained endpoints and 14 of 14 macro clock pins
       unclocked, with the grade's none; the sign-off constrained and
       slack checks in shift
   * - T3
     - The ``result_ready`` path was to be read and sized at placement,
       where release 1.6 read it about 33 ps better than with the tree
       built. At 909 ps that is about -43 ps placed, -77 ps at global
       route and -65 ps routed, so a row change that passes at placement
       can still miss with the tree, and a second synthesis follows.
     - medium
     - Release 1.6's routed database is timed with the grade's SDC before
       the first synthesis. The path lost its time in the count's adder
       behind the pop, so the release 1.7 patch forms the counts from
       registers and ``result_ready`` only selects, from the first run.
     - the timing of release 1.6 at 909 ps (530 failing endpoints, -64.7
       ps); m17-1 at global route (+24.8 ps worst, the port not among the
       ten worst) and routed (+48.1 ps at the port)
   * - T4
     - The planted fault named for the shift change (a gate that stays
       closed in capture) is caught on any release, because the bench runs
       with ``scan_en`` low, and proves nothing about the new term. A term
       left off one gate type changes nothing in the functional mode and
       about 0.45 mW in shift, which still passes the budget.
     - low
     - ``check-macro-gates`` of release 1.7 also shifts, and fails when
       any macro clock pin rises with ``scan_en`` high. The planted fault
       leaves the term off the regfile read gates.
     - ``check-macro-gates`` with ``tests/faults/m17_regfile_read_shift.patch``
       (FAIL at cycle 1066), and the fault entry of the release's
       sign-off
