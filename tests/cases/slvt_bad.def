VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 2160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - slow_inverter INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - slow_buffer BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - fast_inverter INVx1_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - fast_buffer BUFx2_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
END COMPONENTS
END DESIGN
