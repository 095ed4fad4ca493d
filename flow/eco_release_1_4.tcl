# Release 1.4 on the released routed macro of release 1.3: counters that a write clears, ID 0x5E67_0003
# The netlist edit with spare cells. The wiring follows in flow/eco_spare_route.tcl.

source $::env(FLOW_DIR)/libraries.tcl
read_timing_views
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# Start database
# The edit is made on the released masks only: the rebuilt start DEF must be
# the released release 1.3 DEF, byte for byte.
set start_def $::env(ECO_START_DEF)
set channel [open $::env(ECO_START_SUM)]
set released [lindex [split [string trim [read $channel]]] 0]
close $channel
set rebuilt [lindex [exec sha256sum $start_def] 0]
if {$rebuilt ne $released} {
    error "eco: $start_def has sha256 $rebuilt, the released release 1.3 DEF has $released"
}
puts "eco: start DEF $start_def is the released one ($released)"
read_db $::env(ECO_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/eco_netlist.tcl

# JSON for the wiring script
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_array {args} {
    return "\[[join $args ,]\]"
}

proc json_object {args} {
    set fields {}
    foreach {key value} $args {
        lappend fields "$key: $value"
    }
    return "{[join $fields ,]}"
}

proc centre {objects} {
    set x 0
    set y 0
    foreach object $objects {
        set box [$object getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $objects]}] [expr {$y / [llength $objects]}]
}

proc microns {point} {
    format "(%.3f, %.3f)" {*}[lmap value $point {expr {$value / double($::dbu)}}]
}

proc is_sequential {inst} {
    expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]}
}

# Reset
# Every flop resets synchronously from u_reset_sync.rst, whose QN feeds a tree
# of buffers and inverters. Each net of the tree carries rst or its complement.
set reset_flop [register_cell u_reset_sync.rst]
set reset_polarity [dict create]
set stack [list [list [[$reset_flop findITerm QN] getNet] 0]]
while {[llength $stack]} {
    lassign [lindex $stack end] net inverted
    set stack [lrange $stack 0 end-1]
    dict set reset_polarity [$net getName] [expr {$inverted ? "rst" : "rst_n"}]
    foreach iterm [loads $net] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
            set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
            lappend stack [list [[[$iterm getInst] findITerm Y] getNet] $flip]
        }
    }
}
puts "eco: reset tree of [dict size $reset_polarity] nets"

# Where rst enters each counter
# The counter's next-state cone is walked back from its D pins to the reset
# tree. Each gate input on a reset net is an entry, and the gate must feed
# the counter's own flops and nothing else, or moving the input would clear
# other registers too.
proc forward_sinks {inst} {
    set sinks [dict create]
    set stack [list $inst]
    set seen [dict create]
    while {[llength $stack]} {
        set gate [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach out [$gate getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            foreach iterm [loads [$out getNet]] {
                set next [$iterm getInst]
                if {[dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                if {[is_sequential $next]} {
                    dict set sinks [$next getName] 1
                } else {
                    lappend stack $next
                }
            }
        }
    }
    dict keys $sinks
}

proc reset_entries {counter} {
    global reset_polarity
    set flops {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend flops [register_cell "u_registers.$counter\[$bit\]"]
    }
    set own [lmap flop $flops {$flop getName}]
    set entries {}
    set seen [dict create]
    set stack [lmap flop $flops {[$flop findITerm D] getNet}]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]]} continue
        set gate [[driver $net] getInst]
        if {[is_sequential $gate]} continue
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal]} continue
            set input [$iterm getNet]
            if {[dict exists $reset_polarity [$input getName]]} {
                lappend entries [list $iterm [dict get $reset_polarity [$input getName]]]
            } else {
                lappend stack $input
            }
        }
    }
    foreach entry $entries {
        set gate [[lindex $entry 0] getInst]
        foreach sink [forward_sinks $gate] {
            if {$sink ni $own} {
                fail "[$gate getName], where rst enters $counter, also feeds $sink"
            }
        }
    }
    if {![llength $entries]} {
        fail "rst does not enter the cone of $counter"
    }
    return $entries
}

