# Spare field check

source [file dirname [info script]]/../flow/load.tcl

set failures {}

proc fail {message} {
    puts "spares: FAIL $message"
    exit 1
}

proc result {name ok detail} {
    global failures
    puts "spares: [expr {$ok ? "pass" : "FAIL"}] $name ($detail)"
    if {!$ok} { lappend failures $name }
}

# List the first few faults of a check and their count
proc faults_text {faults} {
    if {![llength $faults]} { return "none" }
    set text [join [lrange $faults 0 4] "; "]
    if {[llength $faults] > 5} { append text "; and [expr {[llength $faults] - 5}] more" }
    return "[llength $faults]: $text"
}

# Read the settings
foreach name {spare_field spare_change spare_reach spare_change_reach spare_fabric_flops scan_chains scan_fabric_chain} {
    if {![info exists $name] || ![llength [set $name]]} {
        fail "setting $name is missing from flow/settings.tcl and FLOW_SETTINGS ([expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "unset"}])"
    }
}
foreach key {mix count flop tie fixed fixed_box grid_flops fixed_flops} {
    if {![dict exists $spare_field $key]} { fail "spare_field has no entry $key" }
}
set masters [dict get $spare_field mix]
dict set masters flop [dict get $spare_field flop]
dict set masters tie [dict get $spare_field tie]
foreach kind [dict keys $spare_change] {
    if {![dict exists $masters $kind]} { fail "spare_change names $kind, which no spare cell is" }
}
set domains {g clk h hclk}
puts "spares: settings from [join $::env(FLOW_SETTINGS) {, }]"
puts "spares: reach $spare_reach um, change reach $spare_change_reach um, change [join $spare_change { }]"

# Read the layout
foreach name {CHECK_ODB CHECK_SYNTH_CELLS CHECK_SYNTH_AREA} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        fail "cannot read $name ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}])"
    }
}
puts "spares: reading $::env(CHECK_ODB)"
read_kit
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set insts [$block getInsts]

# Read the spares that a metal-only change took
# CHECK_MAPPING names the change's mapping table. Those spares are judged as
# logic and the rest as spares; the reach and the change in reach count only
# the free ones.
set used {}
if {[info exists ::env(CHECK_MAPPING)] && $::env(CHECK_MAPPING) ne ""} {
    if {![file readable $::env(CHECK_MAPPING)]} { fail "cannot read CHECK_MAPPING ($::env(CHECK_MAPPING))" }
    set channel [open $::env(CHECK_MAPPING)]
    foreach line [split [read $channel] "\n"] {
        if {$line eq "" || [string match "#*" $line] || [string match "gate,*" $line]} continue
        lassign [split $line ","] gate kind spare
        dict set used $spare $gate
    }
    close $channel
    puts "spares: [dict size $used] spares used by the change in $::env(CHECK_MAPPING)"
}

# Sort the spare cells by cluster and kind
# Spare flops are not dont_touch, so repair may size them; another drive of
# the same scan flop at the same Vt is still a spare flop, and is listed.
set flop_family [regsub {x[0-9p]+_} [dict get $masters flop] {x*_}]
set resized {}
set kind_pattern [join [lsort -unique [dict keys $masters]] |]
set spares [dict create]
set clusters [dict create]
set master_faults {}
foreach inst $insts {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp "^spare_((\[gh\])\[0-9\]{2,})_($kind_pattern)_(\[0-9\]+)\$" $name -> cluster letter kind]} {
        lappend master_faults "$name is not named as a spare cell"
        continue
    }
    set master [[$inst getMaster] getName]
    if {$kind eq "flop" && [string match $flop_family $master] && $master ne [dict get $masters flop]} {
        lappend resized "$name is $master"
    } elseif {$master ne [dict get $masters $kind]} {
        lappend master_faults "$name is $master"
    }
    if {![$inst isPlaced]} { lappend master_faults "$name is not placed" }
    set box [$inst getBBox]
    dict set spares $name [list $inst $cluster $kind [dict get $domains $letter]]
    if {![dict exists $clusters $cluster]} {
        dict set clusters $cluster [list [dict get $domains $letter] [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
    }
    lassign [dict get $clusters $cluster] domain x0 y0 x1 y1 kinds
    dict incr kinds $kind
    dict set clusters $cluster [list $domain [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}] $kinds]
}
if {![dict size $spares]} { fail "no spare cells (spare_*) in $::env(CHECK_ODB)" }
result masters [expr {![llength $master_faults]}] "[dict size $spares] spare cells, faults [faults_text $master_faults]"
if {[llength $resized]} { puts "spares: spare flops sized by repair [faults_text $resized]" }

