source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1
if {[llength $corners] != 1} {
    error "flat timing for the correlation runs with one corner loaded, not $corners"
}

# The constraints are the copies that the timing model was written from, with the test ports held by the mode.
unset -nocomplain ::env(TEST_FREE)
read_db $::env(HANDOFF_DB)

# A SPEF that names a net or pin that the database lacks only warns, so every warning stops the session.
utl::teeStringBegin
read_spef $::env(HANDOFF_SPEF)
set messages [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} [utl::teeStringEnd]]
if {[llength $messages]} {
    error "[llength $messages] warnings while reading $::env(HANDOFF_SPEF):\n[join [lrange $messages 0 9] \n]"
}
read_constraints

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    set unannotated 0
}

# MODEL CONDITIONS
# A model's arcs count from the clock pin of the block with no uncertainty, which the top adds, and an input's arcs
# from its own pin. So the uncertainty goes, and each data input arrives at 0 on the clock that its budget names.
foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
}

proc launch_clock {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\((\S+) \^\)} $text -> clock]} {
        return $clock
    }
    return ""
}

set inputs {}
foreach port [all_inputs] {
    if {[sta::is_clock_src [sta::get_port_pin_error port $port]]} {
        continue
    }
    set clock [launch_clock $port]
    lappend inputs [list $port $clock]
}
foreach entry $inputs {
    lassign $entry port clock
    if {$clock ne ""} {
        unset_input_delay -clock [get_clocks $clock] $port
        set_input_delay -clock [get_clocks $clock] 0 $port
    }
}

set flat [open $::env(HANDOFF_FLAT) w]
puts $flat "corner [lindex $corners 0] unannotated $unannotated"

# The setup margin is found as the model finds it: data arrival less the early clock at the capture pin, plus the
# library setup time. A path under set_max_delay -ignore_clock_latency counts neither the period nor the clock, so
# its slack would not give the margin.
proc setup_margin {path from} {
    set endpoint [get_property $path endpoint]
    with_output_to_variable text [list report_arrival -digits 3 [get_property $path endpoint_clock_pin]]
    with_output_to_variable report [list report_checks $from [get_property $path startpoint] -to $endpoint \
        -path_delay max -format full -digits 3]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):} $text -> early]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $report -> setup]} {
        error "no clock arrival or setup time for the path to [get_full_name $endpoint]"
    }
    return [expr {[get_property $path arrival] - $early - $setup}]
}

# INPUTS
foreach entry $inputs {
    lassign $entry port clock
    set name [get_full_name $port]
    if {$clock eq ""} {
        puts $flat "input $name none"
        continue
    }
    set margins [dict create]
    set ends {}
    foreach {check delay} {setup max hold min} {
        foreach {edge from} {rise -rise_from fall -fall_from} {
            set worst none
            foreach path [find_timing_paths $from $port -path_delay $delay -group_path_count 20 -endpoint_path_count 1] {
                set endpoint [get_property $path endpoint]
                set capture [get_property $path endpoint_clock]
                if {$capture eq "" || [get_name $capture] ne $clock} {
                    continue
                }
                if {$check eq "hold"} {
                    set margin [expr {-[get_property $path slack]}]
                } else {
                    set margin [setup_margin $path $from]
                }
                if {$worst eq "none" || $margin > $worst} {
                    set worst $margin
                }
                lappend ends [get_full_name $endpoint]
            }
            dict set margins $check $edge $worst
        }
    }
    puts $flat [format "input %s %s setup %s %s hold %s %s ends %s" $name $clock \
                    [dict get $margins setup rise] [dict get $margins setup fall] [dict get $margins hold rise] \
                    [dict get $margins hold fall] [join [lsort -unique $ends] ,]]
}

# OUTPUTS
# The arrival at an output port, from the clock edge at the block's clock pin, is the model's clock-to-output.
foreach port [all_outputs] {
    set name [get_full_name $port]
    with_output_to_variable text [list report_arrival -digits 3 $port]
    set found 0
    foreach {line clock rise_early rise_late fall_early fall_late} \
        [regexp -all -inline -line {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text] {
        puts $flat "output $name $clock late $rise_late $fall_late early $rise_early $fall_early"
        incr found
    }
    if {!$found} {
        puts $flat "output $name none"
    }
}
close $flat
puts "flat [lindex $corners 0]: [llength $inputs] inputs, [llength [all_outputs]] outputs, $unannotated drivers without parasitics"
