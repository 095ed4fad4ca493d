# Macro placement along the data flow, on the north edge from west to east

source $::env(FLOW_DIR)/libraries.tcl
open_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Roles
# Each role is found by its master and a word of the instance name that the
# RTL gives its wrapper, never by a full path.
proc find_macros {master word count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp -nocase $word [$inst getName]]} continue
        lappend found $inst
    }
    set found [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
    if {[llength $found] != $count} {
        error "macros: expected $count $master for /$word/, found [llength $found]"
    }
    return $found
}

set residual [find_macros fakeram_256x128 {resid} 1]
set transpose_forward [find_macros fakeregfile_128x64 {forward|fwd} 2]
set levels [find_macros fakeram_256x64 {level} 3]
set transpose_inverse [find_macros fakeregfile_128x64 {inverse|inv} 2]
set recons [find_macros fakeram_256x64 {recon} 2]

# Columns
# Each column is a stack hung from the north core edge, with the space left
# before it and the orientation that turns its pin edge (west in R0) towards
# the engine that uses it. Facing pin edges share one channel of rows.
#   residual    pins east, into the forward engine channel
#   pair F      pins west, into the same channel
#   levels 0, 1 pins east, into the quantizer channel
#   level 2     pins west, into the same channel
#   pair I      pins east, into the inverse engine channel
#   recon       pins east, towards the cost unit and result stream above the notch
# The register region and the feed column take the 34 um west of the first one.
set west_edge 34.02
set channel 10.26
set back_gap 2.16
set columns [list \
    [list $residual 0 MY] \
    [list $transpose_forward $channel R0] \
    [list [lrange $levels 0 1] $back_gap MY] \
    [list [lindex $levels 2] $channel R0] \
    [list $transpose_inverse $back_gap MY] \
    [list $recons $channel MY]]

# The stacks hang from a multiple of 2.16 um, which lies on the row grid and on
# the M4 track grid, so the macros' M4 pins stay on tracks. Stacked macros stand
# 0.288 um (three M4 tracks) apart, because abutted ones put their edge pins and
# supply shapes closer than the M4 spacing rule allows.
lassign [notch_box] notch_x notch_bottom notch_right notch_ceiling
set notch_top [expr {$notch_ceiling + round(1.08 * $dbu)}]
set top [expr {[$core yMax] / round(2.16 * $dbu) * round(2.16 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set stack_gap [expr {round(0.288 * $dbu)}]
set x [expr {round($west_edge * $dbu)}]

foreach column $columns {
    lassign $column stack space orient
    set x [expr {$x + round($space * $dbu)}]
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
    }
    set x [expr {$x + $width}]
}

# Rows and halos
# Rows stop 1 um short of every macro, which keeps cells off the macro edges and
# leaves the pin edges' channels full rows wide.
cut_rows -halo_width_x 1.08 -halo_width_y 1.08

write_db $::env(RESULTS_DIR)/macros.odb
