VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_short ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_state.q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
END COMPONENTS
END DESIGN
