# Mode constraints as plain commands

source [file dirname [info script]]/load.tcl

# Read the finished design and the mode's constraints
read_kit
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Write them back with every helper and variable resolved
write_sdc -no_timestamp $::env(VIEW_SDC)
puts "views: wrote $::env(VIEW_SDC)"
