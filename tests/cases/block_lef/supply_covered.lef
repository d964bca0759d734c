VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_l
  FOREIGN small_l 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 16 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.016 0 2.04 0.192 ;
    END
  END clk
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12 7.808 12.024 8 ;
    END
  END res_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4 0.261 5.6 15.969 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  6.4 0.261 8 15.969 ;
    END
  END VSS
  OBS
    LAYER M5 ;
     RECT  0 0 1.944 8 ;
     RECT  1.944 0.264 2.112 8 ;
     RECT  2.112 0 11.928 8 ;
     RECT  11.928 0 12.096 7.736 ;
     RECT  12.096 0 20 8 ;
     RECT  0 8 10 16 ;
    LAYER M9 ;
     RECT  0 0 3 8 ;
     RECT  9 0 20 8 ;
     RECT  0 8 3 16 ;
     RECT  9 8 10 16 ;
    LAYER V9 ;
     RECT  0 0 20 8 ;
     RECT  0 8 10 16 ;
    LAYER Pad ;
     RECT  0 0 1 8 ;
     RECT  11 0 20 8 ;
     RECT  0 8 1 16 ;
     RECT  7 12 10 16 ;
  END
END small_l
END LIBRARY
