# Release 1.4: the edited design with its new wiring, extracted and timed

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_corner_views
read_physical_views
read_def $::env(ECO_SPLICED_DEF)
read_sdc -mode func $::env(SDC_FILE)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_thread_count $::env(NUM_THREADS)
add_shift_mode
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
# dont_touch is not carried by the DEF. The spares left and their tie nets
# take it again, as the spare stage set it.
set channel [open $::env(ECO_SPARES_USED)]
set used [split [string trim [read $channel]] \n]
close $channel
set held 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst getName] in $used} continue
    if {[string match SDF* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    incr held
    if {[string match TIE* [[$inst getMaster] getName]]} {
        [[$inst getFirstOutput] getNet] setDoNotTouch 1
    }
}
puts "eco: dont_touch on $held spare gates left, [llength $used] used"

# Timing at the edited endpoints
proc slack_line {label} {
    set fields [lmap scene {ss ff shift_ss shift_ff} {
        format "%s setup %.2f hold %.2f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]
    }]
    return "eco $label: [join $fields {, }]"
}

set endpoints {}
foreach counter {malformed_count dropped_count} {
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend endpoints "u_registers.$counter\\\[$bit\\\]*/D"
    }
}
lappend endpoints "u_registers.reg_rdata\\\[0\\\]*/D"

proc report_endpoints {file} {
    global endpoints
    set pins [get_pins $endpoints]
    set channel [open $file w]
    foreach {scene delay} {ss max ff min shift_ss max shift_ff min} {
        with_output_to_variable text {
            report_checks -to $pins -scenes $scene -path_delay $delay -group_path_count 100 -format end
        }
        puts $channel "$scene $delay\n$text"
    }
    with_output_to_variable text {
        report_checks -to $pins -scenes ss -path_delay max -fields {slew cap fanout} -digits 1
    }
    puts $channel "worst setup path at ss\n$text"
    close $channel
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
read_routed_timing $results/eco.spef
set after [slack_line after]
puts $after
report_endpoints $reports/eco_release_1_4_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes {ss ff}

set channel [open $reports/eco_release_1_4_timing.txt w]
puts $channel $after
close $channel

write_db $results/eco.odb
