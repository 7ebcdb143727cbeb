VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN upwind_xct ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 210000 210000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 8000 1000 ) ( 8000 209000 )
      NEW M9 1600 + SHAPE STRIPE ( 40000 1000 ) ( 40000 209000 )
      NEW M9 1600 + SHAPE STRIPE ( 72000 1000 ) ( 72000 209000 )
      NEW M9 1600 + SHAPE STRIPE ( 104000 1000 ) ( 104000 209000 )
      NEW M9 1600 + SHAPE STRIPE ( 136000 1000 ) ( 136000 209000 )
      NEW M9 1600 + SHAPE STRIPE ( 168000 1000 ) ( 168000 209000 )
      NEW M9 1600 + SHAPE STRIPE ( 200000 1000 ) ( 200000 209000 )
    ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 11200 1000 ) ( 11200 209000 )
      NEW M9 1600 + SHAPE STRIPE ( 43200 1000 ) ( 43200 209000 )
      NEW M9 1600 + SHAPE STRIPE ( 75200 1000 ) ( 75200 209000 )
      NEW M9 1600 + SHAPE STRIPE ( 107200 1000 ) ( 107200 209000 )
      NEW M9 1600 + SHAPE STRIPE ( 139200 1000 ) ( 139200 209000 )
      NEW M9 1600 + SHAPE STRIPE ( 171200 1000 ) ( 171200 209000 )
      NEW M9 1600 + SHAPE STRIPE ( 203200 1000 ) ( 203200 209000 )
    ;
END SPECIALNETS
END DESIGN
