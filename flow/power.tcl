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
# straps of abutted copies meet. M7 repeats every 5.4 um over the cells. M8
# carries nothing but supply, so it repeats every 5.4 um at 1.6 um, as dense
# as the wide-metal spacing of 1 um allows. That halves its run to the
# nearest M9 pin and the run of every M7 strap up to it. Each M8 strap lies
# midway between two M6 straps, because where an M8 edge lay over an M6 strap
# the grid put a second V6 array there and broke the cut spacing.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.55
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
# up through M6 and M7 to the core grid's M8. A regfile draws 12 mA a rail in
# 8.4 um of width (Liberty's power and the specification's 3 mW), about 35 times
# the density of the cells. With the core grid's M7 alone, one strap a net
# carried a whole regfile pair. The macros get M7 straps of their own every
# 2.16 um instead, four a net over a regfile, narrow enough to leave three
# quarters of the M7 tracks over the macros to signals. M6 repeats every
# 2.7 um, twice as often as over the cells.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} -halo {0.54 0.54}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.84 -pitch 1.92 -offset 0.6
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 1.2
add_pdn_stripe -grid macros -layer M7 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

write_db $::env(RESULTS_DIR)/power.odb
write_def $::env(RESULTS_DIR)/power.def
