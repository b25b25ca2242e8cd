VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 219780 139320 ) ;
TRACKS X 16 DO 3434 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 2177 STEP 64 LAYER M7 ;
NETS 2 ;
    - free_column ( u_left Y ) ( u_right A ) + USE SIGNAL
      + ROUTED M6 ( 6000 61520 ) ( 6416 * ) VIA67
      NEW M7 ( 6416 61520 ) ( * 64592 ) VIA67
      NEW M6 ( 6416 64592 ) ( 7000 * ) ;
    - reserved_column ( u_left QN ) ( u_right SI ) + USE SIGNAL
      + ROUTED M6 ( 3000 40016 ) ( 3856 * ) VIA67
      NEW M7 ( 3856 40016 ) ( * 52048 ) VIA67
      NEW M6 ( 3856 52048 ) ( 4600 * ) ;
END NETS
END DESIGN
