=====================================
Release candidate, 1.0 and 1.0.1
=====================================

Full-4 ran the whole sign-off command in the repository on the layout that
the flow builds from 5935864 (the grid over the macros and the hold repair
after routing), with the lock compared and ``--record``. It ended in SIGNOFF
PASS, 28 checks passed, and its figures are those of ``signoff.csv``. Own-4
ran the checks of our own (``make own-checks``) on the same layout.

Release-1 then ran ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of 444d082, with ``build/`` a new link and an empty home folder. The flow
rebuilt every stage from synthesis in 9 minutes, and the routed DEF came out
byte for byte the one of full-4, at the four layout threads that the
Makefile pins. The whole run took 42 minutes::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS segura_tq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS check-reset-x, check-reset-x-netlist, check-scan, check-clock-tree, check-cells
  FAIL check-liberty: findings 3, the first: ss func: core_rst_n setup differs by +210.3 ps
  PASS check-abutment: feed pins and M9 straps meet, and the feed path meets setup at SS and hold at FF

``make signoff`` therefore exits with an error, on the Liberty check's one
listed miss (``tb/pending``, cause in ``handoff_views.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - full-2
     - full-4 and release-1
   * - setup slack, func SS
     - +33.1 ps
     - +41.5 ps
   * - hold slack, FF, both modes
     - +5.7 ps
     - +15.7 ps
   * - static IR drop, VDD / VSS
     - 1.47% / 1.71%
     - 0.54% / 0.80%
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - placed cells
     - 51,921
     - 53,220
   * - cell area
     - 7,440 um2
     - 7,525 um2
   * - power, workload at SS
     - 86.3 mW
     - 86.3 mW
   * - mutants caught, all and control
     - 96.7% and 85%
     - 100% and 90%

Worst paths
===========

``make paths`` times the routed layout in the layout tool with the flow's
extraction and lists the worst paths of each kind. Its setup figures read
about 11 ps below sign-off's, whose port budgets count from another
reference register, and its hold figures equal sign-off's. The first path of
each kind, with the stage that takes the most delay::

  Setup at SS, functional mode
    register to register
         +30.7 ps  u_forward_engine.u_core.operand[40]$_DFF_P_/QN -> u_forward_engine.u_core.product[1][2][23]$_DFF_P_/D  [core_clk]
                largest stage 139.6 of 867.9 ps: u_forward_engine.u_core.operand[40]$_DFF_P_ CLK->QN (SDFHx2_ASAP7_75t_R); launch clock 260.1 ps; capture clock 212.2 ps
    input to register
         +98.4 ps  result_ready -> u_result.state[1]$_DFFE_PP_/D  [core_clk]
                largest stage 43.6 of 360.1 ps: rebuffer1795 A->Y (BUFx3_ASAP7_75t_L); input arrives at 707.9 ps; capture clock 217.2 ps
    register to output
        +105.0 ps  u_quantizer.queue_data[121]$_DFFE_PP_/QN -> scan_out[2]  [core_clk]
                largest stage 116.7 of 389.7 ps: output4291 A->Y (HB1xp67_ASAP7_75t_L); launch clock 250.9 ps; output delay 450.0 ps
    launched by an SRAM or regfile
        +349.1 ps  u_inverse_engine.u_core.g_transpose[0].u_regfile.u_regfile/rdata_out[24] -> u_inverse_engine.u_core.operand[24]$_DFF_P_/D  [core_clk]
                largest stage 239.8 of 581.9 ps: u_inverse_engine.u_core.g_transpose[0].u_regfile.u_regfile rclk->rdata_out[24] (fakeregfile_128x64); launch clock 263.7 ps; capture clock 220.1 ps
    captured by an SRAM or regfile
        +229.6 ps  u_forward_engine.u_core.rf_wmask[2]$_DFFE_PP_/QN -> u_forward_engine.u_core.g_transpose[0].u_regfile.u_regfile/wmask_in[44]  [core_clk]
                largest stage 131.0 of 675.8 ps: rebuffer2980 A->Y (BUFx3_ASAP7_75t_R); launch clock 259.9 ps; capture clock 225.6 ps
    clock gate enables
        +361.8 ps  u_result.done$_DFF_P_/QN -> u_register_gate.u_icg/ENA  [core_clk]
                largest stage 129.4 of 455.6 ps: u_result.done$_DFF_P_ CLK->QN (SDFHx1_ASAP7_75t_R); launch clock 251.7 ps; capture clock 142.1 ps
  Setup at SS, scan shift mode
    register to register
         +4759 ps  u_ahb_bridge.hold_wdata[29]$_DFFE_PP_/QN -> scan_lockup_7/D  [fabric_clk (latch)]
                largest stage 145.9 of 155.1 ps: u_ahb_bridge.hold_wdata[29]$_DFFE_PP_ CLK->QN (SDFHx3_ASAP7_75t_R); launch clock 67.0 ps; capture clock 5054 ps
    input to register
         +7512 ps  ahb_hready -> u_ahb_bridge.access_addr[1]$_DFFE_PP_/D  [fabric_clk]
                largest stage 89.0 of 365.0 ps: _085951_ B->Y (OA211x2_ASAP7_75t_R); input arrives at 2068 ps; capture clock 55.7 ps
    register to output
         +7555 ps  u_quantizer.queue_data[121]$_DFFE_PP_/QN -> scan_out[2]  [core_clk]
                largest stage 116.7 of 389.7 ps: output4291 A->Y (HB1xp67_ASAP7_75t_L); launch clock 250.9 ps; output delay 2000 ps
    launched by an SRAM or regfile
         +9349 ps  u_inverse_engine.u_core.g_transpose[0].u_regfile.u_regfile/rdata_out[24] -> u_inverse_engine.u_core.operand[24]$_DFF_P_/D  [core_clk]
                largest stage 239.8 of 581.9 ps: u_inverse_engine.u_core.g_transpose[0].u_regfile.u_regfile rclk->rdata_out[24] (fakeregfile_128x64); launch clock 263.7 ps; capture clock 220.1 ps
    captured by an SRAM or regfile
         +9230 ps  u_forward_engine.u_core.rf_wmask[2]$_DFFE_PP_/QN -> u_forward_engine.u_core.g_transpose[0].u_regfile.u_regfile/wmask_in[44]  [core_clk]
                largest stage 131.0 of 675.8 ps: rebuffer2980 A->Y (BUFx3_ASAP7_75t_R); launch clock 259.9 ps; capture clock 225.6 ps
    clock gate enables
         +9362 ps  u_result.done$_DFF_P_/QN -> u_register_gate.u_icg/ENA  [core_clk]
                largest stage 129.4 of 455.6 ps: u_result.done$_DFF_P_ CLK->QN (SDFHx1_ASAP7_75t_R); launch clock 251.7 ps; capture clock 142.1 ps
  Hold at FF, functional mode
    register to register
         +16.0 ps  u_forward_engine.u_core.u_kernel.coef[3]$_DFF_P_/QN -> u_forward_engine.u_core.u_kernel.coef[1]$_DFF_P_/SI  [core_clk]
                largest stage 32.8 of 32.9 ps: u_forward_engine.u_core.u_kernel.coef[3]$_DFF_P_ CLK->QN (SDFHx1_ASAP7_75t_L); launch clock 128.8 ps; capture clock 150.0 ps
    input to register
         +18.1 ps  ahb_hwdata[1] -> u_ahb_bridge.hold_wdata[1]$_DFFE_PP_/D  [fabric_clk]
                largest stage 13.5 of 38.7 ps: input4020 A->Y (HB1xp67_ASAP7_75t_R); input arrives at 33.9 ps; capture clock 39.8 ps
    register to output
         +42.3 ps  u_intake.feed_out_data[14]$_DFF_P_/QN -> feed_out_data[14]  [core_clk]
                largest stage 37.0 of 62.3 ps: u_intake.feed_out_data[14]$_DFF_P_ CLK->QN (SDFHx1_ASAP7_75t_R); launch clock 133.6 ps; output delay 0.0 ps
    launched by an SRAM or regfile
        +172.7 ps  u_buffers.g_recon[0].u_recon.u_ram/rd_out[36] -> u_buffers.recon_read_data[36]$_DFFE_PP_/D  [core_clk]
                largest stage 196.2 of 213.7 ps: u_buffers.g_recon[0].u_recon.u_ram clk->rd_out[36] (fakeram_256x64); launch clock 122.3 ps; capture clock 159.6 ps
    captured by an SRAM or regfile
         +19.6 ps  u_inverse_engine.u_core.rf_wmask[0]$_DFFE_PP_/QN -> u_inverse_engine.u_core.g_transpose[1].u_regfile.u_regfile/wmask_in[15]  [core_clk]
                largest stage 38.5 of 91.8 ps: u_inverse_engine.u_core.rf_wmask[0]$_DFFE_PP_ CLK->QN (SDFHx1_ASAP7_75t_R); launch clock 137.7 ps; capture clock 164.0 ps
    clock gate enables
        +110.3 ps  u_ahb_bridge.reg_valid$_SDFF_PP0_/QN -> u_register_gate.u_icg/ENA  [core_clk]
                largest stage 48.2 of 69.0 ps: u_ahb_bridge.reg_valid$_SDFF_PP0_ CLK->QN (SDFHx1_ASAP7_75t_R); launch clock 131.7 ps; capture clock 101.6 ps
  Hold at FF, scan shift mode
    register to register
         +16.0 ps  u_forward_engine.u_core.u_kernel.coef[3]$_DFF_P_/QN -> u_forward_engine.u_core.u_kernel.coef[1]$_DFF_P_/SI  [core_clk]
                largest stage 32.8 of 32.9 ps: u_forward_engine.u_core.u_kernel.coef[3]$_DFF_P_ CLK->QN (SDFHx1_ASAP7_75t_L); launch clock 128.8 ps; capture clock 150.0 ps
    input to register
         +18.1 ps  ahb_hwdata[1] -> u_ahb_bridge.hold_wdata[1]$_DFFE_PP_/D  [fabric_clk]
                largest stage 13.5 of 38.7 ps: input4020 A->Y (HB1xp67_ASAP7_75t_R); input arrives at 33.9 ps; capture clock 39.8 ps
    register to output
         +50.9 ps  u_intake.feed_out_data[14]$_DFF_P_/QN -> feed_out_data[14]  [core_clk]
                largest stage 37.0 of 70.9 ps: u_intake.feed_out_data[14]$_DFF_P_ CLK->QN (SDFHx1_ASAP7_75t_R); launch clock 133.6 ps; output delay 0.0 ps
    launched by an SRAM or regfile
        +172.7 ps  u_buffers.g_recon[0].u_recon.u_ram/rd_out[36] -> u_buffers.recon_read_data[36]$_DFFE_PP_/D  [core_clk]
                largest stage 196.2 of 213.7 ps: u_buffers.g_recon[0].u_recon.u_ram clk->rd_out[36] (fakeram_256x64); launch clock 122.3 ps; capture clock 159.6 ps
    captured by an SRAM or regfile
         +19.6 ps  u_inverse_engine.u_core.rf_wmask[0]$_DFFE_PP_/QN -> u_inverse_engine.u_core.g_transpose[1].u_regfile.u_regfile/wmask_in[15]  [core_clk]
                largest stage 38.5 of 91.8 ps: u_inverse_engine.u_core.rf_wmask[0]$_DFFE_PP_ CLK->QN (SDFHx1_ASAP7_75t_R); launch clock 137.7 ps; capture clock 164.0 ps
    clock gate enables
        +110.3 ps  u_ahb_bridge.reg_valid$_SDFF_PP0_/QN -> u_register_gate.u_icg/ENA  [core_clk]
                largest stage 48.2 of 69.0 ps: u_ahb_bridge.reg_valid$_SDFF_PP0_ CLK->QN (SDFHx1_ASAP7_75t_R); launch clock 131.7 ps; capture clock 101.6 ps

The worst setup path is a multiply-accumulate in the forward engine, and the
worst hold paths are scan hops between flops of one engine, so neither the
setup nor the hold slack rests on a macro's typical-only view. The paths
launched or captured by an SRAM or regfile, and the power and IR figures,
do, and are estimates.

DRC over the die
================

The deck runs on a fifth of the die's 286 windows of 10 um, drawn by the
sign-off command; ``--seed`` draws others. On the layout of full-4 the
default draw (in full-4) and seeds 1 to 6 each ran with ``--only drc`` and
its own ``--out``, and each found 0 markers beyond the rules that stock
blocks break. Each window's place was read from the extent of the clip in its
GDS, which placed 390 of the 406 clips. The 20 windows wholly inside the
notch hold nothing and were never drawn. Of the other 266, the seven draws
together covered 148 (56%), growing by 56, 31, 22, 16, 11, 5 and 7 windows
from draw to draw. A draw took 21 to 37 minutes on three or four cores, and
the union grew by fewer windows with each one, so no further seeds were run.
No marker was found, so none was fixed.

Not run in release-1: DRC on the windows that no draw reached.

Release 1.0.1
=============

Release 1.0.1 changes no RTL, constraint or layout script. The functional
Liberty models take the arcs of ``core_rst_n`` from a second model written
without clock latency at the pin's flop (``handoff_views.rst``), and a
layout picture that fails now stops make. Release-2 ran
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 9048034, with a
new ``build/`` link, an empty home folder and the locked folder beside the
clone, so the lock was compared. The routed DEF came out byte for byte the
one of release-1 (sha256 ca1b7255...). The GDS has the same size and differs
only in the date fields of its library and structure records. The run took
53 minutes, on a machine shared with other work::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS segura_tq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS check-reset-x: control outputs known after 4 resets, unknown data outputs: none
  PASS check-reset-x-netlist: control outputs known after 4 resets, unknown data outputs: scan_out
  PASS check-scan: 8 chains shifted exactly (1121,1121,1120,1121,1121,1120,1121,1120 flops)
  PASS check-clock-tree: SS latency 215 to 261 ps, skew 46; FF latency 131 to 158 ps, skew 27
  PASS check-cells: SLVT 0.0% of 53220 cells (8725 LVT, 44495 RVT, 0 SLVT), utilization 56.3% of the L (24330 um2)
  PASS check-liberty: 3645 port paths within 10 ps at ss, tt, ff in func, shift
  PASS check-abutment: feed pins and M9 straps meet, and the feed path meets setup at SS and hold at FF from the Liberty views and flat

``make signoff`` exited 0. Every figure of the sign-off run equals that of
release-1 (setup +41.5 ps, hold +15.7 ps, IR 0.80%, 53,220 placed cells,
86.3 mW, 100% and 90% of the mutants), as the record check confirms.

.. list-table::
   :header-rows: 1

   * - check
     - release-1
     - release-2
   * - sign-off command
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - ``check-liberty``, worst ``core_rst_n`` difference
     - +210.3 ps (SS), fail
     - -0.02 ps (SS, TT, FF), pass
   * - other checks of our own
     - pass
     - pass
   * - ``make signoff``
     - exit 2
     - exit 0

Not run in release-2: DRC on the windows that the default draw does not
reach, as in release-1.

