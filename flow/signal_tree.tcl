# Buffer tree of a high-fanout input
# A configuration may name input ports whose loads get a planned tree (the
# setting signal_trees, empty for release 1.0). The buffers and inverters that
# placement left on the port's net are taken out, the loads are split into
# compact groups by halving their box along its longer side, each group gets
# a buffer at its centre, and the buffers are grouped the same way level by
# level, until one root buffer beside the port drives the top level. The
# tree's nets are kept from repair (dont-touch), which would otherwise string
# them into chains of inverters and put buffers in its leaves; repair may
# still size its buffers.

# A repeater: a buffer or an inverter with one input A and one output Y
proc tree_repeater {inst} {
    regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

# Split a list of {x y item} into groups of at most max by halving
proc tree_bisect {points max} {
    if {[llength $points] <= $max} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [tree_bisect [lrange $sorted 0 [expr {$half - 1}]] $max] \
        [tree_bisect [lrange $sorted $half end] $max]]
}

# Build the tree of one port
# levels holds {fanout master} for each level from the leaves up; the last
# entry serves every level above it. Nets from level trunk_level up, and the
# root's net, are trunk nets (see mark_trunk_nets); a trunk edge longer than
# repeat_distance um is repeated.
proc build_signal_tree {port levels trunk_level root_master {repeat_distance 0}} {
    set trunk_nets {}
    set db [ord::get_db]
    set block [ord::get_db_block]
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "signal tree: no net on port $port" }
    set port_net [$term getNet]

    # Walk the repeaters that stand on the port's net, keeping each load's polarity
    set sinks {}
    set repeaters {}
    set front [list [list $port_net 0]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net parity
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[tree_repeater $inst]} {
                    lappend repeaters $inst
                    set inverted [string match INV* [[$inst getMaster] getName]]
                    lappend next [list [[$inst findITerm Y] getNet] [expr {$parity ^ $inverted}]]
                } else {
                    lappend sinks [list $iterm $parity]
                }
            }
        }
        set front $next
    }
    set inverted_sinks [llength [lsearch -all -index 1 $sinks 1]]
    if {$inverted_sinks} {
        error "signal tree: $inverted_sinks loads of $port take it inverted; the tree carries one polarity"
    }

    # Take the old repeaters out
    foreach entry $sinks {
        [lindex $entry 0] disconnect
    }
    foreach inst $repeaters {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL" && $out ne $port_net} { odb::dbNet_destroy $out }
    }

    # Build the levels from the loads up
    set items {}
    foreach entry $sinks {
        set iterm [lindex $entry 0]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend items [list $x $y $iterm]
    }
    set level 0
    set buffers 0
    set kept {}
    while {$level == 0 || [llength $items] > [lindex $levels end 0]} {
        lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] max master_name
        set master [$db findMaster $master_name]
        set next {}
        set index 0
        foreach group [tree_bisect $items $max] {
            set name ${port}_tree_${level}_$index
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${port}_tree_net_${level}_$index]
            [$buffer findITerm Y] connect $net
            lappend kept $net
            if {$level >= $trunk_level} { lappend trunk_nets $net }
            set sum_x 0
            set sum_y 0
            foreach point $group {
                lassign $point x y iterm
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list $x $y [$buffer findITerm A]]
            incr index
            incr buffers
        }
        puts "signal tree: $port level $level, $index buffers of [$master getName]"
        set items $next
        incr level
    }

    # The root beside the port drives the top level
    set root [odb::dbInst_create $block [$db findMaster $root_master] ${port}_tree_root]
    set root_net [odb::dbNet_create $block ${port}_tree_net_root]
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $root_net
    foreach point $items {
        [lindex $point 2] connect $root_net
    }
    lappend kept $root_net
    lappend trunk_nets $root_net
    lassign [$term getFirstPinLocation] found pin_x pin_y
    set die [$block getDieArea]
    set x [expr {min(max($pin_x, [$die xMin] + 5000), [$die xMax] - 5000)}]
    set y [expr {min(max($pin_y, [$die yMin] + 5000), [$die yMax] - 5000)}]
    $root setLocation $x $y
    $root setPlacementStatus PLACED

    # Repeat the long trunk edges
    # A trunk edge longer than repeat_distance gets repeaters spaced evenly
    # along it, first across and then along the die, so that no wire between
    # two buffers runs much over that distance.
    if {$repeat_distance > 0} {
        set spacing [expr {int($repeat_distance * [$block getDefUnits])}]
        set repeat_master [$db findMaster [lindex $levels end 1]]
        set repeaters_added 0
        foreach net $trunk_nets {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            lassign [$driver getLocation] from_x from_y
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                lassign [[$iterm getInst] getLocation] to_x to_y
                set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
                set count [expr {($length - 1) / $spacing}]
                if {$count < 1} continue
                $iterm disconnect
                set previous $net
                for {set step 1} {$step <= $count} {incr step} {
                    set along [expr {$length * $step / ($count + 1)}]
                    set across [expr {abs($to_x - $from_x)}]
                    if {$along <= $across} {
                        set x [expr {$from_x + ($to_x > $from_x ? $along : -$along)}]
                        set y $from_y
                    } else {
                        set x $to_x
                        set y [expr {$from_y + ($to_y > $from_y ? $along - $across : $across - $along)}]
                    }
                    set name ${port}_tree_repeat_$repeaters_added
                    set repeater [odb::dbInst_create $block $repeat_master $name]
                    set repeat_net [odb::dbNet_create $block ${port}_tree_net_repeat_$repeaters_added]
                    [$repeater findITerm A] connect $previous
                    [$repeater findITerm Y] connect $repeat_net
                    $repeater setLocation $x $y
                    $repeater setPlacementStatus PLACED
                    lappend kept $repeat_net
                    set previous $repeat_net
                    incr repeaters_added
                    incr buffers
                }
                $iterm connect $previous
            }
        }
        puts "signal tree: $port, $repeaters_added repeaters on trunk edges over $repeat_distance um"
    }
    foreach object $kept {
        $object setDoNotTouch 1
    }
    incr buffers
    puts "signal tree: $port, [llength $sinks] loads, [llength $repeaters] repeaters taken out, $buffers buffers in $level levels and a root"
    return $buffers
}

