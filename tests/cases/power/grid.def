# Hand-made grid for the power grid check: one TopMetal1 strap with one tap, and two Metal5 straps
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via5_6_8000_1200_1_9_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 390 430 420  + ROWCOL 1 9  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -4000 -4870 ) ( 4000 4870 )
        + FIXED ( 50000 50000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 8000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal5 1200 + SHAPE STRIPE ( 0 30000 ) ( 100000 30000 )
      NEW Metal5 1200 + SHAPE STRIPE ( 0 70000 ) ( 100000 70000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 30000 ) via5_6_8000_1200_1_9_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 50000 70000 ) via5_6_8000_1200_1_9_840_840 ;
END SPECIALNETS
END DESIGN
