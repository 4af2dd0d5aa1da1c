VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN atr_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
VIAS 1 ;
    - via1_2_1200_440_1_3_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 3  ;
END VIAS
COMPONENTS 2 ;
    - u_padring.u_pad_vdd_s0.u_io sg13g2_IOPadVdd + FIXED ( 0 0 ) N ;
    - u_padring.u_pad_vss_s0.u_io sg13g2_IOPadVss + FIXED ( 100000 0 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 200000 ) ( 60000 * )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 40000 170000 ) ( * 200000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal2 1000 + SHAPE STRIPE ( 110000 200000 ) ( 160000 * )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 140000 170000 ) ( * 200000 )
      NEW Metal1 0 + SHAPE STRIPE ( 150000 200000 ) via1_2_1200_440_1_3_410_410 ;
END SPECIALNETS
END DESIGN
