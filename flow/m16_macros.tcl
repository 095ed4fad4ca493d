# Macro placement of the sixteen-MAC lane: release 1.3's SRAM row without the
# reconstruction pair, which moves to the arm above the notch

source $::env(FLOW_DIR)/libraries.tcl
open_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Each role is found by its master and a word of its wrapper's instance name.
proc role {master word count} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp -nocase $word [$inst getName]]} {
            lappend insts $inst
        }
    }
    if {[llength $insts] != $count} {
        error "macros: $count $master for /$word/ wanted, [llength $insts] found"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

set residual [role fakeram_256x128 {resid} 1]
set pair_f [role fakeregfile_128x64 {forward|fwd} 2]
set levels [role fakeram_256x64 {level} 3]
set pair_i [role fakeregfile_128x64 {inverse|inv} 2]
set recons [role fakeram_256x64 {recon} 2]

# Region budgets at 16 (specification, section on the sixteen-MAC derivative):
# each engine needs about 4,000 to 4,300 um2 of rows at 70% local density,
# which release 1.3's rows beside pair F hold but its rows beside pair I do
# not, because the reconstruction pair stands between pair I and the arm.
# So the reconstruction pair, which the cost unit writes and the result
# stream reads, leaves the row for the arm above the notch, and pair I's pin
# edge (east) faces the 37 um of full-height rows that it frees for the
# inverse engine.
#
# SRAM row, west to east, each stack hung from the north core edge with the
# space before it and the orientation that turns its pin edge (west in R0)
# towards its engine. The row keeps release 1.3's x of every macro, so the
# regfiles' edge pins keep their place on the M5 track grid.
#   residual    pins east, into the forward engine channel
#   pair F      pins west, into the same channel
#   levels 0, 1 pins east, into the quantizer channel
#   level 2     pins west, into the same channel
#   pair I      pins east, into the inverse engine's rows
set row [list \
    [list $residual 34.02 MY] \
    [list $pair_f 10.26 R0] \
    [list [lrange $levels 0 1] 2.16 MY] \
    [list [lindex $levels 2] 10.26 R0] \
    [list $pair_i 2.16 MY]]

# Arm: the reconstruction pair side by side from the notch's west edge, pin
# edges facing one 10.26 um channel, 42 um tall, so the east pins below it
# and the rows under it stay free for the cost unit and the result stream.
lassign [notch_box] notch_x notch_bottom notch_right notch_ceiling
set arm [list \
    [list [lindex $recons 0] [expr {double($notch_x) / $dbu}] MY] \
    [list [lindex $recons 1] 10.26 R0]]

# Stacks hang from a multiple of 2.16 um (row and M4 track grid), and stacked
# macros stand three M4 tracks (0.288 um) apart.
set notch_top [expr {$notch_ceiling + round(1.08 * $dbu)}]
set top [expr {[$core yMax] / round(2.16 * $dbu) * round(2.16 * $dbu)}]
set site [expr {round(0.054 * $dbu)}]
set gap [expr {round(0.288 * $dbu)}]

proc place_stacks {stacks x} {
    upvar dbu dbu top top site site gap gap notch_x notch_x notch_top notch_top core core
    foreach stack $stacks {
        lassign $stack insts space orient
        set x [expr {(($x + round($space * $dbu)) + $site - 1) / $site * $site}]
        set y $top
        set width 0
        set below 0
        foreach inst $insts {
            set master [$inst getMaster]
            set y [expr {$y - [$master getHeight] - $below}]
            set below $gap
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
}

place_stacks $row 0
place_stacks [lrange $arm 0 0] 0
place_stacks [lrange $arm 1 1] [expr {[lindex [[lindex $recons 0] getLocation] 0] + [[[lindex $recons 0] getMaster] getWidth]}]

# Rows stop 1 um short of every macro.
cut_rows -halo_width_x 1.08 -halo_width_y 1.08

write_db $::env(RESULTS_DIR)/macros.odb