# Find each cluster's centre
set centres [dict create]
dict for {cluster entry} $clusters {
    lassign $entry domain x0 y0 x1 y1
    dict set centres $cluster [list [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}] $domain]
}

# Report the counts by kind, domain and cluster
set by_domain [dict create]
dict for {name entry} $spares {
    lassign $entry inst cluster kind domain
    dict incr by_domain "$kind $domain"
}
foreach domain {clk hclk} {
    set line {}
    set total 0
    foreach kind [dict keys $masters] {
        set count [expr {[dict exists $by_domain "$kind $domain"] ? [dict get $by_domain "$kind $domain"] : 0}]
        lappend line "$kind $count"
        incr total $count
    }
    set count [llength [lsearch -all -index 2 [dict values $centres] $domain]]
    puts "spares: $domain: $count clusters, $total cells, [join $line {, }]"
}
dict for {cluster entry} $clusters {
    lassign [dict get $centres $cluster] x y domain
    set kinds [lindex $entry 5]
    puts [format "spares: cluster %s (%s) at %7.2f %7.2f: %s" $cluster $domain $x $y \
        [join [lmap kind [dict keys $masters] { expr {[dict exists $kinds $kind] ? "$kind [dict get $kinds $kind]" : "$kind 0"} }] {, }]]
}

# Check each cluster's mix against the setting
set mix_faults {}
dict for {cluster entry} $clusters {
    lassign $entry domain
    set kinds [lindex $entry 5]
    set expected [dict get $spare_field count]
    dict set expected flop [dict get $spare_field [expr {$domain eq "hclk" ? "fixed_flops" : "grid_flops"}]]
    dict for {kind count} $expected {
        set found [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
        if {$found != $count} { lappend mix_faults "$cluster has $found $kind, not $count" }
    }
    if {![dict exists $kinds tie]} { lappend mix_faults "$cluster has no tie cell" }
}
result mix [expr {![llength $mix_faults]}] "[dict size $clusters] clusters against the setting's mix, faults [faults_text $mix_faults]"

# Check the fixed clusters in the fabric clock's region
lassign [dict get $spare_field fixed_box] box_x0 box_y0 box_x1 box_y1
set fixed_inside 0
set fabric_faults {}
dict for {cluster centre} $centres {
    lassign $centre x y domain
    if {$domain ne "hclk"} continue
    if {$x >= $box_x0 && $x <= $box_x1 && $y >= $box_y0 && $y <= $box_y1} {
        incr fixed_inside
    } else {
        lappend fabric_faults [format "%s at %.1f %.1f" $cluster $x $y]
    }
}
set fixed_count [llength [dict get $spare_field fixed]]
result fixed_clusters [expr {$fixed_inside >= $fixed_count && ![llength $fabric_faults]}] \
    "$fixed_inside hclk clusters inside [join [dict get $spare_field fixed_box] { }] um, $fixed_count fixed points set, outside: [faults_text $fabric_faults]"

# Find the cell that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Check that a pin sits on a tie net of its cluster
proc tie_fault {iterm cluster} {
    set net [$iterm getNet]
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL"} { return "$pin is open" }
    set driver [net_driver $net]
    if {$driver eq ""} { return "$pin is on [$net getName], which nothing drives" }
    set tie [[$driver getInst] getName]
    if {![regexp "^spare_${cluster}_tie_\[0-9\]+\$" $tie]} { return "$pin is on [$net getName], driven by $tie" }
    return ""
}

# Check the gates, the ties and the flops' data inputs
set tie_faults {}
set logic_faults {}
set open_faults {}
set touch_faults {}
set inputs 0
dict for {name entry} $spares {
    lassign $entry inst cluster kind domain
    if {$kind eq "tie"} {
        foreach output [$inst getITerms] {
            set net [$output getNet]
            if {![$output isOutputSignal] || $net eq "NULL"} continue
            if {[llength [$net getBTerms]]} { lappend tie_faults "$name drives a port" }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [[$iterm getInst] getName]
                if {![string match spare_${cluster}_* $load]} { lappend tie_faults "$name drives $load" }
            }
        }
        continue
    }
    if {[dict exists $used $name]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
            set net [$iterm getNet]
            set pin "$name/[[$iterm getMTerm] getName]"
            if {$net eq "NULL"} {
                lappend logic_faults "$pin is open"
            } elseif {[$iterm isInputSignal] && [net_driver $net] eq ""} {
                lappend logic_faults "$pin is on [$net getName], which nothing drives"
            } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] < 2 && ![llength [$net getBTerms]]} {
                lappend logic_faults "$pin drives nothing"
            }
        }
        if {$kind ne "flop" && ![$inst isDoNotTouch]} { lappend touch_faults $name }
        if {$kind ne "flop" && [tie_fault [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] $cluster] eq ""} {
            lappend logic_faults "$name keeps its first input on its tie"
        }
        continue
    }
    if {$kind eq "flop"} {
        set fault [tie_fault [$inst findITerm D] $cluster]
        if {$fault ne ""} { lappend tie_faults $fault }
        incr inputs
        continue
    }
    if {![$inst isDoNotTouch]} { lappend touch_faults $name }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set fault [tie_fault $iterm $cluster]
            if {$fault ne ""} { lappend tie_faults $fault }
            incr inputs
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                lappend open_faults "$name/[[$iterm getMTerm] getName] drives [$net getName]"
            }
        }
    }
}
result inputs_tied [expr {![llength $tie_faults]}] "$inputs inputs, faults [faults_text $tie_faults]"
result outputs_open [expr {![llength $open_faults]}] "faults [faults_text $open_faults]"
if {[dict size $used]} {
    set missing [lmap name [dict keys $used] { expr {[dict exists $spares $name] ? [continue] : $name} }]
    result used_as_logic [expr {![llength $logic_faults] && ![llength $missing]}] \
        "[dict size $used] used spares with every pin on a driven net, faults [faults_text [concat $logic_faults [lmap name $missing { string cat "$name is not in the layout" }]]]"
}
result gates_dont_touch [expr {![llength $touch_faults]}] "gates without dont_touch: [faults_text $touch_faults]"

