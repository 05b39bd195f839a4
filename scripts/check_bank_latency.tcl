# Bank read path timing

source [file dirname [info script]]/../flow/load.tcl

set odb $::env(CHECK_ODB)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set note [expr {[info exists ::env(CHECK_NOTE)] ? $::env(CHECK_NOTE) : ""}]
set banks 8
set word 184

proc fail {message} {
    puts "bank timing: FAIL $message"
    exit 1
}

if {![file exists $odb]} { fail "no database $odb" }
if {$spef ne "" && ![file exists $spef]} { fail "no parasitics file $spef" }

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
set microns [$block getDbUnitsPerMicron]

# Decide whether the clock tree is built
# Before the tree the clock port drives every register, and after it only a few buffers.
set clock_sinks [llength [[$block findNet clk] getITerms]]
set tree_built [expr {$clock_sinks < 1000}]
if {$tree_built} { set ::clock_tree_built 1 }
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl
if {$tree_built} { set_propagated_clock [all_clocks] }
set clock_state [expr {$tree_built ? "propagated clocks" : "ideal clocks, no tree yet"}]

# Read or estimate the wires
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$spef ne ""} {
    if {!$routed} { fail "parasitics $spef given for [file tail $odb], which has no routed wires" }
    puts "bank timing: reading $spef"
    read_spef $spef
    set state "routed, parasitics from [file tail $spef]"
} elseif {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set state "routed, parasitics extracted here"
} else {
    estimate_parasitics -placement
    set state "placed only, wires estimated from placement"
}
puts "bank timing: [file tail $odb], $state, $clock_state"

