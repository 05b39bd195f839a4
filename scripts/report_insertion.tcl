# Clock insertion and port timing

proc fail {message} {
    puts "insertion: FAIL $message"
    exit 1
}

# Write the tables from every corner's figures
if {$::env(CHECK_STEP) eq "table"} {
    set corners $::env(CHECK_CORNERS)
    set figures {}
    foreach corner $corners {
        set file [file join $::env(CHECK_DIR) insertion_$corner.txt]
        if {![file exists $file]} { fail "no figures $file" }
        set in [open $file]
        while {[gets $in line] >= 0} {
            dict lappend figures [lindex $line 0] [linsert [lrange $line 1 end] 0 $corner]
        }
        close $in
    }
    foreach kind {registers macros input output} {
        if {![dict exists $figures $kind]} { fail "no $kind figures in [join $corners {, }]" }
    }

    # Order the corners' entries by their key, in the order of first appearance
    proc grouped {entries first last} {
        set groups {}
        foreach entry $entries {
            dict lappend groups [lrange $entry $first $last] $entry
        }
        concat {*}[dict values $groups]
    }

    # Write one table
    proc table {out title header rows} {
        set widths [lmap cell $header { string length $cell }]
        foreach row $rows {
            set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
        }
        set rule [join [lmap width $widths { string repeat = $width }] "  "]
        puts $out ".. table:: $title\n"
        puts $out "   $rule"
        puts $out "   [join [lmap width $widths cell $header { format %-*s $width $cell }] {  }]"
        puts $out "   $rule"
        foreach row $rows {
            puts $out "   [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] {  }]]"
        }
        puts $out "   $rule\n"
    }

    set out [open $::env(CHECK_TABLE) w]
    puts $out "The figures below were measured by ``make insertion-report`` at commit $::env(CHECK_COMMIT) on"
    puts $out "``$::env(CHECK_ODB)`` with ``$::env(CHECK_VIEWS)/$::env(FLOW_TOP)_<corner>.spef`` and"
    puts $out "``$::env(FLOW_SDC)``, one corner a session, with propagated clocks. Times are in ps.\n"

    set rows {}
    foreach entry [grouped [dict get $figures registers] 1 1] {
        lassign $entry corner clock count least mean largest
        lappend rows [list "``$clock``" [string toupper $corner] $count $least $mean $largest]
    }
    table $out "Insertion delay from the clock pin to the registers" {Clock Corner Registers Least Mean Largest} $rows

    set rows {}
    foreach entry [grouped [dict get $figures macros] 1 2] {
        lassign $entry corner clock class count least mean largest
        lappend rows [list "``$clock``" [string toupper $corner] $class $count $least $mean $largest]
    }
    table $out "Insertion delay from the clock pin to the macro clock pins" {Clock Corner Macros Pins Least Mean Largest} $rows

    set untimed {}
    set rows {}
    foreach entry [grouped [dict get $figures input] 1 1] {
        lassign $entry corner name pattern clock count latest latest_port earliest earliest_port ports
        lappend rows [list "``$pattern``" "``$clock``" $count [string toupper $corner] $latest $earliest]
        lappend untimed {*}$ports
    }
    table $out "Input arrival at the port after the clock pin's edge" {Inputs Clock Bits Corner "Latest (setup)" "Earliest (hold)"} $rows

    set rows {}
    foreach entry [grouped [dict get $figures output] 1 1] {
        lassign $entry corner name pattern clock count least least_port largest largest_port ports
        lappend rows [list "``$pattern``" "``$clock``" $count [string toupper $corner] $least $largest]
        lappend untimed {*}$ports
    }
    table $out "Clock-to-output at the port after the clock pin's edge" {Outputs Clock Bits Corner Least Largest} $rows
    if {[llength $untimed]} {
        puts $out "Ports without a timed path, left out of the bits above: [join [lsort -unique $untimed] {, }]."
    }
    close $out
    puts "insertion: wrote $::env(CHECK_TABLE)"
    exit 0
}

source [file dirname [info script]]/../flow/load.tcl

set corner $::env(CHECK_CORNER)
set odb $::env(CHECK_ODB)
set spef $::env(CHECK_SPEF)
foreach file [concat $odb $spef $::env(FLOW_SDC) $::env(FLOW_LIBS)] {
    if {![file exists $file]} { fail "no file $file" }
}

# Read the finished design at this corner alone
# The port figures come from arrival and required times, not from slack, so
# they don't depend on the external delays that the constraints set.
puts "insertion: $corner timing of $odb with $spef"
read_kit
read_db $odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
read_spef $spef
set_propagated_clock [all_clocks]

