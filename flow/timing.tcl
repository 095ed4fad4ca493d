# Timing of the routed macro on extracted parasitics, at both corners in both modes

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
open_corner_stage final
add_shift_mode
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# Parasitics
# ASAP7 has one set of extraction rules, so the same file serves every scene.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_routed_timing $results/final.spef

# reports
foreach scene {ss ff shift_ss shift_ff} {
    report_checks -scenes $scene -path_delay max -group_path_count 20 -format summary > $reports/timing_${scene}_setup.txt
    report_checks -scenes $scene -path_delay min -group_path_count 20 -format summary > $reports/timing_${scene}_hold.txt
    report_checks -scenes $scene -path_delay max -fields {slew capacitance fanout} > $reports/timing_${scene}_worst_setup.txt
    report_checks -scenes $scene -path_delay min -fields {slew capacitance fanout} > $reports/timing_${scene}_worst_hold.txt
}
report_clock_skew > $reports/timing_skew.txt
report_clock_latency > $reports/timing_latency.txt

# Figures
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set lines {}
lappend lines [format "%-10s %10s %12s %10s %12s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach scene {ss ff shift_ss shift_ff} {
    lappend lines [format "%-10s %10.2f %12.2f %10.2f %12.2f" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
lappend lines [format "cells %d, cell area %.1f um2 (fill, taps and macros not counted)" $cells $cell_area]
lappend lines [report_clock_figures timing {ss ff}]
set text [join $lines \n]
puts $text
set file [open $reports/timing_figures.txt w]
puts $file $text
close $file

# Design rules, with scan_en released from its case analysis so that the
# timer prices the slew of its tree (see repair_design_rules).
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/timing_limits.txt
puts "timing: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
