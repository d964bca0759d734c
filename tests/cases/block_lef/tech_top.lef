VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
USEMINSPACING OBS OFF ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.024 ;
  SPACINGTABLE
    PARALLELRUNLENGTH 0.0
    WIDTH 0.0 0.024
    WIDTH 0.025 0.072 ;
END M5

LAYER M9
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.04 ;
  SPACINGTABLE
    PARALLELRUNLENGTH 0.0 1.79975
    WIDTH 0.0 0.04 0.04
    WIDTH 0.99975 0.04 1.0 ;
END M9

LAYER V9
  TYPE CUT ;
  SPACING 0.057 ;
  WIDTH 0.04 ;
END V9

LAYER Pad
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.04 ;
  SPACINGTABLE
    PARALLELRUNLENGTH 0.0 11.99975
    WIDTH 0.0 2.0 2.0
    WIDTH 11.99975 2.0 3.0 ;
END Pad

END LIBRARY
