# Release 1.1 change on the finished 1.0 layout

source [file dirname [info script]]/../../flow/load.tcl
source [file dirname [info script]]/../../scripts/report_stage.tcl

# Read the finished design at the slow and fast corners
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
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set output [file rootname $::env(FLOW_OUTPUT)]
set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports

# Index the registers by their RTL names
# A register keeps its RTL name with the synthesis suffix ($_DFF_P_ and the
# like), and the synchronizer cells keep their instance names. The database
# escapes the brackets of a bus bit, which the index leaves out.
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm QN] eq "NULL"} continue
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
    if {[dict exists $registers $name]} { error "eco1: register $name found twice" }
    dict set registers $name $inst
}
puts "eco1: [dict size $registers] registers indexed"

proc register {name} {
    global registers
    if {![dict exists $registers $name]} { error "eco1: no register $name" }
    return [dict get $registers $name]
}

# Find the nets that the change reads
# A register output is its QN net, so it carries the complement of the
# register's value. A D net carries the 1.0 next state. A port is read behind
# its port buffer, so that the port keeps its single load.
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco1: [$inst getName]/$pin is not connected" }
    return $net
}

proc inverted {name} { pin_net [register $name] QN }
proc next_state {name} { pin_net [register $name] D }

proc port {name} {
    global block
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "eco1: no port $name" }
    set net [$term getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { return [pin_net $inst Y] }
    }
    return $net
}

# Add a cell and wire its pins
# Each input is given as a net; the output gets a new net of the given name.
set added {}
proc add_cell {name master inputs output_net} {
    global db block added
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "eco1: no cell $master" }
    set inst [odb::dbInst_create $block $cell $name]
    foreach {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco1: $master has no pin $pin" }
        $iterm connect $net
    }
    set net [odb::dbNet_create $block $output_net]
    set output [expr {[$cell findMTerm Y] ne "NULL" ? "Y" : "QN"}]
    [$inst findITerm $output] connect $net
    lappend added $inst
    return $net
}

# Cells of the change, all of the design's low-Vt kind
set cell_of {
    INV INVx1_ASAP7_75t_L AND2 AND2x2_ASAP7_75t_L AND3 AND3x1_ASAP7_75t_L AND4 AND4x1_ASAP7_75t_L
    AND5 AND5x1_ASAP7_75t_L OR2 OR2x2_ASAP7_75t_L OR5 OR5x1_ASAP7_75t_L NOR2 NOR2x1_ASAP7_75t_L
    NOR3 NOR3x1_ASAP7_75t_L XOR2 XOR2x2_ASAP7_75t_L AO21 AO21x1_ASAP7_75t_L AOI21 AOI21x1_ASAP7_75t_L
    AO22 AO22x1_ASAP7_75t_L FLOP SDFHx1_ASAP7_75t_L
}
set pins_of {
    INV {A} AND2 {A B} AND3 {A B C} AND4 {A B C D} AND5 {A B C D E} OR2 {A B} OR5 {A B C D E}
    NOR2 {A B} NOR3 {A B C} XOR2 {A B} AO21 {A1 A2 B} AOI21 {A1 A2 B} AO22 {A1 A2 B1 B2}
}

proc logic {function name args} {
    global cell_of pins_of
    set inputs {}
    foreach pin [dict get $pins_of $function] net $args {
        if {$pin eq "" || $net eq ""} { error "eco1: $name needs [llength [dict get $pins_of $function]] inputs" }
        lappend inputs $pin $net
    }
    return [add_cell eco1_${name}_gate [dict get $cell_of $function] $inputs eco1_$name]
}

# Read the design's own nets
set hrst [pin_net [register u_fabric_reset.u_stage2] QN]
foreach bit {2 3 4 5 6} {
    set addr_n($bit) [inverted u_regs.addr_q\[$bit\]]
    set haddr($bit) [port ahb_haddr\[$bit\]]
}
set hwdata2 [port ahb_hwdata\[2\]]
set data_write_n [inverted u_regs.data_write]
set hreadyout_n [inverted u_regs.ahb_hreadyout]
set hresp_n [inverted u_regs.ahb_hresp]
set hreadyout_next [next_state u_regs.ahb_hreadyout]
set data_write_next [next_state u_regs.data_write]

