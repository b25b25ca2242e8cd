source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1
read_layout $::env(ECO2_START)
source $::env(ECO2_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# The procedures follow the timing round's script, which stays as it was released.
proc worst_slack {side corner} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1] 0]
    return [get_property $path slack]
}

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

proc extract_and_read {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::out/$name.spef
    foreach corner $::corners {
        read_spef -corner $corner $::out/$name.spef
    }
}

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

proc snapshot {} {
    set cells [dict create]
    foreach inst [logic_cells] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc signal_net {net} {
    return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            incr count
        }
    }
    return $count
}

# START TIMING
extract_and_read start
report_corner_slack before
report_clock_slack
set start_cells [snapshot]
set touched_nets [dict create]

remove_fillers
global_route -start_incremental

# NETS OF THE PATCH
# A net of the patch is new, an existing net of the layout, or the output of a register, macro or port that the
# cones read.
set patch_net [dict create]
foreach item $patch_nets {
    lassign $item source kind name pin
    switch $kind {
        new {
            if {[$block findNet $name] ne "NULL"} {
                error "the layout already has a net $name"
            }
            set net [odb::dbNet_create $block $name]
        }
        existing {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "the layout has no net $name for $source"
            }
        }
        leaf {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
                error "no net on $name/$pin for $source"
            }
        }
        port {
            # An input port reaches logic only through its input buffer, so the patch reads the buffer's output.
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [set net [$bterm getNet]] eq "NULL"} {
                error "no net on port $name for $source"
            }
            set buffered ""
            foreach pin [$net getITerms] {
                set inst [$pin getInst]
                if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            set buffered [$output getNet]
                        }
                    }
                    break
                }
            }
            if {$buffered eq "" || $buffered eq "NULL"} {
                error "port $name has no input buffer for $source to read"
            }
            set net $buffered
        }
        default {
            error "net $source of the patch has the kind $kind, which the round does not handle"
        }
    }
    dict set patch_net $source $net
    if {$kind ne "new"} {
        dict set touched_nets [$net getName] 1
    }
}

# CELLS OF THE PATCH
set added {}
foreach item $patch_cells {
    lassign $item name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin source} $pins {
        [$inst findITerm $pin] connect [dict get $patch_net $source]
    }
    lappend added $inst
}

# CHANGED REGISTERS
# Each changed register takes its data from the new cone. The old cone's gates that now drive nothing are swept,
# repeatedly, and the nets they read lose a load.
set swept 0
set dead_nets {}
foreach item $patch_roots {
    lassign $item register pin source
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
        error "the layout has no register $register"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $patch_net $source]
    puts "eco register $register: $pin moved from [$old getName] to [[dict get $patch_net $source] getName]"
    lappend dead_nets [$old getName]
}
while {[llength $dead_nets]} {
    set net [$block findNet [lindex $dead_nets 0]]
    set dead_nets [lrange $dead_nets 1 end]
    if {$net eq "NULL"} {
        continue
    }
    if {[load_count $net] > 0} {
        dict set touched_nets [$net getName] 1
        continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
        dict set touched_nets [$net getName] 1
        continue
    }
    foreach pin [$inst getITerms] {
        set input [$pin getNet]
        if {[$pin isInputSignal] && [signal_net $input]} {
            lappend dead_nets [$input getName]
        }
    }
    dict unset touched_nets [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr swept
}
puts "eco patch: [llength $added] cells added, $swept dead cells swept"

# PLACEMENT OF THE PATCH
# A new cell starts at the mean of the placed cells and ports that it connects to, in rounds so that cells of a
# chain follow each other. Every other cell is then locked while the legalizer finds free sites.
set unplaced $added
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
    set still {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {![signal_net $net]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setPlacementStatus PLACED
        } else {
            lappend still $inst
        }
    }
    set unplaced $still
}
if {[llength $unplaced]} {
    error "[llength $unplaced] cells of the patch connect to nothing placed"
}

# Further rounds move each new cell to the mean of all its neighbours, new ones included, which pulls a chain
# of new cells together between its fixed ends.
for {set round 0} {$round < 10} {incr round} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {![signal_net $net] || [llength [$net getITerms]] > 16} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst} {
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        }
    }
}
set locked {}
foreach inst [logic_cells] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
    foreach pin [$inst getITerms] {
        if {[signal_net [$pin getNet]]} {
            dict set touched_nets [[$pin getNet] getName] 1
        }
    }
}

# ECO ROUTE
# Only the nets whose pins changed lose their wires and are routed again.
proc route_touched {label} {
    set block [ord::get_db_block]
    set rerouted 0
    dict for {name _} $::touched_nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![signal_net $net]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "$label nets routed again: $rerouted"
    global_route -end_incremental -congestion_report_file $::out/${label}_congestion.rpt
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::out/${label}_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    set_thread_count $::env(THREADS)
}

route_touched patch
set rerouted_nets [dict keys $touched_nets]

