VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
TRACKS X 9 DO 150 STEP 36 LAYER M2 ;
TRACKS Y 9 DO 75 STEP 36 LAYER M2 ;
GCELLGRID X 0 DO 10 STEP 570 ;
VIAS 1 ;
    - VIA12_wide + RECT M1 ( -20 -9 ) ( 20 9 ) + RECT V1 ( -9 -9 ) ( 9 9 ) + RECT M2 ( -20 -9 ) ( 20 9 ) ;
END VIAS
COMPONENTS 4 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 1134 0 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 270 ) FS ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 1350 ) E ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 5400 1350 ) W ;
END PINS
BLOCKAGES 1 ;
    - LAYER M7 RECT ( 0 0 ) ( 1000 2700 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 5400 270 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 5400 0 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 5400 540 ) ;
END SPECIALNETS
NETS 3 ;
    - a ( PIN a ) ( u_inv A ) + USE SIGNAL
      + ROUTED M2 ( 0 1350 ) ( 600 * )
      NEW M1 ( 600 1350 ) VIA12_wide ;
    - n1 ( u_inv Y ) ( u_nand A ) + USE SIGNAL
      + ROUTED M2 ( 650 100 ) ( 1150 * )
      NEW M2 ( 650 100 ) RECT ( -5 -9 5 9 )
      NEW M1 ( 650 100 ) VIA12_wide
      NEW M1 ( 1150 100 ) VIA12_wide ;
    - y ( u_nand Y ) ( u_flop D ) ( PIN y ) + USE SIGNAL
      + ROUTED M3 ( 1200 100 ) ( * 2000 )
      NEW M2 ( 1200 2000 ) ( 5400 * ) ;
END NETS
END DESIGN
