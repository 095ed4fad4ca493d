# Clock trees, then setup and hold repair at both corners with the trees in place

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/corners.tcl
open_corner_stage place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# Port buffers
# Each port that switches gets a buffer of its own beside its pin, so that
# the block's port timing does not depend on the logic behind it.
buffer_ports -inputs -outputs
detailed_placement

# Clock wires
# Trunks route on M5 and M6, so the tree is built with M5's resistance
# (19 ohm/um, against the platform's 51 for clock wires).
set_routing_layers -signal M2-M7 -clock M5-M6
set_wire_rc -clock -layer M5

# Clock gates
# The gates stand at the roots of their subtrees, so they take the tree's
# threshold flavour.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(ICGx\w+)_ASAP7_75t_R$} [$master getName] -> size]} {
        $inst swapMaster [$db findMaster ${size}_ASAP7_75t_L]
    }
}

# Macro clock pins
# The tree builder gives macros a tree of their own, clocked well ahead of the
# registers. Their clock pins are taken off now and hung on the register tree
# once it stands. Each entry keeps the macro, its clock pins, the cell or port
# that drove them, and the macro's own clock gate where it has one.
proc clock_source {net} {
    set source [list port [lindex [$net getBTerms] 0]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [list cell [$iterm getInst]]
        }
    }
    return $source
}

# A macro clock gate drives macro clock pins and nothing else. Such a gate is
# taken off its clock instead of the pins, and later hung where a macro's
# buffer would stand, so it adds no stage to the macro's clock.
proc macro_gate {net} {
    lassign [clock_source $net] kind gate
    if {$kind ne "cell" || ![regexp {^ICG} [[$gate getMaster] getName]]} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![[[$iterm getInst] getMaster] isBlock]} {
            return ""
        }
    }
    return $gate
}

set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    set source ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "cts: [$inst getName] has an unconnected clock pin"
        }
        set gate [macro_gate $net]
        if {$gate ne ""} {
            set gate_clock [$gate findITerm CLK]
            lappend macro_clocks [list $inst [list [[$iterm getMTerm] getName]] \
                [clock_source [$gate_clock getNet]] $gate]
            $gate_clock disconnect
            [$iterm getNet] setSigType CLOCK
            continue
        }
        set source [clock_source $net]
        lappend pins [[$iterm getMTerm] getName]
        $iterm disconnect
    }
    if {[llength $pins]} {
        lappend macro_clocks [list $inst $pins $source ""]
    }
}

# Trees
# One tree for core_clk from the mid-west pin and a small one for fabric_clk,
# both in LVT buffers. The skew bound leaves half of the 80 ps for routing and
# the macros. A sink slew of 60 ps at the slow corner keeps the typical one
# near 45 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
    -max_skew 40 -max_sink_slew 60 -no_gate_clones -no_inverters -apply_ndr none
report_cts -out_file $reports/cts_tree.txt

# Hanging the macros
# Each macro gets a buffer of its own, driven two levels above the nearest
# leaf buffer of its own subtree, so the buffer stands in for the leaf's parent.
# The macro clock then lands up to one buffer stage before the registers
# around it. That eases the 50 ps hold of the macro inputs at no cost on the
# read side (218 ps access in a 1 ns cycle), and keeps within the 80 ps skew.
proc is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$master isBlock] || [regexp {^(SDF|DLL|DFF)} [$master getName]]}
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The tree's buffers under a net, without passing a clock gate, and which of
# them drive registers.
proc tree_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
            set output [[output_of $inst] getNet]
            if {$output eq "NULL"} continue
            foreach load [$output getITerms] {
                if {![$load isOutputSignal] && [is_sink $load] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend leaves $inst
                    break
                }
            }
            lappend pending $output
        }
    }
    return $leaves
}

