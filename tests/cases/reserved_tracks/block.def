VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1536 1280 ) ;
TRACKS X 16 DO 24 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 20 STEP 64 LAYER M7 ;
TRACKS X 16 DO 24 STEP 64 LAYER M6 ;
TRACKS Y 16 DO 20 STEP 64 LAYER M6 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
