# L-shaped floorplan with the south-east notch

source $::env(FLOW_DIR)/libraries.tcl
read_physical_views
read_timing_views
read_verilog $::env(RESULTS_DIR)/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_thread_count $::env(NUM_THREADS)

# Outline
# The first synthesis gave 46,195 cells in 12,370 um2, of which 6,039 um2 are
# the ten macros. After the scan swap the cells take 7,101 um2, so 13,140 um2
# are placed, and at 54% the L must be 24,330 um2. The notch takes a quarter
# of the width and a third of the height, so the core needs about 26,500 um2.
# We keep the aspect of the first estimate (206 by 120) within a few percent
# and put the sizes on the site and row grid:
#   die 219.888 x 124.200 um (4072 sites, 460 rows), core 1.08 um inside it
#   notch 54.972 x 41.580 um, 25.0% of the width and 33.5% of the height
#   L = 217.728 x 122.040 - 53.892 x 40.500 = 24,389 um2, 53.9% filled
# The macro stacks are 84 um tall and hang from the north core edge, so they
# end near 39 um, under the notch's top, and must all stand west of the notch.
set die_width 219.888
set die_height 124.2
set notch_width 54.972
set notch_height 41.58
set edge_margin 1.08

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $edge_margin $edge_margin [expr {$die_width - $edge_margin}] [expr {$die_height - $edge_margin}]]
source $platform/openRoad/make_tracks.tcl

# Notch
# The notch belongs to the mode-decision block at every array site. Rows are cut
# back 1 um short of it, and every layer is obstructed over it, so that no cell,
# wire or supply shape of ours lands there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch_x [expr {$die_width - $notch_width}]
set notch_guard 1.08
set row_limit [expr {round(($notch_x - $notch_guard) * $dbu)}]
set notch_top [expr {round(($notch_height + $notch_guard) * $dbu)}]

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $notch_top || [$box xMax] <= $row_limit} continue
    set site [$row getSite]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {($row_limit - [lindex $origin 0]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
}

set notch_region [list $notch_x 0 $die_width $notch_height]
create_blockage -region $notch_region
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    create_obstruction -region $notch_region -layer $layer
}

# Figures
# Utilization counts cells and macros over the L, the core less the notch.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set notch_core [expr {($die_width - $edge_margin - $notch_x) * ($notch_height - $edge_margin)}]
set l_area [expr {$core_area - $notch_core}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um" $die_width $die_height $notch_width $notch_height]
puts [format "floorplan: L area %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $l_area $cell_area $macro_area $utilization]

write_db $::env(RESULTS_DIR)/floorplan.odb
