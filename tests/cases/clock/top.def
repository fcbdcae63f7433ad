VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - root BUFx24_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - gate ICGx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_block block + FIXED ( 0 0 ) N ;
END COMPONENTS
NETS 3 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK ;
    - root_out ( root Y ) ( gate CLK ) ( u_block clk ) + USE CLOCK ;
    - gated ( gate GCLK ) ( flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
