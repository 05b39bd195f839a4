# Scan stitching by location

source [file dirname [info script]]/load.tcl
read_checkpoint $::env(FLOW_INPUT)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Trace a clock pin back through buffers and gates to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [$term getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set next "NULL"
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { set next $input; break }
        }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return ""
}

# Sort the scan flops by clock
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set entry [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    switch $port {
        clk { lappend core_flops $entry }
        hclk { lappend fabric_flops $entry }
        default { error "scan stitch: [$inst getName] is clocked from '$port'" }
    }
}
puts "scan stitch: [llength $core_flops] clk flops, [llength $fabric_flops] hclk flops"

# Order flops in bands, alternating direction, to keep each hop short
set band_height 5.4
proc snake {flops} {
    global band_height
    set keyed {}
    foreach entry $flops {
        lassign $entry inst x y
        set band [expr {int($y / $band_height)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $entry]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

# Split the clk flops into columns of equal count, one chain each
set core_chains [expr {$scan_chains - 1}]
set by_x [lsort -real -index 1 $core_flops]
set per_chain [expr {int(ceil(double([llength $by_x]) / $core_chains))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set column [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    dict set chains $chain [snake $column]
}
dict set chains $scan_fabric_chain [snake $fabric_flops]

# Keep synchronizer first stages off the chain ends
# The last flop of a chain drives a scan output, and a first stage must feed
# only its second stage.
dict for {chain flops} $chains {
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match $scan_first_stage_pattern [[lindex $flops $index 0] getName]]} break
    }
    if {$index < 0} { error "scan stitch: chain $chain holds only first stages" }
    if {$index != $last} {
        set moved [lindex $flops $index]
        set flops [concat [lreplace $flops $index $index] [list $moved]]
        dict set chains $chain $flops
    }
}

# Connect a port to a net, cutting it from any other
proc port_net {name} {
    global block
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Find the cell that drives a net
proc port_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Remove the tie or buffer cells that the tied-off scan outputs leave unread
proc drop_unread {net} {
    while {$net ne "NULL"} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads || [llength [$net getBTerms]]} return
        set driver [port_driver $net]
        set next "NULL"
        if {$driver ne ""} {
            set input [$driver findITerm A]
            if {$input ne "NULL"} { set next [$input getNet] }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# Stitch each chain from scan_in to scan_out
# Each scan output keeps the port buffer that synthesis gave its tie-off,
# now driven by the last flop of the chain.
dict for {chain flops} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach entry $flops {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set driver [port_driver [$out getNet]]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set constant [$input getNet]
        $input disconnect
        $input connect $previous
    } else {
        set constant [$out getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
        set port_side [odb::dbNet_create $block "scan_out_$chain"]
        $out disconnect
        $out connect $port_side
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_side
    }
    drop_unread $constant
    set length 0.0
    set start [lindex $flops 0]
    foreach entry [lrange $flops 1 end] {
        set length [expr {$length + abs([lindex $entry 1] - [lindex $start 1]) + abs([lindex $entry 2] - [lindex $start 2])}]
        set start $entry
    }
    puts [format "scan stitch: chain %d holds %d flops, %.0f um of hops, ends on %s" \
        $chain [llength $flops] $length [[lindex $flops end 0] getName]]
}

# Save the stitched design
write_db $::env(FLOW_OUTPUT)
puts "scan stitch: wrote $::env(FLOW_OUTPUT)"
