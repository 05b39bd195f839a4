# Clock tree

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/vt_cones.tcl
source [file dirname [info script]]/hold_branches.tcl

# Read the placed design at the slow and fast corners
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_wire_rc -clock -layer $cts_wire_layer

set block [ord::get_db_block]

# Find the clock port that a clock net reaches through buffers alone
# An empty result means that a gate or a register stands in between.
proc ungated_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Find the clock gate that drives a macro clock pin and nothing else
proc macro_gate {iterm} {
    global cts_gate_masters
    set net [$iterm getNet]
    set gate ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set gate [$other getInst] }
    }
    if {$gate eq "" || [llength [$net getITerms]] != 2} { return "" }
    foreach pattern $cts_gate_masters {
        if {[string match $pattern [[$gate getMaster] getName]]} { return $gate }
    }
    return ""
}

# Take the macro clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked well
# before the registers around them. The pins are hung on the register tree
# once it is built.
# Each pin keeps the name of its clock port, so that it is hung on a leaf of
# the same clock. A pin behind a clock gate of its own is hung by the gate's
# clock input instead, so that the tree sees neither, and the gate is moved
# beside the pin, where its enable's register stands.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach clock_pin $macro_clock_pins {
        set iterm [$inst findITerm $clock_pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set gate [macro_gate $iterm]
        set hung [expr {$gate eq "" ? $iterm : [$gate findITerm CLK]}]
        set port [ungated_port [$hung getNet]]
        if {$port eq ""} {
            error "clock tree: [$inst getName]/$clock_pin is not on a clock port's net"
        }
        lappend macro_pins [list $iterm $port $hung]
        $hung disconnect
        if {$gate ne ""} {
            lassign [$iterm getAvgXY] found pin_x pin_y
            $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
        }
    }
}
puts "clock tree: [llength $macro_pins] macro clock pins held off the tree"

# Build the trees
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_slew $cts_max_slew -max_skew $cts_max_skew \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter

# Collect the ungated leaf nets with their clock ports and drivers' places
set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves $net]} continue
    set port [ungated_port $net]
    if {$port eq ""} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set leaves $net [list $port {*}[[$iterm getInst] getLocation]] }
    }
}