# Collect the data pins of a station's registers
proc data_pins {patterns} {
    set pins {}
    foreach cell [get_cells -quiet $patterns] {
        lappend pins {*}[get_pins -quiet "[get_full_name $cell]/D"]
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

# Give the worst slack in ps of the paths between two stations, or "none"
proc worst {from to delay corner} {
    if {[llength $from] == 0 || [llength $to] == 0} { return "none" }
    set worst ""
    foreach path [find_timing_paths -from $from -to $to -path_delay $delay -scenes $corner] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return "none" }
    return [format %.1f $worst]
}

# Return the least of a station's slacks, or "none" where one has no path
proc least {slacks} {
    if {"none" in $slacks} { return "none" }
    return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

# Return the centre of a list of instances in um
proc centre {names} {
    global block microns
    set x 0.0
    set y 0.0
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $names]
    return [list [expr {$x / $count / $microns}] [expr {$y / $count / $microns}]]
}

# Find the destinations
set operand_cells [get_cells -quiet {g_lane*.u_lane.operand_q*}]
set lanes {}
foreach cell $operand_cells {
    if {[regexp {^g_lane\[([0-9]+)\]} [get_full_name $cell] -> lane] && $lane ni $lanes} { lappend lanes $lane }
}
set stream_cells [get_cells -quiet {u_strip.stream_rd_q*}]
set channels {}
foreach cell $stream_cells {
    if {[regexp {^u_strip\.stream_rd_q\[([0-9]+)\]} [get_full_name $cell] -> channel] && $channel ni $channels} { lappend channels $channel }
}
if {[llength $lanes] == 0} { fail "no lane operand registers (g_lane*.u_lane.operand_q*)" }
if {[llength $channels] == 0} { fail "no stream read registers (u_strip.stream_rd_q*)" }
if {[info exists ::env(CHECK_LANES)] && $::env(CHECK_LANES) ne "" && [llength $lanes] != $::env(CHECK_LANES)} {
    fail "[llength $lanes] lanes in the database, while the design is built with LANES = $::env(CHECK_LANES)"
}
puts "bank timing: [llength $lanes] lanes and [llength $channels] stream channels, [llength $operand_cells] operand and [llength $stream_cells] stream read registers"

# Find the stations that every bank shares
set requests [get_cells -quiet {u_seq.lane_req_* u_stream.st_req_valid* u_stream.st_req_write* u_stream.st_req_bank* u_stream.st_req_addr*}]
set crossbar_out [get_cells -quiet {u_strip.xbar_out_q*}]
set crossbar_out_pins [data_pins {u_strip.xbar_out_q*}]
set select [get_cells -quiet {u_strip.tag_bank_q[3]* u_strip.tag_valid_q[3]*}]
set destinations [data_pins {g_lane*.u_lane.operand_q* u_strip.stream_rd_q*}]
puts "bank timing: [llength $requests] request registers, [llength $crossbar_out] crossbar output registers, [llength $select] crossbar select registers"
if {[llength $requests] == 0} { fail "no request registers (u_seq.lane_req_*, u_stream.st_req_*)" }
set ports [expr {[llength $lanes] + [llength $channels]}]
if {[llength $crossbar_out] != $ports * $word} { fail "[llength $crossbar_out] crossbar output registers, not $ports x $word" }
if {[llength $operand_cells] != [llength $lanes] * $word} { fail "[llength $operand_cells] operand registers, not [llength $lanes] x $word" }
if {[llength $stream_cells] != [llength $channels] * $word} { fail "[llength $stream_cells] stream read registers, not [llength $channels] x $word" }

# Time the last station and the crossbar select once
# Each crossbar output carries every bank, so these paths are the same for all banks.
set last_setup [worst $crossbar_out $destinations max ss]
set last_hold [worst $crossbar_out $destinations min ff]
set select_setup [worst $select $crossbar_out_pins max ss]
set select_hold [worst $select $crossbar_out_pins min ff]

# Place the operand registers
set operand_centre [centre [lmap cell $operand_cells {get_full_name $cell}]]
puts "bank timing: the lanes' operand registers are centred at [format "%.1f %.1f" {*}$operand_centre] um"

# Time each bank's stations
set stations {"1 bank_addr_q" "2 SRAM edge" "3 bank_out_q" "4 xbar_in_q" "5 xbar_out_q" "6 operand_q"}
set setup_rows {}
set hold_rows {}
set place_rows {}
set negative 0
set missing 0
set farthest -1
set farthest_distance -1.0
for {set bank 0} {$bank < $banks} {incr bank} {
    puts "bank timing: timing bank $bank"
    set address [get_cells -quiet "u_strip.bank_addr_q\[$bank\]* u_strip.bank_ce_q\[$bank\]* u_strip.bank_we_q\[$bank\]*"]
    set ram_name "u_strip.g_bank\[$bank\].u_bank.u_ram"
    set ram [get_cells -quiet $ram_name]
    set ram_inputs [expr {[llength $ram] ? [macro_pins $ram_name {addr_in* ce_in we_in}] : {}}]
    # Release 3.0 holds each bank's output station in the generate block of its gate
    set output_patterns "u_strip.bank_out_q\[$bank\]* u_strip.g_out\[$bank\].bank_out_q*"
    set output [get_cells -quiet $output_patterns]
    set crossbar_in [get_cells -quiet "u_strip.xbar_in_q\[$bank\]*"]

    # Count each station's registers, so that a station short of bits is seen as well
    foreach {name cells width} [list "bank_addr_q, bank_ce_q and bank_we_q" $address 10 bank_out_q $output $word xbar_in_q $crossbar_in $word] {
        if {[llength $cells] != $width} {
            puts "bank timing: bank $bank has [llength $cells] of $width $name registers"
            incr missing
        }
    }
    if {[llength $ram] == 0} {
        puts "bank timing: bank $bank has no macro $ram_name"
        incr missing
    }
    set paths [list \
        $requests [data_pins "u_strip.bank_addr_q\[$bank\]* u_strip.bank_ce_q\[$bank\]* u_strip.bank_we_q\[$bank\]*"] \
        $address $ram_inputs \
        $ram [data_pins $output_patterns] \
        $output [data_pins "u_strip.xbar_in_q\[$bank\]*"] \
        $crossbar_in $crossbar_out_pins \
        ]
    set setups {}
    set holds {}
    foreach {from to} $paths {
        lappend setups [worst $from $to max ss]
        lappend holds [worst $from $to min ff]
    }
    lappend setups $last_setup
    lappend holds $last_hold
    foreach slack [concat $setups $holds] {
        if {$slack eq "none"} { incr missing } elseif {$slack < 0} { incr negative }
    }

    # Measure the distance from the operand registers to the bank's read data pins
    if {[llength $ram] == 0} {
        set distance "none"
        set face "none"
    } else {
        set inst [$block findInst $ram_name]
        set x 0.0
        set y 0.0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {![string match {rd_out*} [[$iterm getMTerm] getName]]} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {!$found} continue
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
            incr pins
        }
        if {$pins == 0} { fail "bank $bank macro has no placed read data pins" }
        set face_x [expr {$x / $pins / $microns}]
        set face_y [expr {$y / $pins / $microns}]
        set face [format "%.1f, %.1f" $face_x $face_y]
        set distance [expr {abs($face_x - [lindex $operand_centre 0]) + abs($face_y - [lindex $operand_centre 1])}]
        if {$distance > $farthest_distance} {
            set farthest $bank
            set farthest_distance $distance
        }
        set distance [format %.1f $distance]
    }
    lappend setup_rows [concat $bank $setups]
    lappend hold_rows [concat $bank $holds]
    lappend place_rows [list $bank $face $distance [least $setups] [least $holds]]
}

