# Islands of spare cells for metal-only changes, after global placement

source $::env(FLOW_DIR)/libraries.tcl
open_stage global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    expr {double($value) / $::dbu}
}
proc to_dbu {microns} {
    expr {round($microns * $::dbu)}
}

# Island mix
# Every island holds the same cells, in two rows. RVT is taken where the flow
# has it, for its leakage. The flop is the scan flop that the scan swap makes
# of the design's x1 flops. The first tie cell holds the flop's D, the second
# every logic input.
set flavour ""
foreach vt {RVT LVT} {
    if {$vt in $::env(FLOW_VT)} {
        set flavour [dict get $vt_names $vt]
        break
    }
}
if {$flavour eq ""} {
    error "spares: FLOW_VT holds neither RVT nor LVT"
}
set island_rows {
    {{flop SDFHx1} {tie TIELOx1} {inverter INVx1} {inverter INVx1} {nand NAND2x1} {nand NAND2x1}}
    {{tie TIELOx1} {buffer BUFx2} {buffer BUFx2} {nor NOR2x1} {nor NOR2x1} {aoi AOI22x1} {oai OAI22x1}}
}
set island_width 0
set island_cells 0
foreach row $island_rows {
    set width 0
    foreach cell $row {
        set master [$db findMaster [lindex $cell 1]_ASAP7_75t_$flavour]
        if {$master eq "NULL"} {
            error "spares: no master [lindex $cell 1]_ASAP7_75t_$flavour"
        }
        incr width [$master getWidth]
        incr island_cells
    }
    set island_width [expr {max($island_width, $width)}]
}

# Size of the spare set
# About 1% of the standard cells placed at this stage, taps included.
set spare_share 0.01
set placed_cells 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "spares: the design already holds [$inst getName]"
    }
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        incr placed_cells
    }
}
set island_count [expr {round($spare_share * $placed_cells / $island_cells)}]
if {$island_count < 1} {
    error "spares: $placed_cells placed cells make no island"
}

# Row segments by their y
set core [$block getCoreArea]
set rows_at [dict create]
set row_height 0
set site_width 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
}
if {![dict size $rows_at]} {
    error "spares: the block has no rows"
}

