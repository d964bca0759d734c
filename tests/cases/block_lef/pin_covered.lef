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
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.808 12 10 12.024 ;
    END
  END res_data[0]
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
  OBS
    LAYER M1 ;
     RECT  0 0 20 8 ;
     RECT  0 8 10 16 ;
    LAYER M4 ;
     RECT  0 0 20 8 ;
     RECT  0 8 10 11.928 ;
     RECT  0 11.928 9.736 12.096 ;
     RECT  0 12.096 10 16 ;
    LAYER M5 ;
     RECT  0 0 11.928 8 ;
     RECT  11.928 0 12.096 7.736 ;
     RECT  12.096 0 20 8 ;
     RECT  0 8 10 16 ;
    LAYER M9 ;
     RECT  0 0 4.5 16 ;
     RECT  6.6 0 20 8 ;
     RECT  6.6 8 10 16 ;
  END
END small_l
END LIBRARY
