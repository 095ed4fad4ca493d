# Picture of the routed macro

source $::env(FLOW_DIR)/libraries.tcl
read_physical_views
read_def $::env(RESULTS_DIR)/final.def

# The supply straps would hide the signal routing under them.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
