# Detailed placement and repair

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/vt_cones.tcl
source [file dirname [info script]]/signal_tree.tcl
read_checkpoint $::env(FLOW_INPUT)
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# Plan the trees of the named high-fanout inputs
build_signal_trees

# Buffer long and heavy nets, the scan enable among them
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# Give the named cones SLVT, once their buffers stand
apply_vt_cones

# Legalize, repair setup, legalize again
detailed_placement
estimate_parasitics -placement
repair_timing -setup
apply_vt_cones
detailed_placement
optimize_mirroring
check_placement

# Report placed timing at the slow corner
estimate_parasitics -placement
set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports
report_wns > $reports/wns.txt
report_tns > $reports/tns.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_ends.txt
report_checks -path_delay max -group_path_count 5 > $reports/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt
check_setup -verbose > $reports/check_setup.txt
source [file dirname [info script]]/../scripts/report_classes.tcl
report_classes $reports/classes.txt "" none
report_wns
report_tns
report_design_area

# Save the placed design
write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
write_verilog [file rootname $::env(FLOW_OUTPUT)].v
puts "detailed placement: wrote $::env(FLOW_OUTPUT)"
