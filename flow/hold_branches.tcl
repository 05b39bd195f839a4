# Hold repair on the branches of shared inputs
# A configuration may name input ports whose hold buffers must go on the
# branches to the capturing registers (the setting hold_branch_ports, empty
# before release 3.0). Repair buffers the first net of a hold path that has
# setup room, and for the AXI ready inputs that was the shared ready net:
# two buffers there slowed every ready path by 55 ps. Each endpoint of the
# ports' cones that misses hold by the repair margin gets a buffer of its
# own on its branch, and for the repair pass that follows each net of the
# cones that reaches more than one register is kept from repair.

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

# Setup slack through a pin in ps, or a large figure where no path is timed
proc branch_setup_room {pin} {
    set slack [get_property $pin slack_max]
    expr {[string is double -strict $slack] ? $slack : 1e6}
}

# Buffer each endpoint of the ports' cones that misses hold by the margin
# Each miss takes its buffer on the pin of its hold path nearest the endpoint
# that keeps hold_branch_setup_guard of setup slack, so that the buffer
# lengthens the short branch and not the endpoint's long path, or on the
# endpoint's own pin where no pin of the path has that room. Rounds repeat
# until no endpoint misses or the rounds run out.
proc hold_branches_buffer {} {
    global hold_branch_ports hold_repair_margin hold_branch_buffer hold_branch_rounds hold_branch_setup_guard
    set ports [get_ports $hold_branch_ports]
    set added 0
    for {set round 1} {$round <= $hold_branch_rounds} {incr round} {
        set targets {}
        set ends 0
        set at_end 0
        foreach path [find_timing_paths -from $ports -path_delay min -slack_max $hold_repair_margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set end [get_property $path endpoint]
            if {[string first / [get_full_name $end]] < 0} continue
            incr ends
            set target $end
            foreach pin [lreverse [[$path path] pins]] {
                set name [get_full_name $pin]
                if {[string first / $name] < 0 || [get_property $pin direction] ne "input"} continue
                if {[branch_setup_room $pin] >= $hold_branch_setup_guard} {
                    set target $pin
                    break
                }
            }
            if {$target eq $end} { incr at_end }
            dict set targets [get_full_name $target] $target
        }
        if {![dict size $targets]} break
        dict for {name pin} $targets {
            insert_buffer -load_pins $pin -buffer_cell $hold_branch_buffer -buffer_name hold_branch -net_name hold_branch_net
            incr added
        }
        puts "hold branches: round $round, $ends endpoints under the $hold_repair_margin ps margin, [dict size $targets] buffers ($at_end at an endpoint's own pin)"
    }
    return $added
}

# Buffer the misses, keep the shared nets of the named ports' cones from
# repair, and return them
# Before the routed wires are extracted (step defer), the cones are kept
# from hold repair whole and nothing is buffered: a branch chosen on the
# placement's estimates lost 35 ps of its setup room by the finish stage, and
# its two buffers left the AXI ready class at +6.1 ps there.
proc hold_branches_hold {{step repair}} {
    global hold_branch_ports
    if {![llength $hold_branch_ports]} { return {} }
    set added [expr {$step eq "defer" ? 0 : [hold_branches_buffer]}]
    set least [expr {$step eq "defer" ? 0 : 1}]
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
            if {[llength [branch_reach $net]] > $least && ![$net isDoNotTouch]} {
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
    puts "hold branches: $added branch buffers, [llength $held] shared nets of [join $hold_branch_ports {, }] kept from hold repair, [dict size $seen] nets in their cones"
    return $held
}

# Free the nets again
proc hold_branches_free {held} {
    foreach net $held {
        $net setDoNotTouch 0
    }
}
