# Electrical and timing repair at the slow corner, then detailed placement

source $::env(FLOW_DIR)/libraries.tcl
open_stage scan_stitch
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# design rules
# scan_en is held by case analysis in this mode, and repair leaves such nets
# alone unless told, so -case_ports gives it its own buffer tree.
repair_design -case_ports

# setup at the slow corner
repair_timing -setup -setup_margin 0

# legal placement
detailed_placement
global_connect
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}
estimate_parasitics -placement

# reports
set reports $::env(REPORTS_DIR)
report_design_area
report_design_area > $reports/place_area.txt
foreach clock {core_clk fabric_clk} {
    report_checks -path_group $clock -path_delay max -group_path_count 20 -format summary > $reports/place_${clock}_paths.txt
    report_checks -path_group $clock -path_delay max -fields {slew capacitance fanout} > $reports/place_${clock}_worst.txt
}
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.txt

write_db $::env(RESULTS_DIR)/place.odb
write_verilog $::env(RESULTS_DIR)/place.v
write_def $::env(RESULTS_DIR)/placed.def
