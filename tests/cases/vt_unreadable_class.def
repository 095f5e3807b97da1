# Seven counted cells within the Vt mix limits and one whose name lost its Vt suffix,
# so check-vt and the Vt report must both fail on the class and not on the shares.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_class_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
    - sum_0 FAx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - select_0 AO22x1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - select_1 AO22x1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - drive_0 BUFx4f_ASAP7_75t + PLACED ( 7000 1080 ) N ;
    - state_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 2160 ) FS ;
    - state_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 2160 ) FS ;
    - state_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 2160 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - u_sram fakeram_256x64 + FIXED ( 10000 5000 ) N ;
END COMPONENTS
END DESIGN
