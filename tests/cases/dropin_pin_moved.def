VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slot ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 3 ;
    - u_sram fakeram_256x64 + FIXED ( 2000 2000 ) N ;
    - u_tile rir_tile + FIXED ( 20000 2000 ) FN ;
    - u_gate NAND2x1_ASAP7_75t_R + PLACED ( 15000 4000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + FIXED ( 10000 0 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + FIXED ( 30054 0 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M7 RECT ( 0 5000 ) ( 40000 5400 ) ;
END BLOCKAGES
END DESIGN
