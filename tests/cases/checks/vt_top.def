VERSION 5.8 ;
DESIGN vt_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 3 ;
    - u_lane0 vt_lane + FIXED ( 1000 1000 ) N ;
    - top_buffer BUFx2_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - top_gate NAND2xp5_ASAP7_75t_SL + PLACED ( 13000 1080 ) N ;
END COMPONENTS
END DESIGN
