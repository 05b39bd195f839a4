# Bank read path timing

source [file dirname [info script]]/../flow/load.tcl

set odb $::env(CHECK_ODB)
set banks 8
set lanes 4
set channels 2

proc fail {message} {
    puts "bank timing: FAIL $message"
    exit 1
}

if {![file exists $odb]} { fail "no database $odb" }

# Read the design at the slow and fast corners
define_corners ss ff
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner ss $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner ff $lib
}
read_db $odb
set block [ord::get_db_block]

# Decide whether the clock tree is built
# Before the tree the clock port drives every register, and after it only a few buffers.
set clock_sinks [llength [[$block findNet clk] getITerms]]
set tree_built [expr {$clock_sinks < 1000}]
if {$tree_built} { set ::clock_tree_built 1 }
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl
if {$tree_built} { set_propagated_clock [all_clocks] }

# Read or estimate the wires
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
# Take the stage's own SPEF only when it was written after the database
set spef ""
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spef $::env(CHECK_SPEF)
} else {
    foreach candidate [concat [list [file rootname $odb].spef] [lsort [glob -nocomplain [file dirname $odb]/*.spef]]] {
        if {[file exists $candidate] && [file mtime $candidate] >= [file mtime $odb]} { set spef $candidate; break }
    }
}
if {$spef ne "" && $routed} {
    read_spef $spef
    set state "routed, parasitics from [file tail $spef]"
} elseif {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set state "routed, parasitics extracted here"
} else {
    estimate_parasitics -placement
    set state "placed only, wires estimated from placement"
}
set clock_state [expr {$tree_built ? "propagated clocks" : "ideal clocks, no tree yet"}]
puts "bank timing: [file tail $odb], $state, $clock_state"

# Collect a station's data pins
proc data_pins {patterns} {
    set pins {}
    foreach cell [get_cells -quiet $patterns] {
        set pin [get_pins -quiet "[get_full_name $cell]/D"]
        if {[llength $pin]} { lappend pins {*}$pin }
    }
    return $pins
}

proc macro_pins {cell names} {
    set pins {}
    foreach name $names {
        lappend pins {*}[get_pins -quiet "$cell/$name"]
    }
    return $pins
}

# Give the worst slack of the paths between two stations
proc worst {from to delay corner} {
    if {[llength $from] == 0 || [llength $to] == 0} { return "none" }
    set paths [find_timing_paths -from $from -to $to -path_delay $delay -scenes $corner]
    if {[llength $paths] == 0} { return "none" }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Find the stations
set requests [get_cells -quiet {u_seq.lane_req_* u_stream.st_req_valid* u_stream.st_req_write* u_stream.st_req_bank* u_stream.st_req_addr*}]
set crossbar_out [get_cells -quiet {u_strip.xbar_out_q*}]
set destinations [data_pins {g_lane*.u_lane.operand_q* u_strip.stream_rd_q*}]
puts "bank timing: [llength $requests] request registers, [llength $crossbar_out] crossbar output registers, [llength $destinations] operand and stream register inputs"
if {[llength $requests] == 0 || [llength $crossbar_out] == 0 || [llength $destinations] == 0} { fail "stations not found" }

# Time the stations that every bank shares once
set select [get_cells -quiet {u_strip.tag_bank_q[3]* u_strip.tag_valid_q[3]*}]
set shared [list \
    "crossbar select -> xbar_out_q" $select [data_pins {u_strip.xbar_out_q*}] \
    "xbar_out_q -> operand or stream" $crossbar_out $destinations \
    ]
set shared_slacks {}
foreach {name from to} $shared {
    set slacks {}
    foreach corner {ss ff} {
        foreach delay {max min} {
            lappend slacks [worst $from $to $delay $corner]
        }
    }
    lappend shared_slacks $name $slacks
}

# Time each bank's stations
set header [format "%-5s %-34s %9s %9s %9s %9s" bank "station (slack in ps)" "setup SS" "hold SS" "setup FF" "hold FF"]
puts "bank timing: $header"
set negative 0
set missing 0
for {set bank 0} {$bank < $banks} {incr bank} {
    set address [get_cells -quiet "u_strip.bank_addr_q\[$bank\]* u_strip.bank_ce_q\[$bank\]*"]
    set ram [get_full_name [get_cells -quiet "u_strip.g_bank\[$bank\].u_bank.u_ram"]]
    set ram_inputs [macro_pins $ram {addr_in* ce_in}]
    set output [get_cells -quiet "u_strip.bank_out_q\[$bank\]*"]
    set crossbar_in [get_cells -quiet "u_strip.xbar_in_q\[$bank\]*"]
    set stations [list \
        "request -> bank_addr_q\[$bank\]" $requests [data_pins "u_strip.bank_addr_q\[$bank\]* u_strip.bank_ce_q\[$bank\]*"] \
        "bank_addr_q\[$bank\] -> SRAM" $address $ram_inputs \
        "SRAM -> bank_out_q\[$bank\]" [get_cells -quiet $ram] [data_pins "u_strip.bank_out_q\[$bank\]*"] \
        "bank_out_q\[$bank\] -> xbar_in_q\[$bank\]" $output [data_pins "u_strip.xbar_in_q\[$bank\]*"] \
        "xbar_in_q\[$bank\] -> xbar_out_q" $crossbar_in [data_pins {u_strip.xbar_out_q*}] \
        ]
    foreach {name from to} $stations {
        set slacks {}
        foreach corner {ss ff} {
            foreach delay {max min} {
                lappend slacks [worst $from $to $delay $corner]
            }
        }
        puts "bank timing: [format "%-5s %-34s %9s %9s %9s %9s" $bank $name {*}$slacks]"
        foreach slack $slacks {
            if {$slack eq "none"} { incr missing } elseif {$slack < 0} { incr negative }
        }
    }
    foreach {name slacks} $shared_slacks {
        puts "bank timing: [format "%-5s %-34s %9s %9s %9s %9s" $bank $name {*}$slacks]"
    }
}
foreach {name slacks} $shared_slacks {
    foreach slack $slacks {
        if {$slack eq "none"} { incr missing } elseif {$slack < 0} { incr negative }
    }
}
puts "bank timing: the crossbar select and the last station are common to every bank, since each crossbar output carries all of them"

# Report
if {$missing} { fail "$missing station slacks have no path ($state)" }
if {$negative} { fail "$negative station slacks are negative ($state)" }
puts "bank timing: pass, every station of every bank read path meets setup and hold at SS and FF ($state, $clock_state)"
