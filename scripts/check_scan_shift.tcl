# Scan shift preparation

set netlist [lindex $argv 0]
set work [lindex $argv 1]
set chains 8
set kit $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set own_models {ICGx2_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L}

proc fail {message} {
    puts "scan: FAIL $message"
    exit 1
}

if {![file exists $netlist]} { fail "no netlist $netlist" }
file mkdir $work

# Read the instances of the netlist
puts "scan: reading $netlist"
set channel [open $netlist]
set text [read $channel]
close $channel
set masters {}
set loads {}
set instances 0
foreach statement [split $text ";"] {
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} $statement -> master name body]} continue
    if {$master in {module input output wire inout assign}} continue
    incr instances
    dict incr masters $master
    foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(\s*([^(){},]*?)\s*\)} $body] {
        if {$net eq ""} continue
        if {$pin in {Y QN Q GCLK CON SN L H}} {
            dict lappend outputs $name $pin $net
        } else {
            dict lappend loads $net [list $name $master $pin]
        }
    }
}
unset text
puts "scan: $instances instances of [dict size $masters] cell kinds"
if {$instances == 0} { fail "no instances read from $netlist" }

# Follow a net to the next scan input, through buffers and inverters
# Repair can split a scan net into several buffered branches, so every branch is searched.
proc next_stage {net chain} {
    global loads outputs
    set pending [list [list $net 0]]
    set found {}
    set ended 0
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        if {$net eq "scan_out\[$chain\]"} { set ended 1; set end_inversions $inversions }
        foreach load [expr {[dict exists $loads $net] ? [dict get $loads $net] : {}}] {
            lassign $load name master pin
            if {$pin eq "SI"} {
                lappend found [list $name $master $inversions]
            } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
                set step [expr {[string match INV* $master] ? 1 : 0}]
                lappend pending [list [dict get [dict get $outputs $name] Y] [expr {$inversions + $step}]]
            }
        }
    }
    if {[llength $found] > 1} { fail "chain $chain forks into [llength $found] scan inputs" }
    if {[llength $found] == 1} {
        lassign [lindex $found 0] name master inversions
        if {$ended} { fail "chain $chain reaches scan_out\[$chain\] before $name" }
        return [list flop $name $master $inversions]
    }
    if {$ended} { return [list end "scan_out\[$chain\]" {} $end_inversions] }
    return [list end $net {} 0]
}

# Trace the chains
set total_flops 0
set plusargs {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net "scan_in\[$chain\]"
    set length 0
    set inversions 0
    set reached ""
    while {1} {
        lassign [next_stage $net $chain] kind name master count
        incr inversions $count
        if {$kind eq "end"} { set reached $name; break }
        incr length
        if {![string match SDF* $master]} { fail "chain $chain enters $master $name" }
        if {[string match {*QN*} [dict get $outputs $name]]} {
            incr inversions
            set net [dict get [dict get $outputs $name] QN]
        } else {
            set net [dict get [dict get $outputs $name] Q]
        }
        if {$length > 100000} { fail "chain $chain does not end" }
    }
    if {$reached ne "scan_out\[$chain\]"} { fail "chain $chain ends on net $reached, not scan_out\[$chain\]" }
    if {$length == 0} { fail "chain $chain holds no flop" }
    set parity [expr {$inversions % 2}]
    puts "scan: chain $chain holds $length flops, [expr {$parity ? "inverting" : "not inverting"}] ($inversions inversions)"
    lappend plusargs "+length$chain=$length" "+invert$chain=$parity"
    incr total_flops $length
}

# Count the scan flops that no chain holds
set scan_flops 0
dict for {master count} $masters {
    if {[string match SDF* $master]} { incr scan_flops $count }
}
puts "scan: $total_flops of $scan_flops scan flops are in the chains"
if {$total_flops != $scan_flops} { fail "[expr {$scan_flops - $total_flops}] scan flops are in no chain" }

# Write the cell models under their kit names
# The kit ships models for RVT cells only, so each LVT and SLVT cell gets a
# copy of its RVT module under its own name.
set sources {}
foreach file [glob $kit/asap7sc7p5t_*.v $kit/empty.v] {
    set channel [open $file]
    lappend sources [read $channel]
    close $channel
}
set source_text [join $sources \n]
set kit_modules {}
foreach chunk [split [string map {endmodule \x01} $source_text] \x01] {
    if {[regexp {(module\s+(\w+)[^\x01]*)$} $chunk -> body kit_name]} {
        dict set kit_modules $kit_name "$body\nendmodule"
    }
}
set models [open $work/cells.v w]
puts $models "`timescale 1ns/10ps"
set primitive_seen {}
foreach chunk [split [string map {endprimitive \x01} $source_text] \x01] {
    if {![regexp {(primitive\s+(\w+)[^\x01]*)$} $chunk -> body primitive_name]} continue
    if {[dict exists $primitive_seen $primitive_name]} continue
    dict set primitive_seen $primitive_name 1
    puts $models "$body\nendprimitive\n"
}
set written 0
dict for {master count} $masters {
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavor]} continue
    if {$master in $own_models} continue
    set kit_name ${base}_ASAP7_75t_R
    if {![dict exists $kit_modules $kit_name]} { fail "no kit model for $master" }
    puts $models "`celldefine\n[string map [list $kit_name $master] [dict get $kit_modules $kit_name]]\n`endcelldefine\n"
    incr written
}
close $models
puts "scan: wrote $written cell models to $work/cells.v"

# Write the chain figures for the testbench
set channel [open $work/chains.f w]
puts $channel [join $plusargs \n]
close $channel
puts "scan: wrote $work/chains.f"
