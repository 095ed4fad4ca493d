# Release 1.1 on the released routed macro: lane id in the result header, ID 0x5E67_0002

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_corner_views
read_db $::env(ECO_START_DB)
read_sdc -mode func $::env(SDC_FILE)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_thread_count $::env(NUM_THREADS)
add_shift_mode
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set db [ord::get_db]
set block [ord::get_db_block]

source $::env(FLOW_DIR)/eco_netlist.tcl

# Fill
# New and grown cells take exactly the sites of the filler cells that they
# replace, so they are legal where they land and no other cell moves.
proc fill_run {y x width} {
    global fillers
    set run {}
    set covered 0
    while {$covered < $width} {
        if {![dict exists $fillers $y $x]} {
            return {}
        }
        set filler [dict get $fillers $y $x]
        lappend run $filler
        set step [[$filler getMaster] getWidth]
        incr covered $step
        incr x $step
    }
    if {$covered != $width} {
        return {}
    }
    return $run
}

proc remove_fill {run} {
    global fillers removed_fill
    foreach filler $run {
        set box [$filler getBBox]
        lappend removed_fill [format "%s %s (%.3f, %.3f)" [$filler getName] [[$filler getMaster] getName] \
            [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        dict unset fillers [$box yMin] [$box xMin]
        odb::dbInst_destroy $filler
    }
}

# The run of filler cells nearest to the centre of the given pins
proc filler_spot {master pins} {
    global fillers
    set x 0
    set y 0
    foreach iterm $pins {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set width [$master getWidth]
    set reach 20000
    set best {}
    dict for {row columns} $fillers {
        if {abs($row - $y) > $reach} continue
        dict for {column filler} $columns {
            if {abs($column - $x) > $reach} continue
            set run [fill_run $row $column $width]
            if {![llength $run]} continue
            set distance [expr {abs($column + $width / 2 - $x) + abs($row + [$master getHeight] / 2 - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $run
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        fail "no filler sites for a [$master getName] within 20 um of ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
    }
    return $best
}

proc add_cell {name master_name pins} {
    global db block added
    set master [$db findMaster $master_name]
    set run [filler_spot $master $pins]
    set orient [[lindex $run 0] getOrient]
    set location [[lindex $run 0] getLocation]
    remove_fill $run
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend added [format "%s %s (%.3f, %.3f) %s" $name $master_name \
        [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}] $orient]
    return $inst
}

# A gate takes a master with more inputs in its own place, keeping its name,
# origin and orientation. It grows to the right over filler cells.
proc swap_cell {inst master_name} {
    global db block swapped
    set master [$db findMaster $master_name]
    set name [$inst getName]
    set old_master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set growth [expr {[$master getWidth] - [[$inst getMaster] getWidth]}]
    set run [fill_run [$box yMin] [$box xMax] $growth]
    if {![llength $run]} {
        fail "$name has no filler sites on its right for a $master_name"
    }
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set pins [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set pins [[$iterm getMTerm] getName] $net
            touch $net
        }
    }
    remove_fill $run
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    lappend swapped [format "%s %s -> %s (%.3f, %.3f) %s" $name $old_master $master_name \
        [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}] $orient]
    return $inst
}

# Timing of the start database
# The line has the form of the hold repair stage's, so that the records of
# both read alike.
proc slack_line {label} {
    set scenes {ss ff shift_ss shift_ff}
    set fields [lmap scene $scenes {
        format "%s setup %.2f hold %.2f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]
    }]
    return "eco $label: [join $fields {, }]"
}

proc report_endpoints {file} {
    global endpoints
    set pins [get_pins [lmap inst $endpoints {string cat [$inst getName] /D}]]
    set channel [open $file w]
    foreach {scene delay} {ss max ff min shift_ss max shift_ff min} {
        with_output_to_variable text {
            report_checks -to $pins -scenes $scene -path_delay $delay -group_path_count 100 -format end
        }
        puts $channel "$scene $delay\n$text"
    }
    close $channel
}

read_routed_timing $::env(ECO_START_SPEF)
set before [slack_line before]
puts $before
set endpoints {}
foreach bit {19 20 21} {
    foreach entry {0 1 2 3} {
        lappend endpoints [register_cell "u_result.queue_data\[[expr {65 * $entry + $bit}]\]"]
    }
}
foreach bit {0 1} {
    lappend endpoints [register_cell "u_registers.reg_rdata\[$bit\]"]
}
report_endpoints $reports/eco_release_1_1_before.txt

# Placement of the start database
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Lane id in the result header
# Bit b of result queue entry k is flop queue_data[65 k + b]. Its D is an
# OAI22 that either keeps the flop's own QN or takes the bit's shared net X,
# and X is NOT queue_input[b] whenever the entry is written, so X is 1 during
# the header push. With the lane id in bits 19 to 21, X becomes
# X AND (NOT header_push OR NOT lane_id[b - 19]), a third pair of inputs on
# the OA22 that drives X.
set state_nets {}
foreach bit {0 1 2} {
    lappend state_nets [register_output "u_result.state\[$bit\]"]
}
set state_mask [register_patterns $state_nets state_values]

# RESULT_HEADER is the second value of result_state_t (3'd1). Its decode is a
# minimum-size NAND3 30 um west of the queue, so the edit takes the least
# loaded buffered copy of NOT header_push, which stands beside the queue.
set not_header [pattern_of 3 {$value != 1}]
set header_off {}
set frontier [list [lindex $state_nets 2]]
set seen [dict create]
for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $frontier {
        foreach iterm [loads $net] {
            set out [[$iterm getInst] getFirstOutput]
            if {$out eq "NULL" || [$out getNet] eq "NULL" || [is_leaf $out]} continue
            set output [$out getNet]
            if {[dict exists $seen [$output getName]]} continue
            dict set seen [$output getName] 1
            if {[names [cone_leaves $output]] ne [names $state_nets]} continue
            lappend next $output
            array unset values
            array set values [array get state_values]
            if {[evaluate $output values $state_mask] == $not_header
                    && [string match BUF* [[[$out getInst] getMaster] getName]]} {
                lappend header_off [list [llength [loads $output]] $output]
            }
        }
    }
    set frontier $next
}
if {![llength $header_off]} {
    fail "no buffered net decodes state != RESULT_HEADER from u_result.state"
}
set header_off [lindex [lsort -integer -index 0 $header_off] 0 1]

foreach bit {19 20 21} {
    set shared {}
    foreach entry {0 1 2 3} {
        set register "u_result.queue_data\[[expr {65 * $entry + $bit}]\]"
        set own [register_output $register]
        set select [driver_cell [register_input $register] {^OAI22}]
        set data [lsearch -all -inline -not [list [pin_net $select A2] [pin_net $select B2]] $own]
        if {[llength $data] != 1} {
            fail "[$select getName] does not choose between $register's own QN and one data net"
        }
        lappend shared [lindex $data 0]
    }
    if {[llength [lsort -unique $shared]] != 1} {
        fail "the four queue entries of bit $bit do not share one data net"
    }
    set shared [lindex $shared 0]
    expect_fanout $shared 4
    set gate [driver_cell $shared {^OA22x}]

    # X must read 1 in RESULT_HEADER, whatever else its cone holds.
    set leaves [cone_leaves $shared]
    set leaf_names [lmap net $leaves {$net getName}]
    set positions [lmap net $state_nets {lsearch -exact $leaf_names [$net getName]}]
    if {-1 in $positions || [llength $leaves] > 12} {
        fail "the cone of [$shared getName] does not read u_result.state within 12 leaves"
    }
    array unset values
    set mask [register_patterns $leaves values]
    lassign $positions zero one two
    set in_header [pattern_of [llength $leaves] \
        "((\$value >> $zero) & 1) == 1 && ((\$value >> $one) & 1) == 0 && ((\$value >> $two) & 1) == 0"]
    if {([evaluate $shared values $mask] & $in_header) != $in_header} {
        fail "[$shared getName] does not read 1 in RESULT_HEADER"
    }

    set lane_id [register_output "u_registers.cfg_lane_id\[[expr {$bit - 19}]\]"]

    # The flop's QN cannot drive the 150 um to the queue within the 320 ps
    # slew limit (437 ps at SS unbuffered), so a buffer beside the flop takes
    # the long wire and the flop's own net stays short.
    set buffer [add_cell eco_lane_id_$bit BUFx4_ASAP7_75t_R [list [driver $lane_id]]]
    set lane_far [odb::dbNet_create $block eco_lane_id_${bit}_buffered]
    connect $buffer A $lane_id
    connect $buffer Y $lane_far

    set gate [swap_cell $gate OA222x2_ASAP7_75t_R]
    connect $gate C1 $header_off
    connect $gate C2 $lane_far
}

# ID register
# reg_rdata[1:0] load read_value through an AO32 whose first product holds
# read_value and the load condition, and whose second holds the register's
# own value while it is kept.
set address_nets {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend address_nets [register_output "u_ahb_bridge.reg_addr\[$bit\]"]
}
set address_mask [register_patterns $address_nets address_values]
set at_zero [pattern_of 10 {$value == 0}]

set load_gates {}
foreach bit {0 1} {
    set gate [driver_cell [register_input "u_registers.reg_rdata\[$bit\]"] {^AO32x}]
    set hold [driver_cell [pin_net $gate B1] {^INV}]
    if {[pin_net $hold A] ne [register_output "u_registers.reg_rdata\[$bit\]"]} {
        fail "the second product of [$gate getName] does not hold reg_rdata\[$bit\]"
    }
    lappend load_gates $gate
}
foreach pin {A2 A3 B2} {
    if {[pin_net [lindex $load_gates 0] $pin] ne [pin_net [lindex $load_gates 1] $pin]} {
        fail "reg_rdata\[0\] and reg_rdata\[1\] do not share the load condition on $pin"
    }
}

# read_value[0] is a NAND5, and its one input from the ID address is
# (addr != 0). Tying that pin to another input of the gate drops ID bit 0
# exactly, because every other input reads 1 at address 0.
set read_0 [pin_net [lindex $load_gates 0] A1]
expect_fanout $read_0 1
set decode [driver_cell $read_0 {^NAND5}]
set address_pins {}
set other_pins {}
foreach pin {A B C D E} {
    set net [pin_net $decode $pin]
    if {[names [cone_leaves $net]] eq [names $address_nets]} {
        array unset values
        array set values [array get address_values]
        if {[evaluate $net values $address_mask] == ($address_mask ^ $at_zero)} {
            lappend address_pins $pin
            continue
        }
    }
    lappend other_pins $pin
}
if {[llength $address_pins] != 1} {
    fail "[$decode getName] has [llength $address_pins] inputs of (addr != 0), where one was expected"
}
set address_pin [lindex $address_pins 0]
set not_zero [pin_net $decode $address_pin]

foreach pin $other_pins {
    set net [pin_net $decode $pin]
    set others [lmap leaf [cone_leaves $net] {
        if {[$leaf getName] in [names $address_nets]} continue
        set leaf
    }]
    if {[llength $others] > 16} {
        fail "[$decode getName]/$pin has [llength $others] leaves besides the address"
    }
    array unset values
    set mask [register_patterns $others values]
    foreach address $address_nets {
        set values([$address getName]) $mask
    }
    if {[evaluate $net values $mask] != $mask} {
        fail "[$decode getName]/$pin does not read 1 at address 0 for every value of its registers"
    }
}
connect $decode $address_pin [pin_net $decode [lindex $other_pins 0]]

# read_value[1] had no ID term and takes an OR with (addr == 0), the input of
# the inverter that drives (addr != 0).
set zero [pin_net [driver_cell $not_zero {^INV}] A]
array unset values
array set values [array get address_values]
if {[evaluate $zero values $address_mask] != $at_zero} {
    fail "[$zero getName] does not decode addr == 0"
}
set read_1 [pin_net [lindex $load_gates 1] A1]
expect_fanout $read_1 1
set or_gate [add_cell eco_id_read_1 OR2x2_ASAP7_75t_R \
    [list [driver $read_1] [driver $zero] [[lindex $load_gates 1] findITerm A1]]]
set read_1_new [odb::dbNet_create $block eco_id_read_1_value]
connect $or_gate A $read_1
connect $or_gate B $zero
connect $or_gate Y $read_1_new
connect [lindex $load_gates 1] A1 $read_1_new
global_connect

# Placement check
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} continue
    if {[dict get $placed $name] ne [list [$inst getLocation] [$inst getOrient]]} {
        puts "eco: $name moved from [dict get $placed $name] to [$inst getLocation] [$inst getOrient]"
        incr moved
    }
}
if {$moved} {
    fail "$moved cells of the start database moved"
}
check_placement -verbose

# Wires to redo
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# Routing of the changed nets
set_routing_layers -signal M2-M7 -clock M5-M6
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_release_1_1_drc.rpt -verbose 1
set unrouted [lmap net [dict values $touched] {
    if {[$net getWire] ne "NULL"} continue
    $net getName
}]
if {[llength $unrouted]} {
    fail "no wires on [join $unrouted {, }]"
}

# Timing after the edit
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
read_routed_timing $results/eco.spef
set after [slack_line after]
puts $after
report_endpoints $reports/eco_release_1_1_after.txt

# Run record
write_record $reports/eco_release_1_1.txt [list $before $after] [list "cells added" $added "cells swapped" $swapped \
    "pins connected" $reconnected "fillers removed" $removed_fill "nets routed again" [lsort [dict keys $touched]]]

write_db $results/eco.odb
