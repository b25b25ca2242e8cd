source [file join [file dirname [info script]] scan_stitch.tcl]

set db [ord::get_db]
set dbu [$block getDefUnits]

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

proc allowed_cell {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return [expr {[[ord::get_db] findMaster $name] ne "NULL"}]
}

# CELL MIX
# As in release 1.2: each gate takes the drive that the netlist uses most among the allowed cells, in the spare
# threshold voltage, and the flop is the netlist's most used scan register.
set function_count [dict create]
set master_count [dict create]
foreach inst [logic_cells] {
    set name [[$inst getMaster] getName]
    dict incr master_count $name
    if {[regexp {^([A-Z0-9]+?)x\d} $name -> function]} {
        dict incr function_count $function
    }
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
set cluster_count $::env(SPARE_CLUSTERS)

# CONTROL AND DATA PATH
# The 1.2 classes, on the global placement. A gate is control logic when the nearest register that it feeds and
# the nearest register that feeds it are both control registers. Clock pins are not followed, because the clock
# nets carry no CLOCK type before the tree is built.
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
                if {![signal_net $net] || [$net getSigType] eq "CLOCK" || [[$pin getMTerm] getSigType] eq "CLOCK"} {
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
# A tile is control when control cells are at least half of its logic cells. Its area is the rows' area inside it.
set tile [expr {round($::env(SPARE_TILE) * $dbu)}]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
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
foreach row [$block getRows] {
    set box [$row getBBox]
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
# The 1.2 grids: a coarse one at the data-path pitch over the whole core, and a fine one at the control pitch,
# RATIO times closer, over the control tiles, away from the coarse points. The pitch starts a fifth below the
# estimate from area and cluster count and grows until the grids hold no more points than the count.
# The count is fixed here, and a step of the pitch can jump past it. The last grid above the count is then kept,
# and its surplus fine points go, each time the one nearest to the fewest control cells.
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
        lappend points [list {*}$point [control_tile [point_tile {*}$point]] 0]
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
            lappend points [list $x $y 1 1]
        }
    }
    return $points
}

set ratio $::env(SPARE_PITCH_RATIO)
set pitch [expr {sqrt(($control_area + $data_area / ($ratio * $ratio)) / $cluster_count)}]
puts [format "pitch from area and count: %.2f um control, %.2f um data path, for %d clusters" $pitch \
          [expr {$pitch * $ratio}] $cluster_count]
set pitch [expr {floor($pitch * 8) / 10.0}]
set points [grid_points $pitch $ratio]
set above {}
while {[llength $points] > $cluster_count} {
    set above [list $pitch $points]
    set pitch [expr {$pitch + 0.1}]
    set points [grid_points $pitch $ratio]
}

proc control_share {points} {
    set share [lrepeat [llength $points] 0]
    foreach inst $::control_cells {
        set box [$inst getBBox]
        set cx [$box xCenter]
        set cy [$box yCenter]
        set nearest Inf
        set index 0
        foreach point $points {
            set distance [expr {abs($cx - [lindex $point 0]) + abs($cy - [lindex $point 1])}]
            if {$distance < $nearest} {
                set nearest $distance
                set best $index
            }
            incr index
        }
        lset share $best [expr {[lindex $share $best] + 1}]
    }
    return $share
}

set dropped {}
if {[llength $points] < $cluster_count && [llength $above]} {
    lassign $above pitch points
    while {[llength $points] > $cluster_count} {
        set share [control_share $points]
        set least Inf
        set index 0
        foreach point $points count $share {
            if {[lindex $point 3] && $count < $least} {
                set least $count
                set drop $index
            }
            incr index
        }
        if {$least == Inf} {
            error "the grid at pitch $pitch um holds more than $cluster_count clusters and no fine point to drop"
        }
        lassign [lindex $points $drop] x y
        lappend dropped [format "(%.1f %.1f) with %d control cells" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                             $least]
        set points [lreplace $points $drop $drop]
    }
    puts "spare grid: pitch [format %.1f $pitch] um holds [expr {[llength $points] + [llength $dropped]}] clusters and\
          [format %.1f [expr {$pitch + 0.1}]] um fewer than $cluster_count, dropped fine points [join $dropped {, }]"
}
if {[llength $points] != $cluster_count} {
    error [format "the grid at pitch %.1f um holds %d clusters, not %d" $pitch [llength $points] $cluster_count]
}
set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]
set control_clusters [llength [lsearch -all -index 2 $points 1]]
lassign [lrange [grid_size $pitch] 2 3] control_dx control_dy
lassign [lrange [grid_size [expr {$pitch * $ratio}]] 2 3] data_dx data_dy
puts [format "spare grid: pitch %.1f x %.1f um control, %.1f x %.1f um data path, %d clusters (%d control,\
      %d data path) of %d cells, %d spare cells" $control_dx $control_dy $data_dx $data_dy [llength $points] \
          $control_clusters [expr {[llength $points] - $control_clusters}] $cluster_size \
          [expr {[llength $points] * $cluster_size}]]

