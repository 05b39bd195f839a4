# Hand-off views at one corner and mode

source [file dirname [info script]]/load.tcl

# Read the finished design at this corner alone
# With several corners in one session every timing model would get the slow
# clock-to-output, which hides hold at the top.
read_kit
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
set name $::env(FLOW_TOP)
file mkdir $views

# Extract the wires and keep them for this corner
# The kit has one set of extraction rules, so the files differ only in name.
# An open or a short stops the extraction, and with it the view build.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
if {$mode eq "func"} {
    write_spef $views/${name}_$corner.spef
}
read_spef $views/${name}_$corner.spef

# Write the timing model
write_timing_model -library_name ${name}_${mode}_$corner $views/${name}_${mode}_$corner.lib
puts "views: wrote $views/${name}_${mode}_$corner.lib"

# Write the abstract and the netlist once
if {$corner eq "ss" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
    write_verilog -remove_cells $fill_cells $views/$name.v
    puts "views: wrote $views/$name.lef and $name.v"
}
