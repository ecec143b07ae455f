VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1.536 BY 1.28 ;
  PIN bus_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 0.624 0.084 0.656 ;
    END
  END bus_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 0 1.536 0.032 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0 1.248 1.536 1.28 ;
    END
  END VSS
  OBS
    LAYER M6 ;
     RECT  0 0 1.536 1.28 ;
  END
END block
END LIBRARY
