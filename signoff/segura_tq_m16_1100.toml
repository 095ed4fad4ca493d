# Segura-TQ lane, release 1.7: release 1.6's lane at 1.1 GHz, implemented from
# synthesis in the first encoder's lane site
include = "signoff/segura_tq_m16_1100.limits.toml"
design = "designs/segura_tq_m16_1100.json"

[files]
synth = "build/segura_tq_m16_1100/synth.v"
def = "build/segura_tq_m16_1100/final.def"
gds = "build/segura_tq_m16_1100/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/segura_tq_1100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/segura_tq_m16_1100_shift.sdc"]

# our own behavioural models, with the macros' real pins
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are added after synthesis; functional mode holds scan_en and test_mode low"

[power]
workload = "test=workload"

# Scan ports carry no functional traffic; in func mode they get the same
# budget as the other core-clock ports so that no endpoint is left free.
# scan_in[7] feeds the fabric_clk flops at the head of chain 7 and takes the
# AHB budget.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 1.0]

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "lockup latch between the fabric-clock and core-clock parts of scan chain 7"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every access is a 32-bit word access, so the byte address and the size are not used, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

# clock-domain crossings
# The release's synthesis, as the grade's, names a register that drives its module's output port
# straight after that port, so the internal core reset register of the reset
# synchronizer, rst_q in the RTL, is u_reset_sync.rst in this netlist.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, taken only by the two pin flops of the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.req"]
gated_by = ["u_reset_sync.rst"]
reason = "four-phase request level from the fabric side, two-flop synchronizer cleared by the internal core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.ack"]
reason = "four-phase acknowledge level from the core side, two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.rst"]
reason = "internal core reset seen by the bridge, which answers ERROR while it is set"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.hold_write", "u_ahb_bridge.hold_wdata", "u_ahb_bridge.hold_addr"]
reason = "held stable while the request is up; the core captures them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.rdata_hold"]
reason = "held stable while the acknowledge is up; the fabric side takes it when the synchronized acknowledge rises"

# coverage
[[coverage.exclude]]
module = "segura_cost"
text = ["distortion <= distortion_sum[32] ? 32'hFFFF_FFFF"]
reason = "no legal unit reaches an SSE of 2^32 - 1: each reconstructed sample stays within about one quantizer step of the 11-bit residual, so a 32x32 SSE stays below 2^31 (the largest in the case library is about 1.4e8)"

[[coverage.exclude]]
module = "segura_cost"
text = ["cost_value <= cost_sum[32] ? 32'hFFFF_FFFF"]
reason = "J cannot carry into bit 32, because D stays below 2^31 and (lambda x R) >> 8 stays below 2^30 even with lambda at 0xFFFF and every rate table entry at 255"

[[coverage.exclude]]
module = "segura_quantizer"
text = ["limit_magnitude[lane] <= shifted[lane][15] ? 15'h7FFF"]
reason = "a level never reaches 32768: |X| is at most 32768 and the largest scale is 16302, so at the smallest qshift of 14 the level is at most (32768 x 16302 + 511 x 32) >> 14 = 32604"

[[coverage.exclude]]
module = "segura_quantizer"
text = ["default: quant_step = 14'd0;"]
reason = "a header with QP 80 to 127 is malformed and its unit is dropped before the forward engine, so the quantizer only ever sees QP 0 to 79"

[[coverage.exclude]]
module = "segura_transform_core"
text = ["default: begin"]
reason = "phase resets to IDLE and every arm of its case assigns one of the five named phases, so the three spare codes never occur"

# The register bank gates open only on the edges where the bank loads, so
# the load condition inside the gated process is always true when its clock
# rises, and its else arm is reached only with scan_en high. In four modules
# the same line stands in another process too, whose two arms the bench
# reaches (lp-full-2 left only the nine arms below uncovered), and the
# exclusion leaves both out with it.
[[coverage.exclude]]
module = "segura_buffers"
text = ["if (level_a_returning) begin"]
reason = "the bank's clock gate is enabled by this same condition, so the process runs only when it holds; the else arm is reached only in scan shift, where scan_en opens the gate and the scan flops shift instead"

[[coverage.exclude]]
module = "segura_buffers"
text = ["if (level_b_returning) begin"]
reason = "the bank's clock gate is enabled by this same condition, so the process runs only when it holds; the else arm is reached only in scan shift, where scan_en opens the gate and the scan flops shift instead"

[[coverage.exclude]]
module = "segura_buffers"
text = ["if (recon_returning) begin"]
reason = "the bank's clock gate is enabled by this same condition, so the process runs only when it holds; the else arm is reached only in scan shift, where scan_en opens the gate and the scan flops shift instead"

[[coverage.exclude]]
module = "segura_cost"
text = ["if (residual_valid) begin"]
reason = "the bank's clock gate is enabled by this same condition, so the process runs only when it holds; the else arm is reached only in scan shift, where scan_en opens the gate and the scan flops shift instead"

[[coverage.exclude]]
module = "segura_forward_engine"
text = ["if (rd_valid) begin"]
reason = "the bank's clock gate is enabled by this same condition, so the process runs only when it holds; the else arm is reached only in scan shift, where scan_en opens the gate and the scan flops shift instead"

[[coverage.exclude]]
module = "segura_intake"
text = ["if (ctx_load[half]) begin"]
reason = "the bank's clock gate is enabled by this same condition, so the process runs only when it holds; the else arm is reached only in scan shift, where scan_en opens the gate and the scan flops shift instead"

[[coverage.exclude]]
module = "segura_intake"
text = ["if (read_data_enable) begin"]
reason = "the bank's clock gate is enabled by this same condition, so the process runs only when it holds; the else arm is reached only in scan shift, where scan_en opens the gate and the scan flops shift instead"

[[coverage.exclude]]
module = "segura_quantizer"
text = ["if (queue_push) begin"]
reason = "the bank's clock gate is enabled by this same condition, so the process runs only when it holds; the else arm is reached only in scan shift, where scan_en opens the gate and the scan flops shift instead"

[[coverage.exclude]]
module = "segura_transform_core"
text = ["if (push) begin"]
reason = "the bank's clock gate is enabled by this same condition, so the process runs only when it holds; the else arm is reached only in scan shift, where scan_en opens the gate and the scan flops shift instead"

# hold kept for flat timing in the array
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# power of the workload run at SS and 1.1 GHz, an estimate on the macros'
# typical views
[[goal]]
figure = "power_mw"
max = 72.0

# faults in the logic that only 16 multiply-accumulators use, on this
# release's copy of the sources, as for release 1.6: the upper output pair's
# clip, the throttle on a 4-point pass and the output FIFO's depth
[[fault]]
patch = "tests/faults/m17_clip_upper_swap.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/m17_throttle_pass2.patch"
fails = "bench"

# The locked bench never fills the output FIFO past 8 of its 16 entries, so
# it misses this fault; the project's backpressure test of the transform
# core at 16 catches it.
[[fault]]
patch = "tests/faults/m17_fifo_depth.patch"
command = "make m16-1100-check-transform-stall"
says = "FAIL check-transform-stall"

# faults in the release 1.7 patch: a result stage that pops while its output
# is stalled, a fill flag that stays set when the queue empties, and the four
# regfile read gates without their shift term, which the bench cannot see
# because it holds scan_en low; the shift run of the macro gate check
# catches that one
[[fault]]
patch = "tests/faults/m17_result_drop_beat.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/m17_result_filled_flag.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/m17_regfile_read_shift.patch"
command = "make m16-1100-check-macro-gates"
says = "FAIL check-macro-gates"
