# Port slacks of the macro at one corner in one mode, flat or from its Liberty model

set platform $::env(PLATFORM_DIR)
set view $::env(CHECK_VIEW)
set corner $::env(CHECK_CORNER)
set table $::env(CHECK_TABLE)
file delete -force $table

if {[catch {

# cell views of the corner
# Every flavour is read, since repair may have used any of them. The macros
# have one typical view, which serves every corner.
set corner_tag [string toupper $corner]
set liberty_dates {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}
foreach flavour {LVT RVT SLVT} {
    dict for {group suffix} $liberty_dates {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner_tag}_nldm_$suffix
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# design
if {$view eq "flat"} {
    read_verilog $::env(CHECK_NETLIST)
    link_design segura_tq
} elseif {$view eq "model"} {
    read_liberty $::env(CHECK_LIBERTY)
    read_verilog $::env(CHECK_WRAPPER)
    link_design segura_tq_boundary
    if {[get_property [get_cells u_model] liberty_cell] eq ""} {
        error "u_model is not linked to a Liberty cell"
    }
} else {
    error "unknown view $view"
}

# Port budgets count from the clock edge at the clock pin in both views. A
# model has no registers, so the mean-arrival reference of the SDC falls back
# to the bare clock there. In the flat timing that reference would also earn a
# common-path credit between the reference register and the capturing one,
# which no model can carry.
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$view eq "flat"} {
    read_spef $::env(CHECK_SPEF)
}

# worst setup and hold slack of every port that is no clock source
# A setup path that ends in a set_max_delay without clock latency is marked
# as a bound, so that the comparison can name it. The pins on the port's net
# tell an unused port from one held by case analysis or an exception.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set lines {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_sources} continue
    set direction [get_property $port direction]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]

    set kind -
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [find_timing_paths $side $port -path_delay max -group_path_count 1] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst ne ""} {
        set kind [expr {[$worst is_path_delay] && [$worst target_clk_delay] == 0 ? "bound" : "clock"}]
    }
    set net [get_nets -quiet -of_objects $port]
    set pins [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
    lappend lines "port $name $direction $setup $hold $kind $pins"
}

set file [open $table w]
puts $file "view $view corner $corner ports [llength $lines]"
puts $file [join $lines \n]
puts $file end
close $file
puts "check-liberty: $view $corner [llength $lines] ports in $table"

} message]} {
    puts "FAIL check-liberty: $view $corner: $message"
    exit 1
}
