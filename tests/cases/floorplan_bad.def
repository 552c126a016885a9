VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cdu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120960 20160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 2200 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_bank0.g_way\[0\].u_way.u_macro fakeregfile_32x46 + FIXED ( 20000 2000 ) S ;
    - u_bank0.g_way\[1\].u_way.u_macro fakeregfile_32x46 + FIXED ( 40000 2000 ) N ;
    - u_sync.stage_q SDFHx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_regs.value_q SDFHx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - u_l2_if.fill_seen_q DFFHQNx1_ASAP7_75t_R + PLACED ( 100008 1620 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_mesh + NET clk_mesh + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 10080 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 9072 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 8064 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 7056 ) N ;
    - core_note_valid + NET core_note_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60480 42 ) N ;
    - l2_fill_valid + NET l2_fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20160 42 ) N ;
END PINS
NETS 7 ;
    - clk_mesh ( PIN clk_mesh ) ( u_sync.stage_q CLK ) ( u_regs.value_q CLK ) ( u_l2_if.fill_seen_q CLK ) + USE SIGNAL ;
    - l2_fill_valid ( PIN l2_fill_valid ) ( u_l2_if.fill_seen_q D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_sync.stage_q SE ) ( u_regs.value_q SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_sync.stage_q SI ) + USE SIGNAL ;
    - stage ( u_sync.stage_q QN ) ( u_regs.value_q SI ) ( u_sync.stage_q D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_regs.value_q QN ) ( u_regs.value_q D ) + USE SIGNAL ;
    - core_note_valid ( PIN core_note_valid ) + USE SIGNAL
      + ROUTED M9 ( 60480 0 ) ( 60480 5000 ) ;
END NETS
END DESIGN
