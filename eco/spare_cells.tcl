source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1
read_layout $::env(SPARE_START)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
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

proc signal_net {net} {
    return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

# Wire fingerprint of every routed net, to find the nets that the router touched
proc wire_prints {} {
    set prints [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {![signal_net $net] || $wire eq "NULL"} {
            continue
        }
        set box [$wire getBBox]
        dict set prints [$net getName] [list [$wire length] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] \
                                            [$box yMax]]
    }
    return $prints
}

# START TIMING
extract_and_read start
report_corner_slack before
report_clock_slack
set start_cells [dict create]
foreach inst [logic_cells] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# BUDGET
# The spares count as added cells against the base layout, beside the changes that the layout already has.
set report [open $::env(SPARE_BASE_CHANGES)]
set text [read $report]
close $report
if {![regexp -line {^PASS changes: (\d+) of (\d+) cells} $text -> base_changes base_cells]} {
    error "no passing change count in $::env(SPARE_BASE_CHANGES)"
}
set limit_pct $::env(SPARE_CHANGE_LIMIT_PCT)
set allowed [expr {int(ceil($limit_pct * $base_cells / 100.0)) - 1}]
set spare_budget [expr {$allowed - $base_changes - $::env(SPARE_MARGIN)}]
puts "spare budget: $allowed changes stay under $limit_pct% of $base_cells base cells, $base_changes are taken,\
      $::env(SPARE_MARGIN) kept back: $spare_budget spare cells"

# CELL MIX
# Each function takes the drive that the netlist uses most among the cells allowed, in the spare threshold voltage.
# The flop is the netlist's most used register.
set function_count [dict create]
set master_count [dict create]
foreach inst [logic_cells] {
    set name [[$inst getMaster] getName]
    dict incr master_count $name
    if {[regexp {^([A-Z0-9]+?)x\d} $name -> function]} {
        dict incr function_count $function
    }
}
set ranked [lsort -stride 2 -index 1 -integer -decreasing $function_count]
puts "netlist functions, most used first: [lrange $ranked 0 29]"

proc allowed_cell {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return [expr {[[ord::get_db] findMaster $name] ne "NULL"}]
}

set drives [dict create]
dict for {name count} $master_count {
    if {[regexp {^([A-Z0-9]+?)x(\d+(?:p\d+)?f?)_ASAP7_75t_(R|L|SL)$} $name -> function drive]} {
        dict update drives $function per_drive {
            dict incr per_drive $drive $count
        }
    }
}
set gate_masters [dict create]
foreach function [lsort -unique $::env(SPARE_GATES)] {
    if {![dict exists $drives $function]} {
        error "the netlist has no $function, so it gives no drive for the spare $function"
    }
    set master ""
    foreach {drive count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $drives $function]] {
        set candidate ${function}x${drive}_ASAP7_75t_$::env(SPARE_VT)
        if {[allowed_cell $candidate]} {
            set master $candidate
            break
        }
    }
    if {$master eq ""} {
        error "no allowed drive of $function in threshold voltage $::env(SPARE_VT)"
    }
    dict set gate_masters $function $master
    puts [format "spare %-6s %-24s netlist count %6d" $function $master [dict get $function_count $function]]
}

set flop_master ""
set flop_count 0
dict for {name count} $master_count {
    if {[[$db findMaster $name] isSequential] && [string match SDF* $name] && $count > $flop_count} {
        set flop_master $name
        set flop_count $count
    }
}
if {$flop_master eq "" || ![allowed_cell $flop_master]} {
    error "no allowed scan flop among the netlist's registers"
}
lassign $::env(SPARE_TIE_CELLS) tie_low_master tie_high_master
foreach name [list $tie_low_master $tie_high_master] {
    if {![allowed_cell $name]} {
        error "tie cell $name is missing or not allowed"
    }
}
puts "spare flop $flop_master, used by $flop_count registers; ties $tie_low_master, $tie_high_master"

