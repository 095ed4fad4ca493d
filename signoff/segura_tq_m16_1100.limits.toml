# Segura-TQ lane, 1.1 GHz grade of the sixteen-MAC derivative: the block
# specification's limits with the core clock at 1.1 GHz and 16
# multiply-accumulators per engine, in the first encoder's lane site, with the
# low-power base's power budget
kind = "block"
kit = "asap7"

# about 72,000 placed cells at 16 multiply-accumulators per engine and
# 1.1 GHz; this is a ceiling at twice that
cells = 144000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[timing]
# crossings between core_clk and fabric_clk, and the asynchronous core reset,
# bounded by one period of the faster core clock
max_delay_ns = 0.909

# core clock, 1.1 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

# fabric clock for AHB-Lite, 400 MHz, asynchronous to core_clk
[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# scan shift at 100 MHz on both clock pins
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# The port budgets are the specification's, in picoseconds as at 1.0 GHz: the
# neighbors' own paths do not shrink with this grade. Between abutted copies
# the feed bus still closes, with 359 ps out and 459 ps in inside one cycle.

# north: feed bus in
[[timing.port]]
name = ["feed_in_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

# south: feed bus out, abutting the next copy's north pins
[[timing.port]]
name = ["feed_out_*"]
modes = ["func"]
output_ns = [0.0, 0.55]
load_ff = 3.0

# east, above the notch: result stream and credit
[[timing.port]]
name = ["result_*", "feed_credit"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# west: AHB-Lite slave on fabric_clk, ahb_hresetn included
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan shift: every port against the 100 MHz tester clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# clocks, core reset and static test pins in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# IR is judged where the targets are stated, at SS 0.63 V. The SRAM powers of
# the specification are for 1.0 GHz and scale with the clock.
[power]
corner = "SS"

[power.macro_mw]
fakeram_256x64 = 4.4
fakeram_256x128 = 6.6
fakeregfile_128x64 = 3.3

# throughput at 8 multiply-accumulators per engine, scaled to the built count
[[goal]]
figure = "unit32_cycles_at_8"
value = "bench_unit32_cycles * bench_macs_per_engine / 8"
max = 28350

[[goal]]
figure = "unit16_cycles_at_8"
value = "bench_unit16_cycles * bench_macs_per_engine / 8"
max = 3570

# the first encoder's lane site, the outline of release 1.0.1
[[goal]]
figure = "die_area_um2"
max = 27311

# the grade is built with 16 multiply-accumulators per engine
[[goal]]
figure = "bench_macs_per_engine"
min = 16
max = 16

# workload run at SS and 1.1 GHz, held to the low-power base's budget (an
# estimate on the macros' typical views)
[[goal]]
figure = "power_mw"
max = 72.0
