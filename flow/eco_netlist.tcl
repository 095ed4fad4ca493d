# Netlist queries and the edit record of the metal-only and filler-site changes

# Netlist queries
# Every cell and net of the edit is found from register and port names, and
# the script stops wherever the netlist differs from what the edit expects.
# The database escapes the brackets in register names.
proc fail {message} {
    error "eco: $message"
}

set registers [dict create]
set fillers [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^FILLER} $master]} {
        dict set fillers [[$inst getBBox] yMin] [[$inst getBBox] xMin] $inst
    } elseif {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> register]} {
        dict set registers $register $inst
    }
}

proc register_cell {register} {
    global registers
    if {![dict exists $registers $register]} {
        fail "no flop for register $register"
    }
    set inst [dict get $registers $register]
    set master [[$inst getMaster] getName]
    if {![regexp {^SDFH} $master]} {
        fail "$register is a $master, not a scan flop with a QN output"
    }
    return $inst
}

proc register_output {register} {
    return [[[register_cell $register] findITerm QN] getNet]
}

proc register_input {register} {
    return [[[register_cell $register] findITerm D] getNet]
}

proc driver {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1 || [llength [$net getBTerms]]} {
        fail "net [$net getName] has [llength $found] cell drivers"
    }
    return [lindex $found 0]
}

proc driver_cell {net pattern} {
    set inst [[driver $net] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp $pattern $master]} {
        fail "net [$net getName] is driven by [$inst getName], a $master where $pattern was expected"
    }
    return $inst
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc expect_fanout {net count} {
    set found [llength [loads $net]]
    if {$found != $count || [llength [$net getBTerms]]} {
        fail "net [$net getName] has $found loads where $count were expected"
    }
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc names {nets} {
    lsort [lmap net $nets {$net getName}]
}

# Cone evaluation
# A net's function is worked out from the Liberty functions of the gates in
# its cone, as truth tables held in integers, one bit a row. The cone must end
# on the leaves that are given values.
proc gate_function {master pin} {
    set function [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
    return [regsub -all {!} [regsub -all {\m([A-Z][A-Z0-9]*)\M} $function {$inputs(\1)}] {~}]
}

proc is_leaf {out} {
    set expression [gate_function [[[$out getInst] getMaster] getName] [[$out getMTerm] getName]]
    expr {$expression eq "" || [string match {*IQN*} $expression]}
}

proc evaluate {net values mask} {
    upvar 1 $values known
    set name [$net getName]
    if {[info exists known($name)]} {
        return $known($name)
    }
    set out [driver $net]
    set inst [$out getInst]
    if {[is_leaf $out]} {
        fail "the cone of $name reaches [$inst getName], which is not among its leaves"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set inputs([[$iterm getMTerm] getName]) [evaluate [$iterm getNet] known $mask]
        }
    }
    set expression [gate_function [[$inst getMaster] getName] [[$out getMTerm] getName]]
    set known($name) [expr {[expr [string map {* & + |} $expression]] & $mask}]
    return $known($name)
}

proc cone_leaves {net} {
    set leaves {}
    set seen [dict create]
    set stack [list $net]
    while {[llength $stack]} {
        set current [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        if {[llength [$current getBTerms]] || [is_leaf [driver $current]]} {
            lappend leaves $current
            continue
        }
        foreach iterm [[[driver $current] getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend stack [$iterm getNet]
            }
        }
    }
    return $leaves
}

proc variable_pattern {index count} {
    set half [expr {1 << $index}]
    set pattern [expr {((1 << $half) - 1) << $half}]
    set width [expr {2 * $half}]
    while {$width < (1 << $count)} {
        set pattern [expr {$pattern | ($pattern << $width)}]
        set width [expr {2 * $width}]
    }
    return $pattern
}

# Register bit i is variable i. Its QN net holds the complement.
proc register_patterns {nets values} {
    upvar 1 $values known
    set count [llength $nets]
    set mask [expr {(1 << (1 << $count)) - 1}]
    set index 0
    foreach net $nets {
        set known([$net getName]) [expr {$mask ^ [variable_pattern $index $count]}]
        incr index
    }
    return $mask
}

proc pattern_of {count condition} {
    set pattern 0
    for {set row 0} {$row < (1 << $count)} {incr row} {
        if {[apply [list value [list expr $condition]] $row]} {
            set pattern [expr {$pattern | (1 << $row)}]
        }
    }
    return $pattern
}

# Edit record
set added {}
set swapped {}
set reconnected {}
set removed_fill {}
set touched [dict create]

proc touch {net} {
    global touched
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
    }
}

proc connect {inst pin net} {
    global reconnected
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    lappend reconnected [format "%s/%s %s -> %s" [$inst getName] $pin \
        [expr {$old eq "NULL" ? "(new pin)" : [$old getName]}] [$net getName]]
}

# Run record: the first lines, then each section's title and count with its
# items below
proc write_record {file lines sections} {
    foreach {title items} $sections {
        lappend lines "$title: [llength $items]"
        foreach item $items {
            lappend lines "  $item"
        }
    }
    set text [join $lines \n]
    puts $text
    set channel [open $file w]
    puts $channel $text
    close $channel
}