# Find the ungated leaf of a clock whose driver stands nearest a pin
proc nearest_leaf {iterm port} {
    global leaves
    lassign [$iterm getAvgXY] found x y
    set best ""
    dict for {net place} $leaves {
        lassign $place leaf_port leaf_x leaf_y
        if {$leaf_port ne $port} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Add a clock buffer at a place, fed from a net, and return its output net
proc add_clock_buffer {master input name x y} {
    global block
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

# Hang each macro clock pin beside its nearest leaf
# A copy of the leaf buffer, fed from the same parent and placed beside it,
# gives the macro the arrival of the stations at its pin face. The pin wired
# to the leaf itself would slow that leaf's registers too, and a copy placed
# at or halfway to the pin stretches the parent net and delays its siblings.
# A pin farther than cts_far_pin from the leaf gets a second copy at the pin:
# 74 um of wire from one leaf gave bank 0 a slew of 150 ps and 70 ps of
# extra latency at the slow corner.
set index 0
set gated {}
foreach entry $macro_pins {
    lassign $entry iterm port hung
    set leaf [nearest_leaf $iterm $port]
    if {$leaf eq ""} {
        error "clock tree: no ungated leaf of $port for [[$iterm getInst] getName]"
    }
    foreach other [$leaf getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    lassign [$driver getLocation] x y
    lassign [$hung getAvgXY] found pin_x pin_y
    set distance [expr {double(abs($pin_x - $x) + abs($pin_y - $y)) / [$block getDefUnits]}]
    set master [$driver getMaster]
    set net [add_clock_buffer $master [[$driver findITerm A] getNet] clkbuf_macro_$index $x $y]
    if {$distance > $cts_far_pin && $hung eq $iterm} {
        set net [add_clock_buffer $master $net clkbuf_macro_${index}_pin [expr {int($pin_x)}] [expr {int($pin_y)}]]
    }
    $hung connect $net
    if {$hung ne $iterm} {
        [$iterm getNet] setSigType CLOCK
        lappend gated [list $iterm $hung $leaf $driver $index]
    }
    puts [format "clock tree: %s/%s beside %s of %s, %.1f um from its driver" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$leaf getName] $port $distance]
    incr index
}

# Rising clock arrival at a pin in ps at a corner, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 2 [get_pins $pin] }
    if {[regexp {\(([A-Za-z0-9_]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "clock tree: no rising clock arrival at $pin"
}

# Mean arrival at the registers of a leaf net
proc leaf_arrival {leaf corner} {
    set times {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend times [clock_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $corner]
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Map each data pin of a macro master to the clock pin of its clocked arcs
proc related_clock_pins {master} {
    global macro_clock_pins
    with_output_to_variable text { report_lib_cell [get_lib_cells $master] }
    set related {}
    set arc {}
    foreach line [split $text \n] {
        if {[regexp {^ (\S+) -> (\S+)$} $line -> from to]} {
            set arc [list $from $to]
            continue
        }
        if {[llength $arc] && [lindex $arc 0] in $macro_clock_pins && [regexp {^  (setup|hold|Reg Clk to Q)$} $line]} {
            dict set related [lindex $arc 1] [lindex $arc 0]
        }
        set arc {}
    }
    return $related
}

# Mean arrival at the registers that launch into a macro clock pin's data
# inputs or capture from its data outputs, through logic
proc station_arrival {iterm corner} {
    global macro_clock_pins block
    set inst [$iterm getInst]
    set clock_pin [[$iterm getMTerm] getName]
    set related [related_clock_pins [[$inst getMaster] getName]]
    set inputs {}
    set outputs {}
    foreach data [$inst getITerms] {
        set name [[$data getMTerm] getName]
        if {$name in $macro_clock_pins || [$data getNet] eq "NULL"} continue
        if {![dict exists $related $name] || [dict get $related $name] ne $clock_pin} continue
        set pin [get_pins "[$inst getName]/$name"]
        if {[$data isOutputSignal]} { lappend outputs $pin } else { lappend inputs $pin }
    }
    set ends {}
    if {[llength $inputs]} { lappend ends {*}[get_fanin -to $inputs -startpoints_only -flat] }
    if {[llength $outputs]} { lappend ends {*}[get_fanout -from $outputs -endpoints_only -flat] }
    set stations {}
    foreach end $ends {
        set name [get_full_name $end]
        set owner [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$owner eq "NULL"} continue
        set master [$owner getMaster]
        if {![$master isSequential] || [$master isBlock] || [$owner findITerm CLK] eq "NULL"} continue
        dict set stations "[$owner getName]/CLK" 1
    }
    if {![dict size $stations]} { error "clock tree: [$inst getName]/$clock_pin has no station" }
    set times [lmap pin [dict keys $stations] { clock_arrival $pin $corner }]
    list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]
}

# Tap each gated pin where it lands on its reference
# The gate adds its own delay (about 72 ps at SS into a macro clock pin and
# 37 ps at FF) behind the copy of the leaf buffer, so the gated pin would
# land after its stations and eat the hold at the SRAM edge. The tap moves up
# the tree, stage by stage, to the one whose skipped delay best matches the
# gated pin's lateness at SS, and the copy is made of that stage's driver.
# The lateness is measured on the leaf's registers (release 3.0) or, with
# cts_gate_tap_reference set to stations, on the macro pin's own stations:
# in release 3.0 the row buffers' pins landed up to 89.5 ps before their
# stations, which stand away from the leaf that the pin was hung beside.
if {[llength $gated]} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    foreach entry $gated {
        lassign $entry iterm hung leaf driver index
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$cts_gate_tap_reference eq "stations"} {
            lassign [station_arrival $iterm slow] reference count
            puts [format "clock tree: %s measured on %d stations" $pin $count]
        } else {
            set reference [leaf_arrival $leaf slow]
        }
        set late [expr {[clock_arrival $pin slow] - $reference}]
        set first [clock_arrival "[$driver getName]/A" slow]
        set best $driver
        set best_error [expr {abs($late)}]
        set stage $driver
        set stages 1
        set best_stages 1
        while {1} {
            set parent ""
            foreach other [[[$stage findITerm A] getNet] getITerms] {
                if {[$other isOutputSignal]} { set parent [$other getInst] }
            }
            if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} break
            set stage $parent
            incr stages
            set skipped [expr {$first - [clock_arrival "[$stage getName]/A" slow]}]
            if {abs($late - $skipped) < $best_error} {
                set best $stage
                set best_error [expr {abs($late - $skipped)}]
                set best_stages $stages
            }
        }
        if {$best ne $driver} {
            set copy [$block findInst clkbuf_macro_$index]
            set copy_net [[$copy findITerm Y] getNet]
            $hung disconnect
            odb::dbInst_destroy $copy
            odb::dbNet_destroy $copy_net
            lassign [$best getLocation] x y
            $hung connect [add_clock_buffer [$best getMaster] [[$best findITerm A] getNet] clkbuf_macro_$index $x $y]
        }
        puts [format "clock tree: %s through %s, %.1f ps late at SS on its %s, tapped %d stages up (%.1f ps left)" \
            $pin [[$hung getInst] getName] $late [expr {$cts_gate_tap_reference eq "stations" ? "stations" : "leaf's registers"}] \
            $best_stages [expr {$late < 0 ? -$best_error : $best_error}]]
    }
}
global_connect

# Legalize the tree buffers
detailed_placement

# Read the constraints again against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give the named cones' new buffers SLVT, then repair setup and hold at both corners
apply_vt_cones
repair_timing -setup -setup_margin $setup_repair_margin
apply_vt_cones
# The shared inputs' hold buffers go on their branches in the ECO stage (G-6)
set held [hold_branches_hold defer]
repair_timing -hold -hold_margin $hold_repair_margin
hold_branches_free $held
detailed_placement
check_placement

# Report timing after the tree
estimate_parasitics -placement
source [file dirname [info script]]/../scripts/report_stage.tcl
report_stage [file dirname $::env(FLOW_OUTPUT)]/reports

# Save the design with its tree
write_db $::env(FLOW_OUTPUT)
puts "clock tree: wrote $::env(FLOW_OUTPUT)"
