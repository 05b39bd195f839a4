# Global placement

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/regions.tcl
source [file dirname [info script]]/spare_field.tcl
read_checkpoint $::env(FLOW_INPUT)

# Keep the registers of the named clocks in their regions
make_register_regions

# Set the routing layers
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# Place
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# Place the revision cells and make the spare field
place_revision_pairs
make_spare_field

# Save the placement
write_db $::env(FLOW_OUTPUT)
puts "global placement: wrote $::env(FLOW_OUTPUT)"
