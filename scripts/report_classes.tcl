# Worst path of each path class
# The grade's plan names the classes that its core clock binds; each judged
# run reports the worst path of each, so that a change is read class by class.
# Setup is read at the slow corner and hold at the fast one, in the timing
# state of the session that sources this file (ideal or propagated clocks,
# estimated or extracted wires).

# Each class: name, kind (to: register data pins by cell pattern, from or to:
# ports by pattern, through: the outputs of cells by pattern, to_gates: the
# enable and test inputs of clock gates by cell pattern), patterns, and
# the checks it is read on. Spare gates carry paths only once a metal-only
# change has wired them.
set path_classes {
    {lane_multiplier       to_cells   {g_lane*.u_lane.u_mul.*}                        setup}
    {factor_multiplier     to_cells   {u_twiddle.g_lane*.u_facgen.*}                  setup}
    {power_multiplier      to_cells   {u_twiddle.u_powers.*}                          setup}
    {scan_enable_func      from_ports {scan_en}                                       setup}
    {axi_ready_inputs      from_ports {axi_awready axi_wready axi_arready}            setup}
    {passthru_output_hop   to_ports   {pt_out_*}                                      setup}
    {passthru_input_hop    from_ports {pt_in_*}                                       setup}
    {axi_other_inputs      from_ports {axi_b* axi_r*}                                 setup}
    {axi_outputs           to_ports   {axi_aw* axi_w* axi_ar* axi_bready axi_rready} setup}
    {ahb_and_irq           ports      {ahb_* irq}                                     setup}
    {strip_stations        to_cells   {u_strip.* g_lane*.u_lane.operand_q*}          {setup hold}}
    {spare_logic           through    {spare_*}                                       {setup hold}}
    {clock_gating          to_gates   {*u_icg}                                        {setup hold}}
    {all_paths             all        {}                                              {setup hold}}
}

# Data pins of the registers whose names match the patterns
proc class_data_pins {patterns} {
    set pins {}
    foreach cell [get_cells -quiet $patterns] {
        lappend pins {*}[get_pins -quiet "[get_full_name $cell]/D"]
    }
    return $pins
}

# The worst path of a class at a corner, as {slack start end cells} in ps,
# or {}; cells lists the path's instances from endpoint to startpoint
proc class_worst {kind patterns delay corner} {
    set scene [expr {$corner eq "" ? {} : [list -scenes $corner]}]
    switch -- $kind {
        to_cells {
            set pins [class_data_pins $patterns]
            if {![llength $pins]} { return {} }
            set paths [find_timing_paths -to $pins -path_delay $delay {*}$scene]
        }
        from_ports {
            set ports [get_ports -quiet $patterns]
            if {![llength $ports]} { return {} }
            set paths [find_timing_paths -from $ports -path_delay $delay {*}$scene]
        }
        to_ports {
            set ports [get_ports -quiet $patterns]
            if {![llength $ports]} { return {} }
            set paths [find_timing_paths -to $ports -path_delay $delay {*}$scene]
        }
        ports {
            set ports [get_ports -quiet $patterns]
            if {![llength $ports]} { return {} }
            set paths [concat [find_timing_paths -from $ports -path_delay $delay {*}$scene] \
                [find_timing_paths -to $ports -path_delay $delay {*}$scene]]
        }
        to_gates {
            set pins {}
            foreach cell [get_cells -quiet $patterns] {
                lappend pins {*}[get_pins -quiet "[get_full_name $cell]/ENA"] {*}[get_pins -quiet "[get_full_name $cell]/SE"]
            }
            if {![llength $pins]} { return {} }
            set paths [find_timing_paths -to $pins -path_delay $delay {*}$scene]
        }
        through {
            set pins {}
            foreach cell [get_cells -quiet $patterns] {
                lappend pins {*}[get_pins -quiet "[get_full_name $cell]/Y"]
            }
            if {![llength $pins]} { return {} }
            set paths [find_timing_paths -through $pins -path_delay $delay {*}$scene]
        }
        all {
            set paths [find_timing_paths -path_delay $delay {*}$scene]
        }
        default { error "classes: kind $kind" }
    }
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set cells {}
            foreach pin [[$path path] pins] {
                set instance [$pin instance]
                if {$instance eq "NULL" || $instance eq ""} continue
                set name [get_full_name $instance]
                if {$name ne "" && [lindex $cells end] ne $name} { lappend cells $name }
            }
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $cells]
        }
    }
    return $worst
}

