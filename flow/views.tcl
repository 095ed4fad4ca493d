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

# Arcs of the core reset pin
# core_rst_n is bounded without clock latency, which no model arc can say, so
# the writer's setup arc takes the latency off the bound. Its arcs are written
# again with an ideal clock of no latency at the flops that take the pin, and
# only the pin's group of that second model goes into the functional model.
# The second model is wrong elsewhere: its smallest insertion delay is 0.
proc pin_flop_clocks {port} {
    set clocks {}
    set nets [get_nets -of_objects [get_ports $port]]
    while {[llength $nets] > 0} {
        set loads [get_pins -quiet -of_objects $nets -filter "direction == input"]
        set nets {}
        foreach load $loads {
            set cell [get_cells -of_objects $load]
            set clock [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
            if {[llength $clock] > 0} {
                lappend clocks {*}$clock
            } else {
                lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    return $clocks
}

proc pin_group {text pin} {
    set head "    pin(\"$pin\") \{"
    set start [string first $head $text]
    if {$start < 0 || [string first $head $text [expr {$start + 1}]] >= 0} {
        error "views: no single group of pin $pin"
    }
    set depth 0
    for {set index $start} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" {incr depth}
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return [list $start $index]
                }
            }
        }
    }
    error "views: the group of pin $pin does not close"
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

set reset_clock_pins [pin_flop_clocks core_rst_n]
if {[llength $reset_clock_pins] == 0} {
    error "views: no flop takes core_rst_n"
}
set reset_liberty $views/${design}_reset_$corner.lib
set_clock_latency 0 $reset_clock_pins
write_timing_model -library_name ${design}_reset_$corner -cell_name $design $reset_liberty
unset_clock_latency $reset_clock_pins

set func_liberty $views/${design}_func_$corner.lib
set text [read_text $func_liberty]
set reset_text [read_text $reset_liberty]
lassign [pin_group $text core_rst_n] start end
lassign [pin_group $reset_text core_rst_n] reset_start reset_end
set text [string replace $text $start $end [string range $reset_text $reset_start $reset_end]]
set file [open $func_liberty w]
puts -nonewline $file $text
close $file
file delete $reset_liberty
puts "views: [file tail $func_liberty] core_rst_n arcs with no latency at [llength $reset_clock_pins] flop"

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