# Build every tree that the setting signal_trees names
# Each entry is {port levels trunk_level root_master repeat_distance}, as
# build_signal_tree takes.
proc build_signal_trees {} {
    global signal_trees
    if {![info exists signal_trees] || ![llength $signal_trees]} { return 0 }
    foreach entry $signal_trees {
        build_signal_tree {*}$entry
    }
    global_connect
    return [llength $signal_trees]
}

# Route the trunk nets on the clock layers
# Trunk nets run hundreds of microns, and M2 and M3 have two to four times
# the resistance of M4 to M7. The router takes a clock net's layers from the
# clock range, so the trunk nets are routed as clock nets and then marked as
# signals again; their guides keep them on those layers. The trunk nets are
# found by name (port_tree_net_L_N from level trunk_level up, and the root's).
proc trunk_net_names {} {
    global signal_trees
    set names {}
    if {![info exists signal_trees]} { return $names }
    set block [ord::get_db_block]
    foreach entry $signal_trees {
        lassign $entry port levels trunk_level
        foreach net [$block getNets] {
            set name [$net getName]
            if {$name eq "${port}_tree_net_root" || [string match "${port}_tree_net_repeat_*" $name] ||
                ([regexp "^${port}_tree_net_(\\d+)_\\d+\$" $name -> level] && $level >= $trunk_level)} {
                lappend names $net
            }
        }
    }
    return $names
}

# Give the trunk nets double width and spacing on M4 to M7, which halves
# their resistance
proc trunk_rules {} {
    set nets [trunk_net_names]
    if {![llength $nets]} { return }
    create_ndr -name signal_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
    foreach net $nets {
        assign_ndr -ndr signal_trunk -net [$net getName]
    }
    puts "signal tree: [llength $nets] trunk nets at double width and spacing"
}

proc mark_trunk_nets {type} {
    set nets [trunk_net_names]
    foreach net $nets {
        $net setSigType $type
    }
    if {[llength $nets]} { puts "signal tree: [llength $nets] trunk nets marked $type" }
}
