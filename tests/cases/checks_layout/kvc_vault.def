VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kvc_vault ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 185 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_SL + PLACED ( 8000 0 ) N ;
    - fast_a BUFx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - fast_b BUFx2_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - fast_c INVx1_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - slow_a BUFx2_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - slow_b INVx1_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
END COMPONENTS
END DESIGN