# Access decode
# Nets of the read multiplexer and the write strobe, found by their function
# of the access flops: reg_addr[9:0], reg_valid and reg_write.
set access_nets {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend access_nets [register_output "u_ahb_bridge.reg_addr\[$bit\]"]
}
lappend access_nets [register_output u_ahb_bridge.reg_valid] [register_output u_ahb_bridge.reg_write]
set access_mask [register_patterns $access_nets access_values]
set access_names [names $access_nets]

# value: address in bits 0 to 9, reg_valid in 10, reg_write in 11
set wanted [dict create \
    write_n {!(($value >> 10) & 1) || !(($value >> 11) & 1)} \
    malformed_n {($value & 1023) != 0x012} \
    dropped_n {($value & 1023) != 0x013} \
    id_n {($value & 1023) != 0x000} \
    id {($value & 1023) == 0x000}]
set wanted_patterns [dict create]
dict for {name condition} $wanted {
    dict set wanted_patterns $name [pattern_of 12 $condition]
}

set found [dict create]
set frontier $access_nets
set seen [dict create]
for {set level 0} {$level < 5} {incr level} {
    set next {}
    foreach net $frontier {
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[is_sequential $inst]} continue
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                set output [$out getNet]
                if {[dict exists $seen [$output getName]]} continue
                dict set seen [$output getName] 1
                set leaves [names [cone_leaves $output]]
                if {[llength [lmap leaf $leaves {if {$leaf in $access_names} continue; set leaf}]]} continue
                lappend next $output
                array unset values
                array set values [array get access_values]
                set pattern [evaluate $output values $access_mask]
                dict for {name expected} $wanted_patterns {
                    if {$pattern == $expected} {
                        dict lappend found $name $output
                    }
                }
            }
        }
    }
    set frontier $next
}
dict for {name condition} $wanted {
    if {[dict exists $found $name]} {
        puts "eco: $name decoded by [names [dict get $found $name]]"
    } elseif {$name ni {id id_n}} {
        fail "no net decodes $name ($condition) from the access flops"
    }
}
if {![dict exists $found id] && ![dict exists $found id_n]} {
    fail "no net decodes address 0 from the access flops"
}

# ID bit 0
# reg_rdata[0] loads read_value[0] while a read is taken. Its D gate has one
# input whose cone holds the whole address and reads 1 at address 0 whatever
# the registers hold: that net is NOT read_value[0] with ID bit 0 clear, and
# ANDing it with (addr != 0) sets the bit.
set read_gate [[driver [register_input u_registers.reg_rdata\[0\]]] getInst]
set read_terms {}
foreach iterm [$read_gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set leaves [cone_leaves $net]
    set others [lmap leaf $leaves {if {[$leaf getName] in $access_names} continue; set leaf}]
    set address_bits 0
    foreach leaf $leaves {
        if {[$leaf getName] in [names [lrange $access_nets 0 9]]} {
            incr address_bits
        }
    }
    if {$address_bits != 10 || [llength $others] > 16} continue
    array unset values
    set mask [register_patterns $others values]
    foreach leaf [lrange $access_nets 0 9] {
        set values([$leaf getName]) $mask
    }
    foreach leaf [lrange $access_nets 10 11] {
        set values([$leaf getName]) $mask
    }
    if {[evaluate $net values $mask] == $mask} {
        lappend read_terms $iterm
    }
}
if {[llength $read_terms] != 1} {
    fail "[$read_gate getName] has [llength $read_terms] inputs that read 1 at address 0, where one was expected"
}
set read_term [lindex $read_terms 0]
set read_net [$read_term getNet]
puts "eco: ID bit 0 enters [$read_gate getName]/[[$read_term getMTerm] getName] on [$read_net getName]"

# Spares
# A free spare has every input on a tie net and its output open. The nearest
# free one of a kind to where its pins lie is taken.
set spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_([a-z]+)\d+$} [$inst getName] -> kind]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![string match TIE* [[[[driver $net] getInst] getMaster] getName]]} {
                set free 0
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && $kind ne "tie"} {
            set free 0
        }
    }
    if {$free} {
        dict lappend spares $kind $inst
    }
}
set used_spares {}
set tie_nets [dict create]

