VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 5000 ) ;
COMPONENTS 3 ;
    - leaf BUFx8_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - data BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - flop SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
NETS 3 ;
    - clk ( PIN clk ) ( leaf A ) + USE CLOCK ;
    - leaf_out ( leaf Y ) ( flop CLK ) + USE CLOCK ;
    - d ( data Y ) ( flop D ) + USE SIGNAL ;
END NETS
END DESIGN
