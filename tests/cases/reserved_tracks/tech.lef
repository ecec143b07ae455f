VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M6

LAYER V6
  TYPE CUT ;
  SPACING 0.032 ;
  WIDTH 0.032 ;
END V6

LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;

  PROPERTY LEF58_SPACING
  " SPACING 0.03 ENDOFLINE 0.0375 WITHIN 0.04 ENDTOEND 0.04 ; " ;

  SPACINGTABLE
  PARALLELRUNLENGTH 0.0
  WIDTH 0.0 0.032
  WIDTH 0.033 0.072 ;
END M7

VIA VIA67 Default
  LAYER M6 ;
    RECT -0.027 -0.016 0.027 0.016 ;
  LAYER M7 ;
    RECT -0.016 -0.027 0.016 0.027 ;
  LAYER V6 ;
    RECT -0.016 -0.016 0.016 0.016 ;
END VIA67

END LIBRARY
