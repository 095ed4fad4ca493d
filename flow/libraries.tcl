# Technology, cell and macro views at the slow corner, shared by every stage

set platform $::env(PLATFORM_DIR)
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set vt_names [dict create LVT L RVT R SLVT SL]

proc read_physical_views {} {
    global platform macro_masters vt_names
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(FLOW_VT) {
        read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_names $vt]_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
}

proc read_timing_views {} {
    global platform macro_masters
    foreach vt $::env(FLOW_VT) {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        }
    }
    foreach macro $macro_masters {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

# Later stages start from the previous stage's database.
proc open_stage {previous} {
    read_timing_views
    read_db $::env(RESULTS_DIR)/$previous.odb
    read_sdc $::env(SDC_FILE)
    source $::platform/setRC.tcl
    set_thread_count $::env(NUM_THREADS)
}

# The notch is the placement blockage at the die's south-east corner.
proc notch_box {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "no notch blockage in the floorplan"
}
