# Segura-TQ sixteen-MAC lane at 1.1 GHz, scan shift mode (ps, fF)

# tester clock
# Both clock pins come from one 100 MHz tester clock with the same waveform, so
# the two domains are timed together along chain 7.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name fabric_clk -period 10000 -waveform {0 5000} [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# Test mode drops the core reset's release stretch. Scan enable is timed as an
# input instead of being held at 1: the macro clock gates take it inverted, so
# a held scan enable would stop all 14 macro clocks in this mode and leave
# every macro pin without a check. The functional paths are then timed at the
# tester clock too.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_ports [at_mean_arrival core_clk]
set fabric_ports [at_mean_arrival fabric_clk]

# core side ports
set core_inputs [get_ports {feed_in_* result_ready core_rst_n scan_in* scan_en}]
set core_outputs [get_ports {feed_out_* result_data* result_valid result_last feed_credit scan_out*}]
set_input_delay {*}$core_ports -max 2000 $core_inputs
set_input_delay {*}$core_ports -min 0 $core_inputs
set_output_delay {*}$core_ports -max 2000 $core_outputs
set_output_delay {*}$core_ports -min 0 $core_outputs

# fabric side ports
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric_ports -max 2000 $ahb_inputs
set_input_delay {*}$fabric_ports -min 0 $ahb_inputs
set_output_delay {*}$fabric_ports -max 2000 $ahb_outputs
set_output_delay {*}$fabric_ports -min 0 $ahb_outputs

# AHB handshake crossings
# With scan enable free, the bridge's functional crossings are live in this
# mode, and the shared tester clock would time them as ordinary paths with a
# hold check. They keep the functional mode's bound of one core period and no
# hold check, as on the chip. The bound starts at the flip-flops alone, so
# that the scan path from chain 7's lockup latch into the core part of the
# chain keeps its ordinary setup and hold checks. A timing model of the macro
# already carries the bounds in its arcs and would count itself as the one
# register of both clocks, so they are set only where the kit's flip-flops
# are seen.
set fabric_flops [get_cells -quiet [all_registers -clock fabric_clk -edge_triggered -cells] -filter "ref_name =~ *_ASAP7_*"]
set core_flops [get_cells -quiet [all_registers -clock core_clk -edge_triggered -cells] -filter "ref_name =~ *_ASAP7_*"]
if {[llength $fabric_flops] && [llength $core_flops]} {
    set_max_delay 909 -ignore_clock_latency -from $fabric_flops -to [get_clocks core_clk]
    set_max_delay 909 -ignore_clock_latency -from $core_flops -to [get_clocks fabric_clk]
    set_false_path -hold -from $fabric_flops -to [get_clocks core_clk]
    set_false_path -hold -from $core_flops -to [get_clocks fabric_clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and regfile Liberty views are typical only, so their cells carry 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
