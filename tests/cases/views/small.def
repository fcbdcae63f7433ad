VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 8000 ) ;
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -3500 ) ( 800 3500 )
        + FIXED ( 1800 4000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4500 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 42 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9958 2500 ) E ;
END PINS
END DESIGN
