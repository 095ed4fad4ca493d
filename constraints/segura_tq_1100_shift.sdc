# Segura-TQ 1.1 GHz grade, scan shift mode (ps, fF)
#
# Shift runs at 100 MHz in either grade, so this mode is that of release
# 1.0.1; the grade keeps a file of its own beside its functional one.

# tester clock
# Both clock pins come from one 100 MHz tester clock with the same waveform, so
# the two domains are timed together along chain 7.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name fabric_clk -period 10000 -waveform {0 5000} [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# Shift holds scan enable high, which also opens every clock gate. Test mode
# drops the core reset's release stretch.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_ports [at_mean_arrival core_clk]
set fabric_ports [at_mean_arrival fabric_clk]

# core side ports
set core_inputs [get_ports {feed_in_* result_ready core_rst_n scan_in*}]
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

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and regfile Liberty views are typical only, so their cells carry 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