set cluster_size [expr {[llength $::env(SPARE_GATES)] + 3}]
set cluster_budget [expr {$spare_budget / $cluster_size}]
if {$cluster_budget < 1} {
    error "the budget of $spare_budget cells holds no cluster of $cluster_size"
}

# CONTROL AND DATA PATH
# Registers are classed by name. A gate is control logic when the nearest register that it feeds and the nearest
# register that feeds it are both control registers, so that the address comparators between the line registers
# and the hit flags stay with the data path. Both searches go level by level from the registers, and a gate that
# two classes reach at the same level takes the control class.
proc class_search {seeds forward} {
    set class [dict create]
    foreach item $seeds {
        dict set class {*}$item
    }
    set level $seeds
    while {[llength $level]} {
        set level [concat [lsearch -all -inline -index 1 $level control] [lsearch -all -inline -index 1 $level data]]
        set next {}
        foreach item $level {
            lassign $item inst kind
            foreach pin [$inst getITerms] {
                set net [$pin getNet]
                if {![signal_net $net] || [$net getSigType] eq "CLOCK"} {
                    continue
                }
                if {$forward ? ![$pin isOutputSignal] : ![$pin isInputSignal]} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} {
                        continue
                    }
                    set neighbour [$other getInst]
                    set master [$neighbour getMaster]
                    if {[dict exists $class $neighbour] || [$master isSequential] || [$master getType] ne "CORE"} {
                        continue
                    }
                    dict set class $neighbour $kind
                    lappend next [list $neighbour $kind]
                }
            }
        }
        set level $next
    }
    return $class
}

set seeds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend seeds [list $inst data]
    } elseif {[$master isSequential]} {
        set name [$inst getName]
        if {[regexp $::env(SPARE_CONTROL_REGEXP) $name] && ![regexp $::env(SPARE_DATA_REGEXP) $name]} {
            lappend seeds [list $inst control]
        } else {
            lappend seeds [list $inst data]
        }
    }
}
set feeds [class_search $seeds 0]
set fed_by [class_search $seeds 1]
set control_cells {}
set data_cells {}
foreach inst [logic_cells] {
    if {[dict exists $feeds $inst] && [dict get $feeds $inst] eq "control"
        && [dict exists $fed_by $inst] && [dict get $fed_by $inst] eq "control"} {
        lappend control_cells $inst
    } else {
        lappend data_cells $inst
    }
}
puts "cells: [llength $control_cells] control, [llength $data_cells] data path and other"

# TILES
# The core is cut into square tiles. A tile is control when control cells are at least half of its logic cells, and
# its standard-cell area is the rows' area inside it.
set tile [expr {round($::env(SPARE_TILE) * $dbu)}]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set tiles_x [expr {([$core xMax] - $core_x + $tile - 1) / $tile}]
set tiles_y [expr {([$core yMax] - $core_y + $tile - 1) / $tile}]
set tile_control [dict create]
set tile_cells [dict create]
foreach {kind cells} [list 1 $control_cells 0 $data_cells] {
    foreach inst $cells {
        set box [$inst getBBox]
        set key [list [expr {([$box xCenter] - $core_x) / $tile}] [expr {([$box yCenter] - $core_y) / $tile}]]
        dict incr tile_cells $key
        dict incr tile_control $key $kind
    }
}
set tile_area [dict create]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set ty [expr {([$box yMin] - $core_y) / $tile}]
    for {set tx [expr {([$box xMin] - $core_x) / $tile}]} {$tx * $tile + $core_x < [$box xMax]} {incr tx} {
        set left [expr {max([$box xMin], $core_x + $tx * $tile)}]
        set right [expr {min([$box xMax], $core_x + ($tx + 1) * $tile)}]
        dict incr tile_area [list $tx $ty] [expr {($right - $left) * [$box dy]}]
    }
}

proc control_tile {key} {
    return [expr {[dict exists $::tile_cells $key] && 2 * [dict get $::tile_control $key] >= [dict get $::tile_cells $key]}]
}

