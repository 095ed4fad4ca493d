# Picture of the placed macro with each unit in its own colour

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
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {([$die yMax] - [$die yMin]) / $dbu}]

# A label is kept inside the die. Its width is estimated from the font size
# in pixels and the scale of the picture.
proc place_label {x y text colour size} {
    set half [expr {0.45 * $size * [string length $text] * $::die_width / $::env(IMAGE_WIDTH)}]
    set x [expr {max($half + 1.0, min($::die_width - $half - 1.0, $x))}]
    set y [expr {max(4.0, min($::die_height - 4.0, $y))}]
    add_label -position [list $x $y] -anchor center -color $colour -size $size $text
}

# Units and their highlight groups
# The groups have fixed colours: 0 green, 1 yellow, 2 cyan, 3 magenta, 4 red,
# 5 dark green, 6 dark magenta, 7 blue.
set unit_groups [dict create \
    control 6 intake 7 forward 2 quantizer 0 buffers 5 inverse 3 cost 1 result 4]
set label_colours [dict create \
    control white intake white forward black quantizer black buffers white inverse white cost black result white]
set unit_titles [dict create \
    control sequencer intake intake forward "forward engine" \
    quantizer quantizer buffers "level and recon buffers" inverse "inverse engine" \
    cost cost result result]
set unit_legend [dict create \
    control "sequencer, registers" intake "intake, residual buffer" forward "forward engine" \
    quantizer quantizer buffers "level and recon buffers" inverse "inverse engine" \
    cost cost result result]
set prefixes [dict create \
    sequencer control registers control register_gate control ahb_bridge control reset_sync control \
    intake intake forward_engine forward forward_gate forward quantizer quantizer \
    quantizer_gate quantizer buffers buffers inverse_engine inverse inverse_gate inverse \
    cost cost cost_gate cost result result result_gate result]

# Registers, clock gates and macros keep their unit's instance name
# Fill, taps and the clock tree's buffers belong to no unit and stay grey.
set unit_of [dict create]
set free {}
set is_free [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]] || [regexp {^clk} $name]} {
        continue
    }
    if {[regexp {^u_([a-z_]+)[.]} $name -> prefix]} {
        if {![dict exists $prefixes $prefix]} {
            error "instance $name belongs to no known unit"
        }
        dict set unit_of $name [dict get $prefixes $prefix]
    } else {
        lappend free $name
        dict set is_free $name 1
    }
}
puts "image: [dict size $unit_of] named cells and macros, [llength $free] gates without a unit name"

# Gates without a unit name
# Synthesis names only registers, so every other gate takes the unit that
# most of its neighbours belong to, one ring of neighbours at a time. Supply,
# clock and wide nets such as the resets are no evidence of a unit.
set widest_net 24
set nets_of [dict create]
set members_of [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set members {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $unit_of $name] || [dict exists $is_free $name]} {
            lappend members $name
        }
    }
    set members [lsort -unique $members]
    if {[llength $members] < 2 || [llength $members] > $widest_net} continue
    set net_name [$net getName]
    dict set members_of $net_name $members
    foreach name $members {
        dict lappend nets_of $name $net_name
    }
}

set rounds 0
while {[llength $free] > 0} {
    set votes_of [dict create]
    dict for {net_name members} $members_of {
        set votes [dict create]
        foreach name $members {
            if {[dict exists $unit_of $name]} {
                dict incr votes [dict get $unit_of $name]
            }
        }
        if {[dict size $votes]} {
            dict set votes_of $net_name $votes
        }
    }
    set chosen [dict create]
    set still_free {}
    foreach name $free {
        set tally [dict create]
        if {[dict exists $nets_of $name]} {
            foreach net_name [dict get $nets_of $name] {
                if {[dict exists $votes_of $net_name]} {
                    dict for {unit count} [dict get $votes_of $net_name] {
                        dict incr tally $unit $count
                    }
                }
            }
        }
        if {[dict size $tally] == 0} {
            lappend still_free $name
            continue
        }
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
        dict set chosen $name $best
    }
    if {[dict size $chosen] == 0} break
    set unit_of [dict merge $unit_of $chosen]
    set free $still_free
    incr rounds
}
puts "image: units given in $rounds rounds, [llength $free] gates left grey"

# highlights
set sums [dict create]
dict for {name unit} $unit_of {
    gui::highlight_inst $name [dict get $unit_groups $unit]
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend sums $unit [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Each unit's label stands in the 20 um square that holds most of its cells,
# since some units are placed in more than one region.
set bin [expr {20.0 * $dbu}]
dict for {unit points} $sums {
    set counts [dict create]
    foreach {x y} $points {
        dict incr counts "[expr {int($x / $bin)}] [expr {int($y / $bin)}]"
    }
    set densest [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set total_x 0.0
    set total_y 0.0
    set inside 0
    foreach {x y} $points {
        if {"[expr {int($x / $bin)}] [expr {int($y / $bin)}]" eq $densest} {
            set total_x [expr {$total_x + $x}]
            set total_y [expr {$total_y + $y}]
            incr inside
        }
    }
    set x [expr {$total_x / $inside / $dbu}]
    set y [expr {$total_y / $inside / $dbu}]
    place_label $x $y [dict get $unit_titles $unit] [dict get $label_colours $unit] 14
    puts [format "image: %-9s group %d, %5d cells, label at %.0f %.0f um" $unit \
              [dict get $unit_groups $unit] [expr {[llength $points] / 2}] $x $y]
}

# macro labels
set roles {u_residual residual u_level level u_recon recon u_regfile transpose}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set role ""
    foreach {pattern title} $roles {
        if {[string first $pattern $name] >= 0} {
            set role $title
        }
    }
    if {[regexp {g_(level|recon|transpose)\\?\[(\d)\\?\]} $name -> kind index]} {
        append role " $index"
    }
    set box [$inst getBBox]
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -anchor center -color white -size 9 $role
}

# Port groups at the edges
foreach {pattern title} {feed_in_* "feed in" feed_out_* "feed out" result_* results ahb_* AHB} {
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
    }
    if {![llength $xs]} {
        error "no ports match $pattern"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    place_label $x $y $title white 12
}

# legend
set legend {}
foreach unit {control intake forward quantizer buffers inverse cost result} {
    lappend legend [dict get $unit_groups $unit] [dict get $unit_legend $unit]
}
draw_legend $legend

# The whole die, cells and macros only
save_cells_picture

} message]} {
    puts "image: $message"
    exit 1
}
exit 0
