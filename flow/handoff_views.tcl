set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
set design $::env(DESIGN)
set views $::env(HANDOFF_DIR)
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    string trimright [string trimright [format %.6f [expr {$value / double($::dbu)}]] 0] .
}

# NETLISTS
# The simulation netlist leaves out the taps, fillers and decaps. The LVS netlist keeps them, with their supplies.
set physical [concat $::env(TAP_CELL) $::env(FILL_CELLS)]
foreach name $physical {
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        error "no master $name among the layout's libraries"
    }
}
write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_lvs.v

# RESERVED M7 STRIPES
# Cut as the floorplan cuts them, from the settings and the M7 track grid, and checked against its blockages.
set m7 [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set pitch [$m7 getPitch]
set die [$block getDieArea]
set stripes {}
for {set track $::env(M7_RESERVED_FIRST)} {$track < [llength $tracks]} {incr track $::env(M7_RESERVED_PERIOD)} {
    set last [expr {min($track + $::env(M7_RESERVED_TRACKS), [llength $tracks]) - 1}]
    lappend stripes [list [expr {max([$die xMin], [lindex $tracks $track] - $pitch / 2)}] \
                         [expr {min([$die xMax], [lindex $tracks $last] + $pitch / 2)}]]
}
set blockages {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend blockages [list [$box xMin] [$box xMax]]
    }
}
if {[lsort -integer -index 0 $blockages] ne $stripes} {
    error "the M7 blockages of the layout are not the [llength $stripes] stripes that the settings give"
}

# ABSTRACT
# The abstract blocks every layer in use over the whole block. On M7 the block is opened again over the reserved
# stripes, which the top routes through.
set whole $views/work/$design.whole.lef
file mkdir [file dirname $whole]
write_abstract_lef -bloat_occupied_layers $whole

set rects {}
set left [$die xMin]
foreach stripe [concat $stripes [list [list [$die xMax] [$die xMax]]]] {
    lassign $stripe start end
    if {$start > $left} {
        lappend rects "     RECT  [microns $left] [microns [$die yMin]] [microns $start] [microns [$die yMax]] ;"
    }
    set left $end
}

set file [open $whole]
set text [read $file]
close $file
set at [string first "\n  OBS\n" $text]
if {$at < 0} {
    error "the abstract in $whole has no obstructions"
}
set head [string range $text 0 $at]
set obstructions [string range $text [expr {$at + 1}] end]
if {[regsub {(\n    LAYER M7 ;\n)(?: +RECT [^\n]*\n)+} $obstructions "\\1[join $rects \n]\n" obstructions] != 1} {
    error "the abstract in $whole has no M7 obstruction to open"
}

# M8 SUPPLY STRAPS
# M8 holds only the supply straps, which are the block's supply pins. It is obstructed around them and not over
# them, so that the top reaches the straps with vias from M9 anywhere along their length.
set m8 [[ord::get_db_tech] findLayer M8]
set straps {}
foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m8} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
if {[llength $straps] < 2} {
    error "the block has [llength $straps] supply straps on M8"
}
set straps [lsort -integer -index 1 $straps]
set strap_left [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 0}]]
set strap_right [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 2}]]
set m8_rects {}
foreach {x0 x1} [list [$die xMin] $strap_left $strap_right [$die xMax]] {
    if {$x1 > $x0} {
        lappend m8_rects "     RECT  [microns $x0] [microns [$die yMin]] [microns $x1] [microns [$die yMax]] ;"
    }
}
set bottom [$die yMin]
foreach strap [concat $straps [list [list 0 [$die yMax] 0 [$die yMax]]]] {
    lassign $strap x0 y0 x1 y1
    if {$y0 > $bottom} {
        lappend m8_rects "     RECT  [microns $strap_left] [microns $bottom] [microns $strap_right] [microns $y0] ;"
    }
    set bottom $y1
}
if {[regsub {(\n    LAYER M8 ;\n)(?: +RECT [^\n]*\n)+} $obstructions "\\1[join $m8_rects \n]\n" obstructions] != 1} {
    error "the abstract in $whole has no M8 obstruction to cut around the supply straps"
}
puts [format "abstract %s: M8 open over %d supply straps, obstructed in %d parts" $design.lef [llength $straps] \
          [llength $m8_rects]]

set file [open $views/$design.lef w]
puts -nonewline $file "$head$obstructions"
close $file
puts [format "abstract %s: M7 open over %d stripes, obstructed in %d parts" $design.lef [llength $stripes] [llength $rects]]
