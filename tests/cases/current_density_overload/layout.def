VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_density_overload ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
VIAS 5 ;
    - via1_2_2000_440_1_4_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 4  ;
    - via2_3_2000_440_1_4_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 4  ;
    - via3_4_2000_440_1_4_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 4  ;
    - via4_5_2000_440_1_4_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 4  ;
    - via5_6_2000_2000_2_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 100 100  + ROWCOL 2 2  ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 50000 10000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 20000 0 ) ( 20000 40000 )
      NEW TopMetal1 6000 + SHAPE STRIPE ( 0 30000 ) ( 50000 * )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 10000 ) via1_2_2000_440_1_4_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 20000 10000 ) via2_3_2000_440_1_4_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 20000 10000 ) via3_4_2000_440_1_4_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 20000 10000 ) via4_5_2000_440_1_4_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 20000 30000 ) via5_6_2000_2000_2_2_840_840 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 13780 ) ( 50000 13780 )
      NEW Metal5 2000 + SHAPE STRIPE ( 30000 0 ) ( 30000 40000 )
      NEW TopMetal1 6000 + SHAPE STRIPE ( 0 40000 ) ( 50000 40000 )
      NEW Metal1 0 + SHAPE STRIPE ( 30000 13780 ) via1_2_2000_440_1_4_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 30000 13780 ) via2_3_2000_440_1_4_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 30000 13780 ) via3_4_2000_440_1_4_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 30000 13780 ) via4_5_2000_440_1_4_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 30000 40000 ) via5_6_2000_2000_2_2_840_840 ;
END SPECIALNETS
END DESIGN
