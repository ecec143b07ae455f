VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

PROPERTYDEFINITIONS
  MACRO origin STRING ;
END PROPERTYDEFINITIONS

LAYER M1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.1 ;
  WIDTH 0.05 ;
END M1

SITE core
  CLASS CORE ;
  SYMMETRY Y ;
  SIZE 1 BY 1 ;
END core

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 2 BY 1 ;
  SITE core ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.2 0.3 0.4 0.7 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 1.6 0.3 1.8 0.7 ;
    END
  END Y
  OBS
    LAYER M1 ;
      RECT 0.5 0.2 1.5 0.8 ;
  END
END BUFx2_ASAP7_75t_R

MACRO BUFx2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 2 BY 1 ;
END BUFx2_ASAP7_75t_SL

MACRO HB1xp67_ASAP7_75t_R
  CLASS CORE ;
  SIZE 2 BY 1 ;
END HB1xp67_ASAP7_75t_R

MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 4 BY 1 ;
END DFFHQNx1_ASAP7_75t_R

MACRO TIEHIx1_ASAP7_75t_R
  CLASS CORE TIEHIGH ;
  SIZE 1 BY 1 ;
END TIEHIx1_ASAP7_75t_R

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 1 BY 1 ;
END TAPCELL_ASAP7_75t_R

MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 1 BY 1 ;
END FILLER_ASAP7_75t_R

MACRO DECAPx4_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 4 BY 1 ;
END DECAPx4_ASAP7_75t_R

MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 8 BY 30 ;
END fakeregfile_128x64

MACRO lane_partition
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
END lane_partition

END LIBRARY
