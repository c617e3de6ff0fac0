# Child 0 on the south edge, and child 9 west of child 8
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN msr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 314280 107460 ) ;
PINS 4 ;
    - child_in_valid[0] + NET child_in_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 32892 42 ) N ;
    - child_in_valid[8] + NET child_in_valid[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 67884 42 ) N ;
    - child_in_valid[9] + NET child_in_valid[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 32892 42 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 104700 ) N ;
END PINS
END DESIGN
