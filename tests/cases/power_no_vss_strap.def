VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 12000 0 ) ( 12000 300000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED Metal4 4000 + SHAPE STRIPE ( 37000 0 ) ( 37000 300000 )
    NEW Metal5 2000 + SHAPE STRIPE ( 0 6000 ) ( 300000 6000 ) ;
END SPECIALNETS
END DESIGN
