VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
    - via_m2_m3 + RECT M2 ( -36 -36 ) ( 36 36 ) + RECT V2 ( -18 -18 ) ( 18 18 ) + RECT M3 ( -36 -36 ) ( 36 36 ) ;
END VIAS
COMPONENTS 3 ;
    - first INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - second INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - spare_000_invx1_1 INVx1_ASAP7_75t_R + FIXED ( 7560 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -36 ) ( 36 36 )
        + PLACED ( 0 1400 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS )
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 1080 ) ( 10000 1080 ) ;
END SPECIALNETS
NETS 3 ;
    - in ( PIN in ) ( first A )
      + ROUTED M2 ( 0 1400 ) ( 1200 * ) via_m2_m3
      NEW M3 ( 1200 1400 ) ( * 1500 ) ;
    - middle ( first Y ) ( second A ) ( spare_000_invx1_1 A )
      + ROUTED M2 ( 1300 1400 ) ( 4400 * ) RECT ( -10 -20 10 20 )
      NEW M2 ( 4400 1400 ) ( 7600 * ) ;
    - spare_000_tie ;
END NETS
END DESIGN
