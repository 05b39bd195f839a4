# Scan flop swap

source [file dirname [info script]]/load.tcl
read_checkpoint $::env(FLOW_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en_net
}

# Replace each plain flop by its scan twin
# The kit has no working scan replacement, so each flop is rebuilt under its
# own name with the same D, CLK and QN nets. The asynchronous reset flops of
# the reset synchronizers have no twin and stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_swap $plain]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $plain]] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en_net
    incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped"

# Count what stays out
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDF* [$master getName]] && ![$master isBlock]} {
        puts "scan swap: kept [$inst getName] ([$master getName])"
        incr kept
    }
}
puts "scan swap: $kept flops kept out of the chains"

# Save the swapped design
write_db $::env(FLOW_OUTPUT)
puts "scan swap: wrote $::env(FLOW_OUTPUT)"
