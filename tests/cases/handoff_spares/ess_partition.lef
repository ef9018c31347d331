# Abstract of the constructed level, supply pins only
VERSION 5.8 ;
MACRO ess_partition
  CLASS BLOCK ;
  SIZE 30.024 BY 10.26 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5.0 0.07 5.03 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.08 2.0 28.9 2.29 ;
        RECT 1.08 7.4 28.9 7.69 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1.08 4.7 28.9 4.99 ;
        RECT 1.08 10.1 28.9 10.2 ;
    END
  END VSS
END ess_partition
END LIBRARY
