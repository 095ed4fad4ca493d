# LEF abstract, netlists and mode constraints of the routed macro, sourced by views.tcl

# Abstract
# The writer blocks every layer in use over the whole die, the notch included.
# The kit's technology LEF has no OVERLAP layer, so each blockage is cut into
# an L of two rectangles that stop at the notch's edges: the west arm over the
# full height, and the east arm above the notch.
foreach clock {core_clk fabric_clk} {
    [$block findBTerm $clock] setSigType CLOCK
}
set lef $views/$design.lef
write_abstract_lef -bloat_occupied_layers $lef.full

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

set file [open $lef.full]
set lines [split [string trimright [read $file] \n] \n]
close $file
set out {}
set in_obstructions 0
set cut 0
foreach line $lines {
    if {$line eq "  OBS"} {
        lappend out "  # Every layer is obstructed over an L of two rectangles. The south-east notch"
        lappend out "  # (x [microns $notch_x0] to [microns $notch_x1] um, y [microns $notch_y0] to [microns $notch_y1] um) belongs to the"
        lappend out "  # mode-decision block and is left free on every layer."
        set in_obstructions 1
    } elseif {$in_obstructions && $line eq "  END"} {
        set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x0 y0 x1 y1]} {
        set x0 [expr {round($x0 * $dbu)}]
        set y0 [expr {round($y0 * $dbu)}]
        set x1 [expr {round($x1 * $dbu)}]
        set y1 [expr {round($y1 * $dbu)}]
        set west_x1 [expr {min($x1, $notch_x0)}]
        if {$west_x1 > $x0} {
            lappend out "${indent}RECT  [microns $x0] [microns $y0] [microns $west_x1] [microns $y1] ;"
        }
        set east_x0 [expr {max($x0, $notch_x0)}]
        set east_y0 [expr {max($y0, $notch_y1)}]
        if {$x1 > $east_x0 && $y1 > $east_y0} {
            lappend out "${indent}RECT  [microns $east_x0] [microns $east_y0] [microns $x1] [microns $y1] ;"
        }
        incr cut
        continue
    }
    lappend out $line
}
if {!$cut} {
    error "views: the abstract has no obstruction to cut"
}
set file [open $lef w]
puts $file [join $out \n]
close $file
file delete $lef.full

# Netlists
# The logical netlist leaves out fill and tap cells, which have no function.
# The physical one keeps them, with every supply connection, for LVS and power.
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_phys.v

# Mode constraints
# Each mode's SDC as committed, with the port budget helper replaced by its
# result on this layout: propagated clocks, and the register nearest the mean
# clock arrival at SS as each clock's reference pin. The register is the same
# in both modes, since the tree and the corner are.
foreach clock {core_clk fabric_clk} {
    set reference($clock) [get_full_name [lindex [at_mean_arrival $clock] 3]]
    if {[llength [get_pins $reference($clock)]] != 1} {
        error "views: the reference pin $reference($clock) of $clock is not found by name"
    }
}
foreach {mode sdc} [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] {
    set file [open $sdc]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set out {}
    set replaced 0
    foreach line $lines {
        if {[regexp {^source .*/sdc\.tcl$} $line]} {
            lappend out "set_propagated_clock \[all_clocks\]"
            incr replaced
        } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
            lappend out "set $name \[list -clock $clock -reference_pin \[get_pins {$reference($clock)}\]\]"
            incr replaced
        } else {
            lappend out $line
        }
    }
    if {$replaced != 3} {
        error "views: $sdc has $replaced of the 3 helper lines that the hand-off copy replaces"
    }
    set file [open $views/${design}_$mode.sdc w]
    puts $file [join $out \n]
    close $file
}