# Trace a clock pin to its port
# Returns the port and the clock gates on the way; a cell other than a
# buffer, an inverter or a clock gate ends the trace with no port.
set clock_memo [dict create]
proc clock_source {iterm} {
    global clock_memo
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {"" {}} }
    set start [$net getName]
    if {[dict exists $clock_memo $start]} { return [dict get $clock_memo $start] }
    set gates {}
    set found {"" {}}
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { set found [list [[lindex $ports 0] getName] $gates]; break }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    dict set clock_memo $start $found
    return $found
}

# Trace a scan enable pin through buffers and inverters to its port
proc enable_source {iterm} {
    set net [$iterm getNet]
    set inverted 0
    set stages 0
    while {$net ne "NULL" && $stages < 64} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [list [[lindex $ports 0] getName] $inverted $stages] }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)} $master]} break
        if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
        set net [[$inst findITerm A] getNet]
        incr stages
    }
    return [list "" 0 $stages]
}

# Check the spare flops' clocks and scan enables
set clock_faults {}
set enable_faults {}
set enable_stages {}
set flops 0
dict for {name entry} $spares {
    lassign $entry inst cluster kind domain
    if {$kind ne "flop"} continue
    incr flops
    lassign [clock_source [$inst findITerm CLK]] port gates
    if {$port ne $domain} {
        lappend clock_faults "$name/CLK reaches '$port', not $domain"
    } elseif {[llength $gates]} {
        lappend clock_faults "$name/CLK is gated by [join $gates {, }]"
    }
    lassign [enable_source [$inst findITerm SE]] port inverted stages
    if {$port ne "scan_en" || $inverted} {
        lappend enable_faults "$name/SE reaches '$port'[expr {$inverted ? " inverted" : ""}]"
    }
    lappend enable_stages $stages
}
result flop_clocks [expr {$flops > 0 && ![llength $clock_faults]}] \
    "$flops spare flops on an ungated branch of their domain's tree, faults [faults_text $clock_faults]"
set stages_text [expr {$flops ? "[tcl::mathfunc::min {*}$enable_stages] to [tcl::mathfunc::max {*}$enable_stages]" : "no"}]
result flop_scan_enable [expr {$flops > 0 && ![llength $enable_faults]}] \
    "$flops on scan_en through $stages_text buffers, faults [faults_text $enable_faults]"