# FREE SITES
# Rows by height, and the spans that fixed cells, macros with their halos and placement blockages take from them.
# Globally placed cells do not count, since detailed placement legalizes them around the spares.
set row_height 0
set row_segments [dict create]
foreach row [$block getRows] {
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set row_height [$site getHeight]
    dict lappend row_segments $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] [$row getOrient] \
                                       [$row getSpacing]]
}
set row_ys [lsort -integer [dict keys $row_segments]]

set taken [dict create]
proc take {x0 y0 x1 y1} {
    foreach y $::row_ys {
        if {$y < $y1 && $y + $::row_height > $y0} {
            dict lappend ::taken $y [list $x0 $x1]
        }
    }
}

set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
            [expr {[$box yMax] + $halo}]
    } elseif {[$inst isFixed]} {
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Start of the span of WIDTH in row Y whose middle comes nearest to X, and its distance from X
proc row_start {y width x} {
    set best {}
    set best_distance Inf
    foreach segment [dict get $::row_segments $y] {
        lassign $segment left right orient site
        set free [list [list $left $right]]
        if {[dict exists $::taken $y]} {
            foreach span [dict get $::taken $y] {
                lassign $span x0 x1
                set rest {}
                foreach part $free {
                    lassign $part a b
                    if {$x1 <= $a || $x0 >= $b} {
                        lappend rest $part
                        continue
                    }
                    if {$x0 > $a} {
                        lappend rest [list $a $x0]
                    }
                    if {$x1 < $b} {
                        lappend rest [list $x1 $b]
                    }
                }
                set free $rest
            }
        }
        foreach part $free {
            lassign $part a b
            set low [expr {$left + int(ceil(double($a - $left) / $site)) * $site}]
            set high [expr {$left + int(floor(double($b - $width - $left) / $site)) * $site}]
            if {$low > $high} {
                continue
            }
            set start [expr {$left + round(double($x - $width / 2 - $left) / $site) * $site}]
            set start [expr {min(max($start, $low), $high)}]
            set distance [expr {abs($start + $width / 2 - $x)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $start $orient]
            }
        }
    }
    return [list $best $best_distance]
}

# CLUSTER LAYOUT
# The cells go in two rows of about equal width, widest first, and the row pair nearest the grid point with room
# for both wins. One row is the fallback where no pair fits.
set cells [list [list tielo $tie_low_master] [list tiehi $tie_high_master] [list flop $flop_master]]
set serial [dict create]
foreach function $::env(SPARE_GATES) {
    dict incr serial $function
    lappend cells [list [string tolower $function]_[dict get $serial $function] [dict get $gate_masters $function]]
}
set lower {}
set upper {}
set lower_width 0
set upper_width 0
foreach item [lsort -command {apply {{a b} {
    expr {[[[ord::get_db] findMaster [lindex $b 1]] getWidth] - [[[ord::get_db] findMaster [lindex $a 1]] getWidth]}
}}} $cells] {
    set width [[$db findMaster [lindex $item 1]] getWidth]
    if {$lower_width <= $upper_width} {
        lappend lower $item
        incr lower_width $width
    } else {
        lappend upper $item
        incr upper_width $width
    }
}
set single_width [expr {$lower_width + $upper_width}]

proc cluster_place {x y} {
    set best {}
    set best_cost Inf
    for {set index 0} {$index < [llength $::row_ys] - 1} {incr index} {
        set low_y [lindex $::row_ys $index]
        set high_y [lindex $::row_ys [expr {$index + 1}]]
        if {$high_y != $low_y + $::row_height || abs($high_y - $y) > $best_cost} {
            continue
        }
        lassign [row_start $low_y $::lower_width $x] low_start low_distance
        lassign [row_start $high_y $::upper_width $x] high_start high_distance
        if {![llength $low_start] || ![llength $high_start]} {
            continue
        }
        set cost [expr {abs($high_y - $y) + max($low_distance, $high_distance)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list [list $low_y {*}$low_start $::lower] [list $high_y {*}$high_start $::upper]]
        }
    }
    if {[llength $best]} {
        return $best
    }
    foreach row_y $::row_ys {
        lassign [row_start $row_y $::single_width $x] start distance
        set cost [expr {abs($row_y + $::row_height / 2 - $y) + $distance}]
        if {[llength $start] && $cost < $best_cost} {
            set best_cost $cost
            set best [list [list $row_y {*}$start [concat $::lower $::upper]]]
        }
    }
    if {![llength $best]} {
        error "no free row span near [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] holds a cluster"
    }
    return $best
}

# SPARE CELLS
# NAND2 and AND2 inputs sit on the tie-high net and every other input, the flop's clock among them, on the
# tie-low net, so the flop stays out of the clock tree and the scan chains. Outputs stay open.
set digits [expr {max(2, [string length [expr {[llength $points] - 1}]])}]
set added {}
set spare_cluster [dict create]
set spare_nets {}
set centres {}
set farthest_shift 0
set moved 0
set one_row 0
set index 0
foreach point $points {
    lassign $point x y
    set tag [format "c%0*d" $digits $index]
    set low [odb::dbNet_create $block spare_${tag}_lo]
    set high [odb::dbNet_create $block spare_${tag}_hi]
    if {$low eq "NULL" || $high eq "NULL"} {
        error "the layout already has a net spare_${tag}_lo or spare_${tag}_hi"
    }
    lappend spare_nets $low $high

    set xs {}
    set ys {}
    set lines [cluster_place $x $y]
    incr one_row [expr {[llength $lines] == 1}]
    foreach line $lines {
        lassign $line row_y start orient items
        set cell_x $start
        foreach item $items {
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
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            lappend xs [expr {$cell_x + [$master getWidth] / 2}]
            lappend ys [expr {$row_y + $row_height / 2}]
            incr cell_x [$master getWidth]
            lappend added $inst
            dict set spare_cluster $inst $index
        }
        take $start $row_y $cell_x [expr {$row_y + $row_height}]
    }
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    lappend centres $centre
    set shift [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    set farthest_shift [expr {max($farthest_shift, $shift)}]
    incr moved [expr {$shift > $dbu}]
    incr index
}
puts [format "spare cells created: %d in %d clusters (%d in one row), %d moved over 1 um off their grid point, at\
      most %.2f um" [llength $added] [llength $points] $one_row $moved [expr {$farthest_shift / double($dbu)}]]

# DONT TOUCH
global_connect
foreach inst $added {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
puts "spare dont_touch: [llength $added] cells, [llength $spare_nets] tie nets"

# DISTANCE TO THE NEAREST CLUSTER
# Manhattan distance from each logic cell's centre, at its global place, to the nearest cluster's centre
foreach {label cells} [list control $control_cells "data path" $data_cells] {
    set farthest 0
    set far_cell ""
    foreach inst $cells {
        set box [$inst getBBox]
        set cx [$box xCenter]
        set cy [$box yCenter]
        set nearest Inf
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

# SPARE LIST
# The 1.2 list and rule: a spare is used once an output drives a load, or once the flop's clock is driven by other
# than a tie cell. The tie cells drive the cluster's inputs, so they count as used.
proc spare_used {inst} {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {![signal_net $net]} {
            continue
        }
        if {[$pin isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    return 1
                }
            }
            if {[llength [$net getBTerms]]} {
                return 1
            }
        } elseif {[[$pin getMTerm] getSigType] eq "CLOCK"} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [[[$other getInst] getMaster] getType]
                }
            }
            if {$driver ni {CORE_TIELOW CORE_TIEHIGH}} {
                return 1
            }
        }
    }
    return 0
}

set list [open $out/spare_list.csv w]
puts $list "instance,cell,x,y,cluster,state"
set free 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
    set used [spare_used $inst]
    lassign [$inst getLocation] x y
    puts $list [format "%s,%s,%.3f,%.3f,%d,%s" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
                    [expr {$y / double($dbu)}] [dict get $spare_cluster $inst] [expr {$used ? "used" : "free"}]]
    incr free [expr {!$used}]
}
close $list
puts "spare list: [llength $added] cells, $free free, in $out/spare_list.csv"

save_stage 5_scan_stitch
