# Finish

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../scripts/report_stage.tcl

# Read the repaired design at the slow and fast corners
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
set_propagated_clock [all_clocks]

set finish [file dirname $::env(FLOW_OUTPUT)]
set reports $finish/reports
file mkdir $reports

# Fill the rows
# The fillers carry only the M1 rails, so they go in after routing.
filler_placement $fill_cells
global_connect
check_placement

# Check the finished layout
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "finish: $antennas antenna violations"
report_wire_length -summary -detailed_route

# Save the database, the DEF for sign-off and the netlist
write_db $::env(FLOW_OUTPUT)
write_def $finish/$::env(FLOW_TOP).def
write_verilog -remove_cells $fill_cells $finish/$::env(FLOW_TOP).v
puts "finish: wrote $::env(FLOW_OUTPUT) and $finish/$::env(FLOW_TOP).def"

# Report final timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $finish/$::env(FLOW_TOP).spef
read_spef $finish/$::env(FLOW_TOP).spef
report_stage $reports
