# Release 2.2 wiring of the change into the rewired design

source [file dirname [info script]]/../../flow/load.tcl

read_kit
set cells [file rootname $::env(ECO2_CELLS)]
read_db $cells.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set routed [file rootname $::env(FLOW_INPUT)]

proc splice_fail {message} {
    puts "eco2 splice: FAIL $message"
    exit 1
}

proc read_lines {path} {
    set channel [open $path]
    set lines [lmap line [split [read $channel] "\n"] { expr {[llength $line] ? $line : [continue]} }]
    close $channel
    return $lines
}

# Read the touched nets
set touched {}
foreach line [read_lines $cells.nets] {
    dict set touched [lindex $line 0] [lrange $line 1 3]
}

# Read the routing statements of the nets that the router made
set routing {}
set channel [open $routed.def]
set in_nets 0
set current ""
while {[gets $channel line] >= 0} {
    if {!$in_nets} {
        if {[regexp {^NETS } $line]} { set in_nets 1 }
        continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
        set current [string map {\\ {}} $name]
        dict set routing $current ""
    }
    if {$current ne ""} {
        dict append routing $current " $line"
        if {[string match "*;" [string trimright $line]]} { set current "" }
    }
}
close $channel

# Encode a DEF routing statement
# Points may carry an extension, '*' repeats a coordinate, a via name
# places the via at the last point, and RECT adds a patch there.
proc encode_def {encoder net text} {
    global tech block
    set start [string first "+ ROUTED" $text]
    if {$start < 0} { return 0 }
    set text [string range $text [expr {$start + 8}] end]
    set text [lindex [split $text "+;"] 0]
    set tokens [regexp -all -inline {\(|\)|[^\s()]+} $text]
    set x 0
    set y 0
    set index 0
    set count [llength $tokens]
    while {$index < $count} {
        set token [lindex $tokens $index]
        if {$token eq "NEW"} {
            incr index
            continue
        }
        if {$token eq "("} {
            set end [lsearch -start $index $tokens ")"]
            set values [lrange $tokens [expr {$index + 1}] [expr {$end - 1}]]
            set index [expr {$end + 1}]
            if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
            if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
            if {[llength $values] == 3} {
                $encoder addPoint $x $y [lindex $values 2]
            } else {
                $encoder addPoint $x $y
            }
            continue
        }
        if {$token eq "RECT"} {
            $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
            incr index 7
            continue
        }
        set layer [$tech findLayer $token]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            $encoder newPath $layer ROUTED
            incr index
            continue
        }
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
            $encoder addTechVia $via
            incr index
            continue
        }
        set via [$block findVia $token]
        if {$via ne "NULL"} {
            $encoder addVia $via
            incr index
            continue
        }
        splice_fail "net [$net getName]: token $token is not understood"
    }
    return 1
}

# Wire each touched net from the routed DEF
set wired 0
dict for {name entry} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { splice_fail "no net $name in the rewired design" }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] < 2} continue
    if {![dict exists $routing $name]} { splice_fail "net $name is not in $routed.def" }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    if {![encode_def $encoder $net [dict get $routing $name]]} { splice_fail "net $name has no wire in $routed.def" }
    $encoder end
    incr wired
}
puts "eco2 splice: $wired touched nets wired from $routed.def"

write_db $::env(FLOW_OUTPUT)
puts "eco2 splice: wrote $::env(FLOW_OUTPUT)"
