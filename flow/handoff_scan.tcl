source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

set design $::env(DESIGN)
set views $::env(HANDOFF_DIR)
unset -nocomplain ::env(TEST_FREE)
read_layout $::env(HANDOFF_DB)
set block [ord::get_db_block]

# SCAN FLOPS BY CLOCK
set domain [dict create]
foreach clock [list $::env(SCAN_CLOCK) $::env(SCAN_APB_CLOCK)] {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        dict set domain [string map {\\ {}} [[sta::sta_to_db_inst $cell] getName]] $clock
    }
}

# LINKS
# A link runs from a scan input or a flop's QN through buffers and inverters to the next SI pin or to the scan
# output. Functional loads on the way are passed by. The parity counts the inversions since scan_in.
proc link_ends {net parity scan_out} {
    set ends {}
    set todo [list [list $net $parity]]
    set seen [dict create]
    while {[llength $todo]} {
        set todo [lassign $todo item]
        lassign $item net parity
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $scan_out} {
                lappend ends [list $scan_out $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend ends [list $inst $parity]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend todo [list [$output getNet] [expr {$kind in {INV CKINV} ? !$parity : $parity}]]
                }
            }
        }
    }
    return $ends
}

# CHAINS
set chains {}
set placed [dict create]
set inverting_links 0
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
    set scan_in "scan_in\[$index\]"
    set scan_out "scan_out\[$index\]"
    set port [$block findBTerm $scan_in]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no net on $scan_in"
    }
    set net [$port getNet]
    set parity 0
    set flops {}
    while 1 {
        set ends [link_ends $net $parity $scan_out]
        if {[llength $ends] != 1} {
            error "the link after [llength $flops] flops of chain $index reaches [llength $ends] scan inputs or outputs"
        }
        set before $parity
        lassign [lindex $ends 0] end parity
        if {$parity != $before} {
            incr inverting_links
        }
        if {$end eq $scan_out} {
            break
        }
        set name [string map {\\ {}} [$end getName]]
        if {[dict exists $placed $name]} {
            error "scan flop $name stands in chains [dict get $placed $name] and $index"
        }
        dict set placed $name $index
        lappend flops [list $name $parity]
        set net [[$end findITerm QN] getNet]
        set parity [expr {!$parity}]
    }
    set clocks [lsort -unique [lmap flop $flops {
        expr {[dict exists $domain [lindex $flop 0]] ? [dict get $domain [lindex $flop 0]] : "none"}
    }]]
    if {[llength $clocks] != 1 || $clocks eq "none"} {
        error "chain $index is clocked by $clocks"
    }
    lappend chains [list $index $clocks $scan_in $scan_out $flops $parity]
}

# IDLE FLOPS
# A spare flop stays out of the chains. It is told by its connections, never by its name: its clock is driven by a
# tie cell and its output drives nothing.
proc idle_flop {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return 0
    }
    set tied 0
    foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set tied [expr {[[[$iterm getInst] getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}}]
        }
    }
    set output [$inst findITerm QN]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set net [$output getNet]
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return $tied
}

set scan_flops 0
set idle 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $placed $name] && [idle_flop $inst]} {
            incr idle
        } else {
            incr scan_flops
        }
    }
}
if {$scan_flops != [dict size $placed]} {
    error "[expr {$scan_flops - [dict size $placed]}] of $scan_flops scan flops stand in no chain"
}

# VIEW
set file [open $views/${design}_scan_chains.txt w]
puts $file "# Scan chains of $design, written by flow/handoff_scan.tcl from [file tail $::env(HANDOFF_DB)]."
puts $file "# chain INDEX CLOCK SCAN_IN SCAN_OUT FLOPS POLARITY_AT_SCAN_OUT, then POSITION FLOP POLARITY_AT_SI"
puts $file "chains [llength $chains] flops [dict size $placed]"
foreach chain $chains {
    lassign $chain index clock scan_in scan_out flops parity
    puts $file "chain $index $clock $scan_in $scan_out [llength $flops] $parity"
    set position 0
    foreach flop $flops {
        puts $file "  [incr position] [lindex $flop 0] [lindex $flop 1]"
    }
}
close $file

set lengths [lmap chain $chains {llength [lindex $chain 4]}]
set inverted 0
foreach chain $chains {
    incr inverted [lindex $chain 5]
}
puts [format "scan %s: %d chains, %d flops, %d to %d flops a chain, %d links through an inverter, %d chains\
 inverting at scan_out, %d idle flops outside" ${design}_scan_chains.txt [llength $chains] [dict size $placed] \
          [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $inverting_links $inverted $idle]
