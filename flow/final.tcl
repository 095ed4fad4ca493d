# Fill, supply connections and the final database, DEF and netlist

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
open_corner_stage eco
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# Fill
# Plain fillers only, since decap cells placed after routing can break the
# spacing to wires already drawn. Each gap takes the flavour of its
# neighbours, so both flavours in use are offered.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# checks
foreach net {VDD VSS} {
    check_power_grid -net $net
}
drt::check_drc -output_file $reports/final_drc.rpt
report_design_area
report_design_area > $reports/final_area.txt
report_cell_usage > $reports/final_cells.txt
report_wire_length -summary -detailed_route

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
