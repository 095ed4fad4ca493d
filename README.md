# Segura-TQ

Segura-TQ is one lane of an AVS3 encoder's inter transform-split search, hardened as an ASAP7 macro for a 1.0 GHz core clock, since release 1.2 also as a 1.1 GHz grade, since release 1.3 as a low-power base with spare cells, and since release 1.4 with counters that a write clears, made in the metal of that base with its spares, all in the same outline and pins. For each inter coding unit of 16x16 or 32x32 samples it costs three candidates (a whole-block DCT-II, four quarter-height strips and four quarter-width strips with the DST-VII/DCT-VIII pair of each strip's position), quantizes and reconstructs each, and returns the cheapest one's mode, cost, levels and reconstruction on a 64-bit result stream. Eight copies of the one layout abut in a column. The feed bus enters at the north edge and leaves at the south edge one register later, and an AHB-Lite slave on the west edge sets the lane up.

![Routed macro](doc/images/segura_tq.png)

The picture is the routed macro of release 1.0.1 (219.9 x 124.2 um, supply straps hidden), made by `make image`; release 1.1 is the same layout with four cells added and three gates widened in place. The ten SRAMs line the north edge, and the south-east notch is kept free for the mode-decision block's prediction buffer. The 1.1 GHz grade's own layout, with the same floorplan, macros and pins, is `doc/images/segura_tq_1100.png` (made by `make grade-image`, layout of grade-4), and the low-power base's is `doc/images/segura_tq_lp.png`, with its spare islands over the units in `doc/images/segura_tq_lp_spares.png` (made by `make lp-image lp-pictures`, layout of lp-3). Release 1.4's change over that layout, the six spares it uses and the nets it changed on M1 to M4, is `doc/images/segura_tq_lp_eco_change.png` (made by `make lp-eco-picture`, layout of route-d).

## Status

Five releases are built from this checkout. Releases 1.0.1 and 1.1 share one routed layout; release 1.2 is a second grade and release 1.3 a new base, each with a layout of its own; release 1.4 is release 1.3's layout with new metal on M1 to M4.

**Release 1.4** (`segura_tq_lp_eco`) is a metal-only ECO on the routed database of release 1.3. A write of any value to MALFORMED or DROPPED clears that counter, a clear on the same edge as an event wins, and ID reads 0x5E67_0003; UNITS_DONE and every result and cycle count are release 1.3's (`doc/interface.rst`). The RTL and bench changes are patches in `eco/` on top of release 1.3's, and the stage (`lowpower/segura_tq_lp_eco.mk`, `flow/eco_release_1_4.tcl`, `scripts/eco_wires.py`) first checks the rebuilt release 1.3 DEF against the released one's sha256, then builds the logic from six spare cells (two OAI22, three inverters, a NOR2 in the two islands beside the register file), moves the 33 gate inputs where `rst` enters the counters to the new reset nets, removes only the wiring below V4 that served the pins that moved, and routes the new connections on M1 to M4 with every other net held (`runs/eco_release_1_4.rst`). No cell is added, removed, moved or resized, and every shape on V4 to M9, every cell, pin and supply wire is release 1.3's (`make lp-eco-masks`: 17 nets changed, shapes changed on M1 to M4 and V1 to V3 only); the comparison was seen failing on a net ripped up whole (masks-fail-1) and the start check on a changed DEF (start-fail-1). The equivalence checker proves the final netlist equal to the patched RTL (eco14-eq-1). Its sign-off run eco14-2 (layout of commit 27a7228, route-d) passed every check with the frozen table (cells added, removed, moved and resized 0, base layers kept, V4 to M9 held): setup +37.8 ps at SS, hold +16.0 ps at FF, 54.0 mW, idle 2.44 mW and shift 7.77 mW (lp-eco-own-1), coverage 100% and 100%, mutants 29 of 30 and 18 of 20, the three planted faults caught. Its views pass the Liberty and abutment checks, and its abstract is the same file as release 1.0.1's. Release-6 (below) rebuilt it byte for byte on a clean checkout, and its configuration with the release bars ended in SIGNOFF PASS (31 checks, nothing open).

