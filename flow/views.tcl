# Hand-off views of the routed macro at one corner (VIEW_CORNER ss, tt or ff)

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/corners.tcl
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set_thread_count $::env(NUM_THREADS)

# Timing views of this corner alone
# With several corners in one session, every model would take the slow
# corner's clock-to-output. The SRAM and regfile models are typical only and
# serve at every corner.
set tag [dict get {ss SS tt TT ff FF} $corner]
foreach vt $::env(FLOW_VT) {
    dict for {group suffix} $liberty_dates {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$suffix
    }
}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# The SDC copies have no driving cell on the clock ports (see the Makefile).
set ::clock_tree_built 1
read_db $::env(RESULTS_DIR)/final.odb
read_sdc $::env(VIEW_FUNC_SDC)
source $platform/setRC.tcl

# Parasitics
# ASAP7 has one set of extraction rules, so the SPEF is the same at every
# corner. Only the cell views change.
set spef $views/${design}_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# The port budgets follow the routed tree, and loads set by the SDC are timed
# wrongly until the parasitics are read again.
read_sdc $::env(VIEW_FUNC_SDC)
read_spef $spef

# Area and leakage
# The writer gives the area of the cells inside. The models take the
# footprint instead, which is the L without the notch, because the notch is
# counted with the mode-decision block. Leakage comes from the power report
# of this corner in the functional mode, and both models carry it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1
set footprint [expr {(double([$die dx]) * [$die dy] - double($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0)) / $dbu / $dbu}]

with_output_to_variable power {report_power -format json -digits 6}
if {![regexp {"Total": \{[^\}]*"leakage": ([-0-9.e+]+)} $power -> leakage_watts]} {
    error "views: no total leakage in the power report"
}

proc write_model {mode} {
    global views design corner footprint leakage_watts
    set liberty $views/${design}_${mode}_$corner.lib
    write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $liberty

    set file [open $liberty]
    set text [read $file]
    close $file
    if {![regexp {leakage_power_unit : 1pW;} $text]} {
        error "views: $liberty does not give leakage in pW"
    }
    set area_line [format "    area : %.3f;\n    cell_leakage_power : %.1f;" $footprint [expr {$leakage_watts * 1e12}]]
    if {[regsub -line {^    area : [0-9.]+;$} $text $area_line text] != 1} {
        error "views: no single area line in $liberty"
    }
    set file [open $liberty w]
    puts -nonewline $file $text
    close $file
    puts [format "views: %s area %.1f um2, leakage %.3f mW" [file tail $liberty] $footprint [expr {$leakage_watts * 1e3}]]
}

# Functional model
write_model func

# The abstract, netlists and mode constraints do not depend on the corner, and
# are written once, in the session of the sign-off corner. They take their
# reference registers from the functional timing, so they come before the
# shift constraints replace it.
if {$corner eq "ss"} {
    source $::env(FLOW_DIR)/abstract.tcl
}

# Shift model
# The first set_mode takes the place of the session's default mode and drops
# all of its constraints, so the shift model sees the shift SDC alone.
set_mode shift
read_sdc $::env(VIEW_SHIFT_SDC)
read_spef $spef
write_model shift
