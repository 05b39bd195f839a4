# Repair buffers by cause

set odb $::env(CHECK_ODB)

proc fail {message} {
    puts "buffers: FAIL $message"
    exit 1
}
if {![file exists $odb]} { fail "no database $odb" }
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $odb" }
set dbu [$block getDefUnits]
interp recursionlimit {} 20000

# Kinds of repair cell, by instance name
set repair_kinds {
    hold         {hold[0-9]+ hold_branch[0-9]*}
    setup        {rebuffer[0-9]+ split[0-9]+}
    design_rules {fanout[0-9]+ load_slew[0-9]+ max_cap[0-9]+ max_length[0-9]+ wire[0-9]+}
    port         {port_buffer[0-9]+}
}

proc clean_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc repair_kind {inst} {
    global repair_kinds
    set name [clean_name $inst]
    foreach {kind patterns} $repair_kinds {
        foreach pattern $patterns {
            if {[regexp "^${pattern}\$" $name]} { return $kind }
        }
    }
    return ""
}

proc is_register {master} {
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

# Strip stations and the lanes' operand stations
proc station_group {name} {
    if {[regexp {^u_strip\.(?:g_out\[[0-9]+\]\.)?([a-z_]+)\[} $name -> group]} { return $group }
    if {[regexp {^g_lane\[[0-9]+\]\.u_lane\.operand_q\[} $name]} { return operand_q }
    return ""
}

proc unit_of {name} {
    if {[regexp {^g_lane\[[0-9]+\]\.} $name]} { return lanes }
    if {[regexp {^u_twiddle\.g_lane\[[0-9]+\]\.u_facgen\.} $name]} { return "factor generators" }
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} { return $unit }
    if {[string match spare_* $name]} { return spares }
    return top
}

proc port_group {name} {
    foreach {pattern group} {axi_* axi pt_* pass-through ahb_* ahb scan_* scan} {
        if {[string match $pattern $name]} { return $group }
    }
    return "other ports"
}

# Count the placed standard cells
set placed 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { incr macros; continue }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    if {![$inst isPlaced]} continue
    incr placed
}
puts "buffers: [$block getName] in $odb: $placed placed standard cells, $macros macros"

# Timed input port groups in the combinational cone of a net
# rst_n and hresetn are left out, since their hold paths are false.
set cone_memo [dict create]
proc cone_ports {net} {
    global cone_memo
    set key [$net getId]
    if {[dict exists $cone_memo $key]} { return [dict get $cone_memo $key] }
    dict set cone_memo $key {}
    set groups {}
    if {[$net getSigType] in {SIGNAL}} {
        foreach bterm [$net getBTerms] {
            set name [clean_name $bterm]
            if {[$bterm getIoType] eq "INPUT" && $name ni {rst_n hresetn clk hclk}} { lappend groups [port_group $name] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {[$master isBlock] || [is_register $master] || [$master findMTerm GCLK] ne "NULL"} continue
            foreach input [$driver getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                lappend groups {*}[cone_ports [$input getNet]]
            }
        }
    }
    set groups [lsort -unique $groups]
    dict set cone_memo $key $groups
    return $groups
}

# Endpoints that a chain of repair cells feeds, as {kind name pin}
# The walk goes on through buffers and inverters, since a register's data pin
# often sits behind an inverter, and through at most logic_depth other gates.
set logic_depth 4
proc chain_ends {inst} {
    global logic_depth
    set ends {}
    set stack [list [list $inst 0]]
    set seen [dict create]
    while {[llength $stack]} {
        lassign [lindex $stack end] current depth
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$current getId]]} continue
        dict set seen [$current getId] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [list port [clean_name $bterm] ""] }
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                set master [$next getMaster]
                set pin [$load getMTerm]
                if {[$master isBlock]} {
                    lappend ends [list macro [clean_name $next] [$pin getName]]
                } elseif {[is_register $master] || [$master findMTerm GCLK] ne "NULL"} {
                    lappend ends [list cell [clean_name $next] [$pin getName]]
                } elseif {[repair_kind $next] ne "" || [regexp {^(BUF|INV)} [$master getName]]} {
                    lappend stack [list $next $depth]
                } elseif {$depth < $logic_depth} {
                    lappend stack [list $next [expr {$depth + 1}]]
                } else {
                    lappend ends [list logic [clean_name $next] [$pin getName]]
                }
            }
        }
    }
    return $ends
}

# The net in front of a chain of repair cells
proc chain_source {inst} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet]; break }
        }
        if {$input eq ""} { return "" }
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [repair_kind $driver] eq ""} { return $input }
        set inst $driver
    }
    return ""
}

