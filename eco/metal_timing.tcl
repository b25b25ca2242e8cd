source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1
read_layout $::env(METAL_TIMING_DB)
foreach corner $corners {
    read_spef -corner $corner $::env(METAL_TIMING_SPEF)
}

# WORST PATHS
# One setup and one hold path of each corner, in the mode whose constraints this session read.
set mode $::env(METAL_TIMING_MODE)
set report [open $::env(METAL_TIMING_REPORT) w]
foreach corner $corners {
    foreach {side name} {max setup min hold} {
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1] 0]
        if {$path eq ""} {
            error "no $name path in mode $mode at corner $corner"
        }
        set line [format "timing %-5s %-2s %-5s %8.1f ps  %s -> %s" $mode $corner $name [get_property $path slack] \
                      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts $line
        puts $report $line
    }
}
close $report
foreach corner $corners {
    report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {fanout cap slew} \
        > [file rootname $::env(METAL_TIMING_REPORT)]_${corner}_setup.rpt
    report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {fanout cap slew} \
        > [file rootname $::env(METAL_TIMING_REPORT)]_${corner}_hold.rpt
}
