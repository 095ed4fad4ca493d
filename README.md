# Segura-TQ

Segura-TQ is one lane of an AVS3 encoder's inter transform-split search, hardened as an ASAP7 macro for a 1.0 GHz core clock. For each inter coding unit of 16x16 or 32x32 samples it costs three candidates (a whole-block DCT-II, four quarter-height strips and four quarter-width strips with the DST-VII/DCT-VIII pair of each strip's position), quantizes and reconstructs each, and returns the cheapest one's mode, cost, levels and reconstruction on a 64-bit result stream. Eight copies of the one layout abut in a column. The feed bus enters at the north edge and leaves at the south edge one register later, and an AHB-Lite slave on the west edge sets the lane up.

![Routed macro](doc/images/segura_tq.png)

The picture is the routed macro of release 1.0 (219.9 x 124.2 um, supply straps hidden), made by `make image`. The ten SRAMs line the north edge, and the south-east notch is kept free for the mode-decision block's prediction buffer.

## Status

This is release 1.0.1 of the macro, from commit 9048034. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit (release-2) rebuilt every stage from synthesis to GDS, byte for byte the routed layout of release 1.0, and the whole run of the `signoff` command with the release bars ended in **SIGNOFF PASS** (29 checks, lock and record compared). Every check of our own passed, so `make signoff` exited 0. Release 1.0.1 differs from 1.0 only in its functional Liberty models, whose `core_rst_n` arcs now agree with flat timing (`runs/handoff_views.rst`), and in a make rule for the pictures. The hand-off views (GDS, LEF abstract, netlists, Liberty and SPEF at SS, TT and FF, SDC of each mode) are built by `make views` into `build/segura_tq/views/` and described in `doc/integration.rst`.

The RTL is frozen at the content of release 1.0 (commit f357b20 and the one later change aa9867e, the unit queue's unreachable second entry). A change of function after the release is made as an ECO on the routed database.

The design is one flat level, so the sign-off run's timing is its flat timing.

Open:

- DRC ran on the windows of 10 um that the sign-off command draws. Seven draws (the default and seeds 1 to 6) covered 148 of the 266 windows outside the notch (56%) with no marker; the rest of the die was not checked by the deck (`runs/release.rst`).
- Every figure that rests on the SRAM and regfile views is an estimate, because the kit's views are typical only. In the table these are power, IR drop and the macro paths. The worst setup and hold paths do not pass through a macro.

## Targets and results

Figures name the run that made them (see `runs/README.rst`). full-4 is the whole sign-off run on the layout of 5935864, which release-1 (444d082) and release-2 (9048034) rebuilt unchanged; own-4 is the checks of our own on that layout, and release-2 ran them again with the same figures.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, slack >= 0 | +41.5 ps (register to register in the forward engine) | full-4 |
| hold at FF (and SS, TT), both modes | slack >= 0 with 10 ps uncertainty | +15.7 ps (SS +42.9, TT +25.5), at least +10 ps kept for the array | full-4 |
| fabric clock, 400 MHz, asynchronous | slack >= 0 | met (included in the figures above) | full-4 |
| scan shift, 100 MHz | slack >= 0 | setup +4,765 ps, hold +15.7 ps | full-4 |
| core_clk insertion delay at SS / FF | <= 350 ps | SS 215 to 261 ps, FF 131 to 158 ps | own-4 |
| core_clk skew at SS / FF | <= 80 ps | SS 46 ps, FF 27 ps over every flop and SRAM clock pin; 28.1 ps by sign-off | own-4, full-4 |
| north-to-south feed latency | <= 2 cycles | 1 cycle (checked on every beat by the testbench) | full-4 bench |
| port budgets (feed 450/550 ps, east 450 ps, AHB 1.0 ns) | as locked | in the SDC, sdc and slack checks pass | full-4 |
| throughput, 32x32 unit (scaled to 8 MACs) | <= 28,350 cycles | 21,735 | full-4 bench |
| throughput, 16x16 unit (scaled to 8 MACs) | <= 3,570 cycles | 2,933 | full-4 bench |
| multiply-accumulators per engine | 4 to 16 | 8 | full-4 bench |
| placed cells | about 50,000 | 53,220 placed (46,182 synthesized), ten SRAMs | full-4 |
| utilization of the L | start at 54% | 54.2% at the floorplan, 56.3% placed | own-4 |
| signal layers | M1 to M7 | M2 to M7 used, none above | full-4 |
| static IR drop per rail at SS | <= 2% (1% for the macro's own grid) | 0.54% VDD, 0.80% VSS (estimate) | full-4 |
| SLVT share of cells | <= 35% | 0% | own-4 |
| scan | 8 chains, full scan | 8 chains of 1,120 to 1,121 flops, shift simulated through all | own-4 |
| power at SS, workload run | (reported) | 86.3 mW, of which 73.0 mW in the macros (estimate); idle 19.5 mW, shift 10.0 mW (estimates) | full-4, own-4 |
| outline | L-shaped, wider than tall | 219.9 x 124.2 um die, 55.0 x 41.6 um notch | full-4 |
| DRC and LVS | clean | 0 router markers, drc and lvs pass | full-4 |
| coverage of the RTL | 90% lines and branches | 100% and 100% (six listed exclusions) | full-4 |
| mutants caught | 85% and 70% | 100% and 90% | full-4 |
| Liberty port slacks against extracted timing | within 10 ps | within 8.4 ps on all 3,645 port paths of both modes at SS, TT and FF (`core_rst_n` within 0.02 ps) | release-2 |
| two-instance abutment, feed path at SS and FF | setup and hold met | setup +447.3 ps at SS, hold +88.1 ps at FF from the Liberty views (+448.2 and +88.1 flat); pins and straps meet | own-4 |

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
make ci          # the test command: CI's checks (below)
make             # synthesis through routing, the GDS and the picture
make signoff     # everything from a clean checkout, the whole sign-off run and our own checks
                 # (SIGNOFF_FLAGS=--release for the release bars)
make own-checks  # reset, scan, clock-tree, cell, Liberty and abutment checks of our own
make views       # the hand-off views of the routed macro, in build/segura_tq/views/
make paths       # the worst paths of each kind, for the run records
make pictures    # the unit and clock-tree pictures of the specification
```

`make ci` runs the sign-off command's lock, design, bench and mutant checks, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, open supplies, and the floorplan and scan targets), equivalence of the last netlist with the RTL, and the sign-off command's early run on the placed design. It ends with a line that counts the steps that passed and failed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; `rtl/models/` our behavioural models of the three macros |
| `tb/` | the self-checking top-level testbench (eleven runs) |
| `model/` | the bit-exact reference model and the generator of the test vectors |
| `tests/cases/` | generated test vectors; `tests/reset/`, `tests/scan/` benches of our own checks; `tests/models/` the clock-gate cell model for our own simulations |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout scripts, one per stage |
| `scripts/` | our own checks and generators |
| `signoff/` | the sign-off configuration and the locked limits (open items are listed in `tb/pending`) |
| `tools/` | everything that names a tool: commands, the synthesis script, versions |
