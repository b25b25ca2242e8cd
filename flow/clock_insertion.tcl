source [file join [file dirname [info script]] cts.tcl]

# INSERTION DELAY AT THE PORT REGISTERS
# The top level times its side of every port budget from the mean clock arrival at the port registers of the layout
# that this level replaces. A tree that comes out shorter is lengthened at its root, which moves every register and
# macro pin alike, so that no path inside the block changes.
set aim [dict create {*}$::env(CLOCK_PORT_MEANS)]

# Port registers are those of the functional mode, so the held test ports start no path. They are left out by name,
# because the constraints of the repair leave them free.
estimate_parasitics -placement
set inputs {}
foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin_error port $port]] && [get_full_name $port] ni $::env(CLOCK_PORT_HELD)} {
        lappend inputs $port
    }
}
set port_pins [dict create]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {[llength $cell] && [get_property $cell is_sequential]} {
        dict set port_pins [get_full_name $cell] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[llength $cell] && [get_property $cell is_sequential]} {
        dict set port_pins [get_full_name $cell] 1
    }
}
set clock_pins {}
foreach pin [all_registers -clock [get_clocks $::env(SCAN_CLOCK)] -edge_triggered -clock_pins] {
    if {[dict exists $port_pins [get_full_name [get_cells -of_objects $pin]]]} {
        lappend clock_pins [get_full_name $pin]
    }
}
if {![llength $clock_pins]} {
    error "no port register is clocked by $::env(SCAN_CLOCK)"
}

proc port_means {} {
    set means [dict create]
    foreach corner [dict keys $::aim] {
        set sum 0.0
        foreach pin $::clock_pins {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            set head "($::env(SCAN_CLOCK) ^) r "
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                error "$pin has no arrival of $::env(SCAN_CLOCK) at $corner"
            }
            set sum [expr {$sum + ($early + $late) / 2.0}]
        }
        dict set means $corner [expr {$sum / [llength $::clock_pins]}]
    }
    return $means
}

proc worst_miss {means} {
    set worst 0.0
    dict for {corner mean} $means {
        set worst [expr {max($worst, abs($mean - [dict get $::aim $corner]))}]
    }
    return $worst
}

proc describe {means} {
    return [join [lmap {corner mean} $means {format "%s %.1f ps (%+.1f)" $corner $mean [expr {$mean - [dict get $::aim $corner]}]}] ", "]
}

set before [port_means]
puts "port registers: [llength $clock_pins], mean arrival [describe $before]"

# ROOT BUFFER
# Each candidate drives the whole tree from beside the clock pin, and the one whose larger miss over the corners is
# least is kept, unless the tree alone misses less.
if {[worst_miss $before] > $::env(CLOCK_PORT_TOLERANCE)} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $::env(SCAN_CLOCK)] getNet]
    insert_buffer -buffer_cell [lindex $::env(CLOCK_ROOT_BUFFERS) 0] -net [$port_net getName] \
        -buffer_name clock_root_buffer -net_name clock_root
    set root [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clock_root_buffer*]
    if {[llength $root] != 1} {
        error "the root buffer was not found after its insertion: $root"
    }
    set best_master ""
    set best_miss [worst_miss $before]
    foreach master $::env(CLOCK_ROOT_BUFFERS) {
        replace_cell $root $master
        estimate_parasitics -placement
        set means [port_means]
        puts "root buffer $master: [describe $means]"
        if {[worst_miss $means] < $best_miss} {
            set best_miss [worst_miss $means]
            set best_master $master
        }
    }
    if {$best_master eq ""} {
        error "no root buffer brings the port registers nearer the aim than the tree alone"
    }
    replace_cell $root $best_master
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    puts "root buffer kept: $best_master, mean arrival [describe [port_means]]"
} else {
    puts "root buffer: none needed, within $::env(CLOCK_PORT_TOLERANCE) ps"
}

# REPORTS
report_clock_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_slack

save_stage 7_cts
