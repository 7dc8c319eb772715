VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cwe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2147520 1077300 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 1351620 346280 ) ( 2127580 346280 )
      NEW Metal5 0 + SHAPE STRIPE ( 2113260 346280 ) via5_6_2200_2000_1_2_840_840
      NEW TopMetal1 2200 + SHAPE STRIPE ( 2113260 0 ) ( 2113260 1073520 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 2037660 0 ) ( 2037660 1073520 ) ;
    - VSS ( PIN VSS ) ( * VSS ) ( * VSS! ) + USE GROUND
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 2075460 0 ) ( 2075460 1073520 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 1999860 0 ) ( 1999860 1073520 ) ;
END SPECIALNETS
END DESIGN
