VERSION 5.8 ;
DESIGN growth_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - _000001_ INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - _000002_ INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - eco_patch_1 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
END COMPONENTS
END DESIGN
