# Floorplan and scan check

source [file dirname [info script]]/../flow/load.tcl
read_kit
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set failures 0

proc result {name ok detail} {
    global failures
    if {$ok} {
        puts "check: pass $name ($detail)"
    } else {
        puts "check: FAIL $name ($detail)"
        incr failures
    }
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc box_of {object} {
    if {[catch {$object getBBox} box]} { set box $object }
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Check the outline
set ratio [expr {$die_width / $die_height}]
result outline [expr {abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio && $die_width > $die_height}] \
    [format "%.3f x %.3f um, %.3f to 1" $die_width $die_height $ratio]

# Check the starting utilization
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set master [$inst getMaster]
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set cell_area [[odb::dbDoubleProperty_find $block floorplan_cell_area] getValue]
if {[info exists ::env(FLOORPLAN_CELL_AREA)] && $::env(FLOORPLAN_CELL_AREA) ne ""} {
    set synth_area $::env(FLOORPLAN_CELL_AREA)
} else {
    set report [open $::env(CHECK_SYNTH_AREA)]
    set text [read $report]
    close $report
    if {![regexp {area\s+([0-9.]+)} $text -> total]} { error "check: no area in $::env(CHECK_SYNTH_AREA)" }
    set synth_area [expr {$total - $macro_area}]
}
set start [expr {($macro_area + $cell_area) / ($die_width * $die_height)}]
result utilization [expr {abs($start - $utilization) <= 0.01 && $utilization == 0.52 && abs($cell_area - $synth_area) <= 0.05 * $synth_area}] \
    [format "%.1f%% at the start, settings %.0f%%, %.0f um2 of cells against %.0f from synthesis" \
        [expr {100 * $start}] [expr {100 * $utilization}] $cell_area $synth_area]

# Report the netlist's own starting utilization in a frozen outline
# A configuration that keeps an earlier release's outline sizes it from that
# release's cell area; its own synthesis fills the outline to another figure.
if {[info exists ::env(FLOORPLAN_CELL_AREA)] && $::env(FLOORPLAN_CELL_AREA) ne ""} {
    set own_area ""
    if {[file readable $::env(CHECK_SYNTH_AREA)]} {
        set report [open $::env(CHECK_SYNTH_AREA)]
        set text [read $report]
        close $report
        if {[regexp {area\s+([0-9.]+)} $text -> total]} { set own_area [expr {$total - $macro_area}] }
    }
    if {$own_area eq ""} {
        result own_utilization 0 "no synthesis area in $::env(CHECK_SYNTH_AREA)"
    } else {
        result own_utilization 1 [format "%.1f%% at the start from this netlist's %.0f um2 of cells and %.0f um2 of macros, against %.1f%% from the frozen outline's %.0f um2" \
            [expr {100 * ($macro_area + $own_area) / ($die_width * $die_height)}] $own_area $macro_area [expr {100 * $start}] $cell_area]
    }
}

# Find the macros
set banks {}
set tables {}
set rowbufs {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    switch $master {
        fakeram7_256x256 {
            regexp {u_strip\D*(\d+)} $name -> index
            lappend banks [list $index $inst]
        }
        fakeram7_64x256 { lappend tables $inst }
        fakeregfile_128x64 { lappend rowbufs $inst }
    }
}
set banks [lsort -integer -index 0 $banks]
result macro_count [expr {[llength $banks] == 8 && [llength $tables] == 2 && [llength $rowbufs] == 8}] \
    "[llength $banks] banks, [llength $tables] tables, [llength $rowbufs] row buffers"

# Check bank columns, orientation and pin faces
set column_of {0 0 1 0 2 1 3 1 6 2 7 2 4 3 5 3}
set bank_ok 1
set detail {}
foreach entry $banks {
    lassign $entry index inst
    set orient [$inst getOrient]
    set want [expr {[dict get $column_of $index] < 2 ? "MY" : "R0"}]
    if {$orient ne $want || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set bank_ok 0
        lappend detail "bank $index $orient"
    }
    dict set bank_x $index [lindex [box_of $inst] 0]
    dict set bank_y $index [lindex [box_of $inst] 1]
}
foreach {left right} {0 2 2 6 6 4 1 3 3 7 7 5} {
    if {[dict get $bank_x $left] >= [dict get $bank_x $right]} { set bank_ok 0; lappend detail "bank $left not west of $right" }
}
foreach {upper lower} {0 1 2 3 6 7 4 5} {
    if {[dict get $bank_y $upper] <= [dict get $bank_y $lower]} { set bank_ok 0; lappend detail "bank $upper not above $lower" }
}
result bank_orientation $bank_ok [expr {$bank_ok ? "west columns MY, east columns R0, pins towards the centre" : [join $detail ", "]}]

set side_ok 1
foreach inst $tables {
    if {[lindex [box_of $inst] 1] < $die_height / 2} { set side_ok 0 }
    if {[$inst getOrient] ni {R0 MY}} { set side_ok 0 }
}
foreach inst $rowbufs {
    if {[lindex [box_of $inst] 3] > $die_height / 2} { set side_ok 0 }
    if {[$inst getOrient] ni {R0 MY}} { set side_ok 0 }
}
result table_and_buffer_sides $side_ok "twiddle tables north, row buffers south, none rotated"

# Check the keep-outs around the macros
set overlaps 0
set macro_boxes [lmap inst [concat [lmap entry $banks { lindex $entry 1 }] $tables $rowbufs] {
    lassign [box_of $inst] x0 y0 x1 y1
    list [expr {$x0 - $macro_halo + 0.001}] [expr {$y0 - $macro_halo + 0.001}] \
        [expr {$x1 + $macro_halo - 0.001}] [expr {$y1 + $macro_halo - 0.001}]
}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    foreach box $macro_boxes {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} { incr overlaps; break }
    }
}
foreach row [$block getRows] {
    lassign [box_of $row] x0 y0 x1 y1
    foreach box $macro_boxes {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} { incr overlaps; break }
    }
}
result keep_outs [expr {$overlaps == 0}] "$overlaps cells or rows within $macro_halo um of a macro"