# Keep-outs
# Islands keep a clearance to every keep-out, because detailed placement can
# push a cell a few microns along its row.
set clearance [to_dbu 2.0]
set keep_outs {}
proc keep_out {what x0 y0 x1 y1} {
    global keep_outs clearance
    lappend keep_outs [list $what [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
        [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
}

lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1
keep_out notch $notch_x0 $notch_y0 $notch_x1 $notch_y1
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    keep_out blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Each macro keeps clear the 8 um of rows beside its pin edge, the side that
# its signal pins are on.
set channel_depth [to_dbu 8.0]
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    keep_out macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    set pin_x 0.0
    set pin_count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr pin_count
    }
    if {!$pin_count} {
        error "spares: [$inst getName] has no signal pins"
    }
    if {$pin_x / $pin_count < ([$box xMin] + [$box xMax]) / 2.0} {
        keep_out channel [expr {[$box xMin] - $channel_depth}] [$box yMin] [$box xMin] [$box yMax]
    } else {
        keep_out channel [$box xMax] [$box yMin] [expr {[$box xMax] + $channel_depth}] [$box yMax]
    }
    incr macro_count
}
if {!$macro_count} {
    error "spares: the block has no macros"
}

# The feed column spans the x offsets that the north and south feed pins share.
set feed_x0 ""
set feed_x1 ""
foreach bterm [$block getBTerms] {
    if {![regexp {^feed_in_(.*)$} [$bterm getName] -> suffix]} continue
    set twin [$block findBTerm feed_out_$suffix]
    if {$twin eq "NULL"} {
        error "spares: [$bterm getName] has no south twin"
    }
    foreach pin [list $bterm $twin] {
        set box [$pin getBBox]
        if {$feed_x0 eq "" || [$box xMin] < $feed_x0} {
            set feed_x0 [$box xMin]
        }
        if {$feed_x1 eq "" || [$box xMax] > $feed_x1} {
            set feed_x1 [$box xMax]
        }
    }
}
if {$feed_x0 eq ""} {
    error "spares: no feed pins"
}
keep_out feed_column $feed_x0 [$core yMin] $feed_x1 [$core yMax]

# Island fit
# An island fits where both its rows lie on one row segment each, clear of
# every keep-out and at least the given spacing from every island placed.
set islands {}
proc island_fits {x y spacing} {
    global rows_at row_height island_width island_rows keep_outs islands
    set x1 [expr {$x + $island_width}]
    set y1 [expr {$y + [llength $island_rows] * $row_height}]
    for {set row_y $y} {$row_y < $y1} {incr row_y $row_height} {
        if {![dict exists $rows_at $row_y]} {
            return 0
        }
        set inside 0
        foreach segment [dict get $rows_at $row_y] {
            lassign $segment row_x0 row_x1
            if {$x >= $row_x0 && $x1 <= $row_x1} {
                set inside 1
            }
        }
        if {!$inside} {
            return 0
        }
    }
    foreach area $keep_outs {
        lassign $area what area_x0 area_y0 area_x1 area_y1
        if {$x < $area_x1 && $area_x0 < $x1 && $y < $area_y1 && $area_y0 < $y1} {
            return 0
        }
    }
    foreach island $islands {
        lassign $island island_x island_y
        if {hypot($x - $island_x, $y - $island_y) < $spacing} {
            return 0
        }
    }
    return 1
}

proc on_grid {x y} {
    global core site_width row_height
    list [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}] \
        [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
}

proc grid_points {pitch} {
    global core
    set points {}
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
            lassign [on_grid $x $y] x y
            if {[island_fits $x $y 0]} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

# Units beside which islands are denser
# A unit's centre is the mean place of its named cells in the 20 um square
# that holds most of them, since global placement can spread a unit over
# more than one region. Every named unit is kept, to report which unit each
# island stands in.
set dense_units {sequencer registers cost result}
set unit_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![regexp {^u_([a-z_]+)[.]} [$inst getName] -> unit]} continue
    lassign [$inst getLocation] x y
    dict lappend unit_cells $unit $x $y
}
set bin [to_dbu 20.0]
set centres [dict create]
foreach unit $dense_units {
    if {![dict exists $unit_cells $unit]} {
        error "spares: no placed cell of u_$unit"
    }
    set bins [dict create]
    foreach {x y} [dict get $unit_cells $unit] {
        dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $x $y
    }
    set densest {}
    dict for {key points} $bins {
        if {[llength $points] > [llength $densest]} {
            set densest $points
        }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $densest {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {[llength $densest] / 2}]
    dict set centres $unit [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Grid
# A square grid takes all but two islands for each dense unit. Its pitch
# grows from 4.32 um in steps of 0.54 um (two rows) until it holds no more than
# that, and the dense units take what it leaves in turn.
set extra_per_unit 2
set grid_share [expr {$island_count - $extra_per_unit * [llength $dense_units]}]
if {$grid_share < 1} {
    error "spares: $island_count islands leave none for the grid"
}
set pitch [to_dbu 4.32]
set step [to_dbu 0.54]
set points [grid_points $pitch]
while {[llength $points] > $grid_share} {
    incr pitch $step
    set points [grid_points $pitch]
}
if {![llength $points]} {
    error "spares: no grid point fits an island"
}
foreach point $points {
    lappend islands [list {*}$point grid]
}
set grid_count [llength $islands]

# Dense islands
# Each goes to the free place nearest its unit's centre, a third of the grid
# pitch at least from every other island, searched within one pitch.
set spacing [expr {$pitch / 3}]
set dense_count [dict create]
for {set index 0} {[llength $islands] < $island_count} {incr index} {
    set unit [lindex $dense_units [expr {$index % [llength $dense_units]}]]
    lassign [dict get $centres $unit] centre_x centre_y
    set candidates {}
    for {set dy -$pitch} {$dy <= $pitch} {incr dy [expr {2 * $row_height}]} {
        for {set dx -$pitch} {$dx <= $pitch} {incr dx $step} {
            lassign [on_grid [expr {$centre_x + $dx}] [expr {$centre_y + $dy}]] x y
            lappend candidates [list [expr {hypot($x - $centre_x, $y - $centre_y)}] $x $y]
        }
    }
    set found 0
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x y
        if {[island_fits $x $y $spacing]} {
            lappend islands [list $x $y "beside $unit"]
            dict incr dense_count $unit
            set found 1
            break
        }
    }
    if {!$found} {
        error "spares: no place for another island within [um $pitch] um of u_$unit"
    }
}

# Spare cells
# Logic spares have every input on their island's tie-low net and their outputs
# open. The flop has its own tie cell on D, the scan enable port's net on SE and
# the core clock port's net on CLK, and the scan chains take its SI and QN.
set clock_port [$block findBTerm core_clk]
set scan_port [$block findBTerm scan_en]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "spares: no core_clk net"
}
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
    error "spares: no scan_en net"
}
set clock_net [$clock_port getNet]
set scan_net [$scan_port getNet]

