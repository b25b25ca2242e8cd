source [file join [file dirname [info script]] setup.tcl]

# TECHNOLOGY AND NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(MACRO_MASTER).lef
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints

set block [ord::get_db_block]

# REFERENCE FLOORPLAN
# The die, rows, tracks, pins, macro places and reserved M7 stripes are read from the layout that this level
# replaces. Its other cells and its wiring are left out, since the netlist differs.
set reference [open $::env(FLOORPLAN_DEF)]
set floorplan [open $out/reference_floorplan.def w]
set section ""
set entry {}
set macros 0
while {[gets $reference line] >= 0} {
    if {[regexp {^(COMPONENTS|NETS|SPECIALNETS)\s} $line -> section]} {
        if {$section eq "COMPONENTS"} {
            set components {}
        }
        continue
    }
    if {$section ne ""} {
        if {[string match "END $section*" $line]} {
            if {$section eq "COMPONENTS"} {
                if {[llength $entry]} {
                    lappend components $entry
                }
                set kept [lsearch -all -inline -regexp $components "^\\s*- \\S+ $::env(MACRO_MASTER)\\s"]
                puts $floorplan "COMPONENTS [llength $kept] ;"
                foreach component $kept {
                    puts $floorplan $component
                }
                puts $floorplan "END COMPONENTS"
                set macros [llength $kept]
                set entry {}
            }
            set section ""
        } elseif {$section eq "COMPONENTS"} {
            if {[string match "*- *" [string range $line 0 6]] && [llength $entry]} {
                lappend components $entry
                set entry {}
            }
            set entry [expr {[llength $entry] ? "$entry\n$line" : $line}]
        }
        continue
    }
    puts $floorplan $line
}
close $reference
close $floorplan
set netlist_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
        incr netlist_macros
    }
}
if {$macros != $netlist_macros} {
    error "the reference floorplan places $macros macros, and the netlist has $netlist_macros"
}
read_def -floorplan_initialize $out/reference_floorplan.def

# Every port and macro must have its place from the reference.
foreach bterm [$block getBTerms] {
    set placed 0
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        error "port [$bterm getName] has no pin in the reference floorplan"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        error "macro [$inst getName] has no place in the reference floorplan"
    }
}

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# SUMMARY
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
}
puts [format "reference floorplan: core %.3f x %.3f um, %d macros, %d ports, %d obstructions, cells %.1f um2" \
          [expr {[$core dx] / double([$block getDbUnitsPerMicron])}] \
          [expr {[$core dy] / double([$block getDbUnitsPerMicron])}] $macros [llength [$block getBTerms]] \
          [llength [$block getObstructions]] $cell_area]

save_stage 1_floorplan