**Release 1.3** adds `segura_tq_lp`, the lane of release 1.1 (lane id in the header, ID 0x5E67_0002, the same results cycle for cycle) implemented from synthesis at 1.0 GHz for low power, in the outline, pins, floorplan, macro placement and grid of release 1.0.1: its LEF abstract is the same file as 1.0.1's (`make check-lef-lp`). One RTL patch on top of release 1.1's (`eco/release_1_3_rtl.patch`) gives every SRAM and regfile clock pin its own clock gate, enabled by that port's access, and puts sixteen clock gates on register banks that seldom load; release 1.1's bench runs on it unchanged. The clock-tree stage hangs each macro gate where release 1.0.1 hangs the macro's clock buffer, and a spares stage adds 533 spare cells in 41 islands after global placement (`lowpower/segura_tq_lp.mk`, `runs/low_power.rst`). Its sign-off run lp-full-2 (layout of commit 4dda1e3, lp-3) ended in **SIGNOFF PASS** (29 checks): setup +37.8 ps at SS, hold +16.0 ps at FF, no SLVT cell, **54.0 mW** in the workload run at SS (goal at most 72 mW; release 1.1: 86.3 mW), of which 27.9 mW less on the macros' clock pins and 4.4 mW less in the logic. The power-mode script gives 2.4 mW for an idle lane (at most 5 mW; release 1.1: 19.5 mW) and 7.8 mW for scan shift (at most 10.0 mW). Every check of our own passes on it (lp-own-2). **Release 1.3 is signed off**: release-5, `make signoff` on a clean checkout of commit 1fa394b, rebuilt it byte for byte (DEF d70e1668, that of lp-3), and its configuration with the release bars on that build (lp-release) ended in **SIGNOFF PASS** (30 checks, lock and record compared, nothing open); every check of our own passed on the same build (lp-own-3). The release is signed off by `signoff/segura_tq_lp.toml`.

**Release 1.2** adds `segura_tq_1100`, the lane of release 1.1 (lane id in the header, ID 0x5E67_0002) implemented from synthesis for a 1.1 GHz core clock (909 ps), in the outline, pins and pin order of release 1.0.1: its LEF abstract is the same file as 1.0.1's (`make check-lef-grade`). It is built from release 1.1's patched sources with its own constraints (`constraints/segura_tq_1100_*.sdc`, port budgets kept in picoseconds), synthesis for the new period from LVT and RVT with registers named as the sign-off command's RTL reader names them, and a design-rule repair after the routed hold repair (`grade/segura_tq_1100.mk`, `runs/grade_1100.rst`). Its sign-off run grade-full-3 (layout of commit 2432638) ended in **SIGNOFF PASS** (29 checks): setup +28.0 ps at SS, hold +15.6 ps at FF, no SLVT cell, 94.9 mW in the workload run at 1.1 GHz. Every check of our own passes on it (grade-own-4). **Release 1.2 is signed off**: release-4, `make signoff` on a clean checkout of commit df79109, rebuilt the grade byte for byte and ended in SIGNOFF PASS for it (30 checks, lock and record compared), and its configuration with the release bars on the same build (grade-release) ended in SIGNOFF PASS (29 checks, nothing open). The grade is signed off by `signoff/segura_tq_1100.toml`.

**Release 1.1** is a functional ECO on the routed database of release 1.0.1. The header beat of every result packet carries the lane id in bits [21:19], and the ID register reads 0x5E67_0002. The RTL and test changes are patches in `eco/` that make applies to a copy under the build folder, and `flow/eco_release_1_1.tcl` makes the change on the routed database: four cells added, three OA22 gates swapped for OA222 in place, two pins reconnected, 18 fillers removed and 23 nets routed again, with no start cell moved (`runs/eco_release_1_1.rst`). The equivalence checker proves its netlist equal to the patched RTL, the patched bench passes on it, and its views and every check of our own pass. Its sign-off runs (eco-full, and release-3 from commit 8bcbbb0) ended in **SIGNOFF OPEN**: every other check passed (29 in eco-full, and 30 in release-3, which also compared the record), and the rtl check stays open on a `tool:` row in `tb/pending`, because under its default draw the check paired only 8,071 of the 8,967 registers and flagged registers that the edit does not touch, while the same netlist passes with another draw. **Release 1.1 is therefore not signed off by the command**; the equivalence proof of `make eco-equivalence` stands in for that one check. The check was tried again with the sign-off command 1.6d (eco-rtl-retry and release-4) and is open as before. Its `points.txt` shows the cause: the released netlist names the bits of the engines' accumulator and product arrays by element, the check's RTL reader by first index and bit, so 897 registers can be paired only by the draw (`runs/grade_1100.rst`). The released netlist keeps its names; the grade is synthesized with the reader's naming and pairs them all.

