source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

set design $::env(DESIGN)
set views $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
if {[llength $corners] != 1} {
    error "a timing model is written with one corner loaded, not $corners"
}
read_db $::env(HANDOFF_DB)

# PARASITICS
# The kit has one set of extraction rules, so the slow and fast extractions are alike.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$view.spef
read_spef $views/${design}_$view.spef

# CONSTRAINTS
# set_driving_cell would add the driving cell's delay into every arc of the model, so the model is written from
# copies of the constraints without it. The test ports are left free, as in the layout, so that the scan ports get
# their arcs. The model then also holds the test-mode reset bypass, as arcs from rst_n and presetn to the outputs.
set constraints $views/work/$view
file mkdir $constraints
set dropped 0
foreach source [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
    set file [open $source]
    set text [read $file]
    close $file
    incr dropped [regsub -all -line {^[ \t]*set_driving_cell\M.*$} $text {} text]
    set file [open $constraints/[file tail $source] w]
    puts -nonewline $file $text
    close $file
}
if {!$dropped} {
    error "no set_driving_cell in the constraints next to $::env(SDC_FILE)"
}
set ::env(SDC_FILE) $constraints/[file tail $::env(SDC_FILE)]
set ::env(TEST_FREE) 1
read_constraints

# TIMING MODEL
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib

foreach clock [all_clocks] {
    puts [format "model %s clock %s period %.1f ps" ${design}_$view [get_name $clock] [get_property $clock period]]
}
