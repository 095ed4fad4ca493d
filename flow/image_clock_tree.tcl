# Picture of the clock tree over the dimmed placement

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/picture.tcl

# A failure must end the session, which would otherwise stay open in the
# window loop. The window loop also drops the exit status, so a missing
# picture is what marks the failure.
if {[catch {

read_physical_views
read_def $::env(RESULTS_DIR)/final.def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Nets and buffers of one branch, from its root through clock buffers and
# inverters down to the registers, stopping at clock gates, whose outputs
# start branches of their own.
proc clock_branch {root} {
    set nets [list $root]
    set cells {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal]} continue
                set next [$output getNet]
                if {$next eq "NULL" || [$next getSigType] ne "CLOCK"} continue
                lappend cells $inst
                lappend nets $next
                lappend queue $next
            }
        }
    }
    list $nets $cells
}

# Branches and their highlight groups
# The groups have fixed colours. Those of the gated branches follow the units
# in the picture of the placed macro, but for the cost unit, whose yellow
# goes to the ungated core clock here.
set branches [list \
    [list core_clk "core_clk, ungated" 1 [$block findNet core_clk] {}] \
    [list fabric_clk fabric_clk 5 [$block findNet fabric_clk] {}]]
set gate_units {forward_gate {forward engine gate} 2 inverse_gate {inverse engine gate} 3
    quantizer_gate {quantizer gate} 0 cost_gate {cost gate} 7 result_gate {result gate} 4
    register_gate {register gate} 6}
foreach {prefix title group} $gate_units {
    set gate [$block findInst u_$prefix.u_icg]
    if {$gate eq "NULL"} {
        error "no clock gate u_$prefix.u_icg"
    }
    lappend branches [list $prefix $title $group [[$gate findITerm GCLK] getNet] $gate]
}

set drawn 0
foreach branch $branches {
    lassign $branch name title group root gate
    if {$root eq "NULL"} {
        error "no root net for $name"
    }
    lassign [clock_branch $root] nets cells
    foreach net $nets {
        gui::highlight_net [$net getName] $group
    }
    foreach cell [concat $cells $gate] {
        gui::highlight_inst [$cell getName] $group
    }
    incr drawn [llength $nets]
    puts [format "image: %-18s group %d, %3d nets, %3d buffers" $name $group [llength $nets] [llength $cells]]
}
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_nets
    }
}
puts "image: $drawn of $clock_nets clock nets drawn"

# legend
set legend {}
foreach branch $branches {
    lassign $branch name title group
    lappend legend $group $title
}
draw_legend $legend

# The whole die, with the clock nets alone
save_die_picture {Nets/Signal Nets/Power Nets/Ground Nets/Reset {Nets/Tie off} Nets/Scan Nets/Analog
    {Instances/Physical/Fill cell} Instances/Physical/Welltap {Misc/Instances/Names} {Misc/Instances/Pins}
    {Misc/Instances/Blockages} {Misc/Scale bar} Blockages/Placement}

} message]} {
    puts "image: $message"
    exit 1
}
exit 0
