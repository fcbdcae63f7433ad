VERSION 5.8 ;
DESIGN vt_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 8000 ) ;
COMPONENTS 5 ;
    - lane_inverter INVx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - lane_buffer BUFx2_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - lane_gate AND2x2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
END COMPONENTS
END DESIGN
