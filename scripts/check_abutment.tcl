# Feed path between two abutted copies of the macro at one corner, from the Liberty views or flat

set platform $::env(PLATFORM_DIR)
set view $::env(CHECK_VIEW)
set corner $::env(CHECK_CORNER)
set table $::env(CHECK_TABLE)
file delete -force $table

if {[catch {

# cell views of the corner
set corner_tag [string toupper $corner]
set liberty_dates {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
foreach flavour {LVT RVT SLVT} {
    dict for {group suffix} $liberty_dates {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner_tag}_nldm_$suffix
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# the pair
# Each copy's parasitics are read under its instance, which needs the
# hierarchy kept, and that in turn needs the physical views.
if {$view eq "flat"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $::env(CHECK_NETLIST)
    read_verilog $::env(CHECK_PAIR)
    link_design -hier segura_tq_pair
} elseif {$view eq "model"} {
    read_liberty $::env(CHECK_LIBERTY)
    read_verilog $::env(CHECK_PAIR)
    link_design segura_tq_pair
    foreach copy {u_a u_b} {
        if {[get_property [get_cells $copy] liberty_cell] eq ""} {
            error "$copy is not linked to a Liberty cell"
        }
    }
} else {
    error "unknown view $view"
}

read_sdc $::env(CHECK_PAIR_SDC)
set_propagated_clock [all_clocks]
if {$view eq "flat"} {
    read_spef -path u_a $::env(CHECK_SPEF)
    read_spef -path u_b $::env(CHECK_SPEF)
}

# Load pins of the net that a pin or port drives, across the hierarchy
proc net_loads {driver} {
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
        return {}
    }
    with_output_to_variable text {report_net [get_full_name $net]}
    set loads {}
    set listing 0
    foreach line [split $text \n] {
        if {[string match "Load pins*" $line]} {
            set listing 1
        } elseif {$listing && [regexp {^\s+(\S+)} $line -> name]} {
            lappend loads $name
        } elseif {$listing} {
            break
        }
    }
    return $loads
}

# parasitics
# Abutted pins join without a wire, so the nets that cross between the copies
# have their two halves apart, and the nets from the pair's own ports have
# none. Everything else must carry the copy's parasitics, but for drivers
# without a load.
if {$view eq "flat"} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set section ""
    set crossing 0
    set announced [dict create]
    set listed [dict create none 0 partial 0]
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partial]} {
            set section [expr {$partial eq "" ? "none" : "partial"}]
            dict set announced $section $count
            continue
        }
        if {$section eq "" || ![regexp {^\s+(\S+)$} $line -> name]} continue
        dict incr listed $section
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq ""} {
            error "the parasitics report names $name, which is no pin or port"
        }
        if {![regexp {^(u_a|u_b)/} $name -> copy]} continue
        set loads [net_loads $driver]
        if {$section eq "none" && [llength $loads]} {
            error "$name drives [llength $loads] pins and has no parasitics"
        }
        if {$section eq "partial"} {
            set other [expr {$copy eq "u_a" ? "u_b" : "u_a"}]
            if {![llength $loads] || [llength [lsearch -all -inline -not -glob $loads $other/*]]} {
                error "$name has part of its parasitics only, and its net stays inside $copy"
            }
            incr crossing
        }
    }
    if {[dict size $announced] != 2 || [dict get $announced none] != [dict get $listed none]
        || [dict get $announced partial] != [dict get $listed partial]} {
        error "cannot read the parasitics report: it announces $announced and lists $listed"
    }
    puts "check-abutment: $crossing nets between the copies join without a wire"
}

# one clock net to both copies
set clock_net [get_nets -of_objects [get_pins u_a/core_clk]]
if {[get_full_name $clock_net] ne [get_full_name [get_nets -of_objects [get_pins u_b/core_clk]]]} {
    error "the core_clk pins of the two copies are on different nets"
}

# worst setup and hold through each feed pin of the lower copy
set lines {}
foreach pin [get_pins u_b/feed_in_*] {
    set slacks {}
    foreach delay {max min} {
        set worst INF
        foreach end [find_timing_paths -through $pin -path_delay $delay -group_path_count 1] {
            set slack [get_property $end slack]
            if {$worst eq "INF" || $slack < $worst} {
                set worst $slack
            }
        }
        lappend slacks $worst
    }
    regsub {^u_b/} [get_full_name $pin] {} name
    lappend lines "bit $name [join $slacks]"
}
if {![llength $lines]} {
    error "no feed_in pins on u_b"
}

set feed_pins [get_pins u_b/feed_in_*]
report_checks -through $feed_pins -path_delay max -format full_clock_expanded -digits 2 > $table.setup.rpt
report_checks -through $feed_pins -path_delay min -format full_clock_expanded -digits 2 > $table.hold.rpt

set file [open $table w]
puts $file "view $view corner $corner bits [llength $lines]"
puts $file [join $lines \n]
puts $file end
close $file
puts "check-abutment: $view $corner [llength $lines] feed bits in $table"

} message]} {
    puts "FAIL check-abutment: $view $corner: $message"
    exit 1
}
