# Release 1.4: the edited database with its new wiring, extracted and timed

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_corner_views
read_db $::env(ECO_EDIT_DB)
read_sdc -mode func $::env(SDC_FILE)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_thread_count $::env(NUM_THREADS)
add_shift_mode
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Wiring of the changed nets
# The edited database keeps release 1.3's order of pins, nets and cells, which
# the abstract and the DEF follow, so the changed nets take their new wiring
# into it element by element rather than the database being read again from
# the DEF.
set wired 0
proc set_wiring {name paths} {
    global block tech wired
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
        set layer [$tech findLayer [lindex $path 1]]
        $encoder newPath $layer ROUTED
        switch [lindex $path 0] {
            wire {
                lassign $path - - x1 y1 x2 y2
                $encoder addPoint $x1 $y1
                $encoder addPoint $x2 $y2
            }
            via {
                lassign $path - - x y name
                $encoder addPoint $x $y
                set via [$tech findVia $name]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    $encoder addVia [$block findVia $name]
                }
            }
            rect {
                lassign $path - - x y dx1 dy1 dx2 dy2
                $encoder addPoint $x $y
                $encoder addRect $dx1 $dy1 $dx2 $dy2
            }
        }
    }
    $encoder end
    incr wired
}

source $::env(ECO_WIRING)
puts "eco: wiring of $wired changed nets taken from the spliced DEF"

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
