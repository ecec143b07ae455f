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
      LAYER M7 ;
        RECT  0 0.05 0.032 1.23 ;
        RECT  0.384 0.05 0.416 1.23 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  0.192 0.05 0.224 1.23 ;
        RECT  0.576 0.05 0.608 1.23 ;
        RECT  0.32 0.6 0.352 0.7 ;
    END
  END VSS
  OBS
    LAYER M6 ;
     RECT  0 0 1.536 1.28 ;
    LAYER M7 ;
     RECT  0 0.05 0.032 1.23 ;
     RECT  0.064 0.2 0.096 0.9 ;
     RECT  0.192 0.05 0.224 1.23 ;
     RECT  0.256 0.4 0.288 1.1 ;
     RECT  0.384 0.05 0.416 1.23 ;
     RECT  0.576 0.05 0.608 1.23 ;
  END
END block
END LIBRARY
