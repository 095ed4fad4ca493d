# Segura-TQ 1.1 GHz grade, functional mode (ps, fF)
#
# The grade clocks the core at 1.1 GHz (909 ps) with the uncertainties of the
# specification. The port budgets stay in picoseconds as at 1.0 GHz, because
# the neighbours' own paths do not shrink with this grade: feed in 450, feed
# out 550, result stream and credit 450 each way, AHB 1.0 ns. Crossings and
# the core reset are bounded by one period of the faster core clock.

# core clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# Scan enable and test mode are tied low on the chip in functional use, so the
# scan muxes and the reset bypass in the reset synchronizer are not timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set feed_outputs [get_ports feed_out_*]
set other_outputs [get_ports {result_data* result_valid result_last feed_credit ahb_hreadyout ahb_hresp ahb_hrdata* scan_out*}]
set_load 3 $feed_outputs
set_load 10 $other_outputs

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_ports [at_mean_arrival core_clk]
set fabric_ports [at_mean_arrival fabric_clk]

# north, feed bus in
set feed_inputs [get_ports feed_in_*]
set_input_delay {*}$core_ports -max 450 $feed_inputs
set_input_delay {*}$core_ports -min 0 $feed_inputs

# south, feed bus out
set_output_delay {*}$core_ports -max 550 $feed_outputs
set_output_delay {*}$core_ports -min 0 $feed_outputs

# east, result stream and credit
set result_inputs [get_ports result_ready]
set result_outputs [get_ports {result_data* result_valid result_last feed_credit}]
set_input_delay {*}$core_ports -max 450 $result_inputs
set_input_delay {*}$core_ports -min 0 $result_inputs
set_output_delay {*}$core_ports -max 450 $result_outputs
set_output_delay {*}$core_ports -min 0 $result_outputs

# west, AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric_ports -max 1000 $ahb_inputs
set_input_delay {*}$fabric_ports -min 0 $ahb_inputs
set_output_delay {*}$fabric_ports -max 1000 $ahb_outputs
set_output_delay {*}$fabric_ports -min 0 $ahb_outputs

# west, scan data
# The chains are idle in this mode. Their ports get the feed budget so that the
# scan-in pins of the flops and the last flop of each chain stay constrained.
# Chain 7 starts with the fabric_clk flops, so scan_in[7] takes the AHB budget
# on fabric_clk instead. On core_clk it would be a crossing, which the
# max-delay bounds below take over and a timing model cannot carry.
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_ports -max 450 $scan_inputs
set_input_delay {*}$core_ports -min 0 $scan_inputs
set_output_delay {*}$core_ports -max 450 $scan_outputs
set_output_delay {*}$core_ports -min 0 $scan_outputs

set fabric_scan_input [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_ports -max 1000 $fabric_scan_input
set_input_delay {*}$fabric_ports -min 0 $fabric_scan_input

# core reset
# core_rst_n is asynchronous at the pin and is sampled by the reset
# synchronizer at any time, so it has no hold check. Its paths are bounded to
# one core period, 909 ps in this grade. The zero input delay only gives the
# timer a start for the bound.
set reset_port [get_ports core_rst_n]
set_input_delay 0 {*}$core_ports $reset_port
set_max_delay 909 -ignore_clock_latency -from $reset_port
set_false_path -hold -from $reset_port

# AHB handshake crossings
# Every path between the two clocks belongs to the bridge: its request and
# acknowledge and the internal core reset, each through a two-flop
# synchronizer, and the address, data and read data that are held stable while
# the request is up. The bound of one core period, 909 ps in this grade, lets
# the held fields settle before the synchronized request is seen. Hold between
# asynchronous clocks has no meaning, so it is not checked.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and regfile Liberty views are typical only, so their cells carry 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
