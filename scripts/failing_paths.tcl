# Failing setup paths of a routed macro under another functional SDC
#
# Reads a release's routed database and parasitics with the SDC given in
# SDC_FILE (for example a faster grade's), and writes to PATHS_DIR: the
# endpoints that miss setup at SS with their slack, the worst path of each kind
# as the worst path report does, and the named port and macro paths in full
# with slew, load and fanout at every stage, so that each path's time can be
# split into its input buffering, fanout, wire, logic and clock arrivals.

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
set output_dir $::env(PATHS_DIR)
set spef $::env(PATHS_SPEF)
file mkdir $output_dir

if {![file readable $spef]} {
    error "no parasitics $spef"
}

open_corner_stage final
add_shift_mode
read_routed_timing $spef

# every setup endpoint under zero slack at SS, one line each
with_output_to_variable endpoints {
    report_checks -scenes ss -path_delay max -slack_max 0 -group_path_count 1000000 \
        -endpoint_path_count 1 -format end
}
set file [open $output_dir/failing_endpoints.txt w]
puts $file $endpoints
close $file

# worst negative and total negative slack at SS
set_scene ss
with_output_to_variable totals {
    report_worst_slack -max -digits 1
    report_tns -digits 1
}
set file [open $output_dir/totals.txt w]
puts $file $totals
close $file
puts "failing paths: $totals"

# the named paths in full
set macro_cells [get_cells -filter "ref_name=~fake*"]
set register_cells [get_cells [all_registers -cells] -filter "ref_name!~fake*"]
set named [dict create \
    result_ready [list -from [get_ports result_ready]] \
    result_valid [list -to [get_ports result_valid]] \
    result_data [list -to [get_ports result_data*]] \
    result_last [list -to [get_ports result_last]] \
    feed_credit [list -to [get_ports feed_credit]] \
    feed_out [list -to [get_ports feed_out_*]] \
    feed_in [list -from [get_ports feed_in_*]] \
    from_macro [list -from $macro_cells] \
    to_macro [list -to $macro_cells] \
    register_to_register [list -from $register_cells -to $register_cells]]
dict for {name selection} $named {
    with_output_to_variable text {
        report_checks -scenes ss -path_delay max {*}$selection -group_path_count 3 -endpoint_path_count 1 \
            -fields {slew cap fanout input_pin} -digits 1
    }
    set file [open $output_dir/path_$name.txt w]
    puts $file $text
    close $file
}
puts "failing paths: reports in $output_dir"
