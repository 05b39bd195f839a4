# Pass-through stages

source [file dirname [info script]]/../flow/load.tcl
read_kit
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
puts "pass-through: [file tail $::env(CHECK_ODB)]"

proc master_of {iterm} {
    [[$iterm getInst] getMaster] getName
}

proc is_buffer {master} {
    regexp {^(BUF|HB|INV|CKINV)} $master
}

proc is_inverter {master} {
    regexp {^(INV|CKINV)} $master
}

proc is_rising_flop {master} {
    regexp {^(SDFH|DFFH|DFFASRH)} $master
}

proc is_sequential {master} {
    regexp {^(SDF|DFF|DHL|DLL|ICG)} $master
}

# Return the output pin that drives a net, or the port name
proc driver_of {net} {
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { return [list port [$term getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return [list none ""]
}

proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    $iterm getNet
}

# Follow a clock pin back to its port through buffers and inverters
proc clock_root {inst} {
    set net [input_net $inst CLK]
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lassign [driver_of $net] kind item
        if {$kind eq "port"} { return [list $item $inversions] }
        if {$kind eq "none"} { return [list undriven $inversions] }
        set master [master_of $item]
        if {![is_buffer $master]} { return [list $master $inversions] }
        if {[is_inverter $master]} { incr inversions }
        set net [input_net [$item getInst] A]
    }
    return [list deep $inversions]
}

# Trace an output bit back to its input port
proc trace_bit {output} {
    global block
    set term [$block findBTerm $output]
    if {$term eq "NULL"} { return [list fault "no port $output"] }
    set net [$term getNet]
    set flops {}
    set inversions 0
    set buffers 0
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        lassign [driver_of $net] kind item
        if {$kind eq "port"} {
            return [list ok $item $flops $inversions $buffers]
        }
        if {$kind eq "none"} { return [list fault "undriven net [$net getName]"] }
        set inst [$item getInst]
        set master [master_of $item]
        if {[is_rising_flop $master]} {
            if {[[$item getMTerm] getName] ni {Q QN}} { return [list fault "$master [$inst getName] drives from [[$item getMTerm] getName]"] }
            if {[[$item getMTerm] getName] eq "QN"} { incr inversions }
            lappend flops $inst
            set net [input_net $inst D]
        } elseif {[is_sequential $master]} {
            return [list fault "$master [$inst getName] is a sequential element other than a rising-edge flop"]
        } elseif {[is_buffer $master]} {
            if {[is_inverter $master]} { incr inversions }
            incr buffers
            set net [input_net $inst A]
        } else {
            return [list fault "$master [$inst getName] on the path"]
        }
    }
    return [list fault "path too deep"]
}

# Check every bit
set bits {}
for {set i 0} {$i < 256} {incr i} { lappend bits "data\[$i\]" }
lappend bits valid
for {set i 0} {$i < 8} {incr i} { lappend bits "side\[$i\]" }

set faults {}
set checked 0
set most_buffers 0
set stage_names {}
foreach bit $bits {
    lassign [trace_bit pt_out_$bit] status source flops inversions buffers
    incr checked
    if {$status ne "ok"} { lappend faults "pt_out_$bit: $source"; continue }
    if {$source ne "pt_in_$bit"} { lappend faults "pt_out_$bit comes from $source"; continue }
    if {[llength $flops] != 2} { lappend faults "pt_out_$bit passes [llength $flops] flops"; continue }
    if {$inversions % 2} { lappend faults "pt_out_$bit is inverted ($inversions inversions)"; continue }
    foreach flop $flops {
        lassign [clock_root $flop] root clock_inversions
        if {$root ne "clk" || $clock_inversions % 2} {
            lappend faults "[$flop getName] clocked from $root with $clock_inversions inversions"
        }
    }
    if {$buffers > $most_buffers} { set most_buffers $buffers }
    if {$bit eq "data\[0\]" || $bit eq "valid"} {
        puts "pass-through: pt_in_$bit -> [[lindex $flops 1] getName] -> [[lindex $flops 0] getName] -> pt_out_$bit"
    }
}
puts "pass-through: $checked bits traced, at most $most_buffers buffers and inverters on one bit"
foreach fault [lrange $faults 0 19] {
    puts "pass-through: $fault"
}

# Report
if {$checked != 265} {
    puts "pass-through: FAIL only $checked bits traced"
    exit 1
}
if {[llength $faults]} {
    puts "pass-through: FAIL [llength $faults] bits do not pass exactly two clk stages"
    exit 1
}
puts "pass-through: pass, all 265 bits reach their outputs through exactly two rising-edge clk flops and only buffers or inverters"
