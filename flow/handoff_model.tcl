source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

set design $::env(DESIGN)
set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set view $::env(HANDOFF_VIEW)
if {[llength $corners] != 1} {
    error "a timing model is written with one corner loaded, not $corners"
}
read_db $::env(HANDOFF_DB)
read_spef $views/${design}_$view.spef

# CONSTRAINTS
# set_driving_cell would add the driving cell's delay into every arc of the model, so the model is written from
# copies of the constraints without it. The test ports stay held by the mode, so that the functional model has no
# arc through the test-mode reset bypass. The copies stay beside the model for the correlation check.
set constraints $views/work/${mode}_$view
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
unset -nocomplain ::env(TEST_FREE)
read_constraints

# TIMING MODEL
set name ${design}_${mode}_$view
write_timing_model -library_name $name -cell_name $design $views/$name.lib

foreach clock [all_clocks] {
    puts [format "model %s clock %s period %.1f ps" $name [get_name $clock] [get_property $clock period]]
}
