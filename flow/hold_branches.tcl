# Hold repair on the branches of shared inputs
# A configuration may name input ports whose hold buffers must go on the
# branches to the capturing registers (the setting hold_branch_ports, empty
# before release 3.0). Repair buffers the first net of a hold path that has
# setup room, and for the AXI ready inputs that was the shared ready net:
# two buffers there slowed every ready path by 55 ps. For the hold pass, each
# net of the ports' fan-out cone that reaches more than one register, and
# that no register reads directly, is kept from repair.

# Registers, macros and clock gates end a cone
proc branch_end {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}
}

# Up to two of the cone's ends that a net reaches, memoized in reach
proc branch_reach {net} {
    upvar #0 branch_reach_of reach
    set name [$net getName]
    if {[info exists reach($name)]} { return $reach($name) }
    set reach($name) {}
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[branch_end $inst]} {
            set found [list [$inst getName]]
        } else {
            set found {}
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[branch_reach [$out getNet]]
                }
            }
        }
        foreach end $found {
            if {$end ni $ends} { lappend ends $end }
            if {[llength $ends] > 1} break
        }
        if {[llength $ends] > 1} break
    }
    set reach($name) $ends
    return $ends
}

# Whether a register, macro or clock gate reads the net directly
proc branch_read {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [branch_end [$iterm getInst]]} { return 1 }
    }
    return 0
}

# Keep the shared nets of the named ports' cones from repair, and return them
proc hold_branches_hold {} {
    global hold_branch_ports
    upvar #0 branch_reach_of reach
    array unset reach
    set block [ord::get_db_block]
    set held {}
    set seen [dict create]
    set front {}
    foreach port $hold_branch_ports {
        set term [$block findBTerm $port]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "hold branches: no net on port $port" }
        lappend front [$term getNet]
    }
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            if {[llength [branch_reach $net]] > 1 && ![branch_read $net] && ![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend held $net
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [branch_end [$iterm getInst]]} continue
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set front $next
    }
    if {[llength $hold_branch_ports]} {
        puts "hold branches: [llength $held] shared nets of [join $hold_branch_ports {, }] kept from hold repair, [dict size $seen] nets in their cones"
    }
    return $held
}

# Free the nets again
proc hold_branches_free {held} {
    foreach net $held {
        $net setDoNotTouch 0
    }
}
