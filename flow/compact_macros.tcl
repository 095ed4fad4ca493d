# Macro placement of the compact site: the SRAM row west of the notch, and
# the reconstruction pair in the arm above it

source $::env(FLOW_DIR)/libraries.tcl
open_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Roles, found by master and a word of the wrapper's instance name
proc find_macros {master word count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp -nocase $word [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "macros: expected $count $master for /$word/, found [llength $found]"
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

set residual [find_macros fakeram_256x128 {resid} 1]
set transpose_forward [find_macros fakeregfile_128x64 {forward|fwd} 2]
set levels [find_macros fakeram_256x64 {level} 3]
set transpose_inverse [find_macros fakeregfile_128x64 {inverse|inv} 2]
set recons [find_macros fakeram_256x64 {recon} 2]

# SRAM row
# Stacks hang from the north core edge, west to east along the data flow,
# each with the gap before it and the orientation that turns its pin edge
# (west in R0) towards its engine. Facing pin edges share a 10.26 um channel,
# the width that release 1.3's channels needed for pin access, hold and clock
# buffers. The west region with the feed column keeps 22 um.
#   residual    pins east, into the forward engine channel
#   pair F      pins west, into the same channel
#   levels 0, 1 pins east, into the quantizer channel
#   level 2     pins west, into the same channel
#   pair I      pins east, into the inverse engine's region
# The row keeps release 1.3's gaps and its place on the site and M5 track
# grids (x modulo 0.432 um), because at other offsets the router could not
# reach the regfiles' edge pins without spacing errors against their supply
# bars. So the residual buffer starts at 34.02 - 27 x 0.432 um.
set west_edge 22.356
set channel 10.26
set back_gap 2.16
set row_columns [list \
    [list $residual $west_edge MY] \
    [list $transpose_forward $channel R0] \
    [list [lrange $levels 0 1] $back_gap MY] \
    [list [lindex $levels 2] $channel R0] \
    [list $transpose_inverse $back_gap MY]]

# Arm above the notch
# An 84 um stack does not fit above the notch, so the reconstruction pair
# stands there side by side, pin edges facing across one channel in which
# the cost unit and the result stream read them. The pair starts at the
# notch's west edge, so the inverse engine's region west of it stays clear.
lassign [notch_box] notch_x notch_bottom notch_right notch_ceiling
set arm_columns [list \
    [list [lindex $recons 0] [expr {double($notch_x) / $dbu}] MY absolute] \
    [list [lindex $recons 1] $channel R0]]

# The stacks hang from a multiple of 2.16 um, on the row grid and the M4
# track grid, and stacked macros stand three M4 tracks (0.288 um) apart.
set notch_top [expr {$notch_ceiling + round(1.08 * $dbu)}]
set top [expr {[$core yMax] / round(2.16 * $dbu) * round(2.16 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set stack_gap [expr {round(0.288 * $dbu)}]
set x 0

foreach column [concat $row_columns $arm_columns] {
    lassign $column stack space orient where
    if {$where eq "absolute"} {
        set x [expr {round($space * $dbu)}]
    } else {
        set x [expr {$x + round($space * $dbu)}]
    }
    set x [expr {($x + $site_width - 1) / $site_width * $site_width}]
    set y $top
    set width 0
    set below 0
    foreach inst $stack {
        set master [$inst getMaster]
        set y [expr {$y - [$master getHeight] - $below}]
        set below $stack_gap
        set width [expr {max($width, [$master getWidth])}]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts [format "macro %-50s %-20s %8.3f %8.3f %s" [$inst getName] [$master getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
        if {$x + [$master getWidth] > $notch_x && $y < $notch_top} {
            error "macros: [$inst getName] reaches into the notch"
        }
        if {$x + [$master getWidth] > [$core xMax]} {
            error "macros: [$inst getName] reaches past the core"
        }
    }
    set x [expr {$x + $width}]
}

# Rows stop 1 um short of every macro.
cut_rows -halo_width_x 1.08 -halo_width_y 1.08

write_db $::env(RESULTS_DIR)/macros.odb
