source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1

# A level may time the round on parasitics of its own extraction (ECO_TIMING), which then replaces the layout's
# reading and extract_and_read below.
if {[info exists ::env(ECO_TIMING)]} {
    source $::env(ECO_TIMING)
}
read_layout $::env(ECO_BASE)

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

proc worst_slack {side corner} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1] 0]
    return [get_property $path slack]
}

# Worst setup and hold slack and their totals at each corner
proc report_corner_slack {label} {
    foreach corner $::corners {
        set line [format "%-6s %-3s" $label $corner]
        foreach {side name} {max setup min hold} {
            set total 0.0
            foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max 0 -group_path_count 100000 \
                              -endpoint_path_count 1] {
                set total [expr {$total + [get_property $path slack]}]
            }
            append line [format "  %s %7.1f ps (total %8.1f ps)" $name [worst_slack $side $corner] $total]
        }
        puts $line
    }
}

if {![llength [info procs extract_and_read]]} {
    proc extract_and_read {name} {
        extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
        write_spef $::out/$name.spef
        foreach corner $::corners {
            read_spef -corner $corner $::out/$name.spef
        }
    }
}

# Placeable logic, without macros, taps and fill
proc logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            lappend cells $inst
        }
    }
    return $cells
}

# Signal nets with more than one pin and no wire
proc unwired_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr count
        }
    }
    return $count
}

proc snapshot {} {
    set cells [dict create]
    foreach inst [logic_cells] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# BASE TIMING
extract_and_read base
report_corner_slack before
report_clock_slack
report_vt_mix

# REPAIR
# A side is repaired only where it misses its margin, so a layout that meets both stays as it is. The fill comes out
# first, because repair finds no room for new cells in full rows. Pins are not swapped, gates not cloned and buffers
# not removed, and the last gasp of setup repair is left out, since it may change the clock tree.
set base [snapshot]
remove_fillers
global_route -start_incremental
set setup_worst [tcl::mathfunc::min {*}[lmap corner $corners {worst_slack max $corner}]]
set hold_worst [tcl::mathfunc::min {*}[lmap corner $corners {worst_slack min $corner}]]
if {$setup_worst < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
        -skip_last_gasp
}
if {$hold_worst < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
        -skip_last_gasp
}

set edited [dict create]
dict for {name now} [snapshot] {
    if {![dict exists $base $name] || [lindex [dict get $base $name] 0] ne [lindex $now 0]} {
        dict set edited $name 1
    }
}
puts "cells sized or added by repair: [dict size $edited]"

# PLACEMENT OF NEW AND RESIZED CELLS
# Every other cell is locked, so that only these move.
if {[dict size $edited]} {
    set locked {}
    foreach inst [logic_cells] {
        if {![dict exists $edited [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# CHANGES
set final [snapshot]
set resized 0
set added 0
set removed 0
set moved 0
set touched {}
dict for {name now} $final {
    if {![dict exists $base $name]} {
        incr added
        lappend touched $name
        continue
    }
    set was [dict get $base $name]
    if {[lindex $was 0] ne [lindex $now 0]} {
        incr resized
        lappend touched $name
    }
    if {[lrange $was 1 2] ne [lrange $now 1 2]} {
        incr moved
        lappend touched $name
    }
}
dict for {name was} $base {
    if {![dict exists $final $name]} {
        incr removed
    }
}
set changes [open $out/eco_changes.txt w]
puts $changes "cell\tbase\teco"
dict for {name now} $final {
    set was [expr {[dict exists $base $name] ? [dict get $base $name] : "-"}]
    if {$was ne $now} {
        puts $changes "$name\t$was\t$now"
    }
}
dict for {name was} $base {
    if {![dict exists $final $name]} {
        puts $changes "$name\t$was\t-"
    }
}
close $changes

set cell_count [dict size $base]
set changed [expr {$resized + $added + $removed + $moved}]
set share [expr {100.0 * $changed / $cell_count}]
puts [format "eco cells: %d resized, %d added, %d removed, %d moved, %d changes in %d cells (%.2f%%)" \
          $resized $added $removed $moved $changed $cell_count $share]

# LIMITS
set counts [dict create R 0 L 0 SL 0]
foreach inst [logic_cells] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr counts $vt
    }
}
set slvt_share [expr {100.0 * [dict get $counts SL] / max(1, [tcl::mathop::+ {*}[dict values $counts]])}]
puts [format "eco SLVT share %.1f%% of logic cells" $slvt_share]
if {$share >= $::env(ECO_CHANGE_LIMIT_PCT)} {
    error [format "the ECO changes %.2f%% of the cells, against a limit under %s%%" $share $::env(ECO_CHANGE_LIMIT_PCT)]
}
if {$slvt_share > $::env(SLVT_LIMIT_PCT)} {
    error [format "SLVT cells are %.1f%% of the logic, over the cap of %s%%" $slvt_share $::env(SLVT_LIMIT_PCT)]
}

# ECO ROUTE
# The wires of every net on a new, resized or moved cell are taken up and routed again. The repair itself takes up
# the wires of the nets that it tried changes on, even where it kept none, so those are routed again too.
set unwired [unwired_nets]
puts "signal nets without wires after repair: $unwired"
if {$changed || $unwired} {
    set nets {}
    foreach name [lsort -unique $touched] {
        foreach pin [[$block findInst $name] getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "nets routed again: [dict size $nets]"
    global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt

    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $out/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    set_thread_count $::env(THREADS)
} else {
    global_route -end_incremental
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect

# FINAL CHECKS
check_placement -verbose
drt::check_drc -output_file $out/eco_check.rpt
set markers 0
set report [open $out/eco_check.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string tolower [string trim $line]]]} {
        incr markers
    }
}
close $report
puts "router DRC markers after fill: $markers"
if {$markers} {
    error "$markers DRC markers after the ECO route, listed in $out/eco_check.rpt"
}
set unwired [unwired_nets]
if {$unwired} {
    error "$unwired signal nets have no wires after the ECO route"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out/eco_$net.rpt
}

# OUTPUTS
# As in the base route, the database and the DEF are written ahead of extraction.
save_stage final

# REPORTS
extract_and_read final
report_corner_slack after
report_clock_slack
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} \
    > $out/eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} \
    > $out/eco_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco_limits.rpt
report_design_area
report_vt_mix