# Decode IRQ_EN and IRQ_STATUS in the stored address
set addr_3_2 [logic NOR2 addr_3_2 $addr_n(3) $addr_n(2)]
set addr_irq_en [logic AND4 addr_irq_en $addr_n(6) $addr_n(5) $addr_n(4) $addr_3_2]
set addr_4 [logic INV addr_4 $addr_n(4)]
set addr_irq_status [logic AND5 addr_irq_status $addr_n(6) $addr_n(5) $addr_4 $addr_n(3) $addr_n(2)]
set data_write [logic INV data_write $data_write_n]
set write_irq_en [logic AND2 write_irq_en $addr_irq_en $data_write]
set write_irq_status [logic AND2 write_irq_status $addr_irq_status $data_write]

# Add IRQ_EN.ERROR
# The flop is placed and clocked beside IRQ_EN.ABORT, and takes its place in the hclk chain.
set irq_en_error_n [odb::dbNet_create $block eco1_irq_en_error_n]
set keep_irq_en [logic NOR2 keep_irq_en $write_irq_en $irq_en_error_n]
set irq_en_next_n [logic AOI21 irq_en_next_n $write_irq_en $hwdata2 $keep_irq_en]
set irq_en_error_next [logic NOR2 irq_en_error_next $irq_en_next_n $hrst]

# Add IRQ_STATUS.ERROR
# The event is the done event with the block's AXI error, and it wins over a
# clear in the same cycle. The reset is applied last, so the done event's own
# reset term is left out.
set irq_status_error_n [odb::dbNet_create $block eco1_irq_status_error_n]
set keep_irq_status [logic AOI21 keep_irq_status $write_irq_status $hwdata2 $irq_status_error_n]
set done_toggled [logic XOR2 done_toggled [inverted u_regs.u_done_sync.stage2] [inverted u_regs.done_seen]]
set running_error [logic NOR2 running_error [inverted u_regs.running] [inverted u_link.held_axi_error]]
set error_event [logic AND5 error_event $done_toggled [inverted u_regs.u_core_reset_sync.stage2] \
    [inverted u_regs.quiet_count\[0\]] [inverted u_regs.quiet_count\[1\]] $running_error]
set irq_status_next_n [logic NOR2 irq_status_next_n $keep_irq_status $error_event]
set irq_status_error_next [logic NOR2 irq_status_error_next $irq_status_next_n $hrst]

# Add ERROR to the interrupt
set irq_next [logic AO21 irq_next $irq_en_error_next $irq_status_error_next [next_state u_regs.irq]]

# Decode the transfer's index 0, 3 and 4
# The address comes from the stored address phase while a response waits and
# from the port otherwise. The reset term of that choice is left out, because
# every read data bit is 0 in reset.
set waiting [logic AND2 waiting $hreadyout_n $hresp_n]
set waiting_n [logic INV waiting_n $waiting]
set addr_zero [logic AND5 addr_zero $addr_n(6) $addr_n(5) $addr_n(4) $addr_n(3) $addr_n(2)]
set haddr_any [logic OR5 haddr_any $haddr(6) $haddr(5) $haddr(4) $haddr(3) $haddr(2)]
set haddr_zero [logic NOR2 haddr_zero $waiting $haddr_any]
set read_id [logic AO21 read_id $waiting $addr_zero $haddr_zero]
set read_id_n [logic INV read_id_n $read_id]
set haddr_6_5_4 [logic NOR3 haddr_6_5_4 $haddr(6) $haddr(5) $haddr(4)]
set haddr_irq_en [logic AND3 haddr_irq_en $haddr_6_5_4 $haddr(3) $haddr(2)]
set haddr_6_5_3 [logic NOR3 haddr_6_5_3 $haddr(6) $haddr(5) $haddr(3)]
set haddr_2_n [logic INV haddr_2_n $haddr(2)]
set haddr_irq_status [logic AND3 haddr_irq_status $haddr_6_5_3 $haddr(4) $haddr_2_n]

