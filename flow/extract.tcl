# PARASITICS AS SIGN-OFF EXTRACTS THEM
# The router's own extractor reads 8% more net capacitance than sign-off on the same wires, so a level that closes
# against sign-off's figures extracts its routed DEF here instead. The technology LEF gives the cuts no resistance,
# so they take the platform's via figures first.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(MACRO_MASTER).lef
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
set cuts 0
set rules [open $platform/setRC.tcl]
while {[gets $rules line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        set layer [$tech findLayer $via]
        if {$layer eq "NULL"} {
            error "setRC.tcl names via $via, which the technology lacks"
        }
        $layer setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $rules
if {!$cuts} {
    error "setRC.tcl gives no via resistance"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extracted $::env(EXTRACT_DEF) with $cuts cut resistances into $::env(EXTRACT_SPEF)"
