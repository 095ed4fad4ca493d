# Taps and the first global placement, timing-driven at the slow corner

source $::env(FLOW_DIR)/libraries.tcl
open_stage power

# taps
# A tap every 25 um keeps every cell within the kit's 30 um of one.
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 1.08 -halo_width_y 1.08
global_connect

# routing layers
# Signals stay on M2 to M7. M8 and M9 carry supply only.
set_routing_layers -signal M2-M7 -clock M4-M7

# global placement
global_placement -timing_driven -virtual_cts -density $::env(PLACE_DENSITY)
global_connect

write_db $::env(RESULTS_DIR)/global_place.odb
