# Detailed routing on the global routes

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
open_corner_stage global_route
set reports $::env(REPORTS_DIR)

# Signals and clocks stay on M2 to M7, below the supply-only M8 and M9. Pin
# access may still drop to M1.
set_routing_layers -signal M2-M7 -clock M5-M6

# The limit stops a route that does not converge, with its violations left.
set route_limit 5400
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_time_limit $route_limit -output_drc $reports/route_drc.rpt -verbose 1

# ASAP7 has no antenna rules, so the check is expected to find nothing.
set antennas [check_antennas -report_file $reports/route_antennas.txt]
puts "route: $antennas antenna violations"
set opens [check_wiring]
puts "route: $opens wiring faults"

write_db $::env(RESULTS_DIR)/route.odb
