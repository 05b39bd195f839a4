# Placement regions for the registers of a clock
# A configuration may keep the registers of a clock inside a box (the setting
# register_regions, empty for release 1.0), so that its tree stays short. The
# registers are found from the clock port forward, through buffers, inverters
# and clock gates; the box is an inclusive region, which keeps these
# registers in and lets other cells in too.

# Registers whose clock pins the port reaches
proc clock_registers {port} {
    set block [ord::get_db_block]
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "regions: no net on port $port" }
    set registers {}
    set seen [dict create]
    set front [list [$term getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                set master [$inst getMaster]
                set name [$master getName]
                if {[$master isBlock]} continue
                if {[string match ICG* $name]} {
                    lappend next [[$inst findITerm GCLK] getNet]
                } elseif {[regexp {^(BUF|INV)} $name]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[$master isSequential]} {
                    lappend registers $inst
                }
            }
        }
        set front [lsearch -all -inline -not $next NULL]
    }
    return $registers
}

# Make each region that the setting register_regions names
# Each entry is {port {x0 y0 x1 y1}} in um.
proc make_register_regions {} {
    global register_regions
    if {![info exists register_regions] || ![llength $register_regions]} { return 0 }
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    foreach entry $register_regions {
        lassign $entry port box
        set registers [clock_registers $port]
        set region [odb::dbRegion_create $block ${port}_registers]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}[lmap value $box { expr {int(round($value * $units))} }]
        set group [odb::dbGroup_create $region ${port}_registers]
        foreach inst $registers {
            $group addInst $inst
        }
        puts "regions: [llength $registers] registers of $port kept in [join $box { }] um"
    }
    return [llength $register_regions]
}