# Check pin edges and pass-through alignment
set edge_faults {}
set pass_in {}
set pass_out {}
set max_signal_layer [[$tech findLayer $signal_layer_max] getRoutingLevel]
foreach term [$block getBTerms] {
    set name [$term getName]
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    set pins [$term getBPins]
    if {[llength $pins] != 1} { lappend edge_faults "$name has [llength $pins] pins"; continue }
    set pin [lindex $pins 0]
    set boxes [$pin getBoxes]
    set layer [[lindex $boxes 0] getTechLayer]
    if {[$layer getRoutingLevel] > $max_signal_layer} { lappend edge_faults "$name on [$layer getName]" }
    lassign [box_of [lindex $boxes 0]] x0 y0 x1 y1
    set edge [expr {$x0 <= 0.001 ? "west" : $x1 >= $die_width - 0.001 ? "east" : $y0 <= 0.001 ? "south" : $y1 >= $die_height - 0.001 ? "north" : "inside"}]
    switch -glob $name {
        axi_* { set want south }
        pt_in_* { set want west; dict set pass_in [string range $name 6 end] [expr {($y0 + $y1) / 2}] }
        pt_out_* { set want east; dict set pass_out [string range $name 7 end] [expr {($y0 + $y1) / 2}] }
        default { set want north }
    }
    if {$edge ne $want} { lappend edge_faults "$name on $edge" }
}
result pin_edges [expr {[llength $edge_faults] == 0}] \
    [expr {[llength $edge_faults] ? [join [lrange $edge_faults 0 9] ", "] : "AXI south, pass-through west and east, the rest north, all on $signal_layer_max or below"}]
set misaligned 0
dict for {bit y} $pass_in {
    if {![dict exists $pass_out $bit] || abs([dict get $pass_out $bit] - $y) > 0.0005} { incr misaligned }
}
result pass_through_tracks [expr {$misaligned == 0 && [dict size $pass_in] == 265}] \
    "[dict size $pass_in] inputs, $misaligned not level with their output"

# Check the routing layers and the supply pins
set layers_ok [expr {[[$tech findLayer $signal_layer_max] getRoutingLevel] <= 7 && [[$tech findLayer $clock_layer_max] getRoutingLevel] <= 7 \
    && [[$tech findLayer $signal_layer_min] getRoutingLevel] >= 1}]
result signal_layers $layers_ok "signals $signal_layer_min to $signal_layer_max, clocks $clock_layer_min to $clock_layer_max"
set supply_pins {}
foreach net {VDD VSS} {
    set term [$block findBTerm $net]
    if {$term eq "NULL"} { lappend supply_pins "$net none"; continue }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] { lappend supply_pins "$net [[$box getTechLayer] getName]" }
    }
}
set supply_layers [lsort -unique $supply_pins]
result supply_pins [expr {$supply_layers eq {{VDD M9} {VSS M9}}}] [join $supply_layers ", "]

# Trace the scan chains
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [$term getName] }
        }
        set next "NULL"
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            foreach pin {CLK A} {
                set input [[$other getInst] findITerm $pin]
                if {$input ne "NULL"} { set next $input; break }
            }
        }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return ""
}

proc next_scan_pin {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { lappend found [$iterm getInst] }
        if {![$iterm isInputSignal] || [$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
            set out [[$iterm getInst] findITerm Y]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend found [list through [$out getNet]] }
        }
    }
    return $found
}

set chained 0
set chain_ok 1
set chain_detail {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set length 0
    set clocks {}
    set last ""
    set ended 0
    while {$net ne "NULL" && $length < 100000} {
        set flop ""
        set pending [list $net]
        while {[llength $pending] && $flop eq ""} {
            set current [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach item [next_scan_pin $current] {
                if {[lindex $item 0] eq "through"} { lappend pending [lindex $item 1] } else { set flop $item }
            }
            foreach out [$current getBTerms] {
                if {[$out getName] eq "scan_out\[$chain\]"} { set ended 1 }
            }
        }
        if {$flop eq ""} break
        incr length
        lappend clocks [clock_port [$flop findITerm CLK]]
        set last [$flop getName]
        set net [[$flop findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    set want [expr {$chain == $scan_fabric_chain ? "hclk" : "clk"}]
    set ok [expr {$ended && $length > 0 && $clocks eq $want && ![string match $scan_first_stage_pattern $last]}]
    if {!$ok} { set chain_ok 0 }
    lappend chain_detail "chain $chain: $length flops on [join $clocks /], [expr {$ended ? "reaches scan_out" : "open"}]"
    puts "check: chain $chain holds $length flops clocked by [join $clocks /], ends on $last"
    incr chained $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
result scan_chains [expr {$chain_ok && $chained == $scan_flops && $scan_flops > 0}] \
    "$chained of $scan_flops scan flops in $scan_chains chains, chain $scan_fabric_chain on hclk"

# Report
if {$failures} {
    puts "check: $failures checks failed"
    exit 1
}
puts "check: all floorplan and scan checks pass"
