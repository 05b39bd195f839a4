# Release 2.2 mapping of the change onto spares

source [file dirname [info script]]/../../flow/load.tcl
source [file dirname [info script]]/change.tcl

read_checkpoint $::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set plan [file dirname $::env(ECO2_MAPPING)]
file mkdir $plan

proc plan_fail {message} {
    puts "eco2 plan: FAIL $message"
    exit 1
}

# Read a net's wiring in release 2.1: its length and its layers
proc net_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set layers {}
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    set shape [odb::dbShape]
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
        } else {
            set name [[$shape getTechLayer] getName]
        }
        dict set layers $name 1
    }
    return [lsort [dict keys $layers]]
}

proc net_length {net} {
    global dbu
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
}

# Tell whether a net stays on M1 to M4 and their vias
proc net_low {net} {
    foreach layer [net_layers $net] {
        if {![regexp {^(M[1-4]|VIA(12|23|34))$} $layer]} { return 0 }
    }
    return 1
}

# Collect the spares by cluster
# A spare is named spare_<cluster>_<kind>_<index>; the fixed hclk clusters
# are h00 to h02, the grid's g00 onwards.
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([gh]\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind index]} continue
    if {$kind eq "tie"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend spares $cluster [list [$inst getName] $kind $x $y]
}
puts "eco2 plan: [dict size $spares] clusters"

# Order the clusters near the register file
# The fixed clusters come first, then grid clusters within the change reach
# of the fabric clock's register region, nearest first.
lassign [dict get $spare_field fixed_box] box_x0 box_y0 box_x1 box_y1
set order {}
dict for {cluster cells} $spares {
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
        set sum_x [expr {$sum_x + [lindex $cell 2]}]
        set sum_y [expr {$sum_y + [lindex $cell 3]}]
    }
    set x [expr {$sum_x / [llength $cells]}]
    set y [expr {$sum_y / [llength $cells]}]
    set dx [expr {max(0.0, max($box_x0 - $x, $x - $box_x1))}]
    set dy [expr {max(0.0, max($box_y0 - $y, $y - $box_y1))}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance > $spare_change_reach} continue
    set rank [expr {[string match h* $cluster] ? 0 : 1}]
    lappend order [list $cluster $rank $distance $x $y]
}
set order [lsort -real -index 2 [lsort -integer -index 1 $order]]
foreach entry $order {
    puts [format "eco2 plan: cluster %s at %.1f %.1f, %.1f um from the register region" \
        [lindex $entry 0] [lindex $entry 3] [lindex $entry 4] [lindex $entry 2]]
}

# Tell whether the inputs that a gate moves sit on tie nets below M5
# A spare whose moved inputs sit on a tie net that runs above M4 is passed
# over, so that the tie net's rerouting stays on the lower layers.
set pins_of {nand2 {A B} nor2 {A B} inv {A} ao22 {A1 A2 B1 B2} aoi22 {A1 A2 B1 B2} oai22 {A1 A2 B1 B2} flop {D}}
proc moved_low {name kind moved} {
    global block pins_of
    set inst [$block findInst $name]
    foreach pin [lrange [dict get $pins_of $kind] 0 [expr {$moved - 1}]] {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && ![net_low $net]} { return 0 }
    }
    return 1
}

# Take the free spare of a kind nearest a point
# The fixed clusters in the register region serve first, then the grid
# clusters within the change reach of the region.
set used {}
proc take_spare {kind domain x y moved} {
    global order spares used
    set best ""
    set best_distance 1e9
    foreach rank {0 1} {
        foreach entry $order {
            set cluster [lindex $entry 0]
            if {[lindex $entry 1] != $rank} continue
            foreach cell [dict get $spares $cluster] {
                lassign $cell name cell_kind cell_x cell_y
                if {$cell_kind ne $kind || [dict exists $used $name]} continue
                if {$kind eq "flop" && ![string match spare_h* $name]} continue
                if {![moved_low $name $kind $moved]} continue
                set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
                if {$distance < $best_distance} {
                    set best $cell
                    set best_distance $distance
                }
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} { plan_fail "no free $kind spare in the $domain clusters near the register file" }
    dict set used [lindex $best 0] 1
    return $best
}

# Read the candidate nets of each function
set candidates {}
set channel [open $::env(ECO2_NETS)]
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    lassign [split $line ","] function polarity net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { plan_fail "no net $net_name in the database" }
    if {[llength [$net getBTerms]] > 0} continue
    set key [expr {$polarity eq "true" ? $function : "~$function"}]
    dict lappend candidates $key $net
}
close $channel

# Place each gate near what it connects
# The anchor of a gate is the middle of its known ends: the registers whose
# next state it reads or drives, the drivers of the nets that carry its
# functions, and the spares already taken for the gates that it reads.
proc inst_middle {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set register_places {}
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(u_regs\.[^$]*)\$} [string map {\\ {}} [$inst getName]] -> base]} {
        dict set register_places $base [inst_middle $inst]
        dict set registers $base $inst
    }
}

