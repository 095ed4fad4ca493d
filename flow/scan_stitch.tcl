# Eight scan chains, balanced by flop count and stitched by location

# It reads the global placement, or the stage of spare cells after it where
# the release has them (STITCH_FROM, set by the Makefile).
source $::env(FLOW_DIR)/libraries.tcl
open_stage $::env(STITCH_FROM)

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8

# The port, or the flop output, at the source of a net, through buffers,
# inverters and clock gates.
proc net_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return [list none ""]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF|^DLL} $master]} {
            return [list flop [$inst getName]]
        }
        set through ""
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                set through $iterm
                break
            }
        }
        if {$through eq "" || ![regexp {^(ICG|BUF|INV|HB)} $master]} {
            return [list logic [$inst getName]]
        }
        set net [$through getNet]
    }
    return [list none ""]
}

# flops and their clock domains
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [net_source [[$inst findITerm CLK] getNet]] kind source
    if {$kind ne "port" || $source ni {core_clk fabric_clk}} {
        error "scan_stitch: [$inst getName] is clocked from $kind $source"
    }
    dict set domain [$inst getName] $source
    lappend flops $inst
}

# synchronizer first stages
# A first stage is taken to be a flop whose data cone, within six gates,
# starts at a flop of the other domain or at the asynchronous core reset pin.
# This also marks the flops that capture held crossing data, which is harmless.
# A chain must not end on one, since its scan output would then leave the
# block unsynchronized.
proc cone_sources {net depth} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    for {set level 0} {$level < $depth && [llength $pending]} {incr level} {
        set next {}
        foreach current $pending {
            if {$current eq "NULL" || [dict exists $seen $current]} continue
            dict set seen $current 1
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    lappend found [list port [$bterm getName]]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^SDF|^DLL} [[$inst getMaster] getName]]} {
                    lappend found [list flop [$inst getName]]
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set pending $next
    }
    return $found
}

set first_stages [dict create]
foreach inst $flops {
    set own [dict get $domain [$inst getName]]
    foreach item [cone_sources [[$inst findITerm D] getNet] 6] {
        lassign $item kind source
        if {($kind eq "flop" && [dict exists $domain $source] && [dict get $domain $source] ne $own) ||
            ($kind eq "port" && $source eq "core_rst_n")} {
            dict set first_stages [$inst getName] 1
            break
        }
    }
}

# Order by location
# Flops are walked in vertical bands of 12 um from west to east, up one band
# and down the next, and the walk is cut into chains. The fabric flops, which
# sit by the west pins, head chain 7, so chain 7 takes the first part of the
# walk and its lockup latch stands between the two domains.
set band [expr {round(12.0 * [$block getDbUnitsPerMicron])}]
proc walk_key {inst} {
    global band
    lassign [$inst getLocation] x y
    set column [expr {$x / $band}]
    list $column [expr {$column % 2 ? -$y : $y}]
}
proc walk_order {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [walk_key $inst] column y
        lappend keyed [list $column $y $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set fabric_flops {}
set core_flops {}
foreach inst $flops {
    if {[dict get $domain [$inst getName]] eq "fabric_clk"} {
        lappend fabric_flops $inst
    } else {
        lappend core_flops $inst
    }
}
set fabric_flops [walk_order $fabric_flops]
set core_flops [walk_order $core_flops]

# A chain must not end on a synchronizer's first stage, and neither must the
# fabric part, which ends at the lockup latch, whose D input is live in every
# mode. The last flop that is no first stage moves to the end.
proc end_off_first_stage {members what} {
    global first_stages
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [[lindex $members $index] getName]]} {
            set last [lindex $members $index]
            return [linsert [lreplace $members $index $index] end $last]
        }
    }
    error "scan_stitch: $what holds only synchronizer first stages"
}
set fabric_flops [end_off_first_stage $fabric_flops "the fabric part of chain 7"]

set total [llength $flops]
set chains [dict create]
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [expr {$chain_count - 1 - $index}]
    set share [expr {($total * ($index + 1)) / $chain_count - ($total * $index) / $chain_count}]
    if {$chain == $chain_count - 1} {
        set share [expr {$share - [llength $fabric_flops]}]
        if {$share < 1} {
            error "scan_stitch: [llength $fabric_flops] fabric flops overfill chain 7"
        }
    }
    dict set chains $chain [lrange $core_flops $start [expr {$start + $share - 1}]]
    incr start $share
}

# stitching helpers
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# The RTL ties the scan outputs low. The tie cells go before the chains take
# the ports over.
proc free_output_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    if {[llength [$net getBTerms]] > 0} return
    set others {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend others $iterm
        }
    }
    if {[llength $others]} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

# stitch
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set summary {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [dict get $chains $chain]

    set members [end_off_first_stage $members "chain $chain"]

    set feed [port_net scan_in\[$chain\]]
    if {$chain == $chain_count - 1 && [llength $fabric_flops]} {
        foreach inst $fabric_flops {
            [$inst findITerm SI] connect $feed
            set feed [output_net $inst QN]
        }

        # Lockup latch: transparent while fabric_clk is low, it holds the last
        # fabric bit for half a cycle past the edge at which core flops capture.
        set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
        [$lockup findITerm D] connect $feed
        [$lockup findITerm CLK] connect [[[lindex $fabric_flops end] findITerm CLK] getNet]
        lassign [[lindex $members 0] getLocation] lx ly
        $lockup setLocation $lx $ly
        $lockup setPlacementStatus PLACED
        set feed [output_net $lockup Q]
    }
    foreach inst $members {
        [$inst findITerm SI] connect $feed
        set feed [output_net $inst QN]
    }
    free_output_port scan_out\[$chain\]
    [[ord::get_db_block] findBTerm scan_out\[$chain\]] connect $feed

    set length [llength $members]
    if {$chain == $chain_count - 1} {
        incr length [llength $fabric_flops]
    }
    lappend summary "chain $chain: $length flops"
}

puts "scan_stitch: $total flops, [llength $fabric_flops] in the fabric domain, [dict size $first_stages] synchronizer first stages"
foreach line $summary {
    puts "scan_stitch: $line"
}

global_connect
write_db $::env(RESULTS_DIR)/scan_stitch.odb
write_verilog $::env(RESULTS_DIR)/scan_stitch.v
