source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1
read_layout $::env(METAL_START)
source $::env(METAL_PATCH)

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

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

proc signal_net {net} {
    return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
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

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# Moves a pin to another net and notes both nets for the router.
proc move_pin {pin net} {
    set old [$pin getNet]
    if {$old ne "NULL"} {
        dict set ::touched_nets [$old getName] 1
        $pin disconnect
    }
    $pin connect $net
    dict set ::touched_nets [$net getName] 1
}

# Cells, masters and places, which a metal-only change must leave as they were
proc snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# START TIMING
extract_and_read start
report_corner_slack before
report_clock_slack
set start_cells [snapshot]
set touched_nets [dict create]

# SPARES
set free_spares {}
set tie_cells {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
        lappend tie_cells $inst
        continue
    }
    set output [expr {[string match SDF* $master] ? [$inst findITerm QN] : [$inst findITerm Y]}]
    if {$output ne "NULL" && [$output getNet] eq "NULL"} {
        lappend free_spares [$inst getName]
    }
}
puts "metal spares free at start: [llength $free_spares], tie-low cells: [llength $tie_cells]"

proc take_spare {name {master_name ""}} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [lsearch -exact $::free_spares $name] < 0} {
        error "spare $name is not a free spare of the layout"
    }
    if {$master_name ne "" && [[$inst getMaster] getName] ne $master_name} {
        error "spare $name is a [[$inst getMaster] getName], not a $master_name"
    }
    set ::free_spares [lsearch -all -inline -not -exact $::free_spares $name]
    return $inst
}

global_route -start_incremental

# SPARE FLOPS
# A new register takes a spare flop, clocked from the leaf net of a bit beside it and joined to its scan enable.
# It is stitched into the chain after the nearest clk scan flop whose output feeds a scan input directly.
set clk_flops [dict create]
foreach cell [all_registers -clock [get_clocks $::env(SCAN_CLOCK)] -edge_triggered] {
    dict set clk_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set scan_links {}
set flop_count 0
foreach item $patch_flops {
    lassign $item name register reference
    set flop [take_spare $name]
    set model [$block findInst $reference]
    if {$model eq "NULL"} {
        error "no register $reference for the clock of $name"
    }
    move_pin [$flop findITerm CLK] [[$model findITerm CLK] getNet]
    move_pin [$flop findITerm SE] [[$model findITerm SE] getNet]
    set output [odb::dbNet_create $block metal_flop_net_$flop_count]
    [$flop findITerm QN] connect $output
    incr flop_count

    lassign [$flop getLocation] x y
    set previous ""
    foreach inst [$block getInsts] {
        if {$inst eq $flop || ![dict exists $clk_flops [$inst getName]]
            || ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set next [lsearch -all -inline [lmap pin [$net getITerms] {
            expr {[[$pin getMTerm] getName] eq "SI" && [string match SDFH* [[[$pin getInst] getMaster] getName]]
                  ? $pin : ""}
        }] "?*"]
        if {[llength $next] == 1 && ($previous eq "" || [distance $inst $x $y] < [lindex $previous 0])} {
            set previous [list [distance $inst $x $y] $inst [lindex $next 0]]
        }
    }
    if {$previous eq ""} {
        error "no scan flop to stitch $name after"
    }
    lassign $previous _ before next_pin
    move_pin [$flop findITerm SI] [[$before findITerm QN] getNet]
    move_pin $next_pin $output
    lappend scan_links [list [$flop findITerm SI] $next_pin]
    puts "metal flop $name for $register: clock [[[$flop findITerm CLK] getNet] getName], scan after\
 [$before getName], before [[$next_pin getInst] getName]"
}

# NETS OF THE PATCH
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
        default {
            error "net $source of the patch has the kind $kind, which the round does not handle"
        }
    }
    dict set patch_net $source $net
}

# SPARE GATES
set used [dict create]
foreach item $patch_cells {
    lassign $item name master_name pins
    set inst [take_spare $name $master_name]
    foreach {pin source} $pins {
        move_pin [$inst findITerm $pin] [dict get $patch_net $source]
    }
    dict incr used [regsub {x\d+(p\d+)?_ASAP7_75t_(R|L|SL)$} $master_name ""]
}
dict incr used SDFH [llength $patch_flops]

# CHANGED REGISTERS
set dead_nets {}
foreach item $patch_roots {
    lassign $item register pin source
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
        error "the layout has no register $register"
    }
    set old [[$inst findITerm $pin] getNet]
    move_pin [$inst findITerm $pin] [dict get $patch_net $source]
    puts "metal register $register: $pin moved from [$old getName] to [[dict get $patch_net $source] getName]"
    lappend dead_nets [$old getName]
}

# OLD CONES
# A gate of an old cone that now drives nothing keeps its place. Its output is disconnected and its inputs go to
# the nearest spare tie-low net, so that nothing floats, and the nets it read are looked at in turn.
set disconnected 0
while {[llength $dead_nets]} {
    set net [$block findNet [lindex $dead_nets 0]]
    set dead_nets [lrange $dead_nets 1 end]
    if {$net eq "NULL" || ![signal_net $net] || [load_count $net] > 0} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set tie [lindex [lsort -integer -index 0 [lmap cell $tie_cells {list [distance $cell $x $y] $cell}]] 0 1]
    set tie_net [[$tie findITerm L] getNet]
    foreach pin [$inst getITerms] {
        set input [$pin getNet]
        if {[$pin isInputSignal] && [signal_net $input]} {
            lappend dead_nets [$input getName]
            move_pin $pin $tie_net
        }
    }
    $driver disconnect
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
    incr disconnected
}
puts "metal gates disconnected: $disconnected"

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
extract_and_read patch
report_corner_slack patch

