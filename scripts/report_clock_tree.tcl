# Clock tree report

source [file dirname [info script]]/../flow/load.tcl

# Read the design at the slow and fast corners
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Take the stage's extracted parasitics where given, else estimate
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    puts "clock report: parasitics from $::env(CHECK_SPEF)"
} elseif {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
    puts "clock report: parasitics estimated from the placement"
} else {
    puts "clock report: parasitics estimated from the global routes"
}

set slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 60.0}]
set block [ord::get_db_block]
set failures 0

# Read the rising arrival at a pin, midway between early and late
proc rise_arrival {pin corner clock} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# List the macro clock pins
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach clock_pin $macro_clock_pins {
        if {[$inst findITerm $clock_pin] ne "NULL"} { lappend macro_pins [get_pins [$inst getName]/$clock_pin] }
    }
}
set macro_names [lmap pin $macro_pins { get_full_name $pin }]

# Report insertion delay and skew per clock and corner
foreach clock [lmap object [all_clocks] { get_name $object }] {
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_full_name $pin] ni $macro_names} { lappend registers $pin }
    }
    foreach corner {slow fast} {
        set times {}
        foreach pin $registers {
            set time [rise_arrival $pin $corner $clock]
            if {$time ne ""} { lappend times $time }
        }
        if {![llength $times]} {
            puts "clock report: FAIL $clock has no timed register at $corner"
            incr failures
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts [format "clock report: %-5s %-5s registers %6d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps" \
            $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]

        # Compare each macro clock pin with the register mean
        foreach pin $macro_pins {
            set time [rise_arrival $pin $corner $clock]
            if {$time eq ""} continue
            puts [format "clock report: %-5s %-5s macro %-48s %6.1f ps, %+6.1f ps from the mean" \
                $clock $corner [get_full_name $pin] $time [expr {$time - $mean}]]
        }
    }
}

# Walk the clock network from the ports and collect its input pins
# Register and macro clock pins are sinks; buffer and gate inputs are the tree.
set sinks {}
set tree {}
set nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
            lappend sinks $name
            continue
        }
        lappend tree $name
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
}

# Read the worst slew over the corners at each pin
proc worst_slew {name} {
    with_output_to_variable text { report_slews [get_pins $name] }
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        return ""
    }
    expr {max($rise, $fall)}
}

# Check the sink slew against the limit, and report the tree's
# The worst corner is the slow one, so the limit of the typical corner is
# held at the slow corner here.
foreach kind {sinks tree} {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach name [set $kind] {
        set slew [worst_slew $name]
        if {$slew eq ""} {
            puts "clock report: FAIL no slew read at $name"
            incr failures
            continue
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew > $slew_limit} { incr over }
    }
    puts [format "clock report: %d %s pins, worst slew %.1f ps at %s, %d over %.0f ps" \
        [llength [set $kind]] [expr {$kind eq "sinks" ? "clock sink" : "clock tree"}] $worst $worst_pin $over $slew_limit]
    if {$kind eq "sinks" && $over} { incr failures }
}

if {$failures} {
    puts "clock report: FAIL ($failures findings)"
    exit 1
}
puts "clock report: pass"