# Check that every net with a load got its wires from the SPEF
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "no parasitic annotation report"
}
set loaded 0
set listed [lindex [regexp -inline {unannotated drivers\.\n(.*)\nFound} $text] 1]
foreach name [split $listed \n] {
    set name [string trim $name]
    set object [get_pins -quiet $name]
    if {![llength $object]} { set object [get_ports -quiet $name] }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr loaded }
}
puts "insertion: $corner $unannotated drivers without parasitics, $loaded of them with a load, $partial partly annotated"
if {$loaded || $partial} { fail "[file tail $spef] leaves $loaded loaded nets without parasitics and $partial in part" }

set clocks $::env(CHECK_CLOCKS)
foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] != 1} { fail "no clock $clock in $::env(FLOW_SDC)" }
}
set block [ord::get_db_block]
set figures {}

# Find where the clock edge reaches the clock pin, behind the port's driving cell
# A hold check captures on the late edge and a setup check on the early one.
set pin_edge {}
foreach clock $clocks {
    foreach {check side} {min late max early} {
        set ends [find_timing_paths -to [get_clocks $clock] -path_delay $check]
        if {![llength $ends]} { fail "no $check path to a register of $clock" }
        set start [[[lindex $ends 0] target_clk_path] start_path]
        set source [get_full_name [$start pin]]
        if {[llength [get_ports -quiet $source]] != 1} { fail "the tree of $clock starts at $source, not at a port" }
        dict set pin_edge $clock $side [expr {[$start arrival] * 1e12}]
    }
    set early [dict get $pin_edge $clock early]
    set late [dict get $pin_edge $clock late]
    dict set pin_edge $clock middle [expr {($early + $late) / 2}]
    puts [format "insertion: %s %s edge at the pin %.1f ps early, %.1f ps late after the source, from the port's driving cell" \
        $corner $clock $early $late]
}

# Read the rising arrival at a pin, midway between early and late
proc rise_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Return the least, mean and largest of a list
proc summary {times} {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lmap value [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]] { format %.1f $value }
}

# List the macro clock pins by macro
set macro_class {
    fakeram7_256x256 "strip banks"
    fakeram7_64x256 "twiddle tables"
    fakeregfile_128x64 "row buffers"
}
set macro_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach name $macro_clock_pins {
        if {[$inst findITerm $name] eq "NULL"} continue
        dict lappend macro_pins [$master getName] [get_pins "[$inst getName]/$name"]
    }
}
set macro_names [lmap pin [concat {*}[dict values $macro_pins]] { get_full_name $pin }]
set macro_reached {}

# Measure the insertion to the registers and the macros
foreach clock $clocks {
    set edge [dict get $pin_edge $clock middle]
    set times {}
    set missing 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_full_name $pin] in $macro_names} continue
        set time [rise_arrival $pin $clock]
        if {$time eq ""} {
            incr missing
            continue
        }
        lappend times [expr {$time - $edge}]
    }
    if {$missing || ![llength $times]} { fail "$clock: [llength $times] registers timed, $missing without a rising arrival" }
    set count [llength $times]
    lassign [summary $times] least mean largest
    lappend figures [list registers $clock $count $least $mean $largest]
    puts [format "insertion: %s %-4s registers %6d  least %6.1f mean %6.1f largest %6.1f ps" $corner $clock $count $least $mean $largest]

    set all {}
    dict for {master pins} $macro_pins {
        set times {}
        foreach pin $pins {
            set time [rise_arrival $pin $clock]
            if {$time eq ""} continue
            lappend times [expr {$time - $edge}]
            lappend macro_reached [get_full_name $pin]
        }
        if {![llength $times]} continue
        lassign [summary $times] least mean largest
        set class [expr {[dict exists $macro_class $master] ? "[dict get $macro_class $master] ($master)" : $master}]
        lappend figures [list macros $clock $class [llength $times] $least $mean $largest]
        puts [format "insertion: %s %-4s macros %-38s %3d pins  least %6.1f mean %6.1f largest %6.1f ps" \
            $corner $clock $class [llength $times] $least $mean $largest]
        lappend all {*}$times
    }
    if {[llength $all]} {
        lassign [summary $all] least mean largest
        lappend figures [list macros $clock "all macros" [llength $all] $least $mean $largest]
        puts [format "insertion: %s %-4s macros %-38s %3d pins  least %6.1f mean %6.1f largest %6.1f ps" \
            $corner $clock "all macros" [llength $all] $least $mean $largest]
    }
}
foreach name $macro_names {
    if {$name ni $macro_reached} { fail "no clock of $clocks reaches the macro clock pin $name" }
}

