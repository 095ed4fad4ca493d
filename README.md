# Segura-TQ

Segura-TQ is one lane of an AVS3 encoder's inter transform-split search, hardened as an ASAP7 macro for a 1.0 GHz core clock. For each inter coding unit of 16x16 or 32x32 samples it costs three candidates (a whole-block DCT-II, four quarter-height strips and four quarter-width strips, each strip with the DST-VII/DCT-VIII pair of its position), quantizes and reconstructs each, and returns the cheapest one's mode, cost, levels and reconstruction on a 64-bit result stream. Eight copies of the one layout abut in a column beside the mode-decision block. The feed bus enters at the north edge and leaves at the south edge one register later, and an AHB-Lite slave on the west edge sets the lane up.

Eight releases are in use:

- 1.0.1, the first layout
- 1.1, an ECO on that layout that puts the lane id in the result header
- 1.2, a grade of release 1.1's lane for a 1.1 GHz core clock
- 1.3, a low-power base of the same lane with spare cells
- 1.4, counters that a write clears, made in the metal of release 1.3
- 1.5, the compact derivative with release 1.4's function for the second encoder's smaller lane site
- 1.6, release 1.4's lane with 16 multiply-accumulators per engine, about twice as fast, for the first site
- 1.7, a grade of release 1.6's lane for a 1.1 GHz core clock

Releases 1.0.1 to 1.4, 1.6 and 1.7 share one outline, pins and LEF abstract for the first encoder's lane site. Release 1.5 has an outline of its own, 199.962 x 115.830 um, for the second encoder's smaller site.

![Routed sixteen-MAC macro at 1.1 GHz](doc/images/segura_tq_m16_1100.png)

Release 1.7's routed layout (m17-1, made by `make release-1.7`). The SRAM row lines the north edge west of the south-east notch, which is kept free for the mode-decision block's prediction buffer, and the two reconstruction buffers stand above the notch.

## Targets and results

Figures are at SS unless marked, and the runs are listed in `runs/README.rst`. Each release's figures come from the layout of the commit in the first row; release-10 rebuilt all eight from a clean checkout of 7d8a659 in 111 minutes, releases 1.0.1 to 1.6 byte for byte, and signed them off, and release 1.7's figures come from m17-1 and m17-2 on the layout of 401ea79.