set control_area 0.0
set data_area 0.0
dict for {key area} $tile_area {
    if {[control_tile $key]} {
        set control_area [expr {$control_area + $area / double($dbu * $dbu)}]
    } else {
        set data_area [expr {$data_area + $area / double($dbu * $dbu)}]
    }
}
puts [format "standard-cell area: %.0f um2 control, %.0f um2 data path, in tiles of %.1f um" $control_area $data_area \
          $::env(SPARE_TILE)]

# GRID
# A coarse square grid at the data-path pitch covers the whole core, and a fine one at the control pitch, RATIO times
# closer, adds the points of the control tiles that lie more than half a control pitch from a coarse point. Both are
# centred on the core. The pitch starts a fifth below the estimate from the area and the budget, and grows until the
# grids hold no more clusters than the budget allows. A point that falls outside the rows, on a macro or its halo,
# moves to the nearest row.
proc grid_size {step} {
    set core [[ord::get_db_block] getCoreArea]
    set columns [expr {max(1, round([$core dx] / ($step * $::dbu)))}]
    set lines [expr {max(1, round([$core dy] / ($step * $::dbu)))}]
    return [list $columns $lines [expr {[$core dx] / double($columns * $::dbu)}] \
                [expr {[$core dy] / double($lines * $::dbu)}]]
}

proc lattice {step} {
    set core [[ord::get_db_block] getCoreArea]
    lassign [grid_size $step] columns lines
    set points {}
    for {set j 0} {$j < $lines} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            lappend points [list [expr {[$core xMin] + round(($i + 0.5) * [$core dx] / $columns)}] \
                                [expr {[$core yMin] + round(($j + 0.5) * [$core dy] / $lines)}]]
        }
    }
    return $points
}

proc point_tile {x y} {
    return [list [expr {($x - $::core_x) / $::tile}] [expr {($y - $::core_y) / $::tile}]]
}

proc grid_points {pitch ratio} {
    set coarse [lattice [expr {$pitch * $ratio}]]
    set points {}
    foreach point $coarse {
        lappend points [list {*}$point [control_tile [point_tile {*}$point]]]
    }
    set reach [expr {$pitch * $::dbu / 2}]
    foreach point [lattice $pitch] {
        lassign $point x y
        if {![control_tile [point_tile $x $y]]} {
            continue
        }
        set near 0
        foreach other $coarse {
            lassign $other other_x other_y
            if {max(abs($x - $other_x), abs($y - $other_y)) <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend points [list $x $y 1]
        }
    }
    return $points
}

proc nearest_row_point {x y} {
    set best_distance inf
    foreach row $::rows {
        lassign $row x0 y0 x1 y1
        set row_x [expr {min(max($x, $x0), $x1 - 1)}]
        set row_y [expr {min(max($y, $y0), $y1 - 1)}]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $row_x $row_y]
        }
    }
    return $best
}

set ratio $::env(SPARE_PITCH_RATIO)
set pitch [expr {sqrt(($control_area + $data_area / ($ratio * $ratio)) / $cluster_budget)}]
puts [format "pitch from area and budget: %.2f um control, %.2f um data path, for %d clusters" $pitch \
          [expr {$pitch * $ratio}] $cluster_budget]
set pitch [expr {floor($pitch * 8) / 10.0}]
while {[llength [set points [grid_points $pitch $ratio]]] > $cluster_budget} {
    set pitch [expr {$pitch + 0.1}]
}
set clusters {}
set moved 0
foreach point $points {
    lassign $point x y control
    set row_point [nearest_row_point $x $y]
    if {$row_point ne [list $x $y]} {
        incr moved
    }
    lappend clusters [list {*}$row_point $control]
}
set clusters [lsort -integer -index 1 [lsort -integer -index 0 $clusters]]
set control_clusters [llength [lsearch -all -index 2 $clusters 1]]
lassign [lrange [grid_size $pitch] 2 3] control_dx control_dy
lassign [lrange [grid_size [expr {$pitch * $ratio}]] 2 3] data_dx data_dy
puts [format "spare grid: pitch %.1f x %.1f um control, %.1f x %.1f um data path, %d clusters (%d control,\
      %d data path, %d moved onto rows) of %d cells, %d spare cells" $control_dx $control_dy $data_dx $data_dy \
          [llength $clusters] $control_clusters [expr {[llength $clusters] - $control_clusters}] $moved $cluster_size \
          [expr {[llength $clusters] * $cluster_size}]]