# Raise the ID revision from 0x01 to 0x02
# At index 0 the 1.0 read data bit 0 is the read's OKAY and bit 1 is 0, so
# the two bits swap there.
set hrdata0_next [next_state u_regs.ahb_hrdata\[0\]]
set hrdata1_next [next_state u_regs.ahb_hrdata\[1\]]
set id_bit0 [logic AND2 id_bit0 $hrdata0_next $read_id_n]
set id_bit1 [logic AO21 id_bit1 $hrdata0_next $read_id $hrdata1_next]

# Read the ERROR bits in bit 2
# A read is answered with data when it is decided, OKAY and not a write. Both
# come from the 1.0 response flops' next state.
set stored_error_bits [logic AO22 stored_error_bits $addr_irq_en $irq_en_error_next $addr_irq_status $irq_status_error_next]
set port_error_bits [logic AO22 port_error_bits $haddr_irq_en $irq_en_error_next $haddr_irq_status $irq_status_error_next]
set error_bits [logic AO22 error_bits $waiting $stored_error_bits $waiting_n $port_error_bits]
set take [logic AND3 take [port ahb_hsel] [port ahb_htrans\[1\]] [port ahb_hready]]
set decided [logic OR2 decided $take $waiting]
set read_okay [logic NOR2 read_okay $hrst $data_write_next]
set read_data [logic AND3 read_data $read_okay $decided $hreadyout_next]
set hrdata2_next [logic AO21 hrdata2_next $read_data $error_bits [next_state u_regs.ahb_hrdata\[2\]]]

# Add the two flops
# Each is named as its twin with bit 2, as synthesis names the register, stands in front of its twin
# in the hclk chain and hangs on the twin's clock leaf.
proc add_flop {twin next inverted_net} {
    global cell_of added
    set twin_inst [register $twin]
    set name [string map [list {[1]} {[2]} {\[1\]} {\[2\]}] [$twin_inst getName]]
    set inst [add_cell_flop $name [dict get $cell_of FLOP]]
    [$inst findITerm D] connect $next
    [$inst findITerm QN] connect $inverted_net
    [$inst findITerm CLK] connect [pin_net $twin_inst CLK]
    [$inst findITerm SE] connect [pin_net $twin_inst SE]
    set chain_in [pin_net $twin_inst SI]
    [$twin_inst findITerm SI] disconnect
    [$inst findITerm SI] connect $chain_in
    [$twin_inst findITerm SI] connect $inverted_net
    puts "eco1: added $name on [[pin_net $twin_inst CLK] getName] ahead of $twin in the chain"
    return $inst
}

proc add_cell_flop {name master} {
    global db block added
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend added $inst
    return $inst
}

set irq_en_flop [add_flop u_regs.irq_en\[1\] $irq_en_error_next $irq_en_error_n]
set irq_status_flop [add_flop u_regs.irq_status\[1\] $irq_status_error_next $irq_status_error_n]

# Move the changed registers onto the new next states
foreach {name next} [list u_regs.ahb_hrdata\[0\] $id_bit0 u_regs.ahb_hrdata\[1\] $id_bit1 \
        u_regs.ahb_hrdata\[2\] $hrdata2_next u_regs.irq $irq_next] {
    set iterm [[register $name] findITerm D]
    $iterm disconnect
    $iterm connect $next
    puts "eco1: [[register $name] getName] now takes [$next getName]"
}
puts "eco1: [llength $added] cells added"

# Place the new cells beside what they connect to
# Fill is taken out and every 1.0 cell is locked, so that the legalizer moves
# only the new cells into free sites. The finish stage fills the rows again.
remove_fillers
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set anchors {}
foreach inst $added {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "CLK"} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[$other_inst getPlacementStatus] ni {PLACED LOCKED FIRM} || $other_inst in $added} continue
            if {[[$other_inst getMaster] isBlock] || [$net getName] in [list [$hrst getName]]} continue
            lappend points [centre $other_inst]
        }
    }
    dict set anchors $inst $points
}
set all_points [concat {*}[dict values $anchors]]
foreach inst $added {
    set points [dict get $anchors $inst]
    if {![llength $points]} { set points $all_points }
    set x [expr {round([::tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# List the new cells with their places
set channel [open $output.cells w]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $channel [format "%-40s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $channel
puts "eco1: wrote $output.cells"

write_db $::env(FLOW_OUTPUT)
puts "eco1: wrote $::env(FLOW_OUTPUT)"
