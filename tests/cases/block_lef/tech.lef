VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
USEMINSPACING OBS OFF ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

PROPERTYDEFINITIONS
  LAYER LEF58_SPACING STRING ;
END PROPERTYDEFINITIONS

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
END M1

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
  # the property below is not read: SPACING 0.5 ;
  PROPERTY LEF58_SPACING "
  SPACING 0.5 ENDOFLINE 0.025 WITHIN 0.04 ; # not a comment
  " ;
  SPACINGTABLE
    PARALLELRUNLENGTH 0.0
    WIDTH 0.0 0.024
    WIDTH 0.025 0.072 ;
END M4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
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

LAYER Pad
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.04 ;
  SPACING 2.0 ;
END Pad

END LIBRARY