# SPARE CELLS
# Inputs of NAND2 and AND2 sit on the tie-high net, where a later change through one input leaves the other
# passing, and every other input, the flop's clock among them, on the tie-low net. Outputs stay open.
remove_fillers
global_route -start_incremental

set digits [string length [expr {[llength $clusters] - 1}]]
set digits [expr {max(2, $digits)}]
set added {}
set spare_cluster [dict create]
set index 0
foreach point $clusters {
    lassign $point x y
    set tag [format "c%0*d" $digits $index]
    set cells [list [list tielo $tie_low_master] [list tiehi $tie_high_master] [list flop $flop_master]]
    set serial [dict create]
    foreach function $::env(SPARE_GATES) {
        dict incr serial $function
        lappend cells [list [string tolower $function]_[dict get $serial $function] [dict get $gate_masters $function]]
    }
    set low [odb::dbNet_create $block spare_${tag}_lo]
    set high [odb::dbNet_create $block spare_${tag}_hi]
    if {$low eq "NULL" || $high eq "NULL"} {
        error "the layout already has a net spare_${tag}_lo or spare_${tag}_hi"
    }
    foreach item $cells {
        lassign $item suffix master_name
        set name spare_${tag}_$suffix
        if {[$block findInst $name] ne "NULL"} {
            error "the layout already has a cell $name"
        }
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master $name]
        foreach pin [$inst getITerms] {
            set mterm [$pin getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$suffix eq "tielo"} {
                    $pin connect $low
                } elseif {$suffix eq "tiehi"} {
                    $pin connect $high
                }
            } elseif {[regexp {^(NAND2|AND2)x} $master_name]} {
                $pin connect $high
            } else {
                $pin connect $low
            }
        }
        $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
        $inst setPlacementStatus PLACED
        lappend added $inst
        dict set spare_cluster $inst $index
    }
    incr index
}
global_connect
puts "spare cells created: [llength $added] in [llength $clusters] clusters"