# SCAN LINK HOLD
# A new scan link that misses hold gets a spare buffer, never a lone inverter, since that would turn the chain's
# polarity. Test ports are free in this session, so the shift paths are timed.
proc link_hold {pin} {
    set worst ""
    foreach corner $::corners {
        set path [lindex [find_timing_paths -path_delay min -corner $corner -to [sta::db_to_sta_pin $pin] \
                              -group_path_count 1] 0]
        if {$path ne "" && ($worst eq "" || [get_property $path slack] < $worst)} {
            set worst [get_property $path slack]
        }
    }
    return $worst
}

set link_buffers 0
for {set round 1} {$round <= 3} {incr round} {
    set touched_nets [dict create]
    foreach pin [concat {*}$scan_links] {
        set slack [link_hold $pin]
        puts [format "metal scan link into %s/SI: hold %s ps" [[$pin getInst] getName] \
                  [expr {$slack eq "" ? "untimed" : [format %.1f $slack]}]]
        if {$slack eq "" || $slack >= $::env(ECO_HOLD_MARGIN)} {
            continue
        }
        lassign [[$pin getInst] getLocation] x y
        set buffers [lmap name $free_spares {
            set inst [$block findInst $name]
            expr {[string match BUF* [[$inst getMaster] getName]] ? [list [distance $inst $x $y] $name] : ""}
        }]
        set buffers [lsort -integer -index 0 [lsearch -all -inline $buffers "?*"]]
        if {![llength $buffers]} {
            error "no free spare buffer for the scan link into [[$pin getInst] getName]"
        }
        set buffer [take_spare [lindex $buffers 0 1]]
        set link [odb::dbNet_create $block metal_link_net_$link_buffers]
        move_pin [$buffer findITerm A] [$pin getNet]
        [$buffer findITerm Y] connect $link
        move_pin $pin $link
        dict incr used BUF
        incr link_buffers
    }
    if {![dict size $touched_nets]} {
        break
    }
    global_route -start_incremental
    route_touched link$round
    set rerouted_nets [lsort -unique [concat $rerouted_nets [dict keys $touched_nets]]]
    extract_and_read link$round
    report_corner_slack link$round
}
puts "metal scan link buffers: $link_buffers"

# FINAL CHECKS
set final_cells [snapshot]
if {$final_cells ne $start_cells} {
    error "cells were added, removed, moved or resized, which a metal-only change must not do"
}
drt::check_drc -output_file $out/metal_check.rpt
set markers 0
set report [open $out/metal_check.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string tolower [string trim $line]]]} {
        incr markers
    }
}
close $report
puts "router DRC markers: $markers"
if {$markers} {
    error "$markers DRC markers after the ECO route, listed in $out/metal_check.rpt"
}
foreach net [$block getNets] {
    if {[signal_net $net] && ![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "net [$net getName] has no wires after the ECO route"
    }
}

# OUTPUTS
save_stage final

# SCAN CHAINS
# The chain list is traced from the scan inputs through flops, buffers and inverters of this database.
set chains [open $out/scan_chains.txt w]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while 1 {
        set todo [list $net]
        set ends {}
        while {[llength $todo]} {
            set todo [lassign $todo item]
            if {[llength [lsearch -all -exact [lmap bterm [$item getBTerms] {$bterm getName}] "scan_out\[$index\]"]]} {
                lappend ends scan_out
            }
            foreach pin [$item getITerms] {
                set inst [$pin getInst]
                if {![$pin isInputSignal]} {
                    continue
                }
                if {[[$pin getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
                    lappend ends $inst
                } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                    lappend todo [[$inst findITerm Y] getNet]
                }
            }
        }
        if {[llength $ends] != 1} {
            error "the link after [llength $flops] flops of chain $index reaches [llength $ends] scan inputs or outputs"
        }
        if {$ends eq "scan_out"} {
            break
        }
        lappend flops [$ends getName]
        set net [[$ends findITerm QN] getNet]
    }
    set clock [expr {$index < $core_chains ? $::env(SCAN_CLOCK) : $::env(SCAN_APB_CLOCK)}]
    puts $chains "chain $index $clock [llength $flops]"
    foreach flop $flops {
        puts $chains "  $flop"
    }
}
close $chains

# REPORTS
extract_and_read final
report_corner_slack after
report_clock_slack
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} \
    > $out/metal_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} \
    > $out/metal_hold_paths.rpt
report_checks -through [get_pins -of_objects [get_cells [lmap item $patch_cells {lindex $item 0}]]] -path_delay max \
    -group_path_count 5 -format full_clock_expanded > $out/metal_patch_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/metal_limits.rpt
set summary [open $out/metal_summary.txt w]
dict for {function count} $used {
    puts $summary "spares used $function $count"
}
puts $summary "gates disconnected $disconnected"
puts $summary "scan link buffers $link_buffers"
puts $summary "nets rerouted [llength $rerouted_nets]"
foreach name [lsort $rerouted_nets] {
    puts $summary "  $name"
}
close $summary
puts "metal spares used: [join [lmap {function count} $used {list $function $count}] {, }]"
puts "metal nets rerouted in all: [llength $rerouted_nets]"
