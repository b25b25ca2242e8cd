0,/^ *wire /s/^\( *\)wire /\1wire spare_c00_qn;\n\1wire spare_c00_y;\n\1wire /
/^ SDFH[^ ]* spare_c00_flop /,/;/s/\.SI(\([^)]*\)));/.SI(\1),\n    .QN(spare_c00_qn));/
/^ AND2[^ ]* spare_c00_and2_1 /,/;/{
s/\.A([^)]*)/.A(spare_c00_qn)/
s/\.B([^)]*));/.B(eco2_net_250),\n    .Y(spare_c00_y));/
}
/^ SDFH[^ ]* \\u_snoop\.ready_q\$_SDFF_PP1_ /,/;/s/\.D(eco2_net_250)/.D(spare_c00_y)/
