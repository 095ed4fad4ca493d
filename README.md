# Segura-TQ

Segura-TQ is one lane of an AVS3 encoder's inter transform-split search, hardened as an ASAP7 macro for a 1.0 GHz core clock. For each inter coding unit of 16x16 or 32x32 samples it costs three candidates (a whole-block DCT-II, four quarter-height strips and four quarter-width strips with the DST-VII/DCT-VIII pair of each strip's position), quantizes and reconstructs each, and returns the cheapest one's mode, cost, levels and reconstruction on a 64-bit result stream. Eight copies of the one layout abut in a column. The feed bus enters at the north edge and leaves at the south edge one register later, and an AHB-Lite slave on the west edge sets the lane up.

![Routed macro](doc/images/segura_tq.png)

The picture is the routed macro (219.9 x 124.2 um, supply straps hidden). The ten SRAMs line the north edge, and the south-east notch is kept free for the mode-decision block's prediction buffer.

## Status

The macro is signed off: the whole run of the `signoff` command in this repository on the routed layout of commit 668dd9a (full-3, both modes, SS, TT and FF, with the lock compared) ended in **SIGNOFF PASS**, as did full-2 on the same layout in a scratch copy. `tb/pending`, the list of open items, is empty.

The RTL is frozen at commit f357b20: later RTL changes need a reason from a report, a review or a failing test, named in the commit message.

The design is one flat level, so the sign-off run's timing is its flat timing. Not done yet: the hand-off views (Liberty at SS, TT and FF with their check against extracted timing within 10 ps, the LEF abstract, SPEF and SDC as views), and the two-instance abutment check of the feed path at SS and FF. The hold slack at FF (+5.7 ps) leaves little for the level above, and the static drop (1.71%) uses more than the 1% of the 2% that the specification allots to this block, so both stand as open points for integration.

## Targets and results

Figures name the run that made them (see `runs/README.rst`): full-2 is the whole sign-off run on commit 668dd9a, place-1 the flow's own timing after placement on commit 8300c99, own-7 the checks of our own on the layout of full-2.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, slack >= 0 | +33.1 ps | full-2 |
| the same after placement, ideal clocks | within -50 ps | +40.9 ps | place-1 |
| hold at FF (and SS, TT) | slack >= 0 with 10 ps uncertainty | +5.7 ps (SS +37.5, TT +20.5) | full-2 |
| fabric clock, 400 MHz, asynchronous | slack >= 0 | met (included in the figures above) | full-2 |
| scan shift, 100 MHz | slack >= 0 | setup +4,785 ps, hold +5.7 ps | full-2 |
| core_clk insertion delay at SS / FF | <= 350 ps | SS 199 to 241 ps, FF 117 to 154 ps | own-7 |
| core_clk skew at SS / FF | <= 80 ps | SS 42 ps, FF 38 ps over every flop and SRAM clock pin; 25.8 ps by sign-off | own-7, full-2 |
| north-to-south feed latency | <= 2 cycles | 1 cycle (checked on every beat by the testbench) | full-2 bench |
| port budgets (feed 450/550 ps, east 450 ps, AHB 1.0 ns) | as locked | in the SDC, sdc and slack checks pass | full-2 |
| throughput, 32x32 unit (scaled to 8 MACs) | <= 28,350 cycles | 21,735 | full-2 bench |
| throughput, 16x16 unit (scaled to 8 MACs) | <= 3,570 cycles | 2,933 | full-2 bench |
| multiply-accumulators per engine | 4 to 16 | 8 | full-2 bench |
| placed cells | about 50,000 | 51,921 placed (46,269 synthesized), ten SRAMs | full-2 |
| utilization of the L | start at 54% | 53.9% at the floorplan, 55.9% placed | own-7 |
| signal layers | M1 to M7 | M2 to M7 used, none above | full-2 |
| static IR drop per rail at SS | <= 2% | 1.47% VDD, 1.71% VSS (estimate: typical-only macro views) | full-2 |
| SLVT share of cells | <= 35% | 0% | own-7 |
| scan | 8 chains, full scan | 8 chains of 1,120 to 1,121 flops, shift simulated through all | own-7 |
| power, workload run at SS | (reported) | 86.3 mW, of which 73.1 mW in the macros (estimate) | full-2 |
| outline | L-shaped, wider than tall | 219.9 x 124.2 um die, 55.0 x 41.6 um notch | full-2 |
| DRC and LVS | clean | 0 router markers, drc and lvs pass | full-2 |
| coverage of the RTL | 90% lines and branches | 100% and 100% (seven listed exclusions) | full-2 |
| mutants caught | 85% and 70% | 96.7% and 85% | full-2 |
| Liberty port slacks against extracted timing | within 10 ps | not done | none |
| two-instance abutment, feed path at SS and FF | setup and hold met | not done | none |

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
make own-checks  # reset, scan, clock-tree and cell checks of our own
make views       # the hand-off views of the routed macro, in build/segura_tq/views/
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
