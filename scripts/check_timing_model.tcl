# Timing model against flat timing

source [file dirname [info script]]/../flow/load.tcl

set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set ports $::env(CHECK_PORTS)
set figures $::env(CHECK_FIGURES)

proc fail {message} {
    puts "views: FAIL $message"
    exit 1
}

if {$side ni {flat model}} { fail "CHECK_SIDE is '$side', not flat or model" }
if {![file exists $sdc]} { fail "no constraints $sdc" }
foreach lib $::env(FLOW_LIBS) {
    if {![file exists $lib]} { fail "no library $lib" }
}

# Read the finished design at one corner
# One corner a session, because with several the fast figures can come out slow.
if {$side eq "flat"} {
    set odb $::env(CHECK_ODB)
    set spef $::env(CHECK_SPEF)
    if {![file exists $odb]} { fail "no database $odb" }
    if {![file exists $spef]} { fail "no parasitics $spef" }
    puts "views: $corner flat timing of [file tail $odb] with [file tail $spef]"
    read_kit
    read_db $odb
}

# Wrap the model's cell in a design of its own
# The wrapper's ports take the names of the cell's pins, with the bits of a bus
# gathered into one port as in the netlist.
if {$side eq "model"} {
    set model $::env(CHECK_MODEL)
    if {![file exists $model]} { fail "no timing model $model" }
    puts "views: $corner timing model [file tail $model]"
    read_liberty $model
    foreach lib $::env(FLOW_LIBS) {
        read_liberty $lib
    }
    set cell [get_lib_cells -quiet */$::env(FLOW_TOP)]
    if {[llength $cell] != 1} { fail "no cell $::env(FLOW_TOP) in $model" }
    set scalars {}
    set buses {}
    set directions {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        if {[regexp {^([A-Za-z0-9_]+)\[([0-9]+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            dict set directions $base [get_property $pin direction]
        } else {
            lappend scalars $name
            dict set directions $name [get_property $pin direction]
        }
    }
    set model_pins [llength [get_lib_pins -of_objects $cell]]
    set wrapper $::env(CHECK_DIR)/model_$corner.v
    set out [open $wrapper w]
    puts $out "module $::env(FLOW_TOP)_model ([join [concat $scalars [dict keys $buses]] ", "]);"
    foreach name $scalars {
        puts $out "  [dict get $directions $name] $name;"
    }
    dict for {name bits} $buses {
        puts $out "  [dict get $directions $name] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
    }
    set connections [lmap name [concat $scalars [dict keys $buses]] { format "    .%s(%s)" $name $name }]
    puts $out "  $::env(FLOW_TOP) u_model (\n[join $connections ",\n"]\n  );"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design $::env(FLOW_TOP)_model
    set connected [llength [get_pins u_model/*]]
    puts "views: wrapper [file tail $wrapper], $model_pins model pins, $connected connected"
    if {$connected != $model_pins} { fail "only $connected of the model's $model_pins pins are connected in $wrapper" }
}

# Read the same port constraints in both sessions
# The model holds no registers for the port budgets' reference pin, so the
# constraints are read before the clock tree is marked as built. The budgets
# then start at the clock port's edge on both sides.
read_sdc $sdc
if {$side eq "flat"} {
    source $platform/setRC.tcl
    read_spef $spef
}
set_propagated_clock [all_clocks]

# Return a port's worst slack in ps, the register at the path's far end and
# the port's direction
proc worst_path {port delay} {
    set direction [get_property [get_ports $port] direction]
    if {$direction eq "input"} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $delay]
    } else {
        set paths [find_timing_paths -to [get_ports $port] -path_delay $delay]
    }
    set worst ""
    set register ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        set slack [expr {[sta::time_ui_sta $slack] * 1e12}]
        if {$worst ne "" && $slack >= $worst} continue
        set worst $slack
        set pin [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
        set register [get_full_name [$pin instance]]
    }
    return [list $worst $register $direction]
}

# Time the ports
set timed {}
foreach port $ports {
    if {[llength [get_ports -quiet $port]] != 1} { fail "no port $port in the $side design" }
    foreach {check delay} {setup max hold min} {
        lassign [worst_path $port $delay] slack register direction
        if {$slack eq ""} { fail "$side timing has no constrained $check path at $port" }
        lappend timed [list $port $check $slack $register $direction]
    }
}

# Keep the flat figures for the model's session
if {$side eq "flat"} {
    set out [open $figures w]
    set signals {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { lappend signals [$term getName] }
    }
    puts $out [list ports [lsort $signals]]
    foreach entry $timed {
        puts $out [list path {*}$entry]
    }
    close $out
    foreach entry $timed {
        lassign $entry port check slack register direction
        puts "views: $corner flat $check [expr {$direction eq "input" ? "$port to $register" : "$register to $port"}] [format %.2f $slack] ps"
    }
    puts "views: wrote $figures"
    exit 0
}

# Compare with the flat figures
if {![file exists $figures]} { fail "no flat figures $figures" }
set in [open $figures]
set flat_ports {}
set flat {}
while {[gets $in line] >= 0} {
    switch -- [lindex $line 0] {
        ports { set flat_ports [lindex $line 1] }
        path { dict set flat [lindex $line 1],[lindex $line 2] [lrange $line 3 5] }
        default { fail "unparsed line in $figures: $line" }
    }
}
close $in
set model_ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
if {$model_ports ne $flat_ports} {
    set missing {}
    foreach port $flat_ports {
        if {$port ni $model_ports} { lappend missing $port }
    }
    set extra {}
    foreach port $model_ports {
        if {$port ni $flat_ports} { lappend extra $port }
    }
    fail "the model's ports differ from the design's: [llength $missing] missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
}
puts "views: $corner model has the design's [llength $model_ports] ports"

set tolerance $::env(CHECK_TOLERANCE)
set largest 0.0
set faults 0
puts "views: $corner budgets start at the clock port's edge on both sides, so these slacks leave out the reference register's clock latency of sign-off"
puts [format "views: %-6s %-6s %-64s %9s %9s %11s" corner check path "model ps" "flat ps" "difference"]
foreach entry $timed {
    lassign $entry port check slack
    if {![dict exists $flat $port,$check]} { fail "no flat figure for $check at $port in $figures" }
    lassign [dict get $flat $port,$check] flat_slack register direction
    set difference [expr {round(($slack - $flat_slack) * 100) / 100.0}]
    set path [expr {$direction eq "input" ? "$port to $register" : "$register to $port"}]
    set mark [expr {abs($difference) > $tolerance ? "  over $tolerance ps" : ""}]
    puts [format "views: %-6s %-6s %-64s %9.2f %9.2f %11.2f%s" $corner $check $path $slack $flat_slack $difference $mark]
    if {abs($difference) > $largest} { set largest [expr {abs($difference)}] }
    if {$mark ne ""} { incr faults }
}

# Report
if {$faults} {
    fail "$faults of [llength $timed] $corner slacks of [file tail $model] differ from flat timing by more than $tolerance ps (largest [format %.2f $largest] ps)"
}
puts "views: pass, the $corner model gives [llength $timed] slacks within $tolerance ps of flat timing (largest difference [format %.2f $largest] ps)"
