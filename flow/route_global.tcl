# Global routing

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/vt_cones.tcl
source [file dirname [info script]]/hold_branches.tcl
source [file dirname [info script]]/signal_tree.tcl
source [file dirname [info script]]/../scripts/report_stage.tcl

# Read the clocked design at the slow and fast corners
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

set output [file rootname $::env(FLOW_OUTPUT)]
set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports

# Route every net on the gcell grid
# Congestion is accepted here only so that its map can be written and read.
# The stage stops below on overflow.
trunk_rules
mark_trunk_nets CLOCK
file delete -force $reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
mark_trunk_nets SIGNAL

# Stop on overflow
set overflow 0
if {[file exists $reports/congestion.rpt]} {
    set channel [open $reports/congestion.rpt]
    set overflow [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
    close $channel
}
puts "global route: $overflow gcells overflow"
report_wire_length -summary -global_route
if {$overflow > $route_max_overflow} {
    error "global route: $overflow gcells overflow, over the $route_max_overflow allowed, see $reports/congestion.rpt"
}

# Check antennas
# The kit's technology LEF carries no antenna rules, so the check is kept to
# catch a changed LEF and no diode is inserted.
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "global route: $antennas antenna violations"
if {$antennas} {
    error "global route: $antennas antenna violations, see $reports/antenna.rpt"
}

# Report timing on the global routes
estimate_parasitics -global_routing
report_stage $reports/before_repair

# Repair on the global routes and update them
global_route -start_incremental
repair_design
apply_vt_cones
repair_timing -setup -setup_margin $setup_repair_margin
apply_vt_cones
# The shared inputs' hold buffers go on their branches in the ECO stage (G-6)
set held [hold_branches_hold defer]
repair_timing -hold -hold_margin $hold_repair_margin
hold_branches_free $held
detailed_placement
check_placement
global_route -end_incremental

# Report timing after repair
estimate_parasitics -global_routing
report_stage $reports

# Save the routed guides with the design
write_guides $output.guide
write_db $::env(FLOW_OUTPUT)
puts "global route: wrote $::env(FLOW_OUTPUT)"
