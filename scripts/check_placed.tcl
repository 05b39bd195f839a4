# Placed design check

source [file dirname [info script]]/../flow/load.tcl
read_kit
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc result {name ok detail} {
    global failures
    puts "check: [expr {$ok ? "pass" : "FAIL"}] $name ($detail)"
    if {!$ok} { incr failures }
}

# Read the constraints, noting every query that finds nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::found_$command
    proc ::$command {args} [string map [list NAME $command] {
        set found [::found_NAME {*}$args]
        if {[llength $found] == 0} { lappend ::unmatched "NAME $args" }
        if {[llength $args] && [lsearch -regexp $args {^-(of_objects|filter|regexp)}] < 0} {
            set options [lrange $args 0 end-1]
            foreach pattern [lindex $args end] {
                if {[llength [::found_NAME {*}$options $pattern]] == 0} { lappend ::unmatched "NAME $pattern" }
            }
        }
        return $found
    }]
}
foreach file $::env(CHECK_SDC) {
    read_sdc $file
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::found_$command ::$command
}
result constraints_match [expr {[llength $unmatched] == 0}] \
    [expr {[llength $unmatched] ? [join [lrange $unmatched 0 4] "; "] : "every query in [join $::env(CHECK_SDC) {, }] finds objects"}]

# Check that every endpoint is constrained
source $platform/setRC.tcl
estimate_parasitics -placement
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
set setup_text [string trim $setup_text]
result endpoints_constrained [expr {$setup_text eq ""}] \
    [expr {$setup_text eq "" ? "check_setup is clean" : [join [lrange [split $setup_text "\n"] 0 5] " | "]}]

# Check the macros
set macro_faults {}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend macro_faults "[$inst getName] not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "[$inst getName] outside the core"
    }
    if {[$box xMin] % 1 || [$box yMin] % 1} { lappend macro_faults "[$inst getName] off the grid" }
    foreach other $macros {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$box xMax] > [$obox xMin] && [$box yMin] < [$obox yMax] && [$box yMax] > [$obox yMin]} {
            lappend macro_faults "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
result macros_legal [expr {[llength $macro_faults] == 0 && [llength $macros] > 0}] \
    [expr {[llength $macro_faults] ? [join [lrange $macro_faults 0 4] "; "] : "[llength $macros] macros fixed, inside the core, apart"}]

# Check the cell placement
set placement_ok [expr {![catch {check_placement -verbose} message]}]
result cells_legal $placement_ok [expr {$placement_ok ? "check_placement is clean" : $message}]

# Check the supplies
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
set grid_ok 1
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { set grid_ok 0; puts "check: $net: $message" }
}
result supplies_connected [expr {$open_supplies == 0 && $grid_ok}] "$open_supplies supply pins without a net, grid [expr {$grid_ok ? "connected" : "open"}]"

# Report
if {$failures} {
    puts "check: $failures checks failed"
    exit 1
}
puts "check: all placed design checks pass"
