VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_windows ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 2 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1998 4860 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 24948 4860 ) N ;
END COMPONENTS
NETS 3 ;
    - n_long ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 2100 5000 ) ( 25000 * )
      NEW M1 ( 2100 5000 ) VIA12
      NEW M1 ( 25000 5000 ) VIA12 ;
    - n_short ( u_b Y ) + USE SIGNAL
      + ROUTED M3 ( 15000 14000 ) ( * 16000 )
      NEW M3 ( 15000 16000 ) RECT ( -9 0 9 40 ) ;
    - n_open ( u_a A ) + USE SIGNAL ;
END NETS
END DESIGN
