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
  PIN cmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.024 0.192 3.048 ;
    END
  END cmd_valid
  PIN cmd_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.808 4.032 20 4.056 ;
    END
  END cmd_ready
  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.3 5.52 0.492 5.544 ;
    END
  END scan_in
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.008 7.808 13.032 8 ;
    END
  END res_data[0]
  PIN res_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.808 10.032 10 10.056 ;
    END
  END res_data[1]
  PIN res_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.808 12 10 12.024 ;
    END
  END res_last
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
        RECT  15 0.261 16.6 7 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  6.4 0.261 8 15.969 ;
        RECT  17.4 0.261 19 7 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 20 16 ;
    LAYER M1 ;
     RECT  0 0 20 16 ;
    LAYER M4 ;
     RECT  0 0 20 16 ;
    LAYER M5 ;
     RECT  0 0 20 16 ;
    LAYER M9 ;
     RECT  0 0 20 16 ;
    LAYER Pad ;
     RECT  0 0 20 16 ;
  END
END small_l
END LIBRARY