proc take_spare {kind point purpose} {
    global spares used_spares tie_nets
    set best ""
    foreach inst [dict get $spares $kind] {
        if {$inst in $used_spares} continue
        lassign [centre [list $inst]] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > 40 * $::dbu} {
        fail "no free $kind spare within 40 um of [microns $point] for $purpose"
    }
    lappend used_spares $best
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal]} {
            set tie [$iterm getNet]
            dict set tie_nets [$tie getName] $tie
            $tie setDoNotTouch 0
        }
    }
    puts [format "eco: %s %s at %s for %s" [$best getName] [[$best getMaster] getName] \
        [microns [centre [list $best]]] $purpose]
    return $best
}

proc new_net {name} {
    global block new_nets
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        fail "net $name exists already"
    }
    lappend new_nets $name
    return $net
}
set new_nets {}

proc output_net {inst name} {
    set net [new_net $name]
    connect $inst [[[$inst getFirstOutput] getMTerm] getName] $net
    return $net
}

# Pins that change nets, by the net they leave and the net they join
set moves {}
proc move {iterm net} {
    global moves
    lappend moves [list $iterm [$iterm getNet] $net]
}

# Pins that leave a net
# Each moved pin's own wiring goes with it, so that wiring must lie below V4.
# The wiring script tells which wiring serves only that pin.
proc pin_shapes {iterm} {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            set rect [$box getBox]
            $transform apply $rect
            lappend shapes [json_array [json_string [$layer getName]] \
                [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    json_array {*}$shapes
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_pins {net {extra {}}} {
    global block
    if {[llength [$net getBTerms]]} {
        fail "[$net getName] reaches a port"
    }
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend pins [json_string [pin_name $iterm]] [pin_shapes $iterm]
    }
    foreach pin $extra {
        lassign [split $pin /] inst_name terminal
        lappend pins [json_string $pin] [pin_shapes [[$block findInst $inst_name] findITerm $terminal]]
    }
    json_object {*}$pins
}

# The wiring script reads the start DEF and tells, for each pin of a net,
# how much wiring serves that pin alone and on which layers.
proc wiring_branches {query} {
    global results platform start_def
    set fields {}
    dict for {name extra} $query {
        lappend fields [json_string $name] [net_pins [$::block findNet $name] $extra]
    }
    set channel [open $results/eco_branches_query.json w]
    puts $channel [json_object {*}$fields]
    close $channel
    exec python3 scripts/eco_wires.py --tech $platform/lef/asap7_tech_1x_201209.lef branch --design $start_def \
        --pins $results/eco_branches_query.json --output $results/eco_branches.txt
    set branches [dict create]
    set channel [open $results/eco_branches.txt]
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line net pin elements held layers
        dict set branches $net $pin [list $elements $held $layers]
    }
    close $channel
    return $branches
}

# Nets that the edit taps
# A tapped net keeps all its wiring, so its wiring must lie below V4. Where
# several nets carry a signal, the nearest of those is taken.
proc wiring_tops {nets} {
    global results platform start_def
    exec python3 scripts/eco_wires.py --tech $platform/lef/asap7_tech_1x_201209.lef tops --design $start_def \
        --nets {*}[lmap net $nets {$net getName}] --output $results/eco_tops.txt
    set tops [dict create]
    set channel [open $results/eco_tops.txt]
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line name top above
        dict set tops $name [list $top $above]
    }
    close $channel
    return $tops
}

