# Outline of the compact lane site, an L with the prediction buffer's notch

source $::env(FLOW_DIR)/libraries.tcl
read_physical_views
read_timing_views
read_verilog $::env(RESULTS_DIR)/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_thread_count $::env(NUM_THREADS)

# Outline
# The site allows a bounding box of 23,200 um2 and fixes the notch, so the
# sizes come from the site and the region budgets of the specification, not
# from a utilization figure. With the reconstruction pair above the notch and
# a 21 um west region, the SRAM row and the inverse engine's region need
# about 145 um west of the notch, so the box is 200 um wide and the height
# follows from the site. On the site and row grid:
#   die 199.962 x 115.830 um (3703 sites, 429 rows) = 23,161.6 um2
#   notch 54.972 x 41.580 um, 27.5% of the width and 35.9% of the height
set die_width 199.962
set die_height 115.83
set notch_width 54.972
set notch_height 41.58
set edge_margin 1.08

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $edge_margin $edge_margin [expr {$die_width - $edge_margin}] [expr {$die_height - $edge_margin}]]
source $platform/openRoad/make_tracks.tcl

# Notch
# Rows stop one guard short of the notch, and every layer is obstructed over
# it, so that no cell, wire or supply shape of ours lands in the prediction
# buffer's place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch_x [expr {$die_width - $notch_width}]
set notch_guard 1.08
set row_end [expr {round(($notch_x - $notch_guard) * $dbu)}]
set row_floor [expr {round(($notch_height + $notch_guard) * $dbu)}]

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $row_floor || [$box xMax] <= $row_end} continue
    set site [$row getSite]
    lassign [$row getOrigin] row_x row_y
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL \
        [expr {($row_end - $row_x) / [$site getWidth]}] [$site getWidth]
}

set notch_region [list $notch_x 0 $die_width $notch_height]
create_blockage -region $notch_region
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    create_obstruction -region $notch_region -layer $layer
}

# Figures
# Reported, not targeted: the box against the site, and cells and macros
# over the L inside the core margin.
set core [$block getCoreArea]
set box_area [expr {$die_width * $die_height}]
set l_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu \
    - ($die_width - $edge_margin - $notch_x) * ($notch_height - $edge_margin)}]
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
puts [format "floorplan: die %.3f x %.3f um, %.1f um2, notch %.3f x %.3f um (%.1f%% of the width, %.1f%% of the height)" \
    $die_width $die_height $box_area $notch_width $notch_height \
    [expr {100.0 * $notch_width / $die_width}] [expr {100.0 * $notch_height / $die_height}]]
puts [format "floorplan: L area %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $l_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

write_db $::env(RESULTS_DIR)/floorplan.odb
