# TIMING ON SIGN-OFF'S EXTRACTION
# The layout is extracted as sign-off extracts it (flow/extract.tcl, run by EXTRACT_COMMAND on a DEF written for it),
# and the parasitics are read ahead of the constraints and again after them, so that the port budgets count from
# the register nearest the extracted mean arrival, as in sign-off.
set ::extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]

proc extract_layout {name} {
    write_def $::out/extract_$name.def
    set ::env(EXTRACT_DEF) $::out/extract_$name.def
    set ::env(EXTRACT_SPEF) $::out/$name.spef
    exec {*}$::env(EXTRACT_COMMAND) $::extract_script > $::out/extract_$name.log 2>@1
    file delete $::out/extract_$name.def
    foreach corner $::corners {
        read_spef -corner $corner $::out/$name.spef
    }
}

proc read_layout {database} {
    read_db $database
    extract_layout base
    read_constraints
    foreach corner $::corners {
        read_spef -corner $corner $::out/base.spef
    }
    set_dont_use $::env(DONT_USE_CELLS)
}

# The base was extracted as the layout was read.
proc extract_and_read {name} {
    if {$name ne "base"} {
        extract_layout $name
    }
}
