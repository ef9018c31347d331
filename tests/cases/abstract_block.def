VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 20000 ) ;
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -208 -9500 ) ( 208 9500 )
        + FIXED ( 2000 10000 ) N
      + PORT
        + LAYER M9 ( -208 -9500 ) ( 208 9500 )
        + FIXED ( 6000 10000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -208 -9500 ) ( 208 9500 )
        + FIXED ( 4000 10000 ) N
      + PORT
        + LAYER M9 ( -208 -9500 ) ( 208 9500 )
        + FIXED ( 8000 10000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + PLACED ( 5000 19965 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5004 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M9 416 + SHAPE STRIPE ( 2000 500 ) ( 2000 19500 )
      NEW M8 416 + SHAPE STRIPE ( 500 3000 ) ( 9500 3000 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 10000 0 ) + USE POWER ;
    - VSS ( * VSS )
      + ROUTED M9 416 + SHAPE STRIPE ( 4000 500 ) ( 4000 19500 ) + USE GROUND ;
END SPECIALNETS
NETS 2 ;
    - data_in ( PIN data_in ) ( inst1 A )
      + ROUTED M7 ( 5000 19965 ) ( * 15000 )
      NEW M6 ( 5000 15000 ) ( 3000 * )
      NEW M4 ( 3000 15000 ) ( * 12000 )
      NEW M3 ( 3000 12000 ) ( 3200 * )
      NEW M2 ( 3200 12000 ) ( * 11000 ) ;
    - data_out ( PIN data_out ) ( inst1 Y )
      + ROUTED M5 ( 5004 42 ) ( * 5000 ) ;
END NETS
END DESIGN
