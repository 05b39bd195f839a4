# Stage timing reports

# Write a report to a file and to the log
proc report_to {file args} {
    with_output_to_variable text { {*}$args }
    set channel [open $file w]
    puts $channel $text
    close $channel
    puts $text
}

source [file dirname [info script]]/report_classes.tcl

# Write slack, paths, limits, area and the path classes at both corners
proc report_stage {reports} {
    file mkdir $reports
    report_classes $reports/classes.txt slow fast
    foreach corner {slow fast} {
        puts "report: setup at $corner"
        report_to $reports/setup_$corner.txt report_checks -path_delay max -scenes $corner -format slack_only
        puts "report: hold at $corner"
        report_to $reports/hold_$corner.txt report_checks -path_delay min -scenes $corner -format slack_only
        report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} \
            > $reports/setup_paths_$corner.txt
        report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} \
            > $reports/hold_paths_$corner.txt
    }
    report_to $reports/tns.txt report_tns -max
    report_tns -min >> $reports/tns.txt
    report_tns -min
    report_to $reports/skew.txt report_clock_skew
    report_to $reports/latency.txt report_clock_latency
    report_to $reports/area.txt report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
    set channel [open $reports/electrical.txt]
    set lines [llength [lsearch -all -regexp [split [read $channel] \n] {\(VIOLATED\)}]]
    close $channel
    puts "report: $lines slew, load and fanout violations"
}
