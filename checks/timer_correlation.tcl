source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1
unset -nocomplain ::env(TEST_FREE)

set mode $::env(TIMER_MODE)
set signoff_dir $::env(TIMER_SIGNOFF)
set setup_corner $::env(TIMER_SETUP_CORNER)
set hold_corner $::env(TIMER_HOLD_CORNER)
set counts [dict create max $::env(TIMER_SETUP_PATHS) min $::env(TIMER_HOLD_PATHS)]
set port_count $::env(TIMER_PORT_PATHS)
set side_corner [dict create max $setup_corner min $hold_corner]
set side_name [dict create max setup min hold]

foreach file [list $::env(TIMER_DB) $::env(TIMER_SPEF)] {
    if {![file exists $file]} {
        error "$file is missing"
    }
}

# SIGN-OFF SESSIONS
# Each corner's script names the SDC and the variables that sign-off set before reading it. Timing the flow with
# others would compare two different constraints.
proc signoff_settings {corner} {
    set script [file join $::signoff_dir timing $::mode $corner sta.tcl]
    if {![file exists $script]} {
        error "no sign-off script $script"
    }
    set text [read [set channel [open $script]]]
    close $channel
    if {![regexp -line {^set ::so::vars \[list(.*)\]$} $text -> vars]
        || ![regexp -line {^set ::so::sdc \[list(.*)\]$} $text -> sdc]} {
        error "$script sets no variables or SDC list"
    }
    set sdc_names [lmap file $sdc {file tail $file}]
    if {$sdc_names ne [list [file tail $::env(SDC_FILE)]]} {
        error "sign-off read $sdc_names in mode $::mode at $corner, the flow reads [file tail $::env(SDC_FILE)]"
    }
    foreach {name value} $vars {
        if {[string match SIGNOFF_* $name]} {
            continue
        }
        if {![info exists ::env($name)] || $::env($name) ne $value} {
            error "sign-off set $name to $value in mode $::mode, the flow has [expr {[info exists ::env($name)] ? $::env($name) : {nothing}}]"
        }
    }
}

# Worst slack of each endpoint of one side, in ps, with its startpoint, from the facts file of a sign-off session.
proc signoff_slacks {corner side} {
    set facts [file join $::signoff_dir timing $::mode $corner sta.tsv]
    if {![file exists $facts]} {
        error "no sign-off facts $facts"
    }
    set channel [open $facts]
    set slacks [dict create]
    set worst ""
    set ended 0
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            slack {
                lassign $fields - line_side role port slack endpoint startpoint
                if {$line_side ne $side} {
                    continue
                }
                set slack [expr {$slack * 1000.0}]
                if {![dict exists $slacks $endpoint] || $slack < [lindex [dict get $slacks $endpoint] 0]} {
                    dict set slacks $endpoint [list $slack $startpoint $port]
                }
            }
            worst {
                if {[lindex $fields 1] eq $side} {
                    set worst [expr {[lindex $fields 2] * 1000.0}]
                }
            }
            end {
                set ended 1
            }
        }
    }
    close $channel
    if {!$ended} {
        error "$facts ends early"
    }
    if {![dict size $slacks] || $worst eq ""} {
        error "$facts has no [dict get $::side_name $side] slacks"
    }
    return [list $slacks $worst]
}

foreach corner [lsort -unique [list $setup_corner $hold_corner]] {
    if {$corner ni $corners} {
        error "corner $corner is not loaded, the flow loads $corners"
    }
    signoff_settings $corner
}
set signoff [dict create]
foreach side {max min} {
    dict set signoff $side [signoff_slacks [dict get $side_corner $side] $side]
}

# Sign-off's worst endpoints of each side, then its worst output ports, whose external delays count from a register's
# clock at the capture edge
set chosen [dict create]
foreach side {max min} {
    lassign [dict get $signoff $side] slacks
    set ranked [lsort -real -index 1 [lmap {endpoint item} $slacks {list $endpoint [lindex $item 0] [lindex $item 2]}]]
    set names [lmap item [lrange $ranked 0 [dict get $counts $side]-1] {lindex $item 0}]
    set ports [lmap item $ranked {expr {[lindex $item 2] ? [lindex $item 0] : [continue]}}]
    foreach name [lrange $ports 0 $port_count-1] {
        if {$name ni $names} {
            lappend names $name
        }
    }
    dict set chosen $side $names
}

