# Picture of the spare islands over the units of the placed macro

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

# Highlight groups
# The groups have fixed colours: 0 green, 1 yellow, 2 cyan, 3 magenta, 4 red,
# 5 dark green, 6 dark magenta, 7 blue. Units show by their registers and
# clock gates, the cells that keep the unit's name.
set spare_groups [dict create logic 0 flop 2]
set unit_groups [dict create sequencer 3 registers 3 register_gate 3 ahb_bridge 3 reset_sync 3 \
    cost 1 cost_gate 1 result 4 result_gate 4]
set other_units 7

# spares and units
set island_cells [dict create]
set spare_count 0
set unit_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_([a-z]+)\d+$} $name -> island kind]} {
        gui::highlight_inst $name [dict get $spare_groups [expr {$kind eq "flop" ? "flop" : "logic"}]]
        set box [$inst getBBox]
        dict lappend island_cells $island [expr {([$box xMin] + [$box xMax]) / 2.0}] [$box yMax]
        incr spare_count
        continue
    }
    if {[[$inst getMaster] isBlock] || ![regexp {^u_([a-z_]+)[.]} $name -> unit]} continue
    if {[dict exists $unit_groups $unit]} {
        gui::highlight_inst $name [dict get $unit_groups $unit]
    } else {
        gui::highlight_inst $name $other_units
    }
    incr unit_count
}
if {!$spare_count} {
    error "no spare cells in the design"
}
puts "image: $spare_count spare cells in [dict size $island_cells] islands, $unit_count named cells of units"

# Island numbers stand just above their islands.
dict for {island points} $island_cells {
    set sum_x 0.0
    set top 0.0
    foreach {x y} $points {
        set sum_x [expr {$sum_x + $x}]
        set top [expr {max($top, $y)}]
    }
    set x [expr {$sum_x / ([llength $points] / 2) / $dbu}]
    add_label -position [list $x [expr {$top / $dbu + 1.5}]] -anchor center -color white -size 9 $island
}

# legend
draw_legend [list [dict get $spare_groups logic] "spare logic and tie cells" [dict get $spare_groups flop] "spare flops" \
    3 "sequencer, registers" 1 cost 4 result $other_units "other units"]

# The whole die, with highlighted cells and macros only
save_cells_picture

} message]} {
    puts "image: $message"
    exit 1
}
exit 0
