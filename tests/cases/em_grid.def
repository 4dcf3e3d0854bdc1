VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via5_6_6000_3000_3_6_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 450 690 420  + ROWCOL 3 6  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -3000 -5000 ) ( 3000 5000 )
        + FIXED ( 50000 50000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 6000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal5 3000 + SHAPE STRIPE ( 10000 80000 ) ( 52000 80000 )
      NEW Metal5 3000 + SHAPE STRIPE ( 10000 20000 ) ( 52000 20000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 80000 ) via5_6_6000_3000_3_6_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 50000 20000 ) via5_6_6000_3000_3_6_840_840 ;
END SPECIALNETS
END DESIGN
