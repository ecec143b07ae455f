VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pingo_dil ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 536000 179010 ) ;
END DESIGN
