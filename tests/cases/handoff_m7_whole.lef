VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO wcb
  FOREIGN wcb 0 0 ;
  CLASS BLOCK ;
  SIZE 219.78 BY 139.32 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.272 0 142.296 0.084 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  2.16 6.96 217.62 8.56 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  2.16 3.36 217.62 4.96 ;
    END
  END VSS
  OBS
    LAYER M6 ;
     RECT  0 0 219.78 139.32 ;
    LAYER M7 ;
     RECT  0 0 219.78 139.32 ;
    LAYER M8 ;
     RECT  0 0 219.78 139.32 ;
  END
END wcb
END LIBRARY
