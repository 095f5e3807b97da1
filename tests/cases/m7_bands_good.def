VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m7_bands_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
BLOCKAGES 3 ;
    - LAYER M7 RECT ( 1472 0 ) ( 3104 10000 ) ;
    - LAYER M7 RECT ( 8000 0 ) ( 9984 10000 ) ;
    - LAYER M7 RECT ( 15040 0 ) ( 16032 10000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 5000 0 ) ( 5000 10000 )
      NEW M6 0 + SHAPE STRIPE ( 5000 2000 ) VIA67_0_0_1_2 ;
END SPECIALNETS
NETS 2 ;
    - a ( u1 A ) ( u2 Y ) + USE SIGNAL
      + ROUTED M6 ( 4000 1000 ) ( 12000 * ) VIA67
      NEW M7 ( 12000 1000 ) ( * 6000 ) VIA67
      NEW M6 ( 12000 6000 ) ( 14000 * ) ;
    - b ( u3 A ) ( u4 Y ) + USE SIGNAL
      + ROUTED M2 ( 2000 500 ) ( 2400 * ) VIA23
      NEW M3 ( 2400 500 ) ( * 900 )
      NEW M7 ( 6000 1200 ) RECT ( -16 -16 16 16 ) ;
END NETS
END DESIGN