**Release 1.0.1** is signed off. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit 9048034 (release-2) rebuilt every stage from synthesis to GDS, byte for byte the routed layout of release 1.0, and ended in **SIGNOFF PASS** (29 checks, lock and record compared), with every check of our own passing. It differs from 1.0 only in its functional Liberty models, whose `core_rst_n` arcs now agree with flat timing (`runs/handoff_views.rst`), and in a make rule for the pictures.

All five are built by one `make signoff` from a clean checkout. **Release-6** ran it alone on the machine on a clean clone of commit 7faa869, with a fresh build folder and an empty home folder, as `make signoff LP_ECO_SIGNOFF_FLAGS=--release`, and it exited 0 after 191 minutes: every stage of the five releases came out byte for byte (release 1.0.1 ca1b7255, release 1.1 d7f90f7b, the grade 812a0a97, release 1.3 d70e1668 and release 1.4 e8000629, that of route-d), the five abstracts were the same file, the five netlists were proved equal to their RTL, release 1.0.1 ended in SIGNOFF PASS (29 checks), release 1.1 in SIGNOFF OPEN (rtl, its `tool:` row), the grade and release 1.3 in SIGNOFF PASS (30 checks each), and release 1.4 with the release bars in **SIGNOFF PASS** (31 checks, lock and record compared, nothing open); every check of our own passed on each, and the start and mask checks of release 1.4 were seen failing on their bad inputs. **Release 1.4 is signed off** by `signoff/segura_tq_lp_eco.toml`. Release-5 ran it on commit 1fa394b for the first four: every stage came out byte for byte, release 1.1 ended in SIGNOFF OPEN (rtl, its `tool:` row) and the grade in SIGNOFF PASS, every check of our own passed on each, release 1.0.1's sign-off run, stopped by the kernel for memory, ended in SIGNOFF PASS (29 checks, lock and record compared) when run again alone on the same build, and release 1.3 is signed off by its release bars run on that build. Release-4 ran it on commit df79109 in 137 minutes: releases 1.0.1 and 1.1 came out byte for byte as in release-2 and eco-full and ended in SIGNOFF PASS and SIGNOFF OPEN (the rtl check alone) as before, the grade came out byte for byte as grade-4 and ended in SIGNOFF PASS, the three abstracts were the same file, and every check of our own passed on all three, so `make signoff` exited 0 (`runs/grade_1100.rst`). CI (`make ci`) passed on the same commit in 8 minutes (10 steps). Before it, release-3 ran it for the first two on commit 8bcbbb0: release 1.0.1 came out byte for byte as in release-2 and ended in SIGNOFF PASS, release 1.1 came out byte for byte as in eco-full and ended in SIGNOFF OPEN with the rtl check alone open, the equivalence proof of release 1.1 passed, the abstracts of the two releases were the same file, and every check of our own passed on both, so `make signoff` exited 0 (`runs/eco_release_1_1.rst`). CI (`make ci`) passed on the same commit in 11 minutes.

The hand-off views (GDS, LEF abstract, netlists, Liberty and SPEF at SS, TT and FF, SDC of each mode) of the five releases are built by `make views` into `build/segura_tq/views/`, `build/segura_tq_eco/views/`, `build/segura_tq_1100/views/`, `build/segura_tq_lp/views/` and `build/segura_tq_lp_eco/views/` and described in `doc/integration.rst`, which also says how to choose a release and how software tells them apart. The LEF abstracts of releases 1.1 to 1.4 are the same file as that of 1.0.1, and the views of releases 1.3 and 1.4 include the list of spare cells, with those that release 1.4 uses marked.

