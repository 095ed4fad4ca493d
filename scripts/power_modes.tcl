# Power of scan shift and of an idle lane at SS, and the clock pins at SS and FF

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/corners.tcl

proc fail {message} {
    error "power modes: $message"
}

# Text of a report command
proc captured {args} {
    sta::redirect_string_begin
    if {[catch {uplevel 1 $args} message]} {
        sta::redirect_string_end
        error $message
    }
    return [sta::redirect_string_end]
}

proc number {text pattern what} {
    if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
        fail "no number for $what"
    }
    return $value
}

# Groups of report_power in mW
proc power_groups {scene} {
    set text [captured report_power -scene $scene -digits 4]
    set groups [dict create]
    foreach group {Sequential Combinational Clock Macro Total} {
        set line [lsearch -inline -regexp [split $text \n] "^$group\\s"]
        set fields [lrange [regexp -all -inline {\S+} $line] 1 4]
        if {[llength $fields] != 4} {
            fail "no $group line in the power report of $scene"
        }
        foreach key {internal switching leakage total} value $fields {
            if {![string is double -strict $value]} {
                fail "cannot read '$value' as the $key power of $group in $scene"
            }
            dict set groups $group $key [expr {$value * 1e3}]
        }
    }
    return $groups
}

# Clock pins by their rate, each held to the rate of its own clock in the
# scene or to zero where the timer sees no clock. A pin behind a macro clock
# gate is held to the gate's output instead. The session's time unit is the
# picosecond of the cell views.
proc clock_pin_rates {pins gated} {
    set rates [dict create]
    foreach pin $pins {
        set activity [lindex [get_property $pin activity] 0]
        set clocks [get_property $pin clocks]
        if {![string is double -strict $activity]} {
            fail "no activity at [get_full_name $pin]"
        }
        set expected 0.0
        if {[llength $clocks] == 1} {
            set expected [expr {2.0 / ([get_property $clocks period] * 1e-12)}]
        } elseif {[llength $clocks] > 1} {
            fail "[get_full_name $pin] has [llength $clocks] clocks"
        }
        set rate [format "%.0f MHz" [expr {$expected / 2e6}]]
        if {[dict exists $gated [get_full_name $pin]]} {
            set gate_output [dict get $gated [get_full_name $pin]]
            set expected [lindex [get_property $gate_output activity] 0]
            set rate [expr {$expected == 0.0 ? "0 MHz" : "gated"}]
        }
        if {abs($activity - $expected) > 1e-3 * max($expected, 1.0)} {
            fail [format "%s toggles %.4g times a second, its clock %.4g" [get_full_name $pin] $activity $expected]
        }
        dict incr rates $rate
    }
    return $rates
}

if {[catch {

set database $::env(POWER_ODB)
set parasitics $::env(POWER_SPEF)
set report $::env(POWER_REPORT)
foreach file [list $database $parasitics] {
    if {![file readable $file] || [file size $file] == 0} {
        fail "cannot read $file"
    }
}

# views, database and both modes
set ::clock_tree_built 1
read_corner_views
read_db $database
read_sdc -mode func $::env(SDC_FILE)
add_shift_mode
foreach scene {ss ff shift_ss shift_ff} {
    read_spef -corner $scene $parasitics
}

# parasitics
# The only drivers that the extraction leaves out are outputs with no load,
# such as unused SRAM read bits and full adder carries.
set annotation [captured report_parasitic_annotation -report_unannotated]
set unannotated [number $annotation {Found (\d+) unannotated drivers} "unannotated drivers"]
set checked 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        fail "no parasitics for the driver $name in $parasitics"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction==input"]] ||
                       [llength [get_ports -quiet -of_objects $net]])} {
        fail "no parasitics for the loaded net [get_full_name $net] in $parasitics"
    }
    incr checked
}
if {$checked != $unannotated} {
    fail "$unannotated unannotated drivers, of which $checked were listed"
}

# cells whose activity is set
set registers [get_cells [all_registers -cells] -filter "ref_name!~fake*"]
set macros [get_cells -filter "ref_name=~fake*"]

