# Detailed routing

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../scripts/report_stage.tcl

# Read the globally routed design at the slow and fast corners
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
read_guides [file rootname $::env(FLOW_INPUT)].guide
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

set output [file rootname $::env(FLOW_OUTPUT)]
set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports

# Route in detail on the signal layers
# M8 and M9 carry only the supply mesh. The time limit ends a route that does
# not converge with its violations listed, instead of running on.
file delete -force $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -droute_time_limit $route_time_limit -verbose 1

# Count what the router left
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set channel [open $reports/route_drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
    close $channel
}
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "detailed route: $violations routing violations, $antennas antenna violations"
report_wire_length -summary -detailed_route

# Save the routed design before extraction, which drops the router's patches
write_db $::env(FLOW_OUTPUT)
write_def $output.def
write_verilog $output.v

# Report timing on extracted wires
# Shorts that the router leaves are kept in the extraction, so that the stage
# still times the layout; the routing check judges them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $output.spef
read_spef $output.spef
report_stage $reports
puts "detailed route: wrote $::env(FLOW_OUTPUT)"
