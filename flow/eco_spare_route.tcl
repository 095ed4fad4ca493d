# Routing of a metal-only change with every other wire held in place
#
# The router moves neighbouring wires when it routes, and neither FIXED wires
# nor dont_touch stop it, so this session holds every net but the changed
# ones as special wiring with its own shapes. A new net is routed whole, and
# a tapped net keeps its wiring and gains the connections to its new pins.
# Only the routed nets' wiring is taken back into the design. The session reads the DEF,
# since holding nets in a database read from .odb crashed.

source $::env(FLOW_DIR)/libraries.tcl
read_physical_views
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_thread_count $::env(NUM_THREADS)

proc hold_net {name boxes} {
    global block tech
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
        if {[lindex $box 0] eq "via"} {
            lassign $box - name x y
            set via [$tech findVia $name]
            if {$via eq "NULL"} {
                set via [$block findVia $name]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            lassign $box - layer x1 y1 x2 y2
            odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        }
    }
    $net setSpecial
}

# A net ripped up whole is routed again from its pins alone.
proc rip_net {name} {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set start [clock seconds]
source $::env(ECO_HOLD_DATA)
set routed {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        lappend routed [$net getName]
    }
}
puts "eco route: [llength $routed] nets free, the rest held in [expr {[clock seconds] - $start}] s"
if {[lsort $routed] ne [lsort $::env(ECO_ROUTE_NETS)]} {
    error "eco route: free nets [lsort $routed], expected [lsort $::env(ECO_ROUTE_NETS)]"
}

# New connections on M2 to M4
set report $::env(ECO_ROUTE_REPORT)
detailed_route -bottom_routing_layer M1 -top_routing_layer M4 -output_drc $report -verbose 1
set violations 0
set channel [open $report]
foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $channel
puts "eco route: $violations router violations"
if {$violations} {
    error "eco route: the router left $violations violations, see $report"
}
foreach name $routed {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "eco route: no wiring on $name"
    }
}
write_def $::env(ECO_ROUTED_DEF)
