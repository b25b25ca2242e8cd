source [file join [file dirname [info script]] setup.tcl]

set design $::env(DESIGN)
set views $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
if {[llength $corners] != 1} {
    error "the parasitics of a view are extracted with one corner loaded, not $corners"
}
read_db $::env(HANDOFF_DB)

# PARASITICS
# The kit has one set of extraction rules, so the slow and fast extractions are alike.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$view.spef
puts [format "spef %s: %d nets" ${design}_$view.spef [llength [[ord::get_db_block] getNets]]]
