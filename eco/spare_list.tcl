# The spare list of a layout after a metal-only change. A spare is used once an output drives a load, or once the
# flop's clock is driven by other than a tie cell, the same rule as when the spares were placed.
read_db $::env(SPARE_LIST_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    }
}
if {![llength $spares]} {
    puts "spare list: no spare_* instance in $::env(SPARE_LIST_DB)"
    exit 1
}

set list [open $::env(SPARE_LIST_OUT) w]
puts $list "instance,cell,x,y,cluster,state"
set free 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
    if {![regexp {^spare_c(\d+)_} [$inst getName] -> cluster]} {
        puts "spare list: [$inst getName] names no cluster"
        exit 1
    }
    set used 0
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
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
                    [expr {$y / double($dbu)}] [scan $cluster %d] [expr {$used ? "used" : "free"}]]
    incr free [expr {!$used}]
}
close $list
puts "spare list: [llength $spares] cells, $free free, in $::env(SPARE_LIST_OUT)"
