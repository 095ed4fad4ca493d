# Hold repair on the routed macro with extracted parasitics

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
open_corner_stage route
add_shift_mode
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]

# Parasitics of the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
read_routed_timing $results/eco.spef

# Slack before the repair
proc slack_line {label} {
    set fields {}
    foreach scene {ss ff shift_ss shift_ff} {
        lappend fields [format "%s setup %.2f hold %.2f" $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    return "eco $label: [join $fields {, }]"
}
set before [slack_line before]
puts $before
report_checks -scenes ff -path_delay min -group_path_count 20 -format summary > $reports/eco_before_ff_hold.txt
report_checks -scenes shift_ff -path_delay min -group_path_count 20 -format summary > $reports/eco_before_shift_ff_hold.txt

# Placement before the repair
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Hold repair
# The earlier repairs ran on estimated wires, and routing takes a few
# picoseconds from the shortest scan paths. The block must keep 10 ps of hold
# at sign-off, because flat timing in the array reads hold 4 to 6 ps worse
# than the block alone. Repair overshoots its margin, so 14 ps here gave
# 16 ps at sign-off.
set hold_margin 14
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin 0

# Design rules after the hold repair
# A hold buffer put in front of a net that fans out to macro pins can be too
# weak for the routed wire: in the 1.1 GHz grade one BUFx2 drove eleven
# regfile mask pins over 33 um at 463 ps of slew, over the 320 ps limit. Where
# ROUTED_DESIGN_RULES is 1, the slew, capacitance and fanout limits are
# repaired on the routed parasitics before the edits are placed and routed.
if {[info exists ::env(ROUTED_DESIGN_RULES)] && $::env(ROUTED_DESIGN_RULES) == 1} {
    repair_design_rules -case_ports -slew_margin 15
}
detailed_placement
global_connect

# Wires to redo
# Every net on a new, moved or resized cell loses its wires, so the router
# draws it again from the new guides. Supply nets are left alone.
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $placed $name]} {
        if {[dict get $placed $name] eq $now} continue
        incr changed
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $added cells added, $changed moved or resized, [dict size $touched] nets to route again"
global_route -end_incremental

# Routing of the changed nets
set_routing_layers -signal M2-M7 -clock M5-M6
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_time_limit 3600 -output_drc $reports/eco_drc.rpt -verbose 1
set opens [check_wiring]
puts "eco: $opens wiring faults"

# Timing after the repair
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
read_parasitics $results/eco.spef
set after [slack_line after]
puts $after
report_checks -scenes ff -path_delay min -group_path_count 20 -format summary > $reports/eco_after_ff_hold.txt
report_checks -scenes shift_ff -path_delay min -group_path_count 20 -format summary > $reports/eco_after_shift_ff_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.txt
report_design_area
set file [open $reports/eco_figures.txt w]
puts $file "$before\n$after\neco: $added cells added, $changed moved or resized, [dict size $touched] nets routed again"
close $file

write_db $results/eco.odb
