# Pins of the feed bus, the result stream and the west side

source $::env(FLOW_DIR)/libraries.tcl
open_stage macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc on_track {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc bus_bits {name} {
    set bits {}
    foreach port [get_ports -quiet $name] {
        lappend bits [get_name $port]
    }
    if {![llength $bits]} {
        error "pins: no port matches $name"
    }
    lsort -dictionary $bits
}

# North and south, feed bus
# Each feed_out pin takes exactly the x, layer and size of its feed_in twin, so
# that stacked copies meet pin to pin. The column lies between the register
# region and the residual buffer, over rows from top to bottom. A derivative
# whose west region is narrower moves it (FEED_COLUMN_X).
set feed_suffixes {}
foreach bit [concat [bus_bits feed_in_data*] [bus_bits feed_in_tag*] feed_in_valid feed_in_last] {
    lappend feed_suffixes [string range $bit [string length feed_in_] end]
}
set feed_x0 [expr {[info exists ::env(FEED_COLUMN_X)] ? $::env(FEED_COLUMN_X) : 18.012}]
set feed_pitch 0.192
set feed_size {0.024 0.192}
set x $feed_x0
foreach suffix $feed_suffixes {
    set x_track [on_track $x 0.012 0.048]
    place_pin -pin_name feed_in_$suffix -layer M5 -location [list $x_track $die_height] -pin_size $feed_size -force_to_die_boundary
    place_pin -pin_name feed_out_$suffix -layer M5 -location [list $x_track 0] -pin_size $feed_size -force_to_die_boundary
    set x [expr {$x + $feed_pitch}]
}

# East, above the notch, result stream and credit
set east_pins [concat [bus_bits result_data*] result_valid result_last result_ready feed_credit]
set east_pitch 0.48
set east_span [expr {[llength $east_pins] * $east_pitch}]
set notch_height [expr {double([lindex [notch_box] 3]) / $dbu}]
set east_low [expr {$notch_height + ($die_height - $notch_height - $east_span) / 2}]
set y $east_low
foreach pin $east_pins {
    place_pin -pin_name $pin -layer M4 -location [list $die_width [on_track $y 0.012 0.048]] -force_to_die_boundary
    set y [expr {$y + $east_pitch}]
}

# West, clocks and reset
# core_clk sits at mid-height, so that its tree reaches both ends of the long
# arm alike. The neighbouring pins keep 2 um clear of each clock pin.
set middle [expr {$die_height / 2}]
place_pin -pin_name core_clk -layer M4 -location [list 0 [on_track $middle 0.012 0.048]] -force_to_die_boundary
place_pin -pin_name fabric_clk -layer M4 -location [list 0 [on_track [expr {$middle + 2.4}] 0.012 0.048]] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M4 -location [list 0 [on_track [expr {$middle - 2.4}] 0.012 0.048]] -force_to_die_boundary

# West, AHB-Lite above the clocks
set ahb_pins [concat ahb_hresetn ahb_hsel ahb_hready ahb_hwrite [bus_bits ahb_htrans*] [bus_bits ahb_hsize*] \
    [bus_bits ahb_haddr*] [bus_bits ahb_hwdata*] ahb_hreadyout ahb_hresp [bus_bits ahb_hrdata*]]
set west_pitch 0.48
set y [expr {$middle + 4.8}]
foreach pin $ahb_pins {
    place_pin -pin_name $pin -layer M4 -location [list 0 [on_track $y 0.012 0.048]] -force_to_die_boundary
    set y [expr {$y + $west_pitch}]
}

# West, scan and test below the clocks
set test_pins [concat test_mode scan_en [bus_bits scan_in*] [bus_bits scan_out*]]
set y [expr {$middle - 4.8}]
foreach pin $test_pins {
    place_pin -pin_name $pin -layer M4 -location [list 0 [on_track $y 0.012 0.048]] -force_to_die_boundary
    set y [expr {$y - $west_pitch}]
}

# Every port must have been placed above.
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: unplaced ports [lrange $unplaced 0 9]"
}

write_db $::env(RESULTS_DIR)/pins.odb
