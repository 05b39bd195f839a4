# Gdynia-PA synthesis

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# Read libraries, slow corner
set_thread_count $::env(SYNTH_THREADS)
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# Bar cells without a scan twin and the fractional drives
set_dont_use $::env(SYNTH_DONT_USE)

# Read the design, with the sizing parameter of a trial if one is given
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $parameter
    }
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_SOURCES)

# Keep every register of the text, so that the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep cells that are instantiated by name, such as the revision cells
if {[info exists ::env(SYNTH_DONT_TOUCH)] && $::env(SYNTH_DONT_TOUCH) ne ""} {
    set kept [get_cells $::env(SYNTH_DONT_TOUCH)]
    if {[llength $kept] == 0} {
        error "synthesis: no cell matches $::env(SYNTH_DONT_TOUCH)"
    }
    puts "synthesis: keeping [llength $kept] cells of $::env(SYNTH_DONT_TOUCH)"
    set_dont_touch $kept
}

# Keep unit borders for the report by unit only
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy $::env(SYNTH_KEEP)
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build for the core clock
puts "synthesis: building $top"
synthesize -effort high -stages $::env(SYNTH_STAGES)

# Write netlist and reports
write_netlist $netlist
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_design_area > $reports/area.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_wns > $reports/wns.txt
report_tns > $reports/tns.txt
puts "synthesis: wrote $netlist"
