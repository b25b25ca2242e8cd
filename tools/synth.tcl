# SETTINGS
set root $::env(SYNTH_ROOT)
set out $::env(SYNTH_OUT)
set period $::env(SYNTH_PERIOD)
set entries $::env(SYNTH_ENTRIES)
file mkdir $out

# LIBRARIES
# The standard cells come first, so their ps and fF become the units of the run.
set_thread_count $::env(SYNTH_THREADS)
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)

set_dont_use $::env(SYNTH_DONT_USE)

# RTL
set sources {}
foreach line [split [string trim [read [set list [open $root/$::env(SYNTH_FILE_LIST)]]]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources [file join $root $line]
}
close $list
set rtl_options [list -top wcb -parameter ENTRIES=$entries]
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend rtl_options -parameter $parameter
    }
}
read_rtl {*}$rtl_options {*}$sources

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so that the RTL
# check of sign-off pairs every flop of the netlist with its register. Where a select can be
# unknown after power-up, the gates give what both arms agree on, as a four-state simulation
# of the RTL does (about 3% more cells).
set_design_rules -same_polarity -needed_arms
set_register_policy keep
set_keep_registers

# Units named in SYNTH_KEEP stay modules, which gives cells by unit in a run kept for figures.
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy $::env(SYNTH_KEEP)
}

# CONSTRAINTS
set PERIOD $period
read_sdc -read_dir /opt/signoff $root/constraints/wcb_func.sdc

# Instantiated clock gates stay even where their enable turns out constant, and the reset
# bypass cells stay as written, so that case analysis on test_mode cuts the port resets.
set gates [get_cells -hierarchical -quiet -filter "ref_name == ICGx1_ASAP7_75t_R || ref_name == AO22x1_ASAP7_75t_R"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
synthesize -effort high -stages $out/stages
write_netlist $out/wcb.v
write_register_record $out/registers.tsv

# REPORTS
set reports $out/reports
file mkdir $reports
report_results > $reports/results.rpt
report_cell_usage > $reports/cells.rpt
report_estimate -path_count 4 > $reports/estimate.rpt
report_checks -path_count 20 > $reports/setup.rpt
report_checks -path_count 5 -to [all_registers -data_pins -clock clk] > $reports/setup_core.rpt
report_check_types -violators > $reports/electrical.rpt
report_self_check > $reports/self_check.rpt