# Register and macro clock gates
# A macro clock gate drives macro clock pins alone. The register gates drive
# registers: the six unit gates (engines, quantizer, cost, result and register
# file), and in release 1.3 the gates of register banks that load seldom.
set unit_gates {}
set macro_gates {}
set gated_pins [dict create]
foreach gate [get_cells -filter "ref_name=~ICG*"] {
    set output [get_pins -of_objects $gate -filter "name==GCLK"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]
    set macro_loads {}
    foreach load $loads {
        if {[string match fake* [get_property [get_property $load instance] ref_name]]} {
            lappend macro_loads $load
        }
    }
    if {[llength $loads] && [llength $macro_loads] == [llength $loads]} {
        lappend macro_gates $gate
        foreach load $macro_loads {
            dict set gated_pins [get_full_name $load] $output
        }
    } else {
        lappend unit_gates $gate
    }
}
if {![llength $registers] || [llength $macros] != 10 || [llength $unit_gates] < 6 || [llength $macro_gates] ni {0 14}} {
    fail "[llength $registers] registers, [llength $macros] SRAMs and regfiles, [llength $unit_gates] register clock\
        gates and [llength $macro_gates] macro clock gates"
}
set register_outputs [get_pins -of_objects $registers -filter "direction==output"]
set macro_outputs [get_pins -of_objects $macros -filter "direction==output"]
set gate_outputs [get_pins -of_objects $unit_gates -filter "name==GCLK"]
set gate_enables [get_pins -of_objects [concat $unit_gates $macro_gates] -filter "name==ENA"]

# The regfiles' read clocks are no register pins, so every macro clock pin
# is added by name.
set clock_pins [dict create]
foreach pin [concat [all_registers -clock_pins] \
                 [get_pins -of_objects $macros -filter "name==clk||name==wclk||name==rclk"]] {
    dict set clock_pins [get_full_name $pin] $pin
}
set clock_pins [dict values $clock_pins]

# clock ports in the functional mode
set port_lines {}
foreach corner {ss ff} {
    foreach port {core_clk fabric_clk} {
        set slews [captured report_slews -scenes $corner -digits 2 [get_ports $port]]
        if {![regexp {\^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)} $slews -> rise fall]} {
            fail "cannot read the slew of $port at $corner from '$slews'"
        }
        set net [captured report_net -scene $corner -digits 3 $port]
        if {![regexp {Pin capacitance: ([\d.]+)(?:-([\d.]+))?} $net -> pin_least pin_most]} {
            fail "cannot read the pin capacitance of $port at $corner"
        }
        if {$pin_most eq ""} {
            set pin_most $pin_least
        }
        set wire [number $net {Wire capacitance: ([\d.]+)} "the wire capacitance of $port"]
        if {$wire <= 0.0} {
            fail "the net of $port has no wire capacitance at $corner"
        }
        lappend port_lines [format "%-10s  %-6s  %9.1f  %9.1f  %13.2f  %9.2f  %15.2f" $port [string toupper $corner] \
            $rise $fall $pin_most $wire [expr {$pin_most + $wire}]]
    }
}

# Scan shift
# Under random scan data every register output moves in half the shift
# cycles. The functional inputs are held, and both resets are released.
set_scene shift_ss
set_power_activity -input -activity 0 -duty 0.5
set_power_activity -input_ports [get_ports {scan_en test_mode core_rst_n ahb_hresetn}] -activity 0 -duty 1
set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -clock core_clk
set_power_activity -pins $register_outputs -activity 0.5 -clock core_clk
set_power_activity -pins $macro_outputs -activity 0 -duty 0.5

# SE of a register gate is tied to scan_en, so every register gate is open in
# shift.
# Left alone, the power engine drew each gate output from ENA and ran it below
# the clock rate, so the outputs are set to follow the clock. A macro gate's
# SE is tied low, so it passes the edges on which its shifted enable is high:
# two transitions in each such cycle.
set_power_activity -pins $gate_outputs -activity 2 -duty 0.5 -clock core_clk
set open_in_shift 0
foreach gate $macro_gates {
    set enable [lindex [get_property [get_pins -of_objects $gate -filter "name==ENA"] activity] 1]
    if {![string is double -strict $enable]} {
        fail "no duty at the enable of [get_full_name $gate]"
    }
    if {$enable > 0.0} {
        incr open_in_shift
    }
    set_power_activity -pins [get_pins -of_objects $gate -filter "name==GCLK"] -activity [expr {2.0 * $enable}] \
        -duty [expr {0.5 * $enable}] -clock core_clk
}

