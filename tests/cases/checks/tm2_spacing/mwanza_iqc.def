VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mwanza_iqc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;
PINS 2 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER TopMetal2 ( -3000 0 ) ( 3000 6000 ) + FIXED ( 10000 10000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER TopMetal2 ( -3000 0 ) ( 3000 6000 ) + FIXED ( 20000 10000 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( PIN VDD ) + USE POWER
  + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 10000 10000 ) ( 10000 80000 )
    NEW TopMetal2 4000 + SHAPE STRIPE ( 60000 10000 ) ( 60000 80000 )
    NEW TopMetal2 6000 + SHAPE STRIPE ( 110000 10000 ) ( 110000 80000 ) ;
- VSS ( PIN VSS ) + USE GROUND
  + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 20000 10000 ) ( 20000 80000 )
    NEW TopMetal2 4000 + SHAPE STRIPE ( 67000 10000 ) ( 67000 80000 )
    NEW TopMetal2 6000 + SHAPE STRIPE ( 122000 10000 ) ( 122000 80000 ) ;
END SPECIALNETS
END DESIGN
