# Worst setup paths at SS and hold paths at FF of the routed macro, by kind of path

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
set output_dir $::env(PATHS_DIR)
set spef $::env(PATHS_SPEF)
set count $::env(PATHS_COUNT)
file mkdir $output_dir

if {![file readable $spef]} {
    error "no parasitics $spef"
}

open_corner_stage final
add_shift_mode

# Parasitics and constraints as in the flow's timing after routing, so that
# the figures match its reports.
read_routed_timing $spef

# Start and end points
# The SRAMs and regfiles are registers to the timer, so they are taken out of
# the register set and given groups of their own.
set macro_cells [get_cells -filter "ref_name=~fake*"]
set register_cells [get_cells [all_registers -cells] -filter "ref_name!~fake*"]
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name=~ICG*"] -filter "name==ENA"]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach {name objects} [list macros $macro_cells registers $register_cells clock_gates $gate_enables \
                            inputs $inputs outputs $outputs] {
    if {[llength $objects] == 0} {
        error "no $name in the design"
    }
    puts "worst paths: [llength $objects] $name"
}

set groups [dict create \
    register_to_register [list -from $register_cells -to $register_cells] \
    input_to_register [list -from $inputs -to $register_cells] \
    register_to_output [list -from $register_cells -to $outputs] \
    from_macro [list -from $macro_cells] \
    to_macro [list -to $macro_cells] \
    clock_gate_enable [list -to $gate_enables]]

# The timer gives the worst few endpoints of each clock group, one path each,
# and the formatter keeps the worst of them all.
foreach {scene delay} {ss max shift_ss max ff min shift_ff min} {
    dict for {group selection} $groups {
        set file $output_dir/${scene}_${delay}_${group}.json
        report_checks -scenes $scene -path_delay $delay {*}$selection \
            -group_path_count $count -endpoint_path_count 1 -format json > $file
    }
}
puts "worst paths: [expr {4 * [dict size $groups]}] reports in $output_dir"
