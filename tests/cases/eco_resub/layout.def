VERSION 5.8 ;
DESIGN resub ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 14 ;
    - g1 OR2x2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - r1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - g2 INVx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - g3 INVx1_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - g4 INVx1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - g5 XOR2x2_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - spare_g00_tie TIELOx1_ASAP7_75t_R + FIXED ( 1000 2160 ) N ;
    - spare_g00_inv_0 INVx2_ASAP7_75t_R + FIXED ( 2000 2160 ) N ;
    - spare_g00_inv_1 INVx2_ASAP7_75t_R + FIXED ( 3000 2160 ) N ;
    - spare_g00_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 4000 2160 ) N ;
    - spare_g00_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 5000 2160 ) N ;
    - spare_g00_aoi21_0 AOI21x1_ASAP7_75t_R + FIXED ( 6000 2160 ) N ;
    - spare_g00_oai21_0 OAI21x1_ASAP7_75t_R + FIXED ( 7000 2160 ) N ;
END COMPONENTS
END DESIGN
