# Picture of a metal-only change: the spares it uses and the nets it changed

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/picture.tcl

if {[catch {

read_physical_views
read_def $::env(RESULTS_DIR)/final.def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The change's nets and spares, from the edit record
set channel [open $::env(ECO_CHANGED_NETS)]
set changed [split [string trim [read $channel]] \n]
close $channel
set channel [open $::env(ECO_SPARES_USED)]
set used [split [string trim [read $channel]] \n]
close $channel

# Highlight groups: new and tapped nets cyan, nets that lost pins yellow,
# used spares red, spares left green
set bounds {}
foreach line $changed {
    lassign $line name kind
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    gui::highlight_net $name [expr {$kind eq "left" ? 1 : 2}]
    if {$kind eq "new"} {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend bounds [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    gui::highlight_inst $name [expr {$name in $used ? 4 : 0}]
}

# The area of the new nets, with a margin
set xs [lmap {x1 y1 x2 y2} $bounds {list $x1 $x2}]
set ys [lmap {x1 y1 x2 y2} $bounds {list $y1 $y2}]
set margin [expr {4.0 * $dbu}]
set left [expr {([tcl::mathfunc::min {*}[join $xs]] - $margin) / $dbu}]
set right [expr {([tcl::mathfunc::max {*}[join $xs]] + $margin) / $dbu}]
set bottom [expr {([tcl::mathfunc::min {*}[join $ys]] - $margin) / $dbu}]
set top [expr {([tcl::mathfunc::max {*}[join $ys]] + $margin) / $dbu}]
puts [format "image: %d nets and %d spares, area (%.1f %.1f) (%.1f %.1f) um" [llength $changed] [llength $used] \
    $left $bottom $right $top]

add_label -position [list [expr {$left + 0.5}] [expr {$top - 0.8}]] -anchor "left center" -color #ff0000 -size 11 \
    "used spares"
add_label -position [list [expr {$left + 0.5}] [expr {$top - 1.8}]] -anchor "left center" -color #00ffff -size 11 \
    "new and tapped nets"
add_label -position [list [expr {$left + 0.5}] [expr {$top - 2.8}]] -anchor "left center" -color #ffff00 -size 11 \
    "nets that gave up pins"

# Only the highlighted nets and cells show, over the macros' outlines.
set hidden {Nets/Signal Nets/Power Nets/Ground Nets/Clock Nets/Reset {Nets/Tie off} Nets/Scan Nets/Analog
    {Instances/Physical/Fill cell} Instances/Physical/Welltap {Misc/Instances/Names} {Misc/Instances/Pins}
    {Misc/Scale bar} Instances/StdCells/Combinational Instances/StdCells/Sequential}
foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8 Pad V9} {
    if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
        lappend hidden Layers/$layer
    }
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -area [list $left $bottom $right $top] -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
puts "image: saved $::env(IMAGE_FILE)"

} message]} {
    puts "image: $message"
    exit 1
}
exit 0
