# Legend and saving, shared by the pictures of the routed macro

# Highlight groups have fixed colours in the viewer.
set highlight_colours {0 #00ff00 1 #ffff00 2 #00ffff 3 #ff00ff 4 #ff0000 5 #008000 6 #800080 7 #0000ff}

# Legend in the notch, which holds nothing of the macro. The names are white
# beside a swatch, since the darker colours do not read as text. Entries are
# pairs of highlight group and title.
proc draw_legend {entries} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    lassign [notch_box] left bottom right top
    set x [expr {$left / $dbu + 3.0}]
    set y [expr {$top / $dbu - 5.0}]
    foreach {group title} $entries {
        set colour [dict get $::highlight_colours $group]
        add_label -position [list $x $y] -anchor "left center" -color $colour -size 13 "\u25a0\u25a0"
        add_label -position [list [expr {$x + 7.5}] $y] -anchor "left center" -color white -size 13 $title
        set y [expr {$y - 4.5}]
    }
}

# The whole die, with the display controls named hidden
proc save_die_picture {hidden} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
                  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
    set options {}
    foreach control $hidden {
        lappend options -display_option [list $control false]
    }
    save_image -area $area -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
    puts "image: saved $::env(IMAGE_FILE)"
}

# The whole die with its cells and macros, without wires, fill, taps or
# names; plain cells are left out, so that only highlighted ones show.
proc save_cells_picture {} {
    set hidden {Nets/Signal Nets/Power Nets/Ground Nets/Clock Nets/Reset {Nets/Tie off} Nets/Scan Nets/Analog
        {Instances/Physical/Fill cell} Instances/Physical/Welltap {Misc/Instances/Names} {Misc/Instances/Pins}
        {Misc/Instances/Blockages} {Misc/Scale bar} Blockages/Placement Instances/StdCells/Combinational
        Instances/StdCells/Sequential}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] in {ROUTING CUT}} {
            lappend hidden Layers/[$layer getName]
        }
    }
    save_die_picture $hidden
}
