# SLVT share by unit
# Registers and macros carry their unit in their names; the combinational
# cells of a flat netlist do not, so each is given the unit of the first
# register, macro or port that its output reaches, following its first load.
# The planned scan_en tree, the clock trees and the spare field are counted
# as units of their own. Taps, fill and decap are left out, as the Vt mix check does.

source [file dirname [info script]]/../flow/load.tcl

set odb $::env(CHECK_ODB)
set out_file $::env(CHECK_TABLE)

proc fail {message} {
    puts "vt units: FAIL $message"
    exit 1
}
if {![file exists $odb]} { fail "no database $odb" }
read_kit
read_db $odb
set block [ord::get_db_block]

# The unit that a name gives, or "" for an anonymous cell
proc unit_of_name {name} {
    set name [string map {\\ ""} $name]
    if {[string match clkbuf* $name] || [string match clknet* $name]} { return "clock trees" }
    if {[string match scan_en_tree* $name]} { return "scan_en tree" }
    if {[string match spare_* $name]} { return "spares" }
    if {![regexp {^([A-Za-z0-9_]+)(\[[0-9]+\])?\.} $name -> base index]} { return "" }
    if {$base eq "g_lane"} { return "lanes" }
    if {$base in {u_core_reset u_fabric_reset}} { return "reset synchronizers" }
    return [string map {u_ ""} $base]
}

# Follow first loads to a named cell or a port
set memo [dict create]
proc unit_of {inst} {
    global memo
    set chain {}
    set unit ""
    for {set depth 0} {$depth < 200} {incr depth} {
        set name [$inst getName]
        if {[dict exists $memo $name]} { set unit [dict get $memo $name]; break }
        set named [unit_of_name $name]
        if {$named ne "" && ([[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || $named in {"clock trees" "scan_en tree" "spares"})} {
            set unit $named
            break
        }
        lappend chain $name
        set next ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getBTerms]]} { set unit "ports"; break }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} { set next [$load getInst]; break }
            }
            break
        }
        if {$unit ne ""} break
        if {$next eq ""} { set unit "unloaded"; break }
        set inst $next
    }
    if {$unit eq ""} { set unit "unresolved" }
    foreach name $chain { dict set memo $name $unit }
    return $unit
}

set counts [dict create]
set total 0
set total_slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} { fail "cell [$inst getName] of no known flavor ($master)" }
    set unit [unit_of $inst]
    dict update counts $unit entry {
        if {![info exists entry]} { set entry {0 0} }
        lassign $entry cells slvt
        incr cells
        if {$flavor eq "SL"} { incr slvt }
        set entry [list $cells $slvt]
    }
    incr total
    if {$flavor eq "SL"} { incr total_slvt }
}
if {$total == 0} { fail "no standard cells in $odb" }
if {[dict exists $counts unresolved]} { fail "[lindex [dict get $counts unresolved] 0] cells reach no register, macro or port in 200 steps" }

set channel [open $out_file w]
puts $channel [format "%-22s %8s %8s %7s" unit cells SLVT share]
foreach unit [lsort [dict keys $counts]] {
    lassign [dict get $counts $unit] cells slvt
    set line [format "%-22s %8d %8d %6.1f%%" $unit $cells $slvt [expr {100.0 * $slvt / $cells}]]
    puts $channel $line
    puts "vt units: $line"
}
set line [format "%-22s %8d %8d %6.1f%%" all $total $total_slvt [expr {100.0 * $total_slvt / $total}]]
puts $channel $line
close $channel
puts "vt units: $line"
puts "vt units: wrote $out_file from [file tail $odb]"