proc nearest_low_net {nets point purpose} {
    set best ""
    dict for {name entry} [wiring_tops $nets] {
        lassign $entry top above
        if {$above} {
            puts "eco: $name, which carries $purpose, is wired up to $top and is not tapped"
            continue
        }
        set net [$::block findNet $name]
        foreach iterm [$net getITerms] {
            lassign [centre [list $iterm]] x y
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        fail "every net that carries $purpose is wired on V4 or above"
    }
    return $best
}

# Counters
# reset = OAI22(write_n, addr_n, rst_n, rst_n) = rst OR clear, and
# reset_n = NOT reset. Each entry takes the one of its own polarity.
set reset_n_nets [lmap name [dict keys $reset_polarity] {
    if {[dict get $reset_polarity $name] ne "rst_n"} continue
    $block findNet $name
}]
foreach {counter decode} {malformed_count malformed_n dropped_count dropped_n} {
    set entries [reset_entries $counter]
    set name [lindex [split $counter _] 0]
    set entry_pins [lmap entry $entries {lindex $entry 0}]
    set entry_point [centre $entry_pins]
    puts "eco: rst enters $counter at [llength $entries] gate inputs around [microns $entry_point]"

    set reset_gate [take_spare oai $entry_point "reset of $counter"]
    set gate_point [centre [list $reset_gate]]
    connect $reset_gate A1 [nearest_low_net [dict get $found write_n] $gate_point "the write strobe's complement"]
    connect $reset_gate A2 [nearest_low_net [dict get $found $decode] $gate_point "the $decode decode"]
    set reset_tap [nearest_low_net $reset_n_nets $gate_point rst_n]
    connect $reset_gate B1 $reset_tap
    connect $reset_gate B2 $reset_tap
    set reset [output_net $reset_gate eco_reset_$name]

    set negative [lmap entry $entries {if {[lindex $entry 1] ne "rst_n"} continue; lindex $entry 0}]
    set inverter [take_spare inverter [centre $negative] "reset of $counter, rst_n polarity"]
    connect $inverter A $reset
    set reset_n [output_net $inverter eco_reset_${name}_n]
    foreach entry $entries {
        lassign $entry iterm polarity
        move $iterm [expr {$polarity eq "rst" ? $reset : $reset_n}]
    }
}

# ID bit 0
# The read term is ANDed with (addr != 0), by a NAND and an inverter where
# a net of (addr != 0) can be tapped, else by an inverter and a NOR with
# (addr == 0). The term's pin at the read gate takes the result, unless its
# wiring reaches V4 or above. An input of the term's own driver that ANDs
# into the term takes it then, since AND(x AND addr_n, rest) is the same.
proc and_input {inst pin} {
    set inputs_names [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        [$iterm getMTerm] getName
    }]
    set count [llength $inputs_names]
    set mask [expr {(1 << (1 << $count)) - 1}]
    set index 0
    foreach name $inputs_names {
        set inputs($name) [variable_pattern $index $count]
        incr index
    }
    set out [$inst getFirstOutput]
    set expression [gate_function [[$inst getMaster] getName] [[$out getMTerm] getName]]
    set value [expr {[expr [string map {* & + |} $expression]] & $mask}]
    expr {($value & ($mask ^ $inputs($pin))) == 0}
}

set id_candidates [list $read_term]
set term_gate [[driver $read_net] getInst]
foreach iterm [$term_gate getITerms] {
    if {[$iterm isInputSignal] && [and_input $term_gate [[$iterm getMTerm] getName]]} {
        lappend id_candidates $iterm
    }
}
set query [dict create]
foreach iterm $id_candidates {
    dict set query [[$iterm getNet] getName] {}
}
set branches [wiring_branches $query]
set id_pin ""
foreach iterm $id_candidates {
    lassign [dict get $branches [[$iterm getNet] getName] [pin_name $iterm]] elements held layers
    puts "eco: ID bit 0 candidate [pin_name $iterm] on [[$iterm getNet] getName], wiring on [join $layers]"
    if {!$held} {
        set id_pin $iterm
        break
    }
}
if {$id_pin eq ""} {
    fail "every input that could take ID bit 0 reaches its net through V4 or above"
}
set id_term [$id_pin getNet]
set id_point [centre [list [driver $id_term] $id_pin]]
if {![catch {nearest_low_net [dict get $found id_n] $id_point "the address-0 decode's complement"} id_n]} {
    set id_nand [take_spare nand $id_point "ID bit 0"]
    connect $id_nand A $id_term
    connect $id_nand B $id_n
    set id_or [output_net $id_nand eco_id_0]
    set id_inverter [take_spare inverter [centre [list $id_nand $id_pin]] "ID bit 0"]
    connect $id_inverter A $id_or
    move $id_pin [output_net $id_inverter eco_id_0_n]
} else {
    set id [nearest_low_net [dict get $found id] $id_point "the address-0 decode"]
    set id_inverter [take_spare inverter $id_point "ID bit 0"]
    connect $id_inverter A $id_term
    set term_n [output_net $id_inverter eco_id_0_term_n]
    set id_nor [take_spare nor [centre [list $id_inverter $id_pin]] "ID bit 0"]
    connect $id_nor A $term_n
    connect $id_nor B $id
    move $id_pin [output_net $id_nor eco_id_0_n]
}

