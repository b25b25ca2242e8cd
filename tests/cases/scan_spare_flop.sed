/^ SDFH[^ ]* spare_c00_flop /s/\.CLK([^)]*)/.CLK(clk)/
/^ SDFH[^ ]* spare_c01_flop /,/;/s/\.SI(\([^)]*\)));/.SI(\1),\n    .QN(spare_c01_qn));/
/^ INV[^ ]* spare_c01_inv_1 /s/\.A([^)]*)/.A(spare_c01_qn)/
