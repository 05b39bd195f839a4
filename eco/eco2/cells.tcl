# Release 2.2 rewiring of the spares

source [file dirname [info script]]/../../flow/load.tcl
source [file dirname [info script]]/change.tcl

read_kit
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set stage [file rootname $::env(FLOW_OUTPUT)]

proc cells_fail {message} {
    puts "eco2 cells: FAIL $message"
    exit 1
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { cells_fail "no cell $name" }
    return $inst
}

# Index the register file's registers by their RTL names
set registers {}
foreach inst [$block getInsts] {
    if {![string match u_regs.* [$inst getName]]} continue
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
    dict lappend registers $name $inst
}

proc find_register {name} {
    global registers
    if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
        cells_fail "register $name is not found once"
    }
    return [lindex [dict get $registers $name] 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { cells_fail "[$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { cells_fail "[$inst getName]/$pin is not connected" }
    return $net
}

# Read the mapping table
set rows {}
set channel [open $::env(ECO2_MAPPING)]
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "gate,*" $line]} continue
    lappend rows [split $line ","]
}
close $channel
puts "eco2 cells: [llength $rows] rows in the mapping table"

# Resolve every net before any pin moves
# D:REGISTER is the register's old next-state net and QN:lock the QN net of
# the spare flop that becomes LOCK.
set nets {}
set touched {}
foreach row $rows {
    lassign $row gate kind spare
    if {$kind eq "flop"} {
        dict set nets QN:$gate [pin_net [find_inst $spare] QN]
    }
}
foreach row $rows {
    lassign $row gate kind spare cluster x y pins output
    foreach connection [concat [split $pins " "] [list Y=$output]] {
        set name [lindex [split $connection "="] 1]
        if {$name eq "tie" || [dict exists $nets $name]} continue
        if {[string match D:* $name]} {
            dict set nets $name [pin_net [find_register [string range $name 2 end]] D]
        } elseif {[string match eco2_* $name]} {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
            dict set nets $name $net
        } elseif {![string match QN:* $name]} {
            set net [$block findNet $name]
            if {$net eq "NULL"} { cells_fail "no net $name" }
            dict set nets $name $net
        }
    }
}

# Move a pin to a net, noting both nets as touched
# The spares' tie nets and the revision nets are dont_touch as well, so a
# net's flag is cleared for the move and set back after it.
proc move_pin {iterm net} {
    global touched lost gained
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} return
        dict set touched [$old getName] 1
        dict lappend lost [$old getName] $pin
        set keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $keep
    }
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $keep
    dict set touched [$net getName] 1
    dict lappend gained [$net getName] $pin
}
set lost {}
set gained {}

# Rewire each spare gate
# The spares are dont_touch, which stops a reconnection, so it is cleared on
# the cell for the change and set again after it.
foreach row $rows {
    lassign $row gate kind spare cluster x y pins output
    set inst [find_inst $spare]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach connection [split $pins " "] {
        lassign [split $connection "="] pin name
        if {$name eq "tie"} continue
        move_pin [$inst findITerm $pin] [dict get $nets $name]
    }
    if {$kind eq "flop"} {
        puts "eco2 cells: $gate on $spare, D on [[dict get $nets [lindex [split $pins =] 1]] getName]"
        $inst setDoNotTouch $keep
        continue
    }
    set out [dict get $nets $output]
    if {[string match D:* $output]} {
        # Give the register's D pin the gate's new net
        set register [find_register [string range $output 2 end]]
        set new [odb::dbNet_create $block eco2_$gate]
        move_pin [$register findITerm D] $new
        set out $new
    }
    move_pin [$inst findITerm Y] $out
    $inst setDoNotTouch $keep
    puts "eco2 cells: $gate on $spare ([[$inst getMaster] getName]), Y on [$out getName]"
}

# Move each REVISION bit to its pair's tie-high cell
foreach bit $change_revision {
    set high [find_inst "u_regs.u_revision.g_bit\[$bit\].u_high"]
    set low [find_inst "u_regs.u_revision.g_bit\[$bit\].u_low"]
    set low_net [pin_net $low L]
    set high_net [pin_net $high H]
    foreach inst [list $high $low] {
        $inst setDoNotTouch 0
    }
    set moved 0
    foreach iterm [$low_net getITerms] {
        if {[$iterm getInst] eq $low} continue
        set load [$iterm getInst]
        set keep [$load isDoNotTouch]
        $load setDoNotTouch 0
        move_pin $iterm $high_net
        $load setDoNotTouch $keep
        incr moved
    }
    foreach inst [list $high $low] {
        $inst setDoNotTouch 1
    }
    puts "eco2 cells: REVISION bit $bit moved from [$low_net getName] to [$high_net getName], $moved pins"
}

# Check that no change cell is left open
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
    }
    incr drivers [llength [$net getBTerms]]
    if {$drivers != 1} {
        cells_fail "net $name has $drivers drivers"
    }
}

# Save the rewired design and the touched nets
# Each touched net is listed with its release 2.1 wire length and the pins
# that it gained and lost; the routing stage keeps the wires of existing nets
# and adds to them.
set channel [open $stage.nets w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    puts $channel [list $name $length \
        [expr {[dict exists $gained $name] ? [dict get $gained $name] : {}}] \
        [expr {[dict exists $lost $name] ? [dict get $lost $name] : {}}]]
}
close $channel
puts "eco2 cells: [dict size $touched] nets touched, listed in $stage.nets"
write_db $::env(FLOW_OUTPUT)
write_def $stage.def
puts "eco2 cells: wrote $::env(FLOW_OUTPUT) and $stage.def"
