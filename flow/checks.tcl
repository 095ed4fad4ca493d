# Constraint, macro and supply checks after global placement

source $::env(FLOW_DIR)/libraries.tcl
read_timing_views
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set reports $::env(REPORTS_DIR)
set mode $::env(CHECK_MODE)
set failures {}

# Constraints
# A name or list that matches nothing shows as a warning while the SDC is read,
# so the reading is logged and searched.
log_begin $reports/checks_${mode}_sdc.log
read_sdc $::env(CHECK_SDC)
log_end
source $::platform/setRC.tcl
estimate_parasitics -placement
set log [open $reports/checks_${mode}_sdc.log]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing|matches nothing|empty)} [read $log]]
close $log
if {$unmatched} {
    lappend failures "$unmatched constraint(s) match nothing (checks_${mode}_sdc.log)"
}

check_setup -verbose > $reports/checks_${mode}_setup.txt
set setup [open $reports/checks_${mode}_setup.txt]
set gaps [regexp -all -line {^Warning:} [read $setup]]
close $setup
if {$gaps} {
    lappend failures "check_setup found $gaps kind(s) of gap, unconstrained endpoints among them (checks_${mode}_setup.txt)"
}

# Macros
# Each macro is fixed, on the manufacturing grid, inside the core, clear of the
# notch and of every other macro.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    lappend failures "no macro found"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$x % $grid || $y % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {[$box xMax] > $notch_x0 && [$box yMin] < $notch_y1} {
        lappend failures "$name lies in the notch"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}

# Macro clock pins
# A clock gate whose enable is held by case analysis stops its macro's clock
# in that mode, which leaves the macro's pins untimed, so every macro clock pin
# must see a clock edge.
set clock_pins 0
set stopped {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~fake*"] -filter "direction==input"] {
    if {![regexp {/(clk|wclk|rclk)$} [get_full_name $pin]]} continue
    incr clock_pins
    with_output_to_variable text {report_arrival -digits 1 $pin}
    if {![regexp {\((core_clk|fabric_clk) \^\) r} $text]} {
        lappend stopped [get_full_name $pin]
    }
}
if {!$clock_pins} {
    lappend failures "no macro clock pin found"
}
if {[llength $stopped]} {
    lappend failures "[llength $stopped] of $clock_pins macro clock pins see no clock: [lrange $stopped 0 3]"
}

# Supply nets
# Cells from global placement sit off the rows, so the grid is checked as a
# grid, and every supply pin of a cell must be on its net.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $reports/checks_grid_$net.rpt} message]} {
        lappend failures "supply $net is not fully connected: $message"
    }
}
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating} {
    lappend failures "$floating supply pins of cells are on no net"
}

# verdict
if {[llength $failures]} {
    foreach failure $failures {
        puts "checks: $mode FAIL $failure"
    }
    exit 1
}
puts "checks: $mode constraints, [llength $macros] macros, $clock_pins macro clock pins and the supply nets are clean"
