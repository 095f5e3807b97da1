# Cell origin case: one cell of every origin, written by hand
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN origin_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
COMPONENTS 17 ;
    - _101_ NAND2x1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - _102_ INVx1_ASAP7_75t_R + PLACED ( 1404 1080 ) N ;
    - q_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - u_sram fakeram_256x64 + FIXED ( 20000 4000 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - clock_delay_u_gate BUFx4_ASAP7_75t_R + PLACED ( 3500 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - rebuffer2 BUFx2_ASAP7_75t_R + PLACED ( 4500 1080 ) N ;
    - load_slew3 BUFx2_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - spare_g00_inv_0 INVx1_ASAP7_75t_R + FIRM ( 5500 1080 ) N ;
    - spare_g00_tie TIELOx1_ASAP7_75t_R + FIRM ( 5800 1080 ) N ;
    - u_sram_1 TIELOx1_ASAP7_75t_R + PLACED ( 6100 1080 ) N ;
    - input4 BUFx2_ASAP7_75t_R + PLACED ( 6400 1080 ) N ;
    - scan_out_driver_0 BUFx2_ASAP7_75t_R + PLACED ( 6800 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 7200 1080 ) N ;
    - FILLER_0_2 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 7300 1080 ) N ;
END COMPONENTS
END DESIGN
