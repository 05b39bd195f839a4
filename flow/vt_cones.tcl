# Threshold voltage by cone
# A configuration may name cones of logic whose cells take the SLVT twin of
# their LVT master (the setting vt_cones, empty for release 1.0). A cone is
# either the combinational fan-in of registers or clock gates' enables, named by pattern, back to the
# registers, macros and ports that feed it, or the combinational fan-out of
# input ports forward to the registers and macros that they reach. Registers,
# clock gates, macros, physical cells and clock nets are never swapped, and a
# cell whose twin is barred stays as it is. The swap keeps the footprint, so
# placement and wiring stay as they are.

# The SLVT twin of an LVT master, or "" where there is none or it is barred
proc vt_twin {master} {
    global dont_use
    set name [$master getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} { return "" }
    foreach pattern $dont_use {
        if {[string match $pattern $twin]} { return "" }
    }
    set found [[ord::get_db] findMaster $twin]
    if {$found eq "NULL"} { return "" }
    return $found
}

# A cell that a cone may hold: combinational logic, off the clock nets
proc vt_cone_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} { return 0 }
    if {[regexp {^(TAPCELL|FILLER|DECAP|ICG)} [$master getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

# The driver cell of a net, or "" for a port or an undriven net
proc vt_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Combinational fan-in of the registers and clock gates whose names match the patterns
proc vt_fanin_cone {patterns} {
    set block [ord::get_db_block]
    set seen [dict create]
    set front {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                foreach pin {D ENA} {
                    set iterm [$inst findITerm $pin]
                    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
                }
                break
            }
        }
    }
    while {[llength $front]} {
        set next {}
        foreach net $front {
            set driver [vt_driver $net]
            if {$driver eq "" || [dict exists $seen [$driver getName]] || ![vt_cone_cell $driver]} continue
            dict set seen [$driver getName] $driver
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
            }
        }
        set front $next
    }
    return [dict values $seen]
}

# Combinational fan-out of the named input ports
proc vt_fanout_cone {ports} {
    set block [ord::get_db_block]
    set seen [dict create]
    set front {}
    foreach port $ports {
        set term [$block findBTerm $port]
        if {$term eq "NULL"} { error "vt cones: no port $port" }
        if {[$term getNet] ne "NULL"} { lappend front [$term getNet] }
    }
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]] || ![vt_cone_cell $inst]} continue
                dict set seen [$inst getName] $inst
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set front $next
    }
    return [dict values $seen]
}

# Swap every cone of the setting vt_cones to SLVT and report each cone
# Each entry is {name fanin|fanout patterns-or-ports}.
proc apply_vt_cones {} {
    global vt_cones
    if {![info exists vt_cones] || ![llength $vt_cones]} { return 0 }
    set total 0
    foreach entry $vt_cones {
        lassign $entry name kind names
        switch -- $kind {
            fanin { set cells [vt_fanin_cone $names] }
            fanout { set cells [vt_fanout_cone $names] }
            default { error "vt cones: cone $name has kind $kind, not fanin or fanout" }
        }
        set swapped 0
        set slvt 0
        foreach inst $cells {
            set master [$inst getMaster]
            if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt; continue }
            set twin [vt_twin $master]
            if {$twin eq ""} continue
            $inst swapMaster $twin
            incr swapped
        }
        puts "vt cones: $name, [llength $cells] cells, $swapped swapped to SLVT, $slvt SLVT already"
        incr total $swapped
    }
    puts "vt cones: $total cells swapped to SLVT"
    return $total
}
