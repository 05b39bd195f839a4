# Congestion by layer

source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/../flow/signal_tree.tcl

# Read the clocked design at the slow and fast corners, as the stage does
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
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route as the global route stage does, and keep the guides and the overflow
# The stage's own routing stops on overflow; this one accepts it, so that the
# usage of each layer and gcell can be read.
set reports $::env(CHECK_REPORTS)
file mkdir $reports
trunk_rules
mark_trunk_nets CLOCK
file delete -force $reports/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt -guide_file $reports/route.guide
mark_trunk_nets SIGNAL

# Count the overflowed gcells
set overflow 0
if {[file exists $reports/congestion.rpt]} {
    set channel [open $reports/congestion.rpt]
    set overflow [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
    close $channel
}
puts "congestion: $overflow gcells overflow"

# Write the tracks of each routing layer for the map
set block [ord::get_db_block]
set channel [open $reports/tracks.txt w]
foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    set direction [$layer getDirection]
    set pattern [expr {$direction eq "HORIZONTAL" ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}]
    puts $channel "[$layer getName] $direction [lindex $pattern 2] [$block getDefUnits]"
}
close $channel
puts "congestion: wrote $reports/route.guide and $reports/tracks.txt"