proc function_middle {function} {
    global candidates
    set points {}
    foreach net [dict get $candidates $function] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend points [inst_middle [$iterm getInst]] }
        }
    }
    return $points
}

# Take the flop in the middle of the register region
set region_middle [list [expr {($box_x0 + $box_x1) / 2.0}] [expr {($box_y0 + $box_y1) / 2.0}]]
set assigned {}
lassign $change_flop flop_name flop_input
dict set assigned $flop_name [take_spare flop hclk {*}$region_middle 1]

# Take spares for the gates nearest the registers first
# A gate's depth is its count of gates to a register's D pin, so the
# response gates get the spares nearest the registers.
set depth {}
foreach gate $change_gates {
    if {[string match d:* [lindex $gate 3]]} { dict set depth [lindex $gate 0] 0 }
}
for {set level 0} {$level < [llength $change_gates]} {incr level} {
    foreach gate $change_gates {
        lassign $gate name kind inputs output
        if {![dict exists $depth $name] || [dict get $depth $name] != $level} continue
        foreach input $inputs {
            set source [string range $input 2 end]
            if {[string match g:* $input] && ![dict exists $depth $source]} { dict set depth $source [expr {$level + 1}] }
        }
    }
}
set ordered [lsort -integer -index 0 [lmap gate $change_gates {
    list [expr {[dict exists $depth [lindex $gate 0]] ? [dict get $depth [lindex $gate 0]] : 99}] $gate
}]]

foreach entry $ordered {
    set gate [lindex $entry 1]
    lassign $gate name kind inputs output
    set points {}
    foreach term [concat $inputs [list $output]] {
        switch -glob -- $term {
            d:* {
                set register [string range $term 2 end]
                if {![dict exists $register_places $register]} { plan_fail "no register $register" }
                lappend points [dict get $register_places $register]
            }
            f:* { lappend points {*}[function_middle [string range $term 2 end]] }
            p:* { lappend points {*}[function_middle [lindex [split [string range $term 2 end] :] 0]] }
            q:* { lappend points [lrange [dict get $assigned $flop_name] 2 3] }
            g:* {
                if {[dict exists $assigned [string range $term 2 end]]} {
                    lappend points [lrange [dict get $assigned [string range $term 2 end]] 2 3]
                }
            }
        }
    }
    if {![llength $points]} { set points [list $region_middle] }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set moved [llength [lsearch -all -not -exact $inputs tie]]
    dict set assigned $name [take_spare $kind hclk [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}] $moved]
}

# Pick for each function the net nearest its readers
# The distance is taken from the readers' middle to the net's pins, so that
# the rerouted net stays short.
proc net_distance {net x y} {
    global dbu
    set best 1e9
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set best [expr {min($best, hypot($px / double($dbu) - $x, $py / double($dbu) - $y))}]
    }
    return $best
}

set readers {}
foreach gate $change_gates {
    lassign $gate name kind inputs output
    lassign [dict get $assigned $name] spare spare_kind x y
    foreach input $inputs {
        if {[string match f:* $input]} {
            dict lappend readers [string range $input 2 end] [list $x $y]
        } elseif {[string match p:* $input]} {
            dict lappend readers [lindex [split [string range $input 2 end] :] 0] [list $x $y]
        }
    }
}

set chosen {}
dict for {function places} $readers {
    if {![dict exists $candidates $function]} { plan_fail "no net carries $function" }
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    set x [expr {$sum_x / [llength $places]}]
    set y [expr {$sum_y / [llength $places]}]
    set best ""
    set best_key {2 1e9}
    foreach net [dict get $candidates $function] {
        set distance [net_distance $net $x $y]
        set key [list [expr {[net_low $net] ? 0 : 1}] $distance]
        puts [format "eco2 plan: %s candidate %s, %.1f um from its readers, %.1f um long on %s" \
            $function [$net getName] $distance [net_length $net] [join [net_layers $net] " "]]
        if {[lindex $key 0] < [lindex $best_key 0] || ([lindex $key 0] == [lindex $best_key 0] && $distance < [lindex $best_key 1])} {
            set best $net
            set best_key $key
        }
    }
    dict set chosen $function [$best getName]
    puts [format "eco2 plan: %s is net %s, %.1f um from its readers, %.1f um long on %s" \
        $function [$best getName] [lindex $best_key 1] [net_length $best] [join [net_layers $best] " "]]
}

