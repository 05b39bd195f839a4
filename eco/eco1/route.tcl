# Release 1.1 routing of the touched nets

source [file dirname [info script]]/../../flow/load.tcl
source [file dirname [info script]]/../../scripts/report_stage.tcl

# Read the changed design at the slow and fast corners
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
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set output [file rootname $::env(FLOW_OUTPUT)]
set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports

# Read the new cells that the change stage listed
set channel [open [file rootname $::env(FLOW_INPUT)].cells]
set added {}
foreach line [split [read $channel] "\n"] {
    if {[llength $line] < 2} continue
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} { error "eco1 route: no cell [lindex $line 0]" }
    lappend added $inst
}
close $channel
puts "eco1 route: [llength $added] new cells"

# Reroute every net that meets a new cell
# A net that gained or lost a pin is rerouted whole; the rest keep their wires.
global_route -start_incremental
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $touched} continue
        lappend touched $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental
set channel [open $output.nets w]
foreach net $touched {
    puts $channel "[$net getName] [llength [$net getITerms]]"
}
close $channel
puts "eco1 route: [llength $touched] nets to route, listed in $output.nets"
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -droute_time_limit $route_time_limit -verbose 1
global_connect

# Count what the router left
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set channel [open $reports/route_drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
    close $channel
}
puts "eco1 route: $violations routing violations"

# Save the routed design before extraction
write_db $::env(FLOW_OUTPUT)

# Report timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $output.spef
read_spef $output.spef
report_stage $reports
puts "eco1 route: wrote $::env(FLOW_OUTPUT)"
