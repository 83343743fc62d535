VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_density_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
VIAS 1 ;
    - via1_2_4000_440_1_10_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 10  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal2 ( -1000 -10000 ) ( 1000 10000 )
        + FIXED ( 20000 10000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal2 2000 + SHAPE STRIPE ( 20000 0 ) ( 20000 20000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 40000 7560 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 7560 ) via1_2_4000_440_1_10_410_410 ;
END SPECIALNETS
END DESIGN
