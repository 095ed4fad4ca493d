# Slow and fast corners in the functional and shift modes, for the stages after placement

set liberty_dates {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}

# The macros have one typical view, which serves at both corners with the
# derate that the SDC puts on it.
proc read_corner_views {} {
    global platform macro_masters vt_names liberty_dates corner_files
    define_corners ss ff
    foreach {corner tag} {ss SS ff FF} {
        set corner_files($corner) {}
        foreach vt $::env(FLOW_VT) {
            dict for {group suffix} $liberty_dates {
                lappend corner_files($corner) $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$suffix
            }
        }
        foreach macro $macro_masters {
            lappend corner_files($corner) $platform/lib/NLDM/$macro.lib
        }
        foreach file $corner_files($corner) {
            read_liberty -corner $corner $file
        }
    }
}

# The platform gives M8 and M9 no resistance, which stops any analysis of the
# supply grid on them. They take the extraction rules' values.
proc open_corner_stage {previous} {
    read_corner_views
    read_db $::env(RESULTS_DIR)/$previous.odb
    read_sdc -mode func $::env(SDC_FILE)
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_thread_count $::env(NUM_THREADS)
}

# Scan shift as a second mode, so that repair sees the scan-in paths, which
# functional mode holds still by case analysis.
proc add_shift_mode {} {
    global corner_files
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    define_scene shift_ss -mode shift -liberty $corner_files(ss)
    define_scene shift_ff -mode shift -liberty $corner_files(ff)
    set_scene ss
}

# Design rule repair
# The timer takes the slew on a net held by case analysis as ideal, so the
# scan_en tree keeps delay cells that the sign-off timer finds far over the
# slew limit. Its case analysis is lifted for the repair, and the functional
# SDC is read again after it.
proc repair_design_rules {args} {
    set_scene ss
    unset_case_analysis [get_ports scan_en]
    repair_design {*}$args
    read_sdc -mode func $::env(SDC_FILE)
}

# Clock figures
# Insertion delay is the arrival at each register and macro clock pin, midway
# between early and late, so the derates do not count as skew.
proc clock_arrivals {clock scene} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} continue
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set kind [expr {$master in $::macro_masters ? "macros" : "registers"}]
        lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin] $kind]
    }
    lsort -real -index 0 $arrivals
}

proc arrival_line {stage clock scene kind arrivals} {
    set first [lindex $arrivals 0]
    set last [lindex $arrivals end]
    set total 0.0
    foreach item $arrivals {
        set total [expr {$total + [lindex $item 0]}]
    }
    format "%s %-10s %-3s %-9s %5d pins  insertion %6.1f to %6.1f ps  mean %6.1f  skew %5.1f ps  (%s, %s)" \
        $stage $clock $scene $kind [llength $arrivals] [lindex $first 0] [lindex $last 0] \
        [expr {$total / [llength $arrivals]}] [expr {[lindex $last 0] - [lindex $first 0]}] \
        [lindex $first 1] [lindex $last 1]
}

proc report_clock_figures {stage scenes} {
    set lines {}
    foreach scene $scenes {
        foreach clock {core_clk fabric_clk} {
            set arrivals [clock_arrivals $clock $scene]
            if {![llength $arrivals]} {
                error "$stage: $clock reaches no register clock pin at $scene"
            }
            lappend lines [arrival_line $stage $clock $scene all $arrivals]
            foreach kind {registers macros} {
                set part [lsearch -all -inline -index 2 $arrivals $kind]
                if {[llength $part]} {
                    lappend lines [arrival_line $stage $clock $scene $kind $part]
                }
            }
        }
    }
    return [join $lines \n]
}

# Parasitics of the routed macro in every scene
# The port budgets follow the routed tree, and loads set by the SDC after the
# parasitics are timed wrongly until those are read again, so the SDC of both
# modes goes between two readings.
proc read_parasitics {file} {
    foreach scene {ss ff shift_ss shift_ff} {
        read_spef -corner $scene $file
    }
}

proc read_routed_timing {file} {
    read_parasitics $file
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    read_parasitics $file
}