# Report the tables
set header [format "%-5s %13s %11s %12s %11s %12s %11s" bank {*}$stations]
foreach {title rows} [list "worst setup slack at SS (ps) into each station" $setup_rows "worst hold slack at FF (ps) into each station" $hold_rows] {
    puts "bank timing: $title"
    puts "bank timing: $header"
    foreach row $rows {
        puts "bank timing: [format "%-5s %13s %11s %12s %11s %12s %11s" {*}$row]"
    }
}
puts "bank timing: stations 2 and 3 rest on the SRAM's typical-only timing model, so their figures are estimates"
puts "bank timing: station 6 is common to every bank, since each crossbar output carries all of them"
puts "bank timing: crossbar select into xbar_out_q, common to every bank: setup at SS $select_setup ps, hold at FF $select_hold ps"
foreach slack [list $select_setup $select_hold] {
    if {$slack eq "none"} { incr missing } elseif {$slack < 0} { incr negative }
}
puts "bank timing: [format "%-5s %-16s %13s %14s %12s" bank "read pins (um)" "distance (um)" "worst setup" "worst hold"]"
foreach row $place_rows {
    puts "bank timing: [format "%-5s %-16s %13s %14s %12s" {*}$row]"
}
if {$farthest < 0} { fail "no bank macro placed" }
puts "bank timing: farthest bank from the operand registers is bank $farthest, [format %.1f $farthest_distance] um (Manhattan, to the centre of its read data pins)"

# Write the tables as reStructuredText
proc rst_table {channel caption columns rows} {
    set widths {}
    foreach column $columns {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach value $row {
            set length [string length $value]
            if {$length > [lindex $widths $index]} { lset widths $index $length }
            incr index
        }
    }
    set rule "   [join [lmap width $widths {string repeat = $width}] {  }]"
    puts $channel ".. table:: $caption\n"
    puts $channel $rule
    puts $channel [string trimright "   [join [lmap column $columns width $widths {format "%-${width}s" $column}] {  }]"]
    puts $channel $rule
    foreach row $rows {
        puts $channel [string trimright "   [join [lmap value $row width $widths {format "%-${width}s" $value}] {  }]"]
    }
    puts $channel "$rule\n"
}

if {$note ne ""} {
    set channel [open $note w]
    set columns {Bank "1 ``bank_addr_q``" "2 SRAM edge" "3 ``bank_out_q``" "4 ``xbar_in_q``" "5 ``xbar_out_q``" "6 ``operand_q``"}
    rst_table $channel "Worst setup slack at SS into each read station, in ps ($state)" $columns $setup_rows
    rst_table $channel "Worst hold slack at FF into each read station, in ps ($state)" $columns $hold_rows
    rst_table $channel "Bank placement against the lanes' operand registers" \
        {Bank "Read pins (um)" "Distance (um)" "Worst setup (ps)" "Worst hold (ps)"} $place_rows
    puts $channel "Stations 2 and 3 begin or end at the SRAM, whose timing model exists at the typical corner only,"
    puts $channel "so their figures are estimates. Station 6 is common to every bank, because each crossbar output"
    puts $channel "carries all of them. The crossbar select into ``xbar_out_q`` has $select_setup ps of setup slack at SS"
    puts $channel "and $select_hold ps of hold slack at FF. The farthest bank from the operand registers is bank $farthest,"
    puts $channel "at [format %.1f $farthest_distance] um (Manhattan distance to the centre of its read data pins)."
    close $channel
    puts "bank timing: wrote $note"
}

# Judge
if {$missing} { fail "$missing station slacks have no path ($state)" }
if {$negative} { fail "$negative station slacks are negative ($state)" }
puts "bank timing: pass, every station of every bank read path meets setup at SS and hold at FF ($state, $clock_state)"
