source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

set design $::env(DESIGN)
set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
read_db $::env(HANDOFF_DB)

# PARASITICS
# Each corner takes its own extraction of the views, so that the port budgets resolve on the routed clock tree.
if {[lsort [dict keys $::env(HANDOFF_PARASITICS)]] ne [lsort $corners]} {
    error "the corners $corners need one extraction each, not [dict keys $::env(HANDOFF_PARASITICS)]"
}
dict for {corner spef} $::env(HANDOFF_PARASITICS) {
    read_spef -corner $corner $spef
}

# CONSTRAINTS
# The committed constraints as the sign-off reads them, with the test ports held by the mode.
unset -nocomplain ::env(TEST_FREE)
read_constraints

set written $views/work/${design}_$mode.sdc
write_sdc -digits 4 $written

# A driving cell is written with the name of the slow library, which no other corner loads, so the name is taken
# out. The derates on the macro come once for each corner's library and are kept once.
set file [open $written]
set lines [split [read $file] \n]
close $file
set kept {}
set seen [dict create]
foreach line $lines {
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    if {[regexp {^set_timing_derate } $line]} {
        if {[dict exists $seen $line]} {
            continue
        }
        dict set seen $line 1
    }
    lappend kept $line
}
set file [open $views/${design}_$mode.sdc w]
puts -nonewline $file [join $kept \n]
close $file

foreach clock [all_clocks] {
    puts [format "sdc %s clock %s period %.1f ps" ${design}_$mode [get_name $clock] [get_property $clock period]]
}