# PLACEMENT
# Every other cell is locked, so that the legalizer moves only the spares into free sites.
set locked {}
foreach inst [logic_cells] {
    if {![dict exists $spare_cluster $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# DISTANCE TO THE NEAREST CLUSTER
# Manhattan distance from each logic cell's centre to the nearest cluster's centre, which is the mean of its cells'
set centres {}
for {set index 0} {$index < [llength $clusters]} {incr index} {
    set xs {}
    set ys {}
    dict for {inst cluster} $spare_cluster {
        if {$cluster == $index} {
            set box [$inst getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
    }
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
foreach {label cells} [list control $control_cells "data path" $data_cells] {
    set farthest 0
    set far_cell ""
    foreach inst $cells {
        set box [$inst getBBox]
        set cx [$box xCenter]
        set cy [$box yCenter]
        set nearest inf
        foreach centre $centres {
            lassign $centre x y
            set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set far_cell [$inst getName]
        }
    }
    puts [format "spare distance %s: farthest %.1f um from a cluster, at %s" $label [expr {$farthest / double($dbu)}] \
              $far_cell]
}

# ROUTE
# Only the tie nets are new. Every other net keeps its wires, and a fingerprint of each shows what the router changed.
set before_route [wire_prints]
set spare_nets {}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        lappend spare_nets [$net getName]
    }
}
puts "spare nets routed: [llength $spare_nets]"
global_route -end_incremental -congestion_report_file $out/spare_congestion.rpt
set_thread_count $::env(ROUTE_THREADS)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $out/spare_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set_thread_count $::env(THREADS)
set after_route [wire_prints]
set changed_nets {}
dict for {name print} $before_route {
    if {![dict exists $after_route $name] || [dict get $after_route $name] ne $print} {
        lappend changed_nets $name
    }
}
set unrouted {}
foreach name $spare_nets {
    if {![dict exists $after_route $name]} {
        lappend unrouted $name
    }
}
puts "spare nets rerouted in all: [expr {[llength $spare_nets] + [llength $changed_nets]}],\
      [llength $spare_nets] tie nets and [llength $changed_nets] other nets"
if {[llength $changed_nets]} {
    puts "other nets whose wiring changed: [join [lrange $changed_nets 0 19] {, }]"
}
if {[llength $unrouted]} {
    error "tie nets without wires: [join $unrouted {, }]"
}

# CHANGES
# Against the start database: only added spares may differ.
set counts [dict create added 0 resized 0 removed 0 moved 0]
set final_cells [dict create]
foreach inst [logic_cells] {
    dict set final_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
dict for {name now} $final_cells {
    if {![dict exists $start_cells $name]} {
        dict incr counts added
    } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $now 0]} {
        dict incr counts resized
    } elseif {[dict get $start_cells $name] ne $now} {
        dict incr counts moved
    }
}
dict for {name was} $start_cells {
    if {![dict exists $final_cells $name]} {
        dict incr counts removed
    }
}
puts "spare cells: [dict get $counts added] added, [dict get $counts resized] resized, [dict get $counts removed]\
      removed, [dict get $counts moved] moved, against [dict size $start_cells] start cells"
if {[dict get $counts added] != [llength $added] || [dict get $counts resized] || [dict get $counts removed]
    || [dict get $counts moved]} {
    error "cells other than the spares changed"
}

set vt_counts [dict create R 0 L 0 SL 0]
foreach inst [logic_cells] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr vt_counts $vt
    }
}
set slvt_share [expr {100.0 * [dict get $vt_counts SL] / max(1, [tcl::mathop::+ {*}[dict values $vt_counts]])}]
puts [format "spare SLVT share %.1f%% of logic cells" $slvt_share]
if {$slvt_share > $::env(SLVT_LIMIT_PCT)} {
    error [format "SLVT cells are %.1f%% of the logic, over the cap of %s%%" $slvt_share $::env(SLVT_LIMIT_PCT)]
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect

# FINAL CHECKS
check_placement -verbose
drt::check_drc -output_file $out/spare_check.rpt
set markers 0
set report [open $out/spare_check.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string tolower [string trim $line]]]} {
        incr markers
    }
}
close $report
puts "router DRC markers after fill: $markers"
if {$markers} {
    error "$markers DRC markers after the spare route, listed in $out/spare_check.rpt"
}
foreach net [$block getNets] {
    if {[signal_net $net] && ![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "net [$net getName] has no wires after the spare route"
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out/spare_$net.rpt
}

# OUTPUTS
save_stage final

# SPARE LIST
# A spare is used once an output drives a load, or once the flop's clock is driven by other than a tie cell. The tie
# cells drive the cluster's inputs, so they are listed as used.
set list [open $out/spare_list.csv w]
puts $list "instance,cell,x,y,cluster,state"
set free 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
    set used 0
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {![signal_net $net]} {
            continue
        }
        if {[$pin isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    set used 1
                }
            }
            if {[llength [$net getBTerms]]} {
                set used 1
            }
        } elseif {[[$pin getMTerm] getSigType] eq "CLOCK"} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [[[$other getInst] getMaster] getType]
                }
            }
            if {$driver ni {CORE_TIELOW CORE_TIEHIGH}} {
                set used 1
            }
        }
    }
    lassign [$inst getLocation] x y
    puts $list [format "%s,%s,%.3f,%.3f,%d,%s" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
                    [expr {$y / double($dbu)}] [dict get $spare_cluster $inst] [expr {$used ? "used" : "free"}]]
    incr free [expr {!$used}]
}
close $list
puts "spare list: [llength $added] cells, $free free, in $out/spare_list.csv"

# REPORTS
extract_and_read final
report_corner_slack after
report_clock_slack
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} \
    > $out/spare_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} \
    > $out/spare_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/spare_limits.rpt
report_design_area
report_vt_mix
