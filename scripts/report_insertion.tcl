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
    foreach kind {registers macros input output ungated gates station port_registers hold_cells} {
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
    puts $out ""

    set rows {}
    foreach entry [grouped [dict get $figures ungated] 1 1] {
        lassign $entry corner clock count least mean largest
        lappend rows [list "``$clock``" [string toupper $corner] $count $least $mean $largest]
    }
    table $out "Insertion delay to the ungated registers, reached from the clock port through buffers alone" {Clock Corner Registers Least Mean Largest} $rows

    # Say how many gates each clock has, from the first corner
    set counts {}
    foreach entry [dict get $figures gates] {
        lassign $entry corner clock all memory
        if {$corner ne [lindex $corners 0]} continue
        lappend counts "``$clock`` $all, $memory of them memory gates"
    }
    puts $out "A gate's difference is the mean arrival behind it less the mean of its clock's ungated registers."
    puts $out "A memory gate drives one macro clock pin and nothing else. Clock gates by clock: [join $counts {; }].\n"

    if {[dict exists $figures gate]} {
        set rows {}
        foreach entry [grouped [dict get $figures gate] 1 1] {
            lassign $entry corner name clock registers macros least mean largest difference
            lappend rows [list "``$name``" "``$clock``" [string toupper $corner] $registers $macros $least $mean $largest $difference]
        }
        table $out "Insertion delay behind each clock gate other than the memory gates" \
            {Gate Clock Corner Registers "Macro pins" Least Mean Largest Difference} $rows
    } else {
        puts $out "No clock gate other than the memory gates is in this layout.\n"
    }

    if {[dict exists $figures memory_gates]} {
        set rows {}
        foreach entry [grouped [dict get $figures memory_gates] 1 2] {
            lassign $entry corner group clock count least mean largest difference worst worst_difference
            lappend rows [list $group "``$clock``" [string toupper $corner] $count $least $mean $largest $difference "``$worst``" $worst_difference]
        }
        table $out "Insertion delay behind the memory gates by macro pin, with the gate of the largest difference" \
            {"Macro pins" Clock Corner Gates Least Mean Largest Difference "Worst gate" "Its difference"} $rows
    } else {
        puts $out "No clock gate drives a macro clock pin alone in this layout.\n"
    }

    set rows {}
    foreach entry [grouped [dict get $figures station] 1 1] {
        lassign $entry corner pin clock arrival count mean difference launch launch_mean capture capture_mean
        lappend rows [list "``$pin``" [string toupper $corner] $arrival $count $mean $difference $launch $launch_mean $capture $capture_mean]
    }
    puts $out "A macro clock pin's stations are the registers of its clock that launch into the data inputs that it clocks,"
    puts $out "or that capture from its data outputs, through any logic.\n"
    table $out "Insertion delay to each macro clock pin against its stations" \
        {"Macro clock pin" Corner Pin Stations Mean "Pin less mean" Launching "Launch mean" Capturing "Capture mean"} $rows

    set rows {}
    foreach entry [grouped [dict get $figures port_registers] 1 1] {
        lassign $entry corner name pattern direction clock count least mean largest farthest gated
        set role [expr {$direction eq "input" ? "capturing" : "launching"}]
        lappend rows [list "``$pattern``" $role "``$clock``" [string toupper $corner] $count $least $mean $largest $farthest $gated]
    }
    puts $out "The farthest figure is the largest distance of a port register from its clock's mean arrival at every register,"
    puts $out "which is the mean that the port budgets count from.\n"
    table $out "Insertion delay to the registers at the ports" \
        {Ports Registers Clock Corner Count Least Mean Largest Farthest "Behind a gate"} $rows

    # Take the hold cells from the first corner, since every corner reads the same database
    set first {}
    foreach entry [dict get $figures hold_cells] {
        dict lappend first [lindex $entry 0] [lrange $entry 1 end]
    }
    foreach corner $corners {
        if {[dict get $first $corner] ne [dict get $first [lindex $corners 0]]} { fail "the hold cells at $corner differ from [lindex $corners 0]'s" }
    }
    set rows {}
    foreach entry [dict get $first [lindex $corners 0]] {
        lassign $entry kind inputs buffered cells longest
        lappend rows [list $kind $inputs $buffered $cells $longest]
    }
    table $out "Hold cells on the nets into the macros' data inputs, followed back from each input" \
        {Macros "Data inputs" "Behind hold cells" "Hold cells" "Longest chain"} $rows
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
    dict set clock_port $clock $source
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

# Return the mean of a list
proc average {times} {
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

# Return the least, mean and largest of a list
proc summary {times} {
    set mean [average $times]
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
set register_arrival {}
set register_clock {}
set macro_arrival {}

# Measure the insertion to the registers and the macros
foreach clock $clocks {
    set edge [dict get $pin_edge $clock middle]
    set times {}
    set missing 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {$name in $macro_names} continue
        set time [rise_arrival $pin $clock]
        if {$time eq ""} {
            incr missing
            continue
        }
        lappend times [expr {$time - $edge}]
        dict set register_arrival $name [lindex $times end]
        dict set register_clock $name $clock
    }
    if {$missing || ![llength $times]} { fail "$clock: [llength $times] registers timed, $missing without a rising arrival" }
    set count [llength $times]
    dict set register_mean $clock [average $times]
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
            dict set macro_arrival [get_full_name $pin] [lindex $times end]
            dict set macro_clock [get_full_name $pin] $clock
            dict set macro_master [get_full_name $pin] $master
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

# Tell whether a master is a clock gate
proc gate_master {name} {
    foreach pattern $::cts_gate_masters {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Walk a clock net through buffers to the registers, macro pins and gates on it
# Names are kept as the timer writes them, without the database's escapes.
proc clock_loads {net} {
    global register_arrival macro_arrival
    set loads {registers {} macros {} gates {} other {}}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
                if {[gate_master $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    dict lappend loads gates $inst
                } elseif {[dict exists $register_arrival $name]} {
                    dict lappend loads registers $name
                } elseif {[dict exists $macro_arrival $name]} {
                    dict lappend loads macros $name
                } elseif {[string match BUF* $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                } else {
                    dict lappend loads other $name
                }
            }
        }
        set front $next
    }
    return $loads
}

# Sort the registers onto the ungated branches and the gates' branches
set ungated {}
set gate_branch {}
set gated_registers {}
foreach clock $clocks {
    set port [$block findBTerm [dict get $clock_port $clock]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "no net on the clock port of $clock" }
    set loads [clock_loads [$port getNet]]
    dict set ungated $clock [dict get $loads registers]
    set other [dict get $loads other]
    set pending [dict get $loads gates]
    while {[llength $pending]} {
        set gate [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set name [string map {\\ {}} [$gate getName]]
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} { fail "the clock gate $name drives nothing" }
        set loads [clock_loads $net]
        dict set gate_branch $name [list $clock [dict get $loads registers] [dict get $loads macros]]
        foreach register [dict get $loads registers] {
            dict set gated_registers $register $name
        }
        lappend other {*}[dict get $loads other]
        lappend pending {*}[dict get $loads gates]
    }
    if {[llength $other]} {
        puts "insertion: $corner $clock tree also drives [llength $other] other pins, such as [join [lrange $other 0 2] {, }]"
    }
}

# Check that every gate and every register was found on a branch
foreach inst [$block getInsts] {
    if {[gate_master [[$inst getMaster] getName]] && ![dict exists $gate_branch [string map {\\ {}} [$inst getName]]]} {
        fail "the clock gate [$inst getName] is on no branch of $clocks"
    }
}
set found $gated_registers
dict for {clock registers} $ungated {
    foreach register $registers {
        dict set found $register $clock
    }
}
set lost [lmap name [dict keys $register_arrival] { expr {[dict exists $found $name] ? [continue] : $name} }]
if {[llength $lost]} {
    fail "[llength $lost] registers are reached neither through buffers alone nor behind a clock gate, such as [lindex $lost 0]"
}

# Measure the ungated registers of each clock
set ungated_mean {}
foreach clock $clocks {
    set times [lmap name [dict get $ungated $clock] { dict get $register_arrival $name }]
    if {![llength $times]} { fail "$clock reaches no register through buffers alone" }
    dict set ungated_mean $clock [average $times]
    lassign [summary $times] least mean largest
    lappend figures [list ungated $clock [llength $times] $least $mean $largest]
    puts [format "insertion: %s %-4s ungated registers %6d  least %6.1f mean %6.1f largest %6.1f ps" \
        $corner $clock [llength $times] $least $mean $largest]
}

# Measure each gate's branch against the ungated mean of its clock
# A gate that drives one macro clock pin and nothing else is a memory gate.
# Those are grouped by macro kind and pin, with the worst gate of each group.
set memory_groups {}
set gate_count {}
set memory_count {}
foreach clock $clocks {
    dict set gate_count $clock 0
    dict set memory_count $clock 0
}
foreach name [lsort -dictionary [dict keys $gate_branch]] {
    lassign [dict get $gate_branch $name] clock registers macros
    set times [lmap pin [concat $registers $macros] {
        expr {[dict exists $register_arrival $pin] ? [dict get $register_arrival $pin] : [dict get $macro_arrival $pin]}
    }]
    if {![llength $times]} { fail "the clock gate $name reaches no register or macro clock pin" }
    set difference [expr {[average $times] - [dict get $ungated_mean $clock]}]
    lassign [summary $times] least mean largest
    dict incr gate_count $clock
    if {![llength $registers] && [llength $macros] == 1} {
        set pin [lindex $macros 0]
        set master [dict get $macro_master $pin]
        set kind [expr {[dict exists $macro_class $master] ? [dict get $macro_class $master] : $master}]
        dict lappend memory_groups [list $kind [file tail $pin] $clock] [list $name [average $times] $difference]
        dict incr memory_count $clock
    } else {
        lappend figures [list gate $name $clock [llength $registers] [llength $macros] $least $mean $largest [format %+.1f $difference]]
    }
    puts [format "insertion: %s %-4s gate %-58s %5d registers %2d macro pins  least %6.1f mean %6.1f largest %6.1f ps, %+6.1f ps against ungated" \
        $corner $clock $name [llength $registers] [llength $macros] $least $mean $largest $difference]
}
foreach clock $clocks {
    lappend figures [list gates $clock [dict get $gate_count $clock] [dict get $memory_count $clock]]
}
dict for {key members} $memory_groups {
    lassign $key kind pin clock
    set times [lmap member $members { lindex $member 1 }]
    set worst [lindex [lsort -real -decreasing -index 0 [lmap member $members {
        list [expr {abs([lindex $member 2])}] {*}$member
    }]] 0]
    lassign $worst magnitude worst_name worst_mean worst_difference
    set difference [expr {[average $times] - [dict get $ungated_mean $clock]}]
    lassign [summary $times] least mean largest
    lappend figures [list memory_gates "$kind ($pin)" $clock [llength $members] $least $mean $largest \
        [format %+.1f $difference] $worst_name [format %+.1f $worst_difference]]
    puts [format "insertion: %s %-4s memory gates %-28s %2d gates  least %6.1f mean %6.1f largest %6.1f ps, %+6.1f ps against ungated, worst %s %+.1f ps" \
        $corner $clock "$kind ($pin)" [llength $members] $least $mean $largest $difference $worst_name $worst_difference]
}

# Find the clock pin of each macro pin from the Liberty arcs
proc related_clock_pins {master} {
    global macro_clock_pins
    with_output_to_variable text { report_lib_cell [get_lib_cells $master] }
    set related {}
    set arc {}
    foreach line [split $text \n] {
        if {[regexp {^ (\S+) -> (\S+)$} $line -> from to]} {
            set arc [list $from $to]
            continue
        }
        if {[llength $arc] && [lindex $arc 0] in $macro_clock_pins && [regexp {^  (setup|hold|Reg Clk to Q)$} $line]} {
            dict set related [lindex $arc 1] [lindex $arc 0]
        }
        set arc {}
    }
    if {![dict size $related]} { fail "no clocked arc of $master in its Liberty" }
    return $related
}

# Map each register instance to its clock pin
set register_of {}
foreach name [dict keys $register_arrival] {
    dict set register_of [string range $name 0 [expr {[string last / $name] - 1}]] $name
}

# Sort the far ends of a fan-in or fan-out into the registers of a clock and the rest
proc far_registers {ends clock} {
    global register_of register_clock register_arrival
    set registers {}
    set rest {}
    foreach end $ends {
        set name [get_full_name $end]
        set owner [string range $name 0 [expr {[string last / $name] - 1}]]
        set cell [get_cells -quiet -of_objects $end]
        if {[dict exists $register_of $owner]} {
            set register [dict get $register_of $owner]
            if {[dict get $register_clock $register] eq $clock} {
                dict set registers $register [dict get $register_arrival $register]
            } else {
                dict incr rest "[dict get $register_clock $register] registers"
            }
        } elseif {![llength $cell] || [get_full_name $cell] eq ""} {
            dict incr rest ports
        } elseif {[dict exists $::macro_pins [get_property $cell ref_name]]} {
            dict incr rest "macro pins"
        } elseif {[gate_master [get_property $cell ref_name]]} {
            dict incr rest "gate pins"
        } else {
            dict incr rest "logic pins"
        }
    }
    list $registers $rest
}

# Write the rest of a fan-in or fan-out for the log
proc rest_text {rest} {
    if {![dict size $rest]} { return "nothing else" }
    join [lmap {kind count} $rest { string cat "$count $kind" }] {, }
}

# Tell whether a tie cell drives a pin
proc tied {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} { return 1 }
    }
    return 0
}

# Measure each macro clock pin against its stations
# The stations are the registers of the pin's clock that launch into the
# data inputs of that pin or capture from its data outputs, through logic.
set related_of {}
set macro_object {}
foreach object [concat {*}[dict values $macro_pins]] {
    dict set macro_object [get_full_name $object] $object
}
foreach pin $macro_names {
    set master [dict get $macro_master $pin]
    set clock [dict get $macro_clock $pin]
    if {![dict exists $related_of $master]} { dict set related_of $master [related_clock_pins $master] }
    set related [dict get $related_of $master]
    set inputs {}
    set outputs {}
    set tied_inputs 0
    foreach data [get_pins -of_objects [get_cells -of_objects [dict get $macro_object $pin]]] {
        set data_name [get_name $data]
        if {$data_name in $macro_clock_pins || ![llength [get_nets -quiet -of_objects $data]]} continue
        if {![dict exists $related $data_name]} { fail "$pin: no clock pin is related to [get_full_name $data] in the Liberty" }
        if {[dict get $related $data_name] ne [file tail $pin]} continue
        if {[get_property $data direction] ne "input"} {
            lappend outputs $data
        } elseif {[tied $data]} {
            incr tied_inputs
        } else {
            lappend inputs $data
        }
    }
    set launch {}
    set capture {}
    set rest {}
    if {[llength $inputs]} {
        lassign [far_registers [get_fanin -to $inputs -startpoints_only -flat] $clock] launch rest
    }
    if {[llength $outputs]} {
        lassign [far_registers [get_fanout -from $outputs -endpoints_only -flat] $clock] capture capture_rest
        dict for {kind count} $capture_rest {
            dict incr rest $kind $count
        }
    }
    set stations [dict merge $launch $capture]
    if {![dict size $stations]} { fail "$pin has no station of $clock on its data pins" }
    set arrival [dict get $macro_arrival $pin]
    set mean [average [dict values $stations]]
    set launch_mean [expr {[dict size $launch] ? [format %.1f [average [dict values $launch]]] : "none"}]
    set capture_mean [expr {[dict size $capture] ? [format %.1f [average [dict values $capture]]] : "none"}]
    lappend figures [list station $pin $clock [format %.1f $arrival] [dict size $stations] [format %.1f $mean] \
        [format %+.1f [expr {$arrival - $mean}]] [dict size $launch] $launch_mean [dict size $capture] $capture_mean]
    puts [format "insertion: %s %-4s macro pin %-58s %6.1f ps, %4d stations mean %6.1f ps (%+.1f), %4d launch mean %s, %4d capture mean %s; %d tied inputs, also reaches %s" \
        $corner $clock $pin $arrival [dict size $stations] $mean [expr {$arrival - $mean}] \
        [dict size $launch] $launch_mean [dict size $capture] $capture_mean $tied_inputs [rest_text $rest]]
}

# Measure the registers at the ports
# They must stay ungated, because the port budgets count from the clock's
# mean arrival at the registers.
set port_gates 0
foreach {name pattern direction clock} $interfaces {
    if {$clock ni $clocks} continue
    set ports [get_ports -quiet -filter "direction == $direction" $pattern]
    if {$direction eq "input"} {
        lassign [far_registers [get_fanout -from $ports -endpoints_only -flat] $clock] registers rest
    } else {
        lassign [far_registers [get_fanin -to $ports -startpoints_only -flat] $clock] registers rest
    }
    if {![dict size $registers]} { fail "no register of $clock at the ports $pattern ($direction)" }
    set times [dict values $registers]
    set center [dict get $register_mean $clock]
    set farthest [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $center)} }]]
    set gated [llength [lmap register [dict keys $registers] { expr {[dict exists $gated_registers $register] ? $register : [continue]} }]]
    incr port_gates $gated
    lassign [summary $times] least mean largest
    lappend figures [list port_registers $name $pattern $direction $clock [llength $times] $least $mean $largest [format %.1f $farthest] $gated]
    puts [format "insertion: %s %-4s port registers %-7s %4d  least %6.1f mean %6.1f largest %6.1f ps, %5.1f ps at most from the mean %.1f ps, %d behind a gate; also reaches %s" \
        $corner $clock $name [llength $times] $least $mean $largest $farthest $center $gated [rest_text $rest]]
}
set allowed [expr {[info exists ::env(CHECK_PORT_GATES_ALLOWED)] ? $::env(CHECK_PORT_GATES_ALLOWED) : ""}]
if {$allowed ne "" && $port_gates > $allowed} { fail "$port_gates port registers sit behind a clock gate, $allowed allowed" }

