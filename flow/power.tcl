# Power grid from the M1 and M2 rails up to the M9 supply pins

source $::env(FLOW_DIR)/libraries.tcl
open_stage scan_swap

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# The M9 straps are the block's supply pins. They run from the north edge to
# the south edge, or to the notch east of it, at a pitch of 21.6 um from the
# west edge, so every copy in the column puts its straps on the same x and the
# straps of abutted copies meet. M7 repeats every 5.4 um so that both nets
# cross every 8.4 um regfile. Each macro draws its whole current through the
# few M7 straps over it, so M7 is 0.544 um wide and M8 repeats every 10.8 um,
# twice as often as the M9 pins.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.8 -extend_to_boundary

# Vias between M6 and M7 and between M8 and M9 get a wider cut pitch, because
# the default arrays break the via spacing rules of the kit.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM and regfile grid
# Their supply pins are horizontal M4 bars, crossed here by M5 straps and tied
# up through M6 to the core grid's M7. M6 repeats every 2.7 um over the macros,
# twice as often as over the cells, so that each M7 strap meets it often.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} -halo {0.54 0.54}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.84 -pitch 1.92 -offset 0.6
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 1.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

write_db $::env(RESULTS_DIR)/power.odb
write_def $::env(RESULTS_DIR)/power.def
