VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  4.984 19.93 5.016 20 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.992 0 5.016 0.084 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  1.792 0.5 2.208 19.5 ;
    END
    PORT
      LAYER M9 ;
        RECT  5.792 0.5 6.208 19.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  3.792 0.5 4.208 19.5 ;
    END
    PORT
      LAYER M9 ;
        RECT  7.792 0.5 8.208 19.5 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10 20 ;
    LAYER M2 ;
     RECT  0 0 10 20 ;
    LAYER M3 ;
     RECT  0 0 10 20 ;
    LAYER M4 ;
     RECT  0 0 10 20 ;
    LAYER M5 ;
     RECT  0 0 10 20 ;
    LAYER M6 ;
     RECT  0 0 10 20 ;
    LAYER M7 ;
     RECT  0 0 10 20 ;
    LAYER M8 ;
     RECT  0 0 10 20 ;
    LAYER M9 ;
     RECT  0 0 10 20 ;
  END
END block

END LIBRARY
