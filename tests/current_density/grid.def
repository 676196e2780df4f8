VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal2 ( -1100 -1100 ) ( 1100 1100 )
        + FIXED ( 20000 8900 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 5000 ) ( 40000 5000 )
        NEW Metal2 2200 + SHAPE STRIPE ( 20000 0 ) ( 20000 10000 )
        NEW Metal1 0 ( 20000 5000 ) Via1_XX ;
END SPECIALNETS
END DESIGN
