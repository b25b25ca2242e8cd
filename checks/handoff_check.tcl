set design $::env(HANDOFF_CHECK_DESIGN)

switch $::env(HANDOFF_CHECK_STEP) {
    abstract {
        # ABSTRACT AGAINST THE NETLIST'S PORTS
        # A top of one instance, with the netlist's own ports, is linked to the abstract alone.
        read_lef $::env(HANDOFF_CHECK_TECH_LEF)
        read_lef $::env(HANDOFF_CHECK_LEF)
        read_verilog $::env(HANDOFF_CHECK_TOP)
        link_design [file rootname [file tail $::env(HANDOFF_CHECK_TOP)]]
        set block [ord::get_db_block]
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            error "the abstract holds no macro $design"
        }
        set instances [$block getInsts]
        if {[llength $instances] != 1 || [[[lindex $instances 0] getMaster] getName] ne $design} {
            error "the top did not link one instance of the abstract $design"
        }
        # The simulation netlist has no supply ports, so the supply pins alone stay open.
        set open 0
        set turned 0
        foreach iterm [[lindex $instances 0] getITerms] {
            set pin [$iterm getMTerm]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                if {[$pin getSigType] ni {POWER GROUND}} {
                    puts "abstract pin [$pin getName] is left open"
                    incr open
                }
                continue
            }
            set port [$block findBTerm [$net getName]]
            if {$port eq "NULL" || [$port getIoType] ne [$pin getIoType]} {
                puts "abstract pin [$pin getName] is [$pin getIoType], the netlist's port is not"
                incr turned
            }
        }
        puts [format "abstract %s: %d pins, %d signal pins left open, %d of another direction" $design \
                  [llength [$master getMTerms]] $open $turned]
    }
    netlist {
        # LVS NETLIST AGAINST THE KIT AND THE ABSTRACT
        foreach lef [concat $::env(HANDOFF_CHECK_LEFS) [list $::env(HANDOFF_CHECK_LEF)]] {
            read_lef $lef
        }
        read_verilog $::env(HANDOFF_CHECK_NETLIST)
        link_design $design
        set block [ord::get_db_block]
        set pins [dict create]
        foreach pin [[[ord::get_db] findMaster $design] getMTerms] {
            dict set pins [$pin getName] [$pin getIoType]
        }
        set ports [dict create]
        foreach port [$block getBTerms] {
            dict set ports [$port getName] [$port getIoType]
        }
        set differ 0
        foreach name [lsort -unique [concat [dict keys $pins] [dict keys $ports]]] {
            set pin [expr {[dict exists $pins $name] ? [dict get $pins $name] : "none"}]
            set port [expr {[dict exists $ports $name] ? [dict get $ports $name] : "none"}]
            if {$pin ne $port} {
                puts "netlist port $name is $port, the abstract's pin is $pin"
                incr differ
            }
        }
        puts [format "netlist %s: %d instances, %d ports, %d differ from the abstract's pins" $design \
                  [llength [$block getInsts]] [dict size $ports] $differ]
    }
    timing {
        # TIMING VIEWS
        # The kit's libraries come first, so that their own messages are told apart from those of the views.
        foreach library $::env(HANDOFF_CHECK_LIBS) {
            read_liberty $library
        }
        puts "handoff views from here"
        read_liberty $::env(HANDOFF_CHECK_MODEL)
        read_verilog $::env(HANDOFF_CHECK_NETLIST)
        link_design $design
        read_sdc $::env(HANDOFF_CHECK_SDC)
        read_spef $::env(HANDOFF_CHECK_SPEF)

        # An output that drives nothing, such as the unused carry of a full adder, has no wire and so no parasitics.
        with_output_to_variable report { report_parasitic_annotation -report_unannotated }
        set loaded 0
        set unloaded 0
        foreach line [split $report \n] {
            set name [string trim $line]
            if {$name eq "" || [string match "Found *" $name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {[llength $pin]} {
                # An open output, such as that of a spare cell, has no net, which the timer gives as NULL.
                set net [get_nets -quiet -of_objects $pin]
            } elseif {[llength [get_ports -quiet $name]]} {
                # A port's net at the top carries the port's name. An input that the block does not read has no
                # wire in an extraction that leaves such nets out.
                set net [get_nets -quiet $name]
                if {![llength $net]} {
                    set net NULL
                }
            } else {
                error "the unannotated driver $name is no pin or port"
            }
            if {$net eq "NULL"} {
                incr unloaded
                continue
            }
            if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                puts "timing driver $name has no parasitics"
                incr loaded
            } else {
                incr unloaded
            }
        }
        puts "timing parasitics: $loaded loaded drivers without, $unloaded unloaded drivers without"
        puts "timing clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"
    }
    default {
        error "HANDOFF_CHECK_STEP is abstract, netlist or timing"
    }
}
