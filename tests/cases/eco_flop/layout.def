VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 30000 ) ;
COMPONENTS 24 ;
    - ck1 BUFx4_ASAP7_75t_R + PLACED ( 2000 3000 ) N ;
    - r1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - r2$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 1000 ) N ;
    - g1 INVx1_ASAP7_75t_R + PLACED ( 160000 1000 ) N ;
    - so BUFx2_ASAP7_75t_R + PLACED ( 8000 1000 ) N ;
    - spare_g00_tie TIELOx1_ASAP7_75t_R + FIXED ( 5000 10000 ) N ;
    - spare_g00_inv_0 INVx2_ASAP7_75t_R + FIXED ( 5500 10000 ) N ;
    - spare_g00_inv_1 INVx2_ASAP7_75t_R + FIXED ( 6000 10000 ) N ;
    - spare_g00_buf_0 BUFx4_ASAP7_75t_R + FIXED ( 6500 10000 ) N ;
    - spare_g00_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 7000 10000 ) N ;
    - spare_g00_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 7500 10000 ) N ;
    - spare_g00_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 8000 10000 ) N ;
    - spare_g00_flop_1 SDFHx1_ASAP7_75t_R + FIXED ( 8500 10000 ) N ;
    - spare_g01_tie TIELOx1_ASAP7_75t_R + FIXED ( 160000 10000 ) N ;
    - spare_g01_inv_0 INVx2_ASAP7_75t_R + FIXED ( 160500 10000 ) N ;
    - spare_g01_inv_1 INVx2_ASAP7_75t_R + FIXED ( 161000 10000 ) N ;
    - spare_g01_buf_0 BUFx4_ASAP7_75t_R + FIXED ( 161500 10000 ) N ;
    - spare_g01_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 162000 10000 ) N ;
    - spare_g01_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 162500 10000 ) N ;
    - spare_g01_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 163000 10000 ) N ;
    - spare_g02_tie TIELOx1_ASAP7_75t_R + FIXED ( 80000 10000 ) N ;
    - spare_g02_inv_0 INVx2_ASAP7_75t_R + FIXED ( 80500 10000 ) N ;
    - spare_g02_inv_1 INVx2_ASAP7_75t_R + FIXED ( 81000 10000 ) N ;
    - spare_g02_buf_0 BUFx4_ASAP7_75t_R + FIXED ( 81500 10000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 0 3000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 0 5000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 0 7000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 0 9000 ) N ;
    - y + NET y + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 200000 1000 ) N ;
    - scan_out + NET scan_out + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 0 1000 ) N ;
END PINS
END DESIGN
