# Global routing on M2 to M7, then timing on the routes at both corners

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
open_corner_stage cts
add_shift_mode
set reports $::env(REPORTS_DIR)

# Layers
# M8 and M9 carry supply only. Clock trunks keep to M5 and M6 under their
# double rule, and leaf nets take the signal layers to reach the registers.
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $reports/global_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routes
# Routed wires move the tree's arrivals by a few picoseconds, which the scan
# paths between neighbouring flops feel first. The edits are routed again
# incrementally.
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
repair_design_rules -case_ports -slew_margin 15
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# reports
set clock_text [report_clock_figures global_route {ss ff}]
puts $clock_text
set file [open $reports/global_route_clock.txt w]
puts $file $clock_text
close $file
foreach scene {ss ff shift_ss shift_ff} {
    report_checks -scenes $scene -path_delay max -group_path_count 10 -format summary > $reports/global_route_${scene}_setup.txt
    report_checks -scenes $scene -path_delay min -group_path_count 10 -format summary > $reports/global_route_${scene}_hold.txt
}
report_checks -path_delay max -fields {slew capacitance fanout} > $reports/global_route_worst_setup.txt
report_checks -path_delay min -fields {slew capacitance fanout} > $reports/global_route_worst_hold.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_limits.txt
report_wire_length -summary -global_route

write_db $::env(RESULTS_DIR)/global_route.odb
write_guides $::env(RESULTS_DIR)/global_route.guide