# The register that launches into a net through buffers and inverters, or ""
proc launch_register {net} {
    for {set depth 0} {$depth < 8 && $net ne "" && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [$driver getMaster]
        if {[is_register $master]} { return $driver }
        if {![regexp {^(BUF|INV)} [$master getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Whether a scan hop stays on one leaf of the tree
proc hop_leaf {source capture} {
    set launch [launch_register $source]
    if {$launch eq ""} { return "from logic" }
    set capture [$::block findInst $capture]
    if {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]} { return "on one leaf" }
    return "across leaves"
}

# Class one hold buffer as {cause detail endpoint}
# The first rule that holds decides: a macro pin at the end of the chain, an
# output port at its end or a timed input port in the cone behind it, a scan
# input, a strip station or a lane's operand station, and then the unit of
# the register fed. Setup and design-rule buffers are counted by kind alone.
proc hold_cause {inst} {
    global logic_depth
    set ends [chain_ends $inst]
    set source [chain_source $inst]
    set ports [expr {$source eq "" ? {} : [cone_ports $source]}]
    foreach end $ends {
        lassign $end kind name pin
        if {$kind eq "macro"} {
            set macro [regsub {\.u_ram$} [regsub -all {\[[0-9]+\]} $name {[*]}] {}]
            return [list "macro inputs" "[regsub {\[[0-9]+\]} $pin {}] of $macro" "$name/$pin"]
        }
    }
    foreach end $ends {
        lassign $end kind name pin
        if {$kind eq "port"} { return [list "port paths" "to [port_group $name]" $name] }
    }
    if {[llength $ports]} { return [list "port paths" "from [join $ports {, }]" "[lindex $ends 0 1]/[lindex $ends 0 2]"] }
    foreach end $ends {
        lassign $end kind name pin
        if {$kind eq "cell" && $pin eq "SI"} { return [list "scan hops" "into SI, [hop_leaf $source $name]" "$name/$pin"] }
    }
    foreach end $ends {
        lassign $end kind name pin
        set group [station_group $name]
        if {$kind eq "cell" && $group ne ""} { return [list "station hops" $group "$name/$pin"] }
    }
    foreach end $ends {
        lassign $end kind name pin
        if {$kind eq "cell"} { return [list other "[unit_of $name] $pin" "$name/$pin"] }
    }
    if {[llength $ends]} { return [list other "logic beyond $logic_depth gates" "[lindex $ends 0 1]/[lindex $ends 0 2]"] }
    return [list other unloaded ""]
}

# Class every repair cell
set causes {"station hops" "scan hops" "port paths" "macro inputs" "setup repair" other}
set kinds {hold setup design_rules port}
set counts [dict create]
set details [dict create]
set endpoints [dict create]
set areas [dict create]
set done 0
foreach inst [$block getInsts] {
    set kind [repair_kind $inst]
    if {$kind eq ""} continue
    switch -- $kind {
        hold {
            lassign [hold_cause $inst] cause detail endpoint
            dict set endpoints $cause $endpoint 1
        }
        setup {
            set cause "setup repair"
            set detail [regsub {[0-9]+$} [clean_name $inst] {}]
        }
        design_rules {
            set cause other
            set detail "design rules, [regsub {[0-9]+$} [clean_name $inst] {}]"
        }
        port {
            set cause "port paths"
            set detail "port buffers"
        }
    }
    dict incr counts "$cause,$kind"
    dict incr details "$cause,$detail"
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set areas $cause [expr {([dict exists $areas $cause] ? [dict get $areas $cause] : 0.0) + $area}]
    incr done
    if {$done % 5000 == 0} { puts "buffers: $done repair cells classed" }
}
puts "buffers: $done repair cells classed"
if {$placed == 0} { fail "no placed standard cell" }

# Print the table by cause and kind
proc count {key} {
    global counts
    return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}
puts ""
puts [format "%-14s %7s %7s %7s %7s %7s %8s %9s %10s" cause hold setup rules port total "placed%" "area um2" "hold ends"]
set column_totals [dict create]
set total 0
set total_area 0.0
foreach cause $causes {
    set row 0
    set cells {}
    foreach kind $kinds {
        set value [count "$cause,$kind"]
        lappend cells $value
        incr row $value
        dict incr column_totals $kind $value
    }
    incr total $row
    set ends [expr {[dict exists $endpoints $cause] ? [dict size [dict get $endpoints $cause]] : 0}]
    set area [expr {[dict exists $areas $cause] ? [dict get $areas $cause] : 0.0}]
    set total_area [expr {$total_area + $area}]
    puts [format "%-14s %7d %7d %7d %7d %7d %8.2f %9.1f %10d" $cause {*}$cells $row [expr {100.0 * $row / $placed}] $area $ends]
}
set cells [lmap kind $kinds { dict get $column_totals $kind }]
puts [format "%-14s %7d %7d %7d %7d %7d %8.2f %9.1f" total {*}$cells $total [expr {100.0 * $total / $placed}] $total_area]

# Print each cause's detail
puts ""
puts [format "%-14s %-56s %7s" cause detail cells]
foreach cause $causes {
    set rows {}
    dict for {key value} $details {
        if {[string first "$cause," $key] == 0} { lappend rows [list [string range $key [string length "$cause,"] end] $value] }
    }
    foreach row [lsort -integer -decreasing -index 1 $rows] {
        puts [format "%-14s %-56s %7d" $cause {*}$row]
    }
}
puts ""
puts "buffers: $total repair buffers of $placed placed standard cells ([format %.2f [expr {100.0 * $total / $placed}]]%)"
