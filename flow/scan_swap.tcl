# Swap of every flip-flop for its scan twin

source $::env(FLOW_DIR)/libraries.tcl
open_stage pins

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

# Twins keep the drive strength and the threshold flavour (the name's suffix).
# The odb swap refuses masters with other pins, so each flop is rebuilt under
# its own name with its nets.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
        if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
            lappend kept "[$inst getName] $master_name"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}

# A flop left unswapped would break a chain, so it stops the flow.
if {[llength $kept]} {
    error "scan_swap: flops without a scan twin: [lrange $kept 0 9]"
}
puts "scan_swap: $swapped flops now scan flops"

write_db $::env(RESULTS_DIR)/scan_swap.odb