# Time the interfaces at the ports
# An input's limit is the required time at its register, less the delay from
# the port and the clock pin's own edge: the latest arrival for setup and the
# earliest for hold, after the launching edge at the clock pin. An output's
# figure is its arrival at the port after the launching edge at the clock pin.
set interfaces {
    pt_in {pt_in_*} input clk
    pt_out {pt_out_*} output clk
    axi_in {axi_*} input clk
    axi_out {axi_*} output clk
    ahb_in {ahb_*} input hclk
    ahb_out {ahb_*} output hclk
    irq {irq} output hclk
}
proc seconds_to_ps {time} {
    expr {$time * 1e12}
}

# Tell why a port has no path: an input that drives nothing, or an output
# that a tie cell holds through buffers
proc untimed_reason {name direction} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$direction eq "input"} {
        return [expr {[llength [$net getITerms]] ? "" : "no load"}]
    }
    for {set level 0} {$level < 4} {incr level} {
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength $drivers] != 1} { return "" }
        set inst [lindex $drivers 0]
        if {[string match TIE* [[$inst getMaster] getName]]} { return "tied" }
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

foreach {name pattern direction clock} $interfaces {
    if {$clock ni $clocks} continue
    set ports [get_ports -quiet -filter "direction == $direction" $pattern]
    if {![llength $ports]} { fail "no $direction port matches $pattern" }
    set limits {}
    set untimed {}
    foreach port $ports {
        set port_name [get_full_name $port]
        set found {}
        foreach check {max min} {
            if {$direction eq "input"} {
                foreach edge {rise fall} {
                    set ends [find_timing_paths -${edge}_from $port -path_delay $check]
                    if {![llength $ends]} continue
                    set end [lindex $ends 0]
                    if {[get_name [$end target_clk]] ne $clock} { fail "$port_name is captured by [get_name [$end target_clk]], not $clock" }
                    set start [[$end target_clk_path] start_path]
                    set internal [expr {[$end arrival] - [[lindex [$end points] 0] arrival]}]
                    set limit [seconds_to_ps [expr {[$end required] - $internal - [$start arrival]}]]
                    dict lappend limits $check [list $limit $port_name]
                    dict incr found $check
                }
            } else {
                set ends [find_timing_paths -to $port -path_delay $check]
                if {![llength $ends]} continue
                set end [lindex $ends 0]
                set first [get_full_name [[lindex [$end points] 0] pin]]
                if {[llength [get_ports -quiet $first]]} { fail "$port_name is reached from the port $first, not from a register" }
                if {[get_name [$end startpoint_clock]] ne $clock} { fail "$port_name is launched by [get_name [$end startpoint_clock]], not $clock" }
                set side [expr {$check eq "max" ? "late" : "early"}]
                set delay [expr {[seconds_to_ps [$end arrival]] - [dict get $pin_edge $clock $side]}]
                dict lappend limits $check [list $delay $port_name]
                dict incr found $check
            }
        }
        if {[dict size $found] == 2} continue
        set reason [untimed_reason $port_name $direction]
        if {[dict size $found] || $reason eq ""} { fail "no constrained [expr {[dict exists $found max] ? "min" : "max"}] path at $port_name" }
        lappend untimed "$port_name ($reason)"
    }
    if {![dict exists $limits max]} { fail "no port of $pattern has a constrained path" }
    if {[llength $untimed]} { puts "insertion: $corner $name without a timed path: [join $untimed {, }]" }

    # Keep the binding bit of each check
    set setup [lindex [lsort -real -index 0 [dict get $limits max]] [expr {$direction eq "input" ? 0 : "end"}]]
    set hold [lindex [lsort -real -index 0 [dict get $limits min]] [expr {$direction eq "input" ? "end" : 0}]]
    set count [expr {[llength $ports] - [llength $untimed]}]
    if {$direction eq "input"} {
        lappend figures [list input $name $pattern $clock $count [format %.1f [lindex $setup 0]] [lindex $setup 1] [format %.1f [lindex $hold 0]] [lindex $hold 1] $untimed]
        puts [format "insertion: %s %-7s %3d inputs  latest arrival %6.1f ps (%s), earliest arrival %6.1f ps (%s)" \
            $corner $name $count {*}$setup {*}$hold]
    } else {
        lappend figures [list output $name $pattern $clock $count [format %.1f [lindex $hold 0]] [lindex $hold 1] [format %.1f [lindex $setup 0]] [lindex $setup 1] $untimed]
        puts [format "insertion: %s %-7s %3d outputs clock-to-output least %6.1f ps (%s), largest %6.1f ps (%s)" \
            $corner $name $count {*}$hold {*}$setup]
    }
}

# Keep the figures for the tables
set out [open $::env(CHECK_FIGURES) w]
foreach entry $figures {
    puts $out $entry
}
close $out
puts "insertion: wrote $::env(CHECK_FIGURES)"
puts "insertion: pass, $corner read in full"
