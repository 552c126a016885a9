VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cdu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 337068 56430 ) ;
COMPONENTS 30 ;
    - u_bank0.g_way\[0\].u_way.u_macro fakeregfile_32x46 + FIXED ( 20000 5000 ) N ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 26028 1080 ) N ;
    - FILLER_1_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2160 1080 ) N ;
    - FILLER_1_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2214 1080 ) N ;
    - FILLER_1_3 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 70200 1080 ) N ;
    - FILLER_1_4 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 290520 1080 ) N ;
    - u_l2_if.req_valid_q DFFHQNx1_ASAP7_75t_R + PLACED ( 65448 1080 ) N ;
    - u_l2_if.req_data_q\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 66528 1080 ) N ;
    - u_l2_if.req_data_q\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 67608 1080 ) N ;
    - u_l2_if.fill_data_q\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 65448 1350 ) FS ;
    - u_l2_if.fill_ready_q DFFHQNx1_ASAP7_75t_R + PLACED ( 66528 1350 ) FS ;
    - hold101 BUFx4f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 68688 1080 ) N ;
    - hold102 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 68688 1350 ) FS ;
    - u_l2_if._101_ INVx1_ASAP7_75t_R + PLACED ( 69228 1080 ) N ;
    - u_l2_if._102_ NAND2xp5_ASAP7_75t_R + PLACED ( 69552 1080 ) FN ;
    - u_l2_if._103_ AO32x1_ASAP7_75t_R + PLACED ( 289872 1350 ) FS ;
    - u_snp0.valid_q DFFHQNx1_ASAP7_75t_R + PLACED ( 100008 1080 ) N ;
    - u_snp0._301_ XOR2xp5_ASAP7_75t_R + PLACED ( 101088 1080 ) N ;
    - u_snp0._302_ NOR2xp33_ASAP7_75t_R + PLACED ( 101412 1080 ) N ;
    - clkbuf_1_0__f_clk_mesh BUFx12f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 120204 28080 ) N ;
    - u_mshr._201_ AO32x1_ASAP7_75t_R + PLACED ( 150012 27000 ) N ;
    - u_mshr._202_ AND2x2_ASAP7_75t_R + PLACED ( 150552 27000 ) N ;
    - u_mshr._203_ OR2x2_ASAP7_75t_R + PLACED ( 151092 27000 ) N ;
    - u_mshr.entry_q\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 151632 27000 ) N ;
    - u_mshr.entry_q\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 151632 27270 ) FS ;
    - u_regs._401_ HB1xp67_ASAP7_75t_R + PLACED ( 5400 28080 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1620 28080 ) N ;
    - output2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 60480 55080 ) FS ;
    - split1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 290088 1080 ) N ;
END COMPONENTS
PINS 8 ;
    - clk_mesh + NET clk_mesh + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 28080 ) N ;
    - core_note_valid + NET core_note_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60480 56388 ) N ;
    - snp0_valid + NET snp0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100044 42 ) N ;
    - l2_req_data[0] + NET l2_req_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 300024 42 ) N ;
    - l2_req_data[1] + NET l2_req_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 300120 42 ) N ;
    - l2_req_valid + NET l2_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 300216 42 ) N ;
    - l2_fill_data[0] + NET l2_fill_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 300312 42 ) N ;
    - l2_fill_ready + NET l2_fill_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 300408 42 ) N ;
END PINS
NETS 8 ;
    - clk_mesh ( PIN clk_mesh ) + USE SIGNAL ;
    - core_note_valid ( PIN core_note_valid ) + USE SIGNAL ;
    - snp0_valid ( PIN snp0_valid ) + USE SIGNAL ;
    - l2_req_data[0] ( PIN l2_req_data[0] ) + USE SIGNAL ;
    - l2_req_data[1] ( PIN l2_req_data[1] ) + USE SIGNAL ;
    - l2_req_valid ( PIN l2_req_valid ) + USE SIGNAL ;
    - l2_fill_data[0] ( PIN l2_fill_data[0] ) + USE SIGNAL ;
    - l2_fill_ready ( PIN l2_fill_ready ) + USE SIGNAL ;
END NETS
END DESIGN
