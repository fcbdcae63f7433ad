VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bumps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 86400 43200 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 21600 0 ) ( 21600 43200 )
      NEW M9 1600 + SHAPE STRIPE ( 62200 0 ) ( 62200 43200 )
      NEW M8 1600 + SHAPE STRIPE ( 0 21600 ) ( 86400 21600 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 64800 0 ) ( 64800 43200 )
      NEW M9 1600 + SHAPE STRIPE ( 24200 0 ) ( 24200 43200 )
      NEW M8 1600 + SHAPE STRIPE ( 0 24200 ) ( 86400 24200 ) ;
END SPECIALNETS
END DESIGN
