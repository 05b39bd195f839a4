# Release 2.2 routing of the touched nets with every other wire held

source [file dirname [info script]]/../../flow/load.tcl

# Read the rewired design from its DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set input [file rootname $::env(FLOW_INPUT)]
read_def $input.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set output [file rootname $::env(FLOW_OUTPUT)]

proc route_fail {message} {
    puts "eco2 route: FAIL $message"
    exit 1
}

# Read the touched nets with the pins that each gained and lost
set touched {}
set channel [open $input.nets]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 4} {
        dict set touched [lindex $line 0] [lrange $line 1 3]
    }
}
close $channel
puts "eco2 route: [dict size $touched] touched nets"

# Hold every other net as special wiring
# The router reroutes a net whole and moves its neighbours, even FIXED ones,
# but leaves special wiring as it is. Each held wire's shapes become special
# boxes of the same net, vias placed at their origins. A touched net loses
# its wire and is routed whole.
set held 0
set shapes 0
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[dict exists $touched [$net getName]]} {
        odb::dbWire_destroy $wire
        incr cleared
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    set shape [odb::dbShape]
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco2 route: $held nets held as special wiring, $shapes shapes; $cleared touched nets lost their wires"

# Route the touched nets on M2 to M4
# Pins are on M1 and reached through V1, so the change stays on M1 to M4 and
# the vias between them.
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1 \
    -output_drc $output.drc.rpt

# Check that every touched net has its wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} { route_fail "[llength $unrouted] nets without wires: [lrange $unrouted 0 4]" }

write_def $output.def
write_db $::env(FLOW_OUTPUT)
puts "eco2 route: wrote $output.def"
