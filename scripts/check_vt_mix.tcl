# Threshold voltage mix

set def [lindex $argv 0]
set limit 35.0

proc fail {message} {
    puts "vt mix: FAIL $message"
    exit 1
}

if {$def eq "" || ![file exists $def]} { fail "no DEF $def" }
puts "vt mix: reading $def"

# Count the components by flavor
set channel [open $def]
set in_components 0
set declared -1
set counts [dict create SL 0 L 0 R 0]
set physical 0
set macros 0
set other {}
while {[gets $channel line] >= 0} {
    if {!$in_components} {
        if {[regexp {^COMPONENTS\s+(\d+)} $line -> declared]} { set in_components 1 }
        continue
    }
    if {[string match "END COMPONENTS*" $line]} break
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} continue

    # Leave taps, fill and decap out, as the placement figures do
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { incr physical; continue }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
        dict incr counts $flavor
    } elseif {[string match fake* $master]} {
        incr macros
    } else {
        dict incr other $master
    }
}
close $channel

set read [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R] + $physical + $macros + [::tcl::mathop::+ 0 {*}[dict values $other]]}]
if {$declared < 0} { fail "no COMPONENTS section in $def" }
if {$read != $declared} { fail "read $read components of the $declared that the DEF declares" }
if {[dict size $other]} { fail "cells of no known flavor: [dict keys $other]" }

set cells [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {$cells == 0} { fail "no standard cells in $def" }
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts "vt mix: [dict get $counts SL] SLVT, [dict get $counts L] LVT, [dict get $counts R] RVT of $cells standard cells"
puts "vt mix: $physical tap, fill and decap cells and $macros macros not counted"

# Report
if {$share > $limit} { fail [format "SLVT is %.2f%% of the standard cells, over %.0f%%" $share $limit] }
puts [format "vt mix: pass, SLVT is %.2f%% of the standard cells, at most %.0f%%" $share $limit]
