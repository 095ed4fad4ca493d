# Insertion delay and skew of the core clock tree at SS and FF

set check_name check-clock-tree
set max_latency_ps 350.0
set max_skew_ps 80.0

proc finish {verdict text} {
    puts "$verdict $::check_name$text"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Rising arrival of core_clk at a pin, early and late, at one corner
proc rising_arrival {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(core_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        finish FAIL ": no rising core_clk arrival at [get_full_name $pin] at $corner"
    }
    return [list $early $late]
}

# Every failure, a Tcl error included, must end as a FAIL line.
if {[catch {

set platform $::env(PLATFORM_DIR)
set layout_def $::env(CLOCK_TREE_DEF)
set spef [expr {[info exists ::env(CLOCK_TREE_SPEF)] ? $::env(CLOCK_TREE_SPEF) : ""}]
if {![file readable $layout_def]} {
    finish FAIL ": no layout $layout_def"
}
if {$spef ne "" && ![file readable $spef]} {
    finish FAIL ": no parasitics $spef"
}

# physical views
# Every flavour is read, since the tree may use SLVT buffers that the rest
# of the design does not.
set flavours {LVT RVT SLVT}
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# timing views at SS and FF
# The fast views are taken with the same release date as the slow ones. The
# macros have a typical view only, which serves both corners.
define_corners SS FF
foreach flavour $flavours {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set slow [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
        read_liberty -corner SS $slow
        read_liberty -corner FF [string map {_SS_ _FF_} $slow]
    }
}
foreach macro $macros {
    read_liberty -corner SS $platform/lib/NLDM/$macro.lib
    read_liberty -corner FF $platform/lib/NLDM/$macro.lib
}

read_def $layout_def
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Latency is judged without the on-chip variation derates of the SDC.
unset_timing_derate

# Register and macro outputs are disabled, so that the timer propagates the
# clock network alone. Nothing but clock arrivals is read here, and a full
# search of the data paths takes a minute.
set_disable_timing [get_pins -of_objects [all_registers] -filter "direction==output"]

# parasitics
if {$spef ne ""} {
    read_spef -corner SS $spef
    read_spef -corner FF $spef
    set parasitics "from $spef"

    # A clock net that the SPEF leaves out would be timed without its wires.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach line [split $annotation "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set driver [get_pins -quiet $name]
        if {$name in $clock_ports || ($driver ne "" && [get_property $driver clocks] ne "")} {
            finish FAIL ": the clock driver $name has no parasitics in $spef"
        }
        if {$driver eq "" && [get_ports -quiet $name] eq ""} {
            finish FAIL ": cannot find the unannotated driver $name"
        }
    }
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement with M5 clock wires"
}
puts "clock tree: parasitics $parasitics"

# sinks
# Every register clock pin must be reached by core_clk or by fabric_clk, so
# that none is left out unseen. The regfiles' read clocks are no register
# pins, so the macro clock pins are added by name.
set core_sinks [all_registers -clock core_clk -clock_pins]
set fabric_sinks [all_registers -clock fabric_clk -clock_pins]
set all_sinks [all_registers -clock_pins]
if {[llength $core_sinks] + [llength $fabric_sinks] != [llength $all_sinks]} {
    finish FAIL ": [llength $all_sinks] register clock pins, but core_clk reaches [llength $core_sinks] and fabric_clk [llength $fabric_sinks]"
}
set macro_cells [get_cells -filter "ref_name=~fake*"]
set macro_pins [get_pins -of_objects $macro_cells -filter "name==clk||name==wclk||name==rclk"]
if {[llength $macro_cells] == 0 || [llength $macro_pins] < [llength $macro_cells]} {
    finish FAIL ": [llength $macro_cells] SRAMs and regfiles with [llength $macro_pins] clock pins"
}
set sinks [dict create]
foreach pin [concat $core_sinks $macro_pins] {
    dict set sinks [get_full_name $pin] $pin
}
puts "clock tree: [dict size $sinks] core_clk sinks, [llength $macro_pins] of them on SRAMs and regfiles"

# latency and skew per corner
# Latency counts from the clock edge at the core_clk pin and holds the delay
# of the driver that the SDC puts outside it, as sign-off sees it. The late
# arrival, with the larger pin loads of the Liberty ranges, gives both the
# insertion delay and the skew.
set failures {}
set summary {}
foreach corner {SS FF} {
    set least ""
    set greatest ""
    set earliest ""
    dict for {name pin} $sinks {
        lassign [rising_arrival $pin $corner] early late
        set latency $late
        if {$least eq "" || $latency < $least} {
            set least $latency
            set least_pin $name
        }
        if {$greatest eq "" || $latency > $greatest} {
            set greatest $latency
            set greatest_pin $name
        }
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
        }
    }
    set skew [expr {$greatest - $least}]
    puts [format "clock tree %s: latency %.1f to %.1f ps (earliest %.1f), skew %.1f ps" \
              $corner $least $greatest $earliest $skew]
    puts "clock tree $corner: least at $least_pin, greatest at $greatest_pin"
    if {$greatest > $max_latency_ps} {
        lappend failures [format "%s latency %.1f ps over %.0f" $corner $greatest $max_latency_ps]
    }
    if {$skew > $max_skew_ps} {
        lappend failures [format "%s skew %.1f ps over %.0f" $corner $skew $max_skew_ps]
    }
    lappend summary [format "%s latency %.0f to %.0f ps, skew %.0f" $corner $least $greatest $skew]
}

set note [expr {$spef eq "" ? " (parasitics estimated)" : ""}]
if {[llength $failures]} {
    finish FAIL ": [join $failures {, }]$note"
}
finish PASS ": [join $summary {; }]$note"

} message]} {
    finish FAIL ": $message"
}