# Find the scan input that a net reaches through buffers and inverters
# Returns the SI pins and the ports that the net's repeater tree reaches.
proc scan_loads {net} {
    set pins {}
    set ports {}
    set front [list $net]
    set seen [dict create]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach term [$net getBTerms] {
                if {[$term getIoType] eq "OUTPUT"} { lappend ports [$term getName] }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    lappend pins $iterm
                } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend next $out }
                }
            }
        }
        set front $next
    }
    return [list $pins $ports]
}

# Walk each chain from scan_in to scan_out
set chain_limit [llength $insts]
set chain_of [dict create]
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { lappend chain_faults "no net on scan_in\[$chain\]"; continue }
    set net [$term getNet]
    set length 0
    set spare_count 0
    set ended 0
    while {$length <= $chain_limit} {
        lassign [scan_loads $net] pins ports
        if {[llength $pins] > 1} {
            lappend chain_faults "chain $chain forks after $length flops into [llength $pins] scan inputs"
            break
        }
        if {![llength $pins]} {
            if {"scan_out\[$chain\]" in $ports} { set ended 1 } else { lappend chain_faults "chain $chain stops after $length flops at [$net getName]" }
            break
        }
        set inst [[lindex $pins 0] getInst]
        set name [$inst getName]
        if {[dict exists $chain_of $name]} { lappend chain_faults "chain $chain meets $name twice"; break }
        dict set chain_of $name $chain
        if {[dict exists $spares $name]} { incr spare_count }
        incr length
        set output [$inst findITerm QN]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} { lappend chain_faults "chain $chain stops at $name, whose QN is open"; break }
        set net [$output getNet]
    }
    if {$ended} { puts "spares: chain $chain holds $length flops, $spare_count of them spares" }
}
result chains_walked [expr {![llength $chain_faults]}] "$scan_chains chains from scan_in to scan_out, faults [faults_text $chain_faults]"

# Check that every spare flop is on its domain's chain
set scan_faults {}
dict for {name entry} $spares {
    lassign $entry inst cluster kind domain
    if {$kind ne "flop"} continue
    if {![dict exists $chain_of $name]} { lappend scan_faults "$name is on no chain"; continue }
    set chain [dict get $chain_of $name]
    if {($domain eq "hclk") != ($chain == $scan_fabric_chain)} {
        lappend scan_faults "$name of $domain is on chain $chain"
    }
}
result flop_chains [expr {$flops > 0 && ![llength $scan_faults]}] \
    "hclk spares on chain $scan_fabric_chain, clk spares on the others, faults [faults_text $scan_faults]"

# Find the nearest cluster of a point, as {distance cluster}
set centre_list {}
dict for {cluster centre} $centres {
    lappend centre_list $cluster {*}[lrange $centre 0 1]
}
proc nearest_cluster {x y} {
    global centre_list
    set best ""
    set best_square Inf
    foreach {cluster cx cy} $centre_list {
        set square [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
        if {$square < $best_square} {
            set best $cluster
            set best_square $square
        }
    }
    return [list [expr {sqrt($best_square)}] $best]
}

# Unit of a register from its top-level instance name
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^([A-Za-z0-9_]+)(\[[0-9]+\])?\.} $name -> unit]} { return $unit }
    return top
}

# Measure the reach of every placed standard cell and sort the registers by unit and domain
set farthest {0 "" ""}
set beyond 0
set cells 0
set registers [dict create]
set register_faults {}
foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set name [$inst getName]
    if {[dict exists $spares $name] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    incr cells
    lassign [nearest_cluster $x $y] distance cluster
    if {$distance > [lindex $farthest 0]} { set farthest [list $distance $name $cluster] }
    if {$distance > $spare_reach} { incr beyond }
    if {![$master isSequential]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} { lappend register_faults "$name has no CLK pin"; continue }
    set port [lindex [clock_source $clock] 0]
    if {$port ni {clk hclk}} { lappend register_faults "$name is clocked from '$port'"; continue }
    dict lappend registers "[unit_of $name] $port" [list $x $y]
}
lassign $farthest distance name cluster
result reach [expr {$cells > 0 && $beyond == 0}] \
    [format "%d cells, farthest %s at %.1f um from %s, %d beyond %.0f um" $cells $name $distance $cluster $beyond $spare_reach]
