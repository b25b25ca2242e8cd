/^ SDFH[^ ]* \\u_order\.owed_q\[59\]\$_SDFF_PP0_ /,/;/s/\.SI([^)]*)/.SI(1'b0)/
