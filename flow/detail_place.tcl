source [file join [file dirname [info script]] setup.tcl]
read_layout $out/5_scan_stitch.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# PORT BUFFERS
# Each switching port drives or is driven by a buffer of its own next to its pin.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CONNECTIONS
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "$open_supplies supply pins are not connected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out/6_detail_place_$net.rpt
}

# CONSTRAINT GAPS
# With the chains stitched, every endpoint must be timed and every register clocked. A spare flop stays unclocked
# on purpose, so a clock pin is let through when a tie cell drives it and every output of its flop is open.
proc tied_off_clock {name} {
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        return 0
    }
    set pin [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return 0
    }
    set tied 0
    foreach other [[$pin getNet] getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}} {
            set tied 1
        }
    }
    foreach output [$inst getITerms] {
        set net [$output getNet]
        if {![$output isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 0
            }
        }
    }
    return $tied
}

check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    > $out/6_detail_place_setup.rpt
set report [open $out/6_detail_place_setup.rpt]
set gaps 0
set tied_flops 0
set heading ""
while {[gets $report line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![string match "  *" $line]} {
        set heading $line
        incr gaps [expr {![string match "*unclocked register/latch pins*" $line]}]
    } elseif {[string match "*unclocked register/latch pins*" $heading] && [tied_off_clock [string trim $line]]} {
        incr tied_flops
    } else {
        incr gaps
    }
}
close $report
puts "constraint gaps: $gaps, tied-off flops left unclocked: $tied_flops"
if {$gaps} {
    error "constraint gaps, listed in $out/6_detail_place_setup.rpt"
}

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_clock_slack
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} \
    > $out/6_detail_place_paths.rpt
report_failing_paths -format tsv -max_count 50 -file $out/6_detail_place_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/6_detail_place_limits.rpt
report_design_area
report_vt_mix

save_stage 6_detail_place