# FLOW TIMING
# With one corner loaded, the timer has no corner of that name.
proc corner_option {corner} {
    return [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
}

proc read_parasitics {spef} {
    foreach corner $::corners {
        read_spef {*}[corner_option $corner] $spef
    }
}

# With TIMER_SPEF_FIRST at 1 the parasitics are also read ahead of the constraints, so that the port delays count from
# a reference register chosen on extracted clock latencies, as in sign-off.
if {[info exists ::env(TIMER_SPEF_FIRST)] && $::env(TIMER_SPEF_FIRST) eq "1"} {
    read_db $::env(TIMER_DB)
    read_parasitics $::env(TIMER_SPEF)
    read_constraints
    set_dont_use $::env(DONT_USE_CELLS)
} else {
    read_layout $::env(TIMER_DB)
}

proc endpoint_object {name port} {
    set object [expr {$port ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
    if {![llength $object]} {
        error "sign-off endpoint $name is not in the layout"
    }
    return $object
}

# Worst path to an endpoint at one corner: {slack startpoint}
proc flow_slack {object side corner} {
    set paths [find_timing_paths -path_delay $side {*}[corner_option $corner] -to $object -sort_by_slack \
                   -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "no [dict get $::side_name $side] path to [get_full_name $object] at $corner"
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return [list [get_property $worst slack] [get_full_name [get_property $worst startpoint]]]
}

# An endpoint that two path groups share, such as a crossing's, is counted once, as sign-off lists it.
proc worst_and_count {side corner} {
    set worst ""
    set endpoints [dict create]
    foreach path [find_timing_paths -path_delay $side {*}[corner_option $corner] -group_path_count 1000000 \
                      -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        dict set endpoints [get_full_name [get_property $path endpoint]] 1
    }
    return [list $worst [dict size $endpoints]]
}

# The chosen endpoints, timed by the flow with one set of parasitics
proc measure {label} {
    foreach side {max min} {
        set corner [dict get $::side_corner $side]
        lassign [dict get $::signoff $side] slacks
        foreach endpoint [dict get $::chosen $side] {
            set object [endpoint_object $endpoint [lindex [dict get $slacks $endpoint] 2]]
            dict set ::flow $label $side $endpoint [flow_slack $object $side $corner]
        }
        dict set ::flow $label $side * [worst_and_count $side $corner]
    }
}

set flow [dict create]
read_parasitics $::env(TIMER_SPEF)
measure own

# Sign-off's parasitics replace the flow's in the same session, so the port delays keep the reference pins that the
# flow chose when it read the SDC, and only the extraction differs.
foreach corner $corners {
    set spef [file join $signoff_dir parasitics $corner.spef]
    if {![file exists $spef]} {
        error "no sign-off parasitics $spef"
    }
    read_spef {*}[corner_option $corner] $spef
}
measure signoff

# REPORT
set report [open $::env(TIMER_REPORT) w]
proc say {line} {
    puts $line
    puts $::report $line
}

set limit [expr {[info exists ::env(TIMER_LIMIT)] && $::env(TIMER_LIMIT) ne "" ? $::env(TIMER_LIMIT) : ""}]
set failed 0
say [format "%-5s %-5s %-2s  %9s  %9s  %9s  %8s  %8s  %s" mode side corner flow "SO SPEF" sign-off gap "SPEF gap" \
         endpoint]
foreach side {max min} {
    set name [dict get $side_name $side]
    set corner [dict get $side_corner $side]
    lassign [dict get $signoff $side] slacks worst
    dict for {endpoint own} [dict get $flow own $side] {
        if {$endpoint eq "*"} {
            continue
        }
        lassign $own own_slack own_start
        lassign [dict get $flow signoff $side $endpoint] spef_slack spef_start
        lassign [dict get $slacks $endpoint] signoff_slack signoff_start
        set gap [expr {$own_slack - $signoff_slack}]
        set note ""
        if {$own_start ne $signoff_start || $spef_start ne $signoff_start} {
            set note "  (flow from $own_start, sign-off from $signoff_start)"
        }
        say [format "%-5s %-5s %-2s  %+9.1f  %+9.1f  %+9.1f  %+8.1f  %+8.1f  %s%s" $mode $name $corner $own_slack \
                 $spef_slack $signoff_slack $gap [expr {$spef_slack - $signoff_slack}] $endpoint $note]
        if {$limit ne "" && abs($gap) > $limit} {
            incr failed
        }
    }
    lassign [dict get $flow own $side *] own_worst own_count
    lassign [dict get $flow signoff $side *] spef_worst spef_count
    set signoff_count [dict size $slacks]
    say [format "%-5s %-5s %-2s  %+9.1f  %+9.1f  %+9.1f  %+8.1f  %+8.1f  worst of %d, %d and %d endpoints" $mode \
             $name $corner $own_worst $spef_worst $worst [expr {$own_worst - $worst}] [expr {$spef_worst - $worst}] \
             $own_count $spef_count $signoff_count]
    if {$own_count != $signoff_count} {
        say "the flow times $own_count $name endpoints at $corner, sign-off $signoff_count"
    }
}
close $report

if {$limit ne ""} {
    if {$failed} {
        puts "timer $mode: $failed paths differ from sign-off by more than $limit ps: FAIL"
        exit 1
    }
    puts "timer $mode: every path within $limit ps of sign-off: PASS"
}