# Write the mapping table
# One line a gate: its spare, cluster and place, and the net on each input
# pin and on the output.
proc input_net {input} {
    global chosen block
    switch -glob -- $input {
        f:* { return [dict get $chosen [string range $input 2 end]] }
        p:* {
            lassign [split [string range $input 2 end] :] function pin
            set net [$block findNet [dict get $chosen $function]]
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set source [[$iterm getInst] findITerm $pin]
                if {$source eq "NULL" || [$source getNet] eq "NULL"} { plan_fail "the driver of $function has no net on $pin" }
                return [[$source getNet] getName]
            }
            plan_fail "nothing drives $function"
        }
        d:* {
            set register [string range $input 2 end]
            return "D:$register"
        }
        q:* { return "QN:[string range $input 2 end]" }
        g:* { return "eco2_[string range $input 2 end]" }
        tie { return tie }
    }
    plan_fail "input $input is not understood"
}

set channel [open $::env(ECO2_MAPPING) w]
puts $channel "# generated by eco/eco2/plan.tcl from [file tail $::env(FLOW_INPUT)] and eco/eco2/change.tcl"
puts $channel "gate,kind,spare,cluster,x,y,pins,output"
foreach gate $change_gates {
    lassign $gate name kind inputs output
    lassign [dict get $assigned $name] spare spare_kind x y
    regexp {^spare_([gh]\d+)_} $spare -> cluster
    set pins {}
    foreach pin [dict get $pins_of $kind] input $inputs {
        lappend pins "$pin=[input_net $input]"
    }
    set output_net [expr {$output eq "new" ? "eco2_$name" : "D:[string range $output 2 end]"}]
    puts $channel [format "%s,%s,%s,%s,%.2f,%.2f,%s,%s" $name $kind $spare $cluster $x $y [join $pins " "] $output_net]
}
lassign [dict get $assigned $flop_name] spare spare_kind x y
regexp {^spare_([gh]\d+)_} $spare -> cluster
puts $channel [format "%s,flop,%s,%s,%.2f,%.2f,D=%s,QN:%s" $flop_name $spare $cluster $x $y [input_net $flop_input] $flop_name]
close $channel
puts "eco2 plan: [llength $change_gates] gates and 1 flop mapped onto spares in $::env(ECO2_MAPPING)"

# Report the existing nets that the change touches
# Each gains or loses a pin and is routed anew, so its wiring in release 2.1
# says which layers the change reaches.
set touched {}
proc note_touched {net role change} {
    global touched
    set name [$net getName]
    if {![dict exists $touched $name]} {
        dict set touched $name [list $net {} {}]
    }
    set entry [dict get $touched $name]
    lset entry 1 [lsort -unique [concat [lindex $entry 1] [list $role]]]
    lset entry 2 [concat [lindex $entry 2] [list $change]]
    dict set touched $name $entry
}

foreach gate $change_gates {
    lassign $gate name kind inputs output
    set inst [$block findInst [lindex [dict get $assigned $name] 0]]
    foreach pin [dict get $pins_of $kind] input $inputs {
        if {$input eq "tie"} continue
        note_touched [[$inst findITerm $pin] getNet] tie "loses [$inst getName]/$pin"
        switch -glob -- $input {
            f:* - p:* { note_touched [$block findNet [input_net $input]] function "gains [$inst getName]/$pin" }
            d:* {
                set register [dict get $registers [string range $input 2 end]]
                note_touched [[$register findITerm D] getNet] next_state "gains [$inst getName]/$pin"
            }
        }
    }
    if {[string match d:* $output]} {
        set register [dict get $registers [string range $output 2 end]]
        note_touched [[$register findITerm D] getNet] next_state "loses [$register getName]/D"
    }
}
set flop [$block findInst [lindex [dict get $assigned $flop_name] 0]]
note_touched [[$flop findITerm D] getNet] tie "loses [$flop getName]/D"
note_touched [[$flop findITerm QN] getNet] scan_chain "gains the lock_next gate's input"
foreach bit $change_revision {
    foreach {cell pin change} {u_low L "loses its loads" u_high H "gains the loads of the tie-low cell"} {
        set inst [$block findInst "u_regs.u_revision.g_bit\\\[$bit\\\].$cell"]
        if {$inst eq "NULL"} { plan_fail "no revision cell u_regs.u_revision.g_bit\[$bit\].$cell" }
        note_touched [[$inst findITerm $pin] getNet] revision $change
    }
}

set channel [open [file join $plan touched.csv] w]
puts $channel "# generated by eco/eco2/plan.tcl from [file tail $::env(FLOW_INPUT)]: existing nets that the change touches, with their release 2.1 wiring"
puts $channel "net,role,change,length_um,layers,above_m4"
set high {}
dict for {name entry} $touched {
    lassign $entry net roles changes
    set above [expr {[net_low $net] ? "no" : "yes"}]
    if {$above eq "yes"} { lappend high $name }
    puts $channel [format "%s,%s,%s,%.1f,%s,%s" $name [join $roles " "] [join $changes "; "] [net_length $net] [join [net_layers $net] " "] $above]
}
close $channel
puts "eco2 plan: [dict size $touched] existing nets touched, [llength $high] of them run above M4: [join $high { }]"
