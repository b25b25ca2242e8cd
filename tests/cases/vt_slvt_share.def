VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 219780 139320 ) ;
COMPONENTS 10 ;
    - u_store.g_bank\[0\].g_data\[0\].u_ram fakeregfile_64x64 + FIXED ( 11610 2430 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 11610 2430 ) FS ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 60000 40500 ) N ;
    - _1001_ AND2x2_ASAP7_75t_R + PLACED ( 60540 40500 ) N ;
    - _1002_ INVx2_ASAP7_75t_R + PLACED ( 61080 40500 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 60000 40770 ) FS ;
    - rebuffer1 BUFx4_ASAP7_75t_SL + PLACED ( 60540 40770 ) FS ;
    - rebuffer2 BUFx4_ASAP7_75t_SL + PLACED ( 61080 40770 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 61620 40500 ) N ;
    - FILLER_1 DECAPx2_ASAP7_75t_SL + PLACED ( 61620 40770 ) FS ;
END COMPONENTS
END DESIGN
