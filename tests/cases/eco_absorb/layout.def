VERSION 5.8 ;
DESIGN absorb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 11 ;
    - g1 AOI21x1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - r1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - g2 INVx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - spare_g00_tie TIELOx1_ASAP7_75t_R + FIXED ( 1000 2160 ) N ;
    - spare_g00_inv_0 INVx2_ASAP7_75t_R + FIXED ( 2000 2160 ) N ;
    - spare_g00_inv_1 INVx2_ASAP7_75t_R + FIXED ( 3000 2160 ) N ;
    - spare_g00_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 4000 2160 ) N ;
    - spare_g00_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 5000 2160 ) N ;
    - spare_g00_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 5500 2160 ) N ;
    - spare_g00_aoi21_0 AOI21x1_ASAP7_75t_R + FIXED ( 6000 2160 ) N ;
    - spare_g00_oai21_0 OAI21x1_ASAP7_75t_R + FIXED ( 7000 2160 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 0 3000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 0 1000 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 0 1500 ) N ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 0 2000 ) N ;
    - e + NET e + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 3000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 0 7000 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 20000 1000 ) N ;
END PINS
END DESIGN
