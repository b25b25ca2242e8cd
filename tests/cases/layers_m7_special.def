VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 219780 139320 ) ;
TRACKS X 16 DO 3434 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 2177 STEP 64 LAYER M7 ;
SPECIALNETS 1 ;
    - clock_trunk ( u_root Y ) ( u_leaf A ) + USE CLOCK
      + ROUTED M7 64 ( 3856 40016 ) ( * 52048 )
      NEW M6 64 ( 3000 40016 ) ( 3856 * ) VIA67 ;
END SPECIALNETS
NETS 1 ;
    - free_column ( u_left Y ) ( u_right A ) + USE SIGNAL
      + ROUTED M6 ( 6000 61520 ) ( 6416 * ) VIA67
      NEW M7 ( 6416 61520 ) ( * 64592 ) VIA67
      NEW M6 ( 6416 64592 ) ( 7000 * ) ;
END NETS
END DESIGN