# A release whose macro gates take scan_en must show every one closed here,
# from the netlist's own logic.
if {[info exists ::env(SHIFT_MACRO_GATES_CLOSED)] && $::env(SHIFT_MACRO_GATES_CLOSED) eq "1"} {
    if {![llength $macro_gates]} {
        fail "no macro clock gates, though they must be closed in shift"
    }
    if {$open_in_shift} {
        fail "$open_in_shift of [llength $macro_gates] macro clock gates can open in shift"
    }
}

set shift_rates [clock_pin_rates $clock_pins $gated_pins]
set shift [power_groups shift_ss]

# Idle lane
# With CONFIG.enable low, no unit in flight and no register access, the
# sequencer holds all six unit gate enables low, nothing loads the gated
# register banks, and no macro is accessed, so every gate is closed. The case analysis stops the clock at the
# gates for the timer, and the gate outputs are set still for the power
# engine, which does not take constants from the timer.
set_scene ss
set_case_analysis 0 $gate_enables
unset_power_activity -input_ports [get_ports scan_in*]
set_power_activity -input_ports [get_ports {scan_en test_mode}] -activity 0 -duty 0
set_power_activity -pins $register_outputs -activity 0 -duty 0.5
set_power_activity -pins [get_pins -of_objects [concat $unit_gates $macro_gates] -filter "name==GCLK"] \
    -activity 0 -duty 0

set idle_rates [clock_pin_rates $clock_pins $gated_pins]
set idle [power_groups ss]

# The clock frequencies of the functional SDC, for the report (ps periods)
proc clock_mhz {name} {
    format "%.0f MHz" [expr {1e6 / [get_property [get_clocks $name] period]}]
}
set idle_clocks "[clock_mhz core_clk], [clock_mhz fabric_clk]"

# report
proc power_line {mode clocks groups} {
    format "%-6s  %-17s  %6.2f  %8.2f  %9.2f  %7.2f  %13.2f  %9.2f  %5.2f  %14.2f" $mode $clocks \
        [dict get $groups Total total] [dict get $groups Total internal] [dict get $groups Total switching] \
        [dict get $groups Total leakage] [dict get $groups Clock total] [dict get $groups Sequential total] \
        [dict get $groups Combinational total] [dict get $groups Macro total]
}
proc rate_text {rates} {
    set parts {}
    dict for {rate count} $rates {
        if {$rate eq "0 MHz"} {
            lappend parts "$count stopped"
        } elseif {$rate eq "gated"} {
            lappend parts "$count following their macro gates"
        } else {
            lappend parts "$count at $rate"
        }
    }
    join $parts ", "
}

# A release whose macro gates take scan_en holds them closed in shift.
set macro_gate_lines {}
set macro_access_lines [list \
    "their clocks run, so they draw their clock pin energy, their pin energy at the propagated activity" \
    "of their inputs, and their leakage. Nothing holds their enables low in shift, so they can be" \
    "accessed at random, and that energy is not in the views."]
if {[llength $macro_gates] && !$open_in_shift} {
    set macro_gate_lines [list \
        "Each of the [llength $macro_gates] SRAM and regfile clock pins has a clock gate of its own, enabled by its port's access" \
        "while scan_en is low, and with SE tied low. In shift scan_en holds every macro gate closed, and" \
        "when idle every macro gate is closed too, so in both modes the SRAMs and regfiles draw no clock" \
        "pin energy." \
        ""]
    set macro_access_lines [list \
        "scan_en closes their clock gates, so they draw only their pin energy at the propagated activity" \
        "of their inputs, and their leakage."]
} elseif {[llength $macro_gates]} {
    set macro_gate_lines [list \
        "Each of the [llength $macro_gates] SRAM and regfile clock pins has a clock gate of its own, enabled by its port's access" \
        "and with SE tied low. In shift each macro gate passes the edges on which its enable, driven by the" \
        "shifted registers, is high (the enable's propagated duty). When idle every macro gate is closed," \
        "and the SRAMs and regfiles draw no clock pin energy." \
        ""]
}