proc pin_center {inst name} {
    set box [[$inst findITerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set hung {}
foreach entry $macro_clocks {
    lassign $entry inst pins source gate
    lassign $source kind driver
    if {$kind eq "port"} {
        set root [$driver getNet]
    } else {
        set root [[output_of $driver] getNet]
    }
    set leaves [tree_leaves $root]
    if {![llength $leaves]} {
        error "cts: no leaf buffer under [$root getName] for [$inst getName]"
    }
    lassign [pin_center $inst [lindex $pins 0]] pin_x pin_y
    set nearest ""
    set best 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }

    # The feed is the net above the leaf's own parent, unless that parent is a
    # clock gate. The new buffer, or the macro's own gate, stands in the pin
    # channel, just off the macro's pin edge.
    set feed [[$nearest findITerm A] getNet]
    foreach iterm [$feed getITerms] {
        if {![$iterm isOutputSignal]} continue
        set parent [$iterm getInst]
        if {[regexp {^BUF} [[$parent getMaster] getName]]} {
            set feed [[$parent findITerm A] getNet]
        }
    }
    if {$gate eq ""} {
        set name [string trim [regsub -all {[^A-Za-z0-9]+} [$inst getName] _] _]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] clkmacro_$name]
        set clock_net [odb::dbNet_create $block clkmacro_${name}_net]
        $clock_net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $clock_net
        foreach pin $pins {
            [$inst findITerm $pin] connect $clock_net
        }
    } else {
        set buffer $gate
        [$gate findITerm CLK] connect $feed
    }
    set macro_box [$inst getBBox]
    set offset [expr {round(1.5 * $dbu)}]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMin] - $offset - [[$buffer getMaster] getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $offset}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    lappend hung [format "cts: %s hung on %s beside leaf %s, %.1f um away" \
        [expr {$gate eq "" ? [$inst getName] : "[$inst getName] [join $pins] by [$gate getName]"}] \
        [$feed getName] [$nearest getName] [expr {double($best) / $dbu}]]
}
puts [join $hung \n]

# Clock routing rule
# Trunk nets, those that reach no register or macro, get double width and
# spacing on M5 and M6. Leaf nets keep the default rule for pin access.
create_ndr -name clock_double -width {M5:M6 *2} -spacing {M5:M6 *2}
set trunks 0
set pending {}
foreach port {core_clk fabric_clk} {
    lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[is_sink $iterm]} {
            set trunk 0
            continue
        }
        set output [output_of [$iterm getInst]]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            lappend pending [$output getNet]
        }
    }
    if {$trunk} {
        assign_ndr -ndr clock_double -net [$net getName]
        incr trunks
    }
}
puts "cts: $trunks trunk nets on the double rule"

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
add_shift_mode
detailed_placement
estimate_parasitics -placement
puts [report_clock_figures cts_tree {ss ff}]

# Repair at both corners
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 15

# The smallest delay cells can miss the slew limit on the nets that fan out to
# two macros. The limits are repaired behind the hold cells, and hold is
# repaired again where the larger cells took its margin. The slew margin covers
# what routing adds to the estimates.
repair_design_rules -case_ports -slew_margin 15
repair_timing -hold -hold_margin 15
repair_design_rules -case_ports -slew_margin 15

# legal placement
detailed_placement
global_connect
check_placement
estimate_parasitics -placement

# reports
set clock_text [report_clock_figures cts {ss ff}]
puts $clock_text
set file [open $reports/cts_clock.txt w]
puts $file $clock_text
close $file
report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
report_design_area
report_design_area > $reports/cts_area.txt
foreach scene {ss ff shift_ss shift_ff} {
    report_checks -scenes $scene -path_delay max -group_path_count 10 -format summary > $reports/cts_${scene}_setup.txt
    report_checks -scenes $scene -path_delay min -group_path_count 10 -format summary > $reports/cts_${scene}_hold.txt
}
report_checks -path_delay max -fields {slew capacitance fanout} > $reports/cts_worst_setup.txt
report_checks -path_delay min -fields {slew capacitance fanout} > $reports/cts_worst_hold.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.txt

write_db $::env(RESULTS_DIR)/cts.odb
