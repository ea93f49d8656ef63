VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO txs
  FOREIGN txs 0 0 ;
  CLASS BLOCK ;
  SIZE 30.24 BY 21.6 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.072 21.516 15.096 21.6 ;
    END
  END clk_core
  PIN clk_cfg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.0 0 4.024 0.084 ;
    END
  END clk_cfg
  PIN in_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.0 0.084 10.024 ;
    END
  END in_a
  PIN res_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.0 0 2.024 0.084 ;
    END
  END res_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  1.0 0 2.6 21.6 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 30.24 21.6 ;
    LAYER M2 ;
     RECT  0 0 30.24 21.6 ;
    LAYER M4 ;
     RECT  0 0 30.24 21.6 ;
    LAYER M9 ;
     RECT  0 0 30.24 21.6 ;
  END
END txs
END LIBRARY