# Count the hold buffers in front of the macros' data inputs
# Each chain of hold cells is followed back from the pin; a cell that feeds
# several pins is counted once. Inputs held by a tie cell are left out.
set hold_inputs {}
set tied_total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set kind [expr {[dict exists $macro_class [$master getName]] ? [dict get $macro_class [$master getName]] : [$master getName]}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in $macro_clock_pins} continue
        set chain {}
        set net [$iterm getNet]
        while {1} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver ne "" && ![llength $chain] && [string match TIE* [[$driver getMaster] getName]]} {
                incr tied_total
                break
            }
            if {$driver eq "" || ![string match hold* [$driver getName]]} {
                dict lappend hold_inputs $kind $chain
                break
            }
            if {[llength $chain] >= 64} { fail "a chain of more than 64 hold cells ends at [$inst getName]/[[$iterm getMTerm] getName]" }
            lappend chain [$driver getName]
            set inputs [lmap other [$driver getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
            if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} { fail "the hold cell [$driver getName] has no single input net" }
            set net [[lindex $inputs 0] getNet]
        }
    }
}
if {![dict size $hold_inputs]} { fail "no macro data input is driven" }
puts "insertion: $corner hold cells, $tied_total macro data inputs held by tie cells left out"

# Sum the chains by macro kind
set all_cells {}
set all_inputs 0
set all_buffered 0
set all_longest 0
foreach kind [lsort [dict keys $hold_inputs]] {
    set chains [dict get $hold_inputs $kind]
    set cells [lsort -unique [concat {*}$chains]]
    set buffered [llength [lmap chain $chains { expr {[llength $chain] ? 1 : [continue]} }]]
    set longest [tcl::mathfunc::max {*}[lmap chain $chains { llength $chain }]]
    lappend figures [list hold_cells $kind [llength $chains] $buffered [llength $cells] $longest]
    puts [format "insertion: %s hold cells at the %-14s %5d data inputs, %5d behind hold cells, %5d cells, longest chain %d" \
        $corner $kind [llength $chains] $buffered [llength $cells] $longest]
    lappend all_cells {*}$cells
    incr all_inputs [llength $chains]
    incr all_buffered $buffered
    set all_longest [expr {max($all_longest, $longest)}]
}
lappend figures [list hold_cells "all macros" $all_inputs $all_buffered [llength [lsort -unique $all_cells]] $all_longest]

# Keep the figures for the tables
set out [open $::env(CHECK_FIGURES) w]
foreach entry $figures {
    puts $out $entry
}
close $out
puts "insertion: wrote $::env(CHECK_FIGURES)"
puts "insertion: pass, $corner read in full"