proc row_orient {x y} {
    foreach segment [dict get $::rows_at $y] {
        lassign $segment row_x0 row_x1 orient
        if {$x >= $row_x0 && $x < $row_x1} {
            return $orient
        }
    }
    error "spares: no row at [um $x] [um $y] um"
}

set held_cells {}
set held_nets {}
set spare_masters [dict create]
set island 0
foreach entry $islands {
    lassign $entry island_x island_y
    set flop_low [odb::dbNet_create $block spare_${island}_low0]
    set logic_low [odb::dbNet_create $block spare_${island}_low1]
    lappend held_nets $flop_low $logic_low
    set counts [dict create]
    set y $island_y
    foreach row $island_rows {
        set orient [row_orient $island_x $y]
        set x $island_x
        foreach cell $row {
            lassign $cell kind name
            set master [$db findMaster ${name}_ASAP7_75t_$flavour]
            set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict incr counts $kind
            set inst [odb::dbInst_create $block $master spare_${island}_$kind$number]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict incr spare_masters [$master getName]
            incr x [$master getWidth]

            if {$kind eq "flop"} {
                [$inst findITerm D] connect $flop_low
                [$inst findITerm SE] connect $scan_net
                [$inst findITerm CLK] connect $clock_net
                continue
            }
            if {$kind eq "tie"} {
                [$inst findITerm L] connect [expr {$number == 0 ? $flop_low : $logic_low}]
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $logic_low
                    }
                }
            }
            lappend held_cells $inst
        }
        incr y $row_height
    }
    incr island
}

# Supply pins are joined before dont_touch is set, which refuses any change to
# a held cell's pins. The flop stays free, because the tree builder must hang
# its clock pin on a leaf.
global_connect
foreach inst $held_cells {
    $inst setDoNotTouch 1
}
foreach net $held_nets {
    $net setDoNotTouch 1
}

# Report
# Each island is given with the unit of the nearest named cell.
proc nearest_unit {x y} {
    global unit_cells
    set best ""
    set best_distance ""
    dict for {unit points} $unit_cells {
        foreach {cell_x cell_y} $points {
            set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $unit
                set best_distance $distance
            }
        }
    }
    return $best
}

set spare_total [expr {[llength $islands] * $island_cells}]
set share [expr {100.0 * $spare_total / ($placed_cells + $spare_total)}]
set dense_text [join [lmap unit $dense_units {format "%s %d" $unit [dict get $dense_count $unit]}] ", "]
set lines {}
lappend lines [format "placed cells before spares: %d (standard cells, taps included)" $placed_cells]
lappend lines [format "islands: %d of %d cells, %d on a %.2f um grid, %d beside units (%s)" \
    [llength $islands] $island_cells $grid_count [um $pitch] [expr {[llength $islands] - $grid_count}] $dense_text]
lappend lines [format "spare cells: %d, %.2f%% of %d placed cells" $spare_total $share [expr {$placed_cells + $spare_total}]]
lappend lines "" "master count"
foreach master [lsort [dict keys $spare_masters]] {
    lappend lines [format "%-22s %d" $master [dict get $spare_masters $master]]
}
lappend lines "" [format "%-6s %8s %8s  %-16s %s" island x_um y_um placement "nearest unit"]
set island 0
foreach entry $islands {
    lassign $entry x y placement
    lappend lines [format "%-6d %8.3f %8.3f  %-16s %s" $island [um $x] [um $y] $placement [nearest_unit $x $y]]
    incr island
}
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report [join $lines "\n"]
close $report
foreach line [lrange $lines 0 2] {
    puts "spares: $line"
}

write_db $::env(RESULTS_DIR)/spares.odb