The RTL in `rtl/` is frozen at the content of release 1.0 (commit f357b20 and the one later change aa9867e, the unit queue's unreachable second entry). The design is one flat level, so the sign-off run's timing is its flat timing.

Open:

- Release 1.1: the sign-off command's rtl check (`tool:` row above, `tb/pending`).
- DRC ran on the windows of 10 um that the sign-off command draws. For release 1.0.1, seven draws (the default and seeds 1 to 6) covered 148 of the 266 windows outside the notch (56%) with no marker; release 1.1 ran the default draw only; for the grade, four draws (the default and seeds 1 to 3) covered 119 of the 266 windows (45%) with no marker; for release 1.3, six draws (the default and seeds 1 to 5) covered 133 of the 266 windows (50%) with no marker; for release 1.4, four draws (the default and seeds 1 to 3) covered 114 of the 266 windows (43%) with no marker, and of the four windows that hold its changed shapes only one (10-20, 90-100 um) was drawn. The rest of the die was not checked by the deck (`runs/release.rst`, `runs/grade_1100.rst`, `runs/low_power.rst`, `runs/eco_release_1_4.rst`).
- Every figure that rests on the SRAM and regfile views is an estimate, because the kit's views are typical only. In the table these are power, IR drop and the macro paths. The worst setup and hold paths do not pass through a macro.
- The testbench simulates one lane, as the sign-off command requires, so the second lane of release 1.1's lane id run is traffic on the feed bus only (`tb/README.rst`). The grade runs the same bench.
- The grade's worst path, in the quantizer's product, has +28.0 ps at sign-off; no useful skew or tree change was needed or tried.
- Release 1.3: one mutant of the sign-off command's draw survives (a level buffer's macro gate enable stuck at 1), because an open macro gate changes only power and the bench is release 1.1's; the figure is 29 of 30 against release 1.1's 30 of 30. `check-macro-gates` catches it. Nine else arms of the gated register banks are reached only in scan shift and are excluded from coverage with that reason.
- Release 1.3: its function is held to release 1.1's by the bench, bit-exact on every candidate with the same cycle counts, and not by a proof: the equivalence checker compares macros at their pins, where the gated clocks differ by design (eq-11). Each of its netlists is proved equal to its own RTL.
- Release 1.3's macro saving rests on the macro views, which charge every clock edge; a real memory's deselected clock power is lower, so that part of the saving is an upper bound.
- Release 1.3's register bank gates keep each bank's load condition inside the gated process, so synthesis builds a hold path for all 4,194 flops behind them. Only 634 of them (the level, reconstruction and residual read registers and the two configuration copies) load on every edge that their gate passes, and there that logic is dead: 776 cells, 61.9 um2 (0.8% of the standard-cell area) and 4.4 uW of the 54.0 mW workload power (`scripts/hold_mux_cost.py` on the routed netlist with the power check's per-instance figures, lp-holdmux). The other 3,560 sit in queues, FIFOs, row slots and the sample buffer, where an entry that is not written must hold. Taking the condition out of those processes is a candidate for the next base, a small cleanup rather than a power saving; it cannot change in a metal-only release.
- Release 1.4: the bench holds the clear's same-edge case by a sweep of the write across an event, one core cycle apart, and takes the last offset that reads 0 as the shared edge; the offset was found by that sweep and not derived, it is exact only at the 1 ns core period, and the clear at saturation reuses it. The sign-off command takes at most twelve bench runs, so the new steps are appended to four of release 1.1's runs rather than given runs of their own.
- Release 1.4: the router moved 34 of the 92 wiring elements of net2004 (a reset net that gave up 18 counter inputs and is tapped) on M2 to M4 around its new connections, and split or moved a few elements of the other tapped nets; V4 and above are unchanged on every net.

## Targets and results

Figures name the run that made them (see `runs/README.rst`). full-4 is the whole sign-off run on the layout of 5935864, which release-1 (444d082) and release-2 (9048034) rebuilt unchanged; own-4 is the checks of our own on that layout, and release-2 ran them again with the same figures. eco-full is the sign-off run of release 1.1 and eco-own its checks of our own. grade-full-3 is the sign-off run of the 1.1 GHz grade on the layout of 2432638 (grade-4) and grade-own-4 its checks of our own; the grade's limits are those of the specification with the core clock at 1.1 GHz. lp-full-2 is the sign-off run of the low-power base on the layout of 4dda1e3 (lp-3), lp-own-2 its checks of our own and the power-mode script, and lp-cov-2 its coverage check with the listed exclusions; lp-release, the release bars run on the clean build of release-5 (the same layout), gave the same figures. eco14-2 is the sign-off run of release 1.4 on the layout of route-d (commit 27a7228 and later, final DEF e8000629), lp-eco-own-1 and lp-eco-own-2 its checks of our own; release-6's run of it with the release bars on the clean build of 7faa869 (the same DEF) gave the same figures.

| target (specification) | limit | release 1.0.1 | release 1.1 | release 1.2, 1.1 GHz grade | release 1.3, low-power base | release 1.4, metal-only ECO | runs |
|---|---|---|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz (the grade 1.1 GHz), slack >= 0 | +41.5 ps (register to register in the forward engine) | +41.5 ps | +28.0 ps at 909 ps (register to register in the quantizer) | +37.8 ps (register to register in the inverse engine) | +37.8 ps (the same path); the edited counter endpoints +207 ps or more in the flow | full-4, eco-full, grade-full-3, lp-full-2, eco14-2 |
| hold at FF (and SS, TT), both modes | slack >= 0 with 10 ps uncertainty | +15.7 ps (SS +42.9, TT +25.5), at least +10 ps kept for the array | +15.7 ps (SS +42.9, TT +25.5) | +15.6 ps (SS +42.6, TT +25.7) | +16.0 ps (SS +40.3, TT +25.7) | +16.0 ps (SS +40.3, TT +25.7); the edited endpoints +35.9 ps or more in the flow | full-4, eco-full, grade-full-3, lp-full-2, eco14-2 |
| fabric clock, 400 MHz, asynchronous | slack >= 0 | met (included in the figures above) | met | met | met | met | full-4, eco-full, grade-full-3, lp-full-2, eco14-2 |
| scan shift, 100 MHz | slack >= 0 | setup +4,765 ps, hold +15.7 ps | the same | setup +4,763 ps, hold +15.6 ps | setup +4,775 ps, hold +16.0 ps | setup +4,775 ps, hold +16.0 ps | full-4, eco-full, grade-full-3, lp-full-2, eco14-2 |
| core_clk insertion delay at SS / FF | <= 350 ps | SS 215 to 261 ps, FF 131 to 158 ps | the same | SS 214 to 240 ps, FF 128 to 152 ps | SS 230 to 271 ps, FF 137 to 171 ps over every flop and macro clock pin | SS 230 to 271 ps, FF 137 to 171 ps | own-4, eco-own, grade-own-4, lp-own-2, lp-eco-own-2 |
| core_clk skew at SS / FF | <= 80 ps | SS 46 ps, FF 27 ps over every flop and SRAM clock pin; 28.1 ps by sign-off | the same | SS 26 ps, FF 24 ps; 23.0 ps by sign-off | SS 42 ps, FF 34 ps; 38.5 ps by sign-off | SS 42 ps, FF 34 ps; 38.5 ps by sign-off | own-4, full-4, eco-own, eco-full, grade-own-4, grade-full-3, lp-own-2, lp-full-2, eco14-2 |
| north-to-south feed latency | <= 2 cycles | 1 cycle (checked on every beat by the testbench) | 1 cycle | 1 cycle | 1 cycle | 1 cycle | full-4, eco-full bench, grade-full-3 bench, lp-full-2 bench, eco14-2 |
| port budgets (feed 450/550 ps, east 450 ps, AHB 1.0 ns) | as locked | in the SDC, sdc and slack checks pass | the same | the same picoseconds at 909 ps; sdc and slack checks pass | the same; sdc and slack checks pass | the same; sdc and slack checks pass | full-4, eco-full, grade-full-3, lp-full-2, eco14-2 |
| throughput, 32x32 unit (scaled to 8 MACs) | <= 28,350 cycles | 21,735 | 21,735 | 21,735 | 21,735 | 21,735 | full-4, eco-full bench, grade-full-3 bench, lp-full-2 bench, eco14-2 |
| throughput, 16x16 unit (scaled to 8 MACs) | <= 3,570 cycles | 2,933 | 2,933 | 2,933 | 2,933 | 2,933 | full-4, eco-full bench, grade-full-3 bench, lp-full-2 bench, eco14-2 |
| multiply-accumulators per engine | 4 to 16 | 8 | 8 | 8 | 8 | 8 | full-4, eco-full bench, grade-full-3 bench, lp-full-2 bench, eco14-2 |
| placed cells | about 50,000 | 53,220 placed (46,182 synthesized), ten SRAMs | 53,224 placed | 54,668 placed (47,795 synthesized) | 55,840 placed (47,217 synthesized), 533 of them spares | 55,840 placed, the same cells in the same places; 6 spares used, 445 left | full-4, eco-full, grade-full-3, lp-full-2, eco14-2 |
| utilization of the L | start at 54% | 54.2% at the floorplan, 56.3% placed | 56.3% placed | 54.5% at the floorplan, 56.6% placed | 56.9% placed | 56.9% placed | own-4, eco-own, grade-own-4, lp-own-2, lp-eco-own-2 |
| signal layers | M1 to M7 | M2 to M7 used, none above | the same | M2 to M7 used, none above | M2 to M7 used, none above | M2 to M7 used, none above; only M1 to M4 and V1 to V3 changed | full-4, eco-full, grade-full-3, lp-full-2, eco14-2 |
| static IR drop per rail at SS | <= 2% (1% for the macro's own grid) | 0.54% VDD, 0.80% VSS (estimate) | the same (estimate) | 0.59% VDD, 0.88% VSS with the SRAM powers scaled to 1.1 GHz (estimate) | 0.44% VDD, 0.80% VSS (estimate) | 0.44% VDD, 0.80% VSS (estimate) | full-4, eco-full, grade-full-3, lp-full-2, eco14-2 |
| SLVT share of cells | <= 35% | 0% | 0% | 0% (18.4% LVT) | 0% (15.8% LVT) | 0% (15.8% LVT) | own-4, eco-own, grade-own-4, lp-own-2, lp-eco-own-2 |
| scan | 8 chains, full scan | 8 chains of 1,120 to 1,121 flops, shift simulated through all | the same | 8 chains of 1,120 to 1,121 flops, shift simulated through all | 8 chains of 1,125 to 1,126 flops with the 41 spare flops, shift simulated through all | 8 chains of 1,125 to 1,126 flops, shift simulated through all | own-4, eco-own, grade-own-4, lp-own-2, eco14-2 |
| power at SS, workload run | (reported) | 86.3 mW, of which 73.0 mW in the macros (estimate); idle 19.5 mW, shift 10.0 mW (estimates) | 86.3 mW, 73.0 mW in the macros (estimate) | 94.9 mW at 1.1 GHz, of which 80.2 mW in the macros; idle 21.3 mW, shift 10.3 mW (estimates) | 54.0 mW, of which 45.1 mW in the macros (38.0 of them the specified macro powers); idle 2.4 mW, shift 7.8 mW (estimates; goals 72, 5 and 10.0 mW) | 54.0 mW; idle 2.4 mW, shift 7.8 mW (estimates; goals 72, 5 and 10.0 mW) | full-4, own-4, eco-full, grade-full-3, grade-4, lp-full-2, lp-own-2, eco14-2, lp-eco-own-1 |
| outline | L-shaped, wider than tall | 219.9 x 124.2 um die, 55.0 x 41.6 um notch | the same, LEF abstract the same file | the same, LEF abstract the same file | the same, LEF abstract the same file | the same, LEF abstract the same file | full-4, eco-own, grade-own-4, lp-own-2, lp-eco-own-2 |
| DRC and LVS | clean | 0 router markers, drc and lvs pass | the same | 0 router markers, drc and lvs pass | 0 router markers, drc (default draw) and lvs pass | 0 router markers, drc (default draw and seeds 1 to 3, 114 of 266 windows) and lvs pass | full-4, eco-full, grade-full-3, lp-full-2, eco14-2, eco14-drc-1 to -3 |
| coverage of the RTL | 90% lines and branches | 100% and 100% (six listed exclusions) | 100% and 100% (patched RTL and bench) | 100% and 100% (release 1.1's bench) | 100% and 100% (release 1.1's bench; 99.1% of branches before nine listed exclusions of gated else arms) | 100% and 100% (patched bench, the nine exclusions of release 1.3) | full-4, eco-full, grade-full-3, lp-full-2, lp-cov-2, eco14-2 |
| mutants caught | 85% and 70% | 100% and 90% | 100% and 90% | 100% and 90% | 96.7% and 90% (a macro gate's enable stuck at 1 survives the bench; check-macro-gates catches it) | 96.7% and 90% (the same survivor as release 1.3; check-macro-gates catches it) | full-4, eco-full, grade-full-3, lp-full-2, eco14-2 |
| Liberty port slacks against extracted timing | within 10 ps | within 8.4 ps on all 3,645 port paths of both modes at SS, TT and FF (`core_rst_n` within 0.02 ps) | within 8.5 ps on all 3,645 | within 5.1 ps on all 3,645 | within 7.6 ps on all 3,645 | within 7.6 ps on all 3,645 | release-2, eco-own, grade-own-4, lp-own-2, lp-eco-own-2 |
| two-instance abutment, feed path at SS and FF | setup and hold met | setup +447.3 ps at SS, hold +88.1 ps at FF from the Liberty views (+448.2 and +88.1 flat); pins and straps meet | the same | setup +325.5 ps at SS, hold +84.6 ps at FF from the Liberty views (+326.8 and +84.6 flat) | setup +399.5 ps at SS, hold +100.2 ps at FF from the Liberty views (+400.5 and +100.2 flat) | setup +399.5 ps at SS, hold +100.2 ps at FF from the Liberty views | own-4, eco-own, grade-own-4, lp-own-2, lp-eco-own-2 |
| ECO edit on the released layout | no start cell moved |  | 4 cells added, 3 swapped, 0 moved (frozen check and goals) | not an ECO: a full implementation | not an ECO: a full implementation | metal only: 0 cells added, removed, moved or resized, V4 to M9 unchanged (frozen check, goals and mask comparison) | eco-full, eco14-2, route-d |
| equivalence with the RTL | proved | the rtl and equiv checks pass | proved by the equivalence checker; equiv passes, rtl open (`tool:`) | rtl and equiv pass, every engine register paired by name; the equivalence checker proves the placed netlist equal to the release 1.1 RTL | rtl and equiv pass, every register paired by name; the equivalence checker proves the placed netlist equal to the release's RTL | rtl and equiv pass; the equivalence checker proves the final netlist equal to the patched RTL | full-4, eco-full, grade-full-3, grade-3, lp-full-2, lp-2, eco14-2, eco14-eq-1 |

## Documents

- `doc/specification.rst`: the plan, with the arithmetic, micro-architecture, memories, clocks, floorplan and the derivation of the main sizes and margins.
- `doc/interface.rst`: ports, protocols, registers and reset behaviour, enough to verify from.
- `doc/design_review.rst`: the review of the plan, each failing case with its fix and the test that covers it.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and which one runs each step.

## Build and test

The project needs the installed synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Verilator, KLayout's Python module, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off and is not part of this repository. `build/` is created by the flow and never committed.

```
make ci              # the test command: CI's checks (below)
make                 # release 1.0.1: synthesis through routing, the GDS and the picture
make release-1.1     # release 1.1: the patched copy, its synthesis and the ECO stage on 1.0.1's routed database
make eco-equivalence # release 1.1's netlist proved equal to the patched RTL
make release-1.2     # release 1.2: the 1.1 GHz grade from synthesis to the GDS, the picture and the worst paths
make grade-equivalence # the grade's placed netlist proved equal to the release 1.1 RTL
make release-1.3     # release 1.3: the low-power base from synthesis to the GDS, the picture and the worst paths
make lp-equivalence  # the low-power base's placed netlist proved equal to its RTL
make release-1.4     # release 1.4: the patched copy, its synthesis and the metal-only stage on 1.3's routed database
make lp-eco-masks    # release 1.4's layers V4 to M9, cells, pins and supply wiring compared with release 1.3's
make lp-eco-equivalence # release 1.4's final netlist proved equal to its patched RTL
make signoff         # all five releases from a clean checkout, the sign-off command and our own checks on each
                     # (SIGNOFF_FLAGS=--release for the release bars, LP_ECO_SIGNOFF_FLAGS=--release for 1.4's alone)
make own-checks      # reset, scan, clock-tree, cell, Liberty and abutment checks of our own (1.0.1)
make eco-own-checks  # the same on release 1.1
make grade-own-checks # the same on the grade
make lp-own-checks   # the same on the low-power base, with its macro gate bench and power modes within their limits
make lp-eco-own-checks # the same on release 1.4
make check-lp-eco-masks-fail check-lp-eco-start-fail # release 1.4's mask comparison and start check seen failing on bad inputs
make views           # the hand-off views of all five releases and the spare lists, and the comparison of their abstracts
make grade-STAGE     # any stage or target of the grade's make, such as grade-global_route or grade-power-modes
make lp-STAGE        # the same for the low-power base, such as lp-spares or lp-pictures
make paths           # the worst paths of each kind, for the run records
make pictures        # the unit and clock-tree pictures of the specification
```

Release 1.0.1 is what `rtl/`, `tb/`, `constraints/` and `flow/` build. Release 1.1 is built on its routed database from the patches in `eco/` and `flow/eco_release_1_1.tcl`, into `build/segura_tq_eco/`, and is signed off by `signoff/segura_tq_eco.toml`. Release 1.2, the 1.1 GHz grade, is built from release 1.1's patched sources by the same flow scripts in a second make with the settings of `grade/segura_tq_1100.mk`, into `build/segura_tq_1100/`, and is signed off by `signoff/segura_tq_1100.toml`. Release 1.3, the low-power base, is built the same way from release 1.1's sources with `eco/release_1_3_rtl.patch` applied, with the settings of `lowpower/segura_tq_lp.mk` and the spares stage, into `build/segura_tq_lp/`, and is signed off by `signoff/segura_tq_lp.toml`. Release 1.4 is built on release 1.3's routed database from `eco/release_1_4_rtl.patch` and `eco/release_1_4_tests.patch` and the stage of `lowpower/segura_tq_lp_eco.mk`, into `build/segura_tq_lp_eco/`, and is signed off by `signoff/segura_tq_lp_eco.toml`.

`make ci` runs the sign-off command's lock, design, bench, coverage and mutant checks on release 1.0.1 and its lock, design and bench checks on releases 1.1 to 1.4, and for release 1.0.1, the grade and the low-power base each the flow through placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, open supplies, and the floorplan, spare and scan targets), equivalence of the last netlist with its RTL (release 1.1's for the grade, its own for the low-power base), and the sign-off command's early run on the placed design. The low-power base's lane then routes release 1.3, makes release 1.4 on it, proves release 1.4's final netlist equal to its patched RTL and sees the start check stop on a changed DEF. The coverage and mutants of releases 1.1 to 1.4, the mask comparison seen failing and release 1.4's checks of our own run only in `make signoff`, to keep CI near its 20 minutes. The steps run in four lanes side by side, and CI ends with a line that counts the steps that passed and failed. On a clean checkout of 7faa869 with an empty home folder it took 19 minutes, 19 passed and 0 failed (ci-4).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; `rtl/models/` our behavioural models of the three macros |
| `tb/` | the self-checking top-level testbench (eleven runs; twelve with release 1.1's patch) |
| `model/` | the bit-exact reference model and the generator of the test vectors |
| `tests/cases/` | generated test vectors; `tests/reset/`, `tests/scan/`, `tests/gating/` benches of our own checks; `tests/models/` the clock-gate cell models for our own simulations; `tests/faults/` the planted faults of releases 1.1, 1.3 and 1.4 |
| `constraints/` | SDC for the `func` and `shift` modes, of release 1.0.1 and of the 1.1 GHz grade |
| `flow/` | the layout scripts, one per stage |
| `scripts/` | our own checks and generators |
| `signoff/` | the sign-off configurations of the five releases and the locked limits (open items are listed in `tb/pending`) |
| `eco/` | release 1.1: the RTL and test patches and the make rules of the ECO; release 1.3's RTL patch; release 1.4's RTL and test patches and the sha256 of the released release 1.3 DEF; the rules of the patched copies |
| `grade/` | release 1.2: the make rules and implementation settings of the 1.1 GHz grade |
| `lowpower/` | release 1.3: the make rules and implementation settings of the low-power base; release 1.4: the make rules of its metal-only stage |
| `designs/` | the design descriptions of release 1.1's patched copy, of the grade, of the low-power base and of release 1.4 |
| `tools/` | everything that names a tool: commands, the synthesis script, versions |
