# Timing ECO on the routed design

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/hold_branches.tcl
source [file dirname [info script]]/../scripts/report_stage.tcl

# Read the routed design at the slow and fast corners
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

# Time the routed wires
read_spef [file rootname $::env(FLOW_INPUT)].spef
report_stage $reports/before

# Note each cell's master and place
proc cell_states {} {
    global block
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}
set before [cell_states]

# Buffer the ports that meet logic directly
# Every port must meet a buffer or inverter only, so that the neighbour's
# load and slew do not reach into the logic. Hold repair at the ports can
# leave an input on a hold buffer and a gate side by side.
proc meets_logic {term} {
    set input [expr {[$term getIoType] eq "INPUT"}]
    foreach iterm [[$term getNet] getITerms] {
        if {$input == [$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![regexp {^(BUF|INV|HB|TIE)} [$master getName]]} { return 1 }
    }
    return 0
}
global_route -start_incremental
set buffered 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![meets_logic $term]} continue
    lassign [$term getFirstPinLocation] found x y
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net \
        -location [list [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]
    incr buffered
}
puts "eco: $buffered ports buffered"

# Repair the last slew, setup and hold misses
# Standing cells are locked while the new and resized ones are legalized, so
# that the routing of the rest stays as it is.
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
# The shared inputs' hold buffers go on their branches (G-6)
set held [hold_branches_hold]
repair_timing -hold -hold_margin $hold_repair_margin
hold_branches_free $held
set changed 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: $changed cells added or resized"

# Reroute the nets whose pins were touched
set touched 0
set after [cell_states]
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
global_route -end_incremental
puts "eco: $touched nets rerouted"
file delete -force $reports/route_drc.rpt
if {$touched} {
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $signal_layer_min \
        -top_routing_layer $signal_layer_max -droute_time_limit $route_time_limit -verbose 1
}
global_connect

# Count what the router left
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set channel [open $reports/route_drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
    close $channel
}
puts "eco: $violations routing violations"

# Save the repaired design before extraction
write_db $::env(FLOW_OUTPUT)

# Report timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $output.spef
read_spef $output.spef
report_stage $reports
puts "eco: wrote $::env(FLOW_OUTPUT)"