| target | limit | 1.0.1 | 1.1 | 1.2 | 1.3 | 1.4 | 1.5 | 1.6 | 1.7 | runs |
|---|---|---|---|---|---|---|---|---|---|---|
| layout (commit) | | 5935864 | stage of 3580fef | 2432638 | 4dda1e3 | 27a7228 | 05f5de0 | cc49f3e | 401ea79 | full-4, eco-full, grade-4, lp-3, route-d, compact-2, m16-1, m17-1 |
| setup slack | >= 0 | +41.5 ps | +41.5 ps | +28.0 ps at 909 ps | +37.8 ps | +37.8 ps | +39.2 ps | +29.7 ps | +40.0 ps at 909 ps | full-4, eco-full, grade-full-3, lp-full-2, eco14-2, compact-3, m16-2, m17-2 |
| hold slack at FF | >= 0 | +15.7 ps | +15.7 ps | +15.6 ps | +16.0 ps | +16.0 ps | +16.3 ps | +16.1 ps | +16.1 ps | full-4, eco-full, grade-full-3, lp-full-2, eco14-2, compact-3, m16-2, m17-2 |
| insertion delay SS, FF; skew SS, FF | 350 ps; 80 ps | 215 to 261, 131 to 158 ps; 46, 27 ps | the same | 214 to 240, 128 to 152 ps; 26, 24 ps | 230 to 271, 137 to 171 ps; 42, 34 ps | as 1.3 | 226 to 276, 137 to 163 ps; 50, 26 ps | 241 to 285, 141 to 169 ps; 45, 28 ps | 244 to 279, 146 to 164 ps; 35, 19 ps | own-4, eco-own, grade-own-4, lp-own-2, lp-eco-own-2, compact-own-1, m16-own-1, m17-own-2 |
| IR drop VDD, VSS (estimate) | 2% | 0.54%, 0.80% | the same | 0.59%, 0.88% | 0.44%, 0.80% | 0.44%, 0.80% | 0.48%, 0.71% | 0.40%, 0.63% | 0.54%, 0.78% | full-4, eco-full, grade-full-3, lp-full-2, eco14-2, compact-3, m16-2, m17-2 |
| SLVT share | 35% | 0% | 0% | 0% | 0% | 0% | 0% | 0% | 0% | own-4, eco-own, grade-own-4, lp-own-2, lp-eco-own-2, compact-own-1, m16-own-1, m17-own-2 |
| power workload, idle, shift (estimates) | from 1.3 at most 72, 5, 10.0 mW | 86.3, 19.5, 10.0 mW | 86.3, 19.51, 10.04 mW | 94.9, 21.3, 10.3 mW at 1.1 GHz | 54.0, 2.4, 7.8 mW | 54.0, 2.4, 7.8 mW | 54.0, 2.4, 7.7 mW | 59.6, 2.6, 9.8 mW | 65.4, 2.7, 8.2 mW at 1.1 GHz | full-4, own-4, eco-full, power-bad, grade-full-3, grade-4, lp-full-2, lp-own-2, eco14-2, lp-eco-own-1, compact-3, compact-own-1, m16-2, m16-own-1, m17-2, m17-own-2 |
| cycles, 32x32 and 16x16 unit, times M/8 | 28,350 and 3,570 | 21,735 and 2,933 | the same | the same | the same | the same | the same | 11,115 and 1,665 at 16 MACs | as 1.6 | benches of full-4, eco-full, grade-full-3, lp-full-2, eco14-2, compact-3, m16-2, m17-2 |
| die area | L, wider than tall; 1.5: box at most 23,200 um2, notch 54.972 x 41.580 um | 219.9 x 124.2 um, notch 55.0 x 41.6 um | the same | the same | the same | the same | 199.96 x 115.83 um = 23,162 um2, the site's notch | as 1.0.1 | as 1.0.1 | full-4, eco-own, grade-own-4, lp-own-2, lp-eco-own-2, compact-3, m16-2, m17-2 |
| DRC, LVS | clean | pass | pass | pass | pass | pass | pass | pass | pass | full-4, eco-full, grade-full-3, lp-full-2, eco14-2, compact-3, m16-2, m17-2 |
| coverage lines, branches; mutants | 90%, 90%; 85%, 70% | 100%, 100%; 100%, 90% | the same | the same | 100%, 100%; 96.7%, 90% | as 1.3 | 100%, 100%; 96.7%, 90% | 100%, 100%; 96.7%, 90% | as 1.6 | full-4, eco-full, grade-full-3, lp-cov-2, lp-full-2, eco14-2, compact-3, m16-2, m17-2 |
| Liberty against extracted port slacks; abutment setup, hold at FF | within 10 ps; met | 8.4 ps; +447.3, +88.1 ps | 8.5 ps; the same | 5.1 ps; +325.5, +84.6 ps | 7.6 ps; +399.5, +100.2 ps | as 1.3 | 5.2 ps; +477.7, +86.4 ps | within 10 ps; +479.0, +82.6 ps | 4.0 ps; +375.7, +88.9 ps | release-2, own-4, eco-own, grade-own-4, lp-own-2, lp-eco-own-2, compact-own-1, m16-own-1, m17-own-2 |
| verdict | SIGNOFF PASS | PASS (29) | OPEN (rtl) | PASS (30) | PASS (30) | PASS (31) | PASS (30) | PASS (30) | PASS (30) | release-10 |

## Sign-off status

Releases 1.0.1 and 1.2 to 1.7 are signed off (1.4 to 1.7 with the release bars); release 1.1 is not (verdict row). Open items:

- Releases 1.6 and 1.7: the locked bench never fills the output FIFO past 8 of its 16 entries and misses a FIFO depth fault, which `check-transform-stall` catches.
- Release 1.7: the bench holds `scan_en` low, so the macro gates' shift term is checked by `check-macro-gates` on the RTL wrappers and by the power-mode check on the netlist, not by the bench or the equivalence proof. A fill-flag slip that only costs a cycle is caught by an RTL assertion alone.
- Release 1.1: the rtl check stays open on its `tool:` row in `tb/pending`, and the proof of `make eco-equivalence` stands in for it (tried again with the sign-off command 1.6d in eco-rtl-retry-3).
- DRC ran only on the 10 um windows that the sign-off command draws, and found no marker. The draws covered 148 of the 266 windows for 1.0.1, 119 for 1.2, 133 for 1.3, 114 for 1.4 (one of the four that hold its changed shapes), 137 for 1.6 and 179 for 1.7, and 1.1 ran the default draw only. The rest of the die was not checked.
- Power, IR drop and the macro paths rest on the kit's typical-only SRAM and regfile views, so they are estimates.
- The bench simulates one lane, so the second lane of release 1.1's lane id run is feed traffic only.
- The grade: no useful skew or tree change was tried on its worst path (+28.0 ps).
- Release 1.3: one mutant survives (a macro gate enable stuck at 1), which `check-macro-gates` catches. Nine gated else arms are excluded from coverage.
- Release 1.3's function is held to release 1.1's by the bench and not by a proof (eq-11).
- Release 1.3's macro saving is an upper bound, because the macro views charge every clock edge.
- Release 1.3: dead hold logic behind 634 register-bank-gated flops (776 cells, 4.4 uW, lp-holdmux), a cleanup for a new base.
- Release 1.4: the same-edge clear offset was found by a sweep and is exact only at 1 ns.
- Release 1.4: the router moved 34 of net2004's 92 wiring elements on M2 to M4; V4 and above are unchanged.

## Build and test

The project needs the synthesis, layout, simulation and equivalence tools, OpenROAD, Verilator, KLayout's Python module, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the machine's sign-off command `signoff`, which is not part of this repository. `tools/` holds every tool-specific part, and `tools/README.rst` gives the versions and which tool runs each step. `build/` is made by the flow and never committed.

```
make ci                  # CI's checks
make                     # release 1.0.1 to GDS and picture
make release-1.1         # ECO on 1.0.1's routed database
make release-1.2         # 1.1 GHz grade
make release-1.3         # low-power base
make release-1.4         # metal-only stage on 1.3's database
make release-1.5         # compact derivative, from synthesis
make release-1.6         # sixteen-MAC derivative, from synthesis
make release-1.7         # sixteen-MAC lane at 1.1 GHz, from synthesis
make m16-at-909          # release 1.6's layout timed at 909 ps
make eco-equivalence grade-equivalence lp-equivalence lp-eco-equivalence compact-equivalence compact-final-equivalence m16-equivalence m16-final-equivalence m16-1100-equivalence m16-1100-final-equivalence
make lp-eco-masks        # 1.4's V4 to M9, cells and pins against 1.3
make check-lp-eco-masks-fail check-lp-eco-start-fail
make signoff             # all eight releases, clean checkout (SIGNOFF_FLAGS=--release, or LP_ECO_, COMPACT_, M16_ and M16_1100_SIGNOFF_FLAGS=--release)
make own-checks eco-own-checks grade-own-checks lp-own-checks lp-eco-own-checks compact-own-checks m16-own-checks m16-1100-own-checks
make views               # hand-off views of all eight
make grade-STAGE lp-STAGE compact-STAGE m16-STAGE m16-1100-STAGE  # any stage of a derivative's make
make paths pictures      # worst paths, specification pictures
```

Release 1.0.1 is what `rtl/`, `tb/`, `constraints/` and `flow/` build. The other releases add `eco/`, `grade/`, `lowpower/`, `compact/`, `m16/`, `m16_1100/` and `designs/`, and `signoff/` holds the configuration of each release with the locked limits.

`make ci` runs the sign-off command's lock, design and bench checks on every release, with coverage and mutants on 1.0.1. For 1.0.1, the grade, the low-power base, the two derivatives and release 1.7 it runs the flow through placement with its checks, equivalence of the last netlist and the command's early run. It then routes 1.3, makes 1.4 on it and proves 1.4's netlist equal to its RTL. It also checks the pins of 1.6 and 1.7 against 1.3's floorplan. Coverage and mutants of 1.1 to 1.7, the final netlists' equivalence of 1.5 to 1.7 and every routed check run only in `make signoff`, to keep CI near 20 minutes. On a clean checkout of 7d8a659 with an empty home folder it took 7 minutes, 36 passed and 0 failed (ci-8).

## Documents

The specification, interface, integration notes and design review are in `doc/` (`specification.rst`, `interface.rst`, `integration.rst`, `design_review.rst`), and each release's history is in `doc/release_notes.rst`. `runs/` holds the table of runs and the record of each run that decided something.
