source [file join [file dirname [info script]] .. flow setup.tcl]

# The report times the functional mode as sign-off does, with the test ports held by case analysis.
set ::clock_tree_built 1
unset -nocomplain ::env(TEST_FREE)
read_layout $::env(CLOCK_REPORT_DB)
switch -glob $::env(CLOCK_REPORT_PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    *.spef {
        foreach corner $corners {
            read_spef -corner $corner $::env(CLOCK_REPORT_PARASITICS)
        }
    }
    default { error "CLOCK_REPORT_PARASITICS is placement, global_routing or a SPEF file" }
}

# A bad input of the check's cases may name a Tcl file that changes the timing before any arrival is read.
if {[info exists ::env(CLOCK_REPORT_CASE)]} {
    source $::env(CLOCK_REPORT_CASE)
}

set block [ord::get_db_block]
set failures {}

# Midway between early and late arrival of the clock's rising edge, as sign-off takes a latency.
proc rise_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc gates_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

# PORT REGISTERS
# Registers that a path from a data input ends at, or that start a path to an output.
set inputs {}
foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin_error port $port]]} {
        lappend inputs $port
    }
}
set port_registers [dict create]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {[llength $cell] && [get_property $cell is_sequential]} {
        dict set port_registers [get_full_name $cell] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[llength $cell] && [get_property $cell is_sequential]} {
        dict set port_registers [get_full_name $cell] 1
    }
}

# MACRO CLOCK PINS
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach name $::env(MACRO_CLOCK_PINS) {
            lappend macro_pins [$inst getName]/$name
        }
    }
}

# ARRIVALS
set period_ps [get_property [get_clocks $::env(SCAN_CLOCK)] period]
set port_limit [expr {max(0.05 * $period_ps, 30.0)}]
lassign $::env(CLOCK_REPORT_LEAD_RANGE) lead_low lead_high
# A drop-in level keeps the port registers' mean arrival of the layout that it replaces, given as corner and mean pairs.
set port_reference [expr {[info exists ::env(CLOCK_REPORT_PORT_MEANS)] ? $::env(CLOCK_REPORT_PORT_MEANS) : {}}]
puts [format "%-5s %-6s %9s %9s %9s %9s %7s %9s %9s %9s %9s" clock corner registers mean min max skew "port regs" "port mean" \
          "port off" "macro lead"]
foreach clock [list $::env(SCAN_CLOCK) $::env(SCAN_APB_CLOCK)] {
    set registers {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_macro] && ![gates_clock $cell]} {
            lappend registers [list [get_full_name $cell] [get_full_name $pin]]
        }
    }
    if {![llength $registers]} {
        lappend failures "$clock reaches no register"
        continue
    }
    foreach corner $corners {
        set times {}
        set ports {}
        foreach register $registers {
            lassign $register cell pin
            set time [rise_arrival $pin $clock $corner]
            if {$time eq ""} {
                lappend failures "$pin has no arrival of $clock at $corner"
                continue
            }
            lappend times $time
            if {[dict exists $port_registers $cell]} {
                lappend ports [list $time $pin]
            }
        }
        if {![llength $times]} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        if {$high - $low == 0.0} {
            lappend failures "$clock at $corner reaches every register at once, so no tree is built"
        }

        set port_off 0.0
        foreach entry $ports {
            lassign $entry time pin
            if {abs($time - $mean) > $port_off} {
                set port_off [expr {abs($time - $mean)}]
                set port_pin $pin
            }
        }
        set port_mean [expr {[llength $ports] ? [tcl::mathop::+ {*}[lmap entry $ports {lindex $entry 0}]] / [llength $ports] : 0.0}]
        if {$clock eq $::env(SCAN_CLOCK) && [dict exists $port_reference $corner]} {
            set shift [expr {$port_mean - [dict get $port_reference $corner]}]
            if {abs($shift) > $::env(CLOCK_REPORT_PORT_MEAN_LIMIT)} {
                lappend failures [format "port registers' mean of %s at %s is %.1f ps, %+.1f ps from the reference, over %s ps" \
                                      $clock $corner $port_mean $shift $::env(CLOCK_REPORT_PORT_MEAN_LIMIT)]
            }
            dict unset port_reference $corner
        }
        if {$port_off > $port_limit} {
            lappend failures [format "port register %s is %.1f ps from the mean of %s at %s, over %.1f ps" \
                                  $port_pin $port_off $clock $corner $port_limit]
        }

        set leads {}
        if {$clock eq $::env(SCAN_CLOCK)} {
            foreach pin $macro_pins {
                set time [rise_arrival $pin $clock $corner]
                if {$time eq ""} {
                    lappend failures "macro clock pin $pin has no arrival of $clock at $corner"
                    continue
                }
                set lead [expr {$mean - $time}]
                lappend leads $lead
                if {$lead < $lead_low || $lead > $lead_high} {
                    lappend failures [format "macro clock pin %s leads the register mean by %.1f ps at %s, outside %s to %s ps" \
                                          $pin $lead $corner $lead_low $lead_high]
                }
            }
        }
        set lead_text [expr {[llength $leads] ? [format "%.1f..%.1f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]] : "-"}]
        puts [format "%-5s %-6s %9d %9.1f %9.1f %9.1f %7.1f %9d %9.1f %9.1f %9s" $clock $corner [llength $times] $mean $low \
                  $high [expr {$high - $low}] [llength $ports] $port_mean $port_off $lead_text]
    }
}
dict for {corner value} $port_reference {
    lappend failures "the reference port mean names corner $corner, which this layout has not"
}

if {[llength $failures]} {
    puts "[llength $failures] clock findings:"
    foreach failure [lrange $failures 0 19] {
        puts "  $failure"
    }
    exit 1
}
puts "clock report passed: port registers within [format %.1f $port_limit] ps of the mean, macros $lead_low to $lead_high ps ahead"
if {[info exists ::env(CLOCK_REPORT_PORT_MEANS)]} {
    puts "port registers' mean of $::env(SCAN_CLOCK) within $::env(CLOCK_REPORT_PORT_MEAN_LIMIT) ps of $::env(CLOCK_REPORT_PORT_MEANS)"
}
