# ----------------------------------------------------------------------------
# handoff_bumps.def  Two bump pads and two straps on M9
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN handoff_bumps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 18500 17000 ) ( 18500 33000 )
      NEW M9 1600 + SHAPE STRIPE ( 21100 17000 ) ( 21100 33000 )
      NEW M9 1600 + SHAPE STRIPE ( 23700 17000 ) ( 23700 33000 )
      NEW M9 1600 + SHAPE STRIPE ( 26300 17000 ) ( 26300 33000 )
      NEW M9 1600 + SHAPE STRIPE ( 28900 17000 ) ( 28900 33000 )
      NEW M9 1600 + SHAPE STRIPE ( 31500 17000 ) ( 31500 33000 )
      NEW M9 1600 + SHAPE STRIPE ( 50000 1000 ) ( 50000 99000 )
      + USE POWER ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 68500 67000 ) ( 68500 83000 )
      NEW M9 1600 + SHAPE STRIPE ( 71100 67000 ) ( 71100 83000 )
      NEW M9 1600 + SHAPE STRIPE ( 73700 67000 ) ( 73700 83000 )
      NEW M9 1600 + SHAPE STRIPE ( 76300 67000 ) ( 76300 83000 )
      NEW M9 1600 + SHAPE STRIPE ( 78900 67000 ) ( 78900 83000 )
      NEW M9 1600 + SHAPE STRIPE ( 81500 67000 ) ( 81500 83000 )
      NEW M9 1600 + SHAPE STRIPE ( 52600 1000 ) ( 52600 99000 )
      + USE GROUND ;
END SPECIALNETS
END DESIGN