# Whether a path's start or end falls in a class, by the names of its pins
proc class_member {kind patterns start end} {
    set end_cell [file dirname $end]
    foreach pattern $patterns {
        switch -- $kind {
            to_cells { if {$end_cell ne "." && [string match $pattern $end_cell]} { return 1 } }
            from_ports { if {[string match $pattern $start]} { return 1 } }
            to_ports { if {[string match $pattern $end]} { return 1 } }
            to_gates { if {$end_cell ne "." && [string match $pattern $end_cell]} { return 1 } }
            ports { if {[string match $pattern $start] || [string match $pattern $end]} { return 1 } }
        }
    }
    return 0
}

# The worst setup path that no class holds, as class_worst gives it
# The worst endpoints are read in order of slack, so the first path that
# falls in no class is the worst of the rest.
proc class_outside_worst {corner} {
    global path_classes
    set scene [expr {$corner eq "" ? {} : [list -scenes $corner]}]
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack {*}$scene] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set held 0
        foreach entry $path_classes {
            lassign $entry name kind patterns checks
            if {$kind eq "all"} continue
            if {[class_member $kind $patterns $start $end]} { set held 1; break }
        }
        if {!$held} { return [list [get_property $path slack] $start $end {}] }
    }
    return {}
}

# Write the table of classes to a file and the log, and the cells of each
# class's worst setup path to FILE with the extension .cells
# A corner "" reads the session's only corner; hold_corner "none" leaves hold
# out, before the clock tree, where hold is not yet repaired.
proc report_classes {file setup_corner hold_corner} {
    global path_classes
    set lines {}
    set cell_lines {}
    foreach entry $path_classes {
        lassign $entry name kind patterns checks
        foreach check $checks {
            if {$check eq "hold"} {
                if {$hold_corner eq "none"} {
                    lappend lines [format "%-22s %-5s %9s  %s" $name hold "n/a" "not judged before the clock tree"]
                    continue
                }
                set worst [class_worst $kind $patterns min $hold_corner]
                set corner $hold_corner
            } else {
                set worst [class_worst $kind $patterns max $setup_corner]
                set corner $setup_corner
            }
            if {![llength $worst]} {
                lappend lines [format "%-22s %-5s %9s  %s" $name $check "none" "no constrained path"]
                continue
            }
            lassign $worst slack start end cells
            if {$check eq "setup" && $name ne "all_paths"} {
                foreach cell $cells { lappend cell_lines "$name $cell" }
            }
            lappend lines [format "%-22s %-5s %+9.1f  %s -> %s (%s)" $name $check $slack $start $end [expr {$corner eq "" ? "slow" : $corner}]]
        }
    }
    set worst [class_outside_worst $setup_corner]
    if {[llength $worst]} {
        lassign $worst slack start end
        lappend lines [format "%-22s %-5s %+9.1f  %s -> %s (%s)" outside_classes setup $slack $start $end [expr {$setup_corner eq "" ? "slow" : $setup_corner}]]
    } else {
        lappend lines [format "%-22s %-5s %9s  %s" outside_classes setup "none" "every path read falls in a class"]
    }
    set channel [open $file w]
    puts $channel [format "%-22s %-5s %9s  %s" class check "slack ps" "worst path (corner)"]
    foreach line $lines {
        puts $channel $line
        puts "classes: $line"
    }
    close $channel
    set channel [open [file rootname $file].cells w]
    puts $channel [join $cell_lines \n]
    close $channel
}
