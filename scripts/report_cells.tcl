# Cells by unit

source [file dirname [info script]]/../flow/load.tcl
read_kit
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Group cells by the unit in their name
set units {}
set slvt 0
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* [$master getName]]} {
        continue
    } else {
        set kind cell
        incr total
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    if {[regexp {^(g_lane)\[\d+\]} $name -> unit] || [regexp {^(u_[a-z_]+)[.\[]} $name -> unit]} {
    } elseif {[regexp {\$_(DFF|SDFF)} $name] || [string match *_DFF_* $name]} {
        set unit top
    } else {
        set unit unnamed
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr units "$unit $kind"
    if {![dict exists $units "$unit area"]} { dict set units "$unit area" 0.0 }
    dict set units "$unit area" [expr {[dict get $units "$unit area"] + ($kind eq "cell" ? $area : 0)}]
    if {[$master isSequential] && ![$master isBlock]} { dict incr units "$unit flops" }
}

puts [format "%-14s %8s %8s %10s %7s" unit cells flops "area um2" macros]
set names [lsort -unique [lmap key [dict keys $units] { lindex $key 0 }]]
foreach unit $names {
    set get [list apply {{units key} { expr {[dict exists $units $key] ? [dict get $units $key] : 0} }} $units]
    puts [format "%-14s %8d %8d %10.1f %7d" $unit [{*}$get "$unit cell"] [{*}$get "$unit flops"] [{*}$get "$unit area"] [{*}$get "$unit macro"]]
}
puts [format "cells %d, SLVT %d (%.1f%%)" $total $slvt [expr {100.0 * $slvt / max($total, 1)}]]
