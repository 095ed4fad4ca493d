# Synthesis of segura_tq with gatesyn, at the slow corner

set top $env(SYNTH_TOP)
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set threads [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 8}]
set_thread_count $threads

# libraries
# The first file sets the time unit (ps), so the macros' views, which are in ns,
# are read last.
set vt_list $env(SYNTH_VT)
foreach vt $vt_list {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro $env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# cells kept out
# DFFHQx4 has no scan twin and would block the scan swap, and scan flops are put
# in after the floorplan. No clock gates are inferred, so the only ones are those
# that the RTL instantiates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF*}

# sources
# Bits of unpacked arrays are named by element unless SYNTH_NAMES gives the
# style of another reader: slang names them by first index and bit, as the
# sign-off command's RTL reader does, so that its rtl check pairs them.
set read_options {}
if {[info exists env(SYNTH_NAMES)] && $env(SYNTH_NAMES) ne ""} {
    set array_styles [dict create verilog words slang bits flat registers]
    if {![dict exists $array_styles $env(SYNTH_NAMES)]} {
        error "synthesis: unknown SYNTH_NAMES '$env(SYNTH_NAMES)'"
    }
    lappend read_options -arrays [dict get $array_styles $env(SYNTH_NAMES)]
}
read_rtl -top $top {*}$read_options {*}$env(SYNTH_RTL)

# registers
# Registers keep their RTL names and polarity so that equivalence pairs them by
# name and the scan swap sees one flop per register bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# constraints
read_sdc -read_dir $env(SIGNOFF_DIR) $env(SYNTH_SDC)

# instantiated clock gates
# Each segura_clock_gate holds one ICG cell named u_icg.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)

# results
report_results > $env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage -flat > $env(SYNTH_REPORTS)/synth_cells.txt
report_estimate -path_count 4 > $env(SYNTH_REPORTS)/synth_estimate.txt
report_checks -path_count 20 -format end > $env(SYNTH_REPORTS)/synth_paths.txt
write_register_record -flat $env(SYNTH_REPORTS)/synth_registers.tsv
write_netlist -flat $env(SYNTH_NETLIST)