set source_commit [expr {[catch {exec git describe --always --dirty} commit] ? "unknown" : $commit}]
set lines [list \
    "Power by mode at SS (0.63 V, 100 C), and the clock pins at SS and FF" \
    "" \
    "Database $database" \
    "Parasitics $parasitics" \
    "Scripts at commit $source_commit" \
    "" \
    "Every figure is an estimate from set activities, with no simulation and no glitches. The SRAM and" \
    "regfile views are typical only, and they charge 1.345 pJ for every clock edge whether or not the" \
    "macro is accessed, and no energy for an access itself." \
    "" \
    "Scan shift: the shift SDC, with both clocks at 100 MHz, scan_en and test_mode high, and the resets" \
    "released. Every register output and scan_in toggles 0.5 times a shift cycle (duty 0.5), and the" \
    "other inputs are held. The logic behind the registers takes the propagated activity. SE of every" \
    "register clock gate is tied to scan_en, so every register gate is open. The SRAM and regfile outputs are held and" \
    {*}$macro_access_lines \
    "" \
    "Idle lane: the functional SDC, with core_clk at [clock_mhz core_clk], fabric_clk at [clock_mhz fabric_clk], scan_en and" \
    "test_mode low and the resets released. CONFIG.enable is low, no unit is in flight and no register" \
    "is accessed, so all [llength $unit_gates] register clock gates (the six of both engines, quantizer, cost, result and" \
    "register file, and those of register banks) are closed. No data moves (register outputs at" \
    "activity 0, duty 0.5, inputs held). The clock tree runs up to the gates, and so do the" \
    "registers, SRAMs and regfiles on the ungated clocks." \
    "" \
    {*}$macro_gate_lines \
    "Register and macro clock pins in shift: [rate_text $shift_rates]." \
    "Register and macro clock pins when idle: [rate_text $idle_rates]." \
    "$unannotated drivers have no parasitics, each with no load." \
    "" \
    "mode    clocks              total  internal  switching  leakage  clock network  registers  logic  SRAMs, regfiles (mW)" \
    [power_line shift "100 MHz, 100 MHz" $shift] \
    [power_line idle $idle_clocks $idle] \
    "" \
    "The clock network is the tree's buffers and the clock gates. The registers count their clock pins." \
    "" \
    "Clock ports in the functional mode, with propagated clocks and driven by the SDC's BUFx4_ASAP7_75t_R." \
    "The slews are the late ones at the port, the pin capacitance is the larger of rise and fall at" \
    "the first tree buffer." \
    "" \
    "port        corner  rise (ps)  fall (ps)  pin load (fF)  wire (fF)  total load (fF)" \
    {*}$port_lines]

# Limits of the release, where given
set limit_lines {}
set over {}
foreach {mode groups variable} [list shift $shift SHIFT_POWER_MW idle $idle IDLE_POWER_MW] {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} continue
    set limit $::env($variable)
    if {![string is double -strict $limit]} {
        fail "cannot read '$limit' as the $mode power limit"
    }
    set total [dict get $groups Total total]
    set verdict [expr {$total <= $limit ? "within" : "over"}]
    lappend limit_lines [format "%s: %.2f mW, %s the limit of %.2f mW" $mode $total $verdict $limit]
    if {$verdict eq "over"} {
        lappend over $mode
    }
}
if {[llength $limit_lines]} {
    lappend lines "" {*}$limit_lines
}

set text [join $lines \n]
puts $text
if {[llength $over]} {
    fail "[join $over { and }] power over the limit"
}
set file [open $report.new w]
puts $file $text
close $file
file rename -force $report.new $report

} message]} {
    puts "Error: $message"
    exit 1
}