# Spare inputs leave their tie nets too.
set leaving [dict create]
foreach inst $used_spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $tie_nets [[$iterm getNet] getName]]} {
            fail "[pin_name $iterm] is still on its tie net"
        }
    }
}
foreach record $reconnected {
    if {[regexp {^(\S+) (\S+) -> } $record -> pin old] && [dict exists $tie_nets $old]} {
        dict lappend leaving $old $pin
    }
}
foreach move $moves {
    lassign $move iterm old new
    dict lappend leaving [$old getName] [pin_name $iterm]
}

# Pins moved later are still on their nets, spare inputs have left theirs.
set query [dict create]
dict for {name pins} $leaving {
    set net [$block findNet $name]
    dict set query $name [lmap pin $pins {
        if {[[[$block findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] 1]] getNet] eq $net} continue
        set pin
    }]
}
set branches [wiring_branches $query]
dict for {name pins} $leaving {
    foreach pin $pins {
        lassign [dict get $branches $name $pin] elements held layers
        if {$held} {
            fail "$pin reaches $name through [join $layers], which must not change"
        }
        puts "eco: $pin leaves $name with $elements wiring elements on [join $layers]"
    }
}

# The moves, after the pins' own wiring was read from the start
foreach move $moves {
    lassign $move iterm old new
    connect [$iterm getInst] [[$iterm getMTerm] getName] $new
}
dict for {name tie} $tie_nets {
    $tie setDoNotTouch 1
}

# Edit record for the wiring
# leaving: the pins that each net keeps and those it gives up; new: nets
# without wiring; tapped: nets that gain pins and keep their wiring.
set leaving_json {}
dict for {name pins} $leaving {
    set net [$block findNet $name]
    set gone {}
    foreach pin $pins {
        lassign [split $pin /] inst_name terminal
        lappend gone [json_string $pin] [pin_shapes [[$block findInst $inst_name] findITerm $terminal]]
    }
    lappend leaving_json [json_string $name] \
        [json_object [json_string kept] [net_pins $net] [json_string gone] [json_object {*}$gone]]
}
set tapped [dict create]
foreach record $reconnected {
    if {[regexp {^(\S+) \S+ -> (\S+)$} $record -> pin net] && $net ni $new_nets} {
        dict lappend tapped $net $pin
    }
}
set tapped_json {}
dict for {net pins} $tapped {
    lappend tapped_json [json_string $net] [json_object [json_string added] \
        [json_array {*}[lmap pin $pins {json_string $pin}]] [json_string pins] [net_pins [$block findNet $net]]]
}
set channel [open $results/eco_edits.json w]
puts $channel [json_object \
    [json_string leaving] [json_object {*}$leaving_json] \
    [json_string new] [json_array {*}[lmap net $new_nets {json_string $net}]] \
    [json_string tapped] [json_object {*}$tapped_json] \
    [json_string spares] [json_array {*}[lmap inst $used_spares {json_string [$inst getName]}]]]
close $channel
set channel [open $results/eco_spares_used.txt w]
puts $channel [join [lmap inst $used_spares {$inst getName}] \n]
close $channel

# Run record
write_record $reports/eco_release_1_4_edit.txt [list "eco: start [file tail $start_def] sha256 $released"] \
    [list "spares used" [lmap inst $used_spares {
        format "%s %s %s" [$inst getName] [[$inst getMaster] getName] [microns [centre [list $inst]]]}] \
    "pins connected" $reconnected "new nets" $new_nets "nets tapped" [dict keys $tapped] \
    "nets left by pins" [dict keys $leaving]]

write_db $results/eco_edit.odb
write_def $results/eco_edit.def