result registers_clocked [expr {![llength $register_faults]}] \
    "[dict size $registers] units and domains, faults [faults_text $register_faults]"

# Count the used spares of a cluster and kind
proc used_count {cluster kind} {
    global used
    set count 0
    foreach name [dict keys $used] {
        if {[string match spare_${cluster}_${kind}_* $name]} { incr count }
    }
    return $count
}

# Check each unit's change against the free spares within reach of its registers
set change_limit [expr {$spare_change_reach ** 2}]
set change_faults {}
foreach key [lsort [dict keys $registers]] {
    lassign $key unit domain
    set points [dict get $registers $key]
    set near {}
    dict for {cluster centre} $centres {
        lassign $centre cx cy
        foreach point $points {
            lassign $point x y
            if {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy) <= $change_limit} { lappend near $cluster; break }
        }
    }
    set held [dict create]
    foreach cluster $near {
        set cluster_domain [lindex [dict get $centres $cluster] 2]
        dict for {kind count} [lindex [dict get $clusters $cluster] 5] {
            if {$kind eq "flop" && $cluster_domain ne $domain} continue
            dict incr held $kind [expr {$count - [used_count $cluster $kind]}]
        }
    }
    set short {}
    set line {}
    dict for {kind demand} $spare_change {
        set count [expr {[dict exists $held $kind] ? [dict get $held $kind] : 0}]
        lappend line "$kind $count/$demand"
        if {$count < $demand} { lappend short "$kind $count of $demand" }
    }
    puts [format "spares: %-14s %-4s %5d registers, %2d clusters within %.0f um: %s" \
        $unit $domain [llength $points] [llength $near] $spare_change_reach [join $line {, }]]
    if {[llength $short]} { lappend change_faults "$unit $domain short of [join $short {, }]" }
    dict set near_clusters $key $near
}
# A changed layout reports what is left
# The sizing rule holds the field as it was made; once a change has taken
# spares, the free ones near a unit are what the next change can use.
if {[dict size $used]} {
    puts "spares: not judged change_in_reach on a changed layout, free spares short of release 1.1's change: [faults_text $change_faults]"
} else {
    result change_in_reach [expr {[dict size $registers] > 0 && ![llength $change_faults]}] "faults [faults_text $change_faults]"
}

# Count the hclk spare flops within reach of the register file
set fabric_key "u_regs hclk"
set fabric_flops 0
if {[info exists near_clusters] && [dict exists $near_clusters $fabric_key]} {
    foreach cluster [dict get $near_clusters $fabric_key] {
        if {[lindex [dict get $centres $cluster] 2] ne "hclk"} continue
        set kinds [lindex [dict get $clusters $cluster] 5]
        if {[dict exists $kinds flop]} { incr fabric_flops [expr {[dict get $kinds flop] - [used_count $cluster flop]}] }
    }
}
result fabric_flops [expr {$fabric_flops >= $spare_fabric_flops}] \
    "$fabric_flops free hclk spare flops within $spare_change_reach um of the register file's hclk registers, at least $spare_fabric_flops"

# Report the field's share of the synthesized cells
set report [open $::env(CHECK_SYNTH_CELLS)]
set text [read $report]
close $report
if {![regexp -line {^\s*([0-9]+)\s+[0-9.]+\s+cells$} $text -> synth_cells]} { fail "no cell count in $::env(CHECK_SYNTH_CELLS)" }
set report [open $::env(CHECK_SYNTH_AREA)]
set text [read $report]
close $report
if {![regexp {area\s+([0-9.]+)} $text -> synth_area]} { fail "no area in $::env(CHECK_SYNTH_AREA)" }
set macro_area 0.0
set macros 0
foreach inst $insts {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / $units / $units}]
    incr macros
}
set spare_area 0.0
dict for {name entry} $spares {
    set master [[lindex $entry 0] getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $units / $units}]
}
set cell_area [expr {$synth_area - $macro_area}]
puts [format "spares: field share %d cells, %.2f%% of the %d synthesized standard cells; %.1f um2, %.2f%% of their %.0f um2" \
    [dict size $spares] [expr {100.0 * [dict size $spares] / ($synth_cells - $macros)}] [expr {$synth_cells - $macros}] \
    $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

# Report
if {[llength $failures]} {
    puts "spares: FAIL [llength $failures] checks failed: [join $failures {, }]"
    exit 1
}
puts "spares: pass"