# REPAIR
# The routed patch is extracted, and timing is repaired only where it misses its margin. The repair's own cells are
# legalized with every other cell locked, and their nets are routed again.
set repair_round 0
extract_and_read patch
report_corner_slack patch
while 1 {
    set setup_worst [tcl::mathfunc::min {*}[lmap corner $corners {worst_slack max $corner}]]
    set hold_worst [tcl::mathfunc::min {*}[lmap corner $corners {worst_slack min $corner}]]
    if {$setup_worst >= $::env(ECO_SETUP_MARGIN) && $hold_worst >= $::env(ECO_HOLD_MARGIN)} {
        puts "patched layout meets both margins after $repair_round repair rounds"
        break
    }
    if {$repair_round == 3} {
        puts [format "patched layout still misses its margins after 3 repair rounds: setup %.1f ps, hold %.1f ps" \
                  $setup_worst $hold_worst]
        break
    }
    incr repair_round
    set before_repair [snapshot]
    set touched_nets [dict create]
    global_route -start_incremental
    if {$setup_worst < $::env(ECO_SETUP_MARGIN)} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
            -skip_buffer_removal -skip_last_gasp
    }
    if {$hold_worst < $::env(ECO_HOLD_MARGIN)} {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning \
            -skip_buffer_removal -skip_last_gasp
    }
    set repaired {}
    dict for {name now} [snapshot] {
        if {![dict exists $before_repair $name] || [lindex [dict get $before_repair $name] 0] ne [lindex $now 0]} {
            lappend repaired $name
        }
    }
    puts "repair round $repair_round: cells sized or added: [llength $repaired]"
    set locked {}
    foreach inst [logic_cells] {
        if {[lsearch -exact $repaired [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach name $repaired {
        foreach pin [[$block findInst $name] getITerms] {
            if {[signal_net [$pin getNet]]} {
                dict set touched_nets [[$pin getNet] getName] 1
            }
        }
    }
    # The repair also takes up the wires of nets that it tried changes on.
    foreach net [$block getNets] {
        if {[signal_net $net] && ![$net isSpecial] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            dict set touched_nets [$net getName] 1
        }
    }
    route_touched repair$repair_round
    set rerouted_nets [lsort -unique [concat $rerouted_nets [dict keys $touched_nets]]]
    extract_and_read repair$repair_round
    report_corner_slack repair$repair_round
}
puts "eco2 nets rerouted in all: [llength $rerouted_nets]"

# CHANGES
# Against the start database, and in the same terms as the timing round counted its own.
set final [snapshot]
set counts [dict create resized 0 added 0 removed 0 moved 0]
set changes [open $out/eco2_changes.txt w]
puts $changes "cell\tstart\teco2"
dict for {name now} $final {
    if {![dict exists $start_cells $name]} {
        dict incr counts added
        puts $changes "$name\t-\t$now"
        continue
    }
    set was [dict get $start_cells $name]
    if {[lindex $was 0] ne [lindex $now 0]} {
        dict incr counts resized
    }
    if {[lrange $was 1 2] ne [lrange $now 1 2]} {
        dict incr counts moved
    }
    if {$was ne $now} {
        puts $changes "$name\t$was\t$now"
    }
}
dict for {name was} $start_cells {
    if {![dict exists $final $name]} {
        dict incr counts removed
        puts $changes "$name\t$was\t-"
    }
}
close $changes
set changed [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * $changed / [dict size $start_cells]}]
puts [format "eco2 cells: %d resized, %d added, %d removed, %d moved, %d changes in %d cells (%.2f%%)" \
          [dict get $counts resized] [dict get $counts added] [dict get $counts removed] [dict get $counts moved] \
          $changed [dict size $start_cells] $share]

set vt_counts [dict create R 0 L 0 SL 0]
foreach inst [logic_cells] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr vt_counts $vt
    }
}
set slvt_share [expr {100.0 * [dict get $vt_counts SL] / max(1, [tcl::mathop::+ {*}[dict values $vt_counts]])}]
puts [format "eco2 SLVT share %.1f%% of logic cells" $slvt_share]
if {$slvt_share > $::env(SLVT_LIMIT_PCT)} {
    error [format "SLVT cells are %.1f%% of the logic, over the cap of %s%%" $slvt_share $::env(SLVT_LIMIT_PCT)]
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect

# FINAL CHECKS
check_placement -verbose
drt::check_drc -output_file $out/eco2_check.rpt
set markers 0
set report [open $out/eco2_check.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string tolower [string trim $line]]]} {
        incr markers
    }
}
close $report
puts "router DRC markers after fill: $markers"
if {$markers} {
    error "$markers DRC markers after the ECO route, listed in $out/eco2_check.rpt"
}
foreach net [$block getNets] {
    if {[signal_net $net] && ![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "net [$net getName] has no wires after the ECO route"
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out/eco2_$net.rpt
}

# OUTPUTS
save_stage final

# REPORTS
extract_and_read final
report_corner_slack after
report_clock_slack
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} \
    > $out/eco2_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} \
    > $out/eco2_hold_paths.rpt
report_checks -through [get_pins -of_objects [get_cells eco2_*]] -path_delay max -group_path_count 5 \
    -format full_clock_expanded > $out/eco2_patch_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco2_limits.rpt
report_design_area
report_vt_mix
