VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cwe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2147520 1073520 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 2113260 0 ) ( 2113260 1073520 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 2037660 0 ) ( 2037660 1073520 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 1351620 330280 ) ( 2127580 330280 ) ;
END SPECIALNETS
END DESIGN
