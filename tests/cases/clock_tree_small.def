VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 20000 ) ;
COMPONENTS 19 ;
    - clock_root1 BUFx24_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - clock_tap_0 BUFx24_ASAP7_75t_R + PLACED ( 2808 1080 ) N ;
    - clock_pad_0_clock_tap_0 BUFx24_ASAP7_75t_R + PLACED ( 4536 1080 ) N ;
    - clock_macro_0 BUFx4f_ASAP7_75t_R + PLACED ( 6264 1080 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 7992 1080 ) N ;
    - clock_gate_buffer0 BUFx4f_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - clkbuf_0 BUFx4f_ASAP7_75t_R + PLACED ( 11448 1080 ) N ;
    - clkbuf_fabric BUFx4f_ASAP7_75t_R + PLACED ( 13176 1080 ) N ;
    - hold0 HB1xp67_ASAP7_75t_R + PLACED ( 14904 1080 ) N ;
    - logic_0 INVx1_ASAP7_75t_R + PLACED ( 16632 1080 ) N ;
    - snoop_in_q DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 1080 ) N ;
    - snoop_out_q DFFHQNx1_ASAP7_75t_R + PLACED ( 20088 1080 ) N ;
    - core_in_q DFFHQNx1_ASAP7_75t_R + PLACED ( 21816 1080 ) N ;
    - core_out_q DFFHQNx1_ASAP7_75t_R + PLACED ( 23544 1080 ) N ;
    - l2_in_q DFFHQNx1_ASAP7_75t_R + PLACED ( 25272 1080 ) N ;
    - l2_out_q DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 1080 ) N ;
    - ahb_in_q DFFHQNx1_ASAP7_75t_R + PLACED ( 28728 1080 ) N ;
    - ahb_out_q DFFHQNx1_ASAP7_75t_R + PLACED ( 30456 1080 ) N ;
    - u_macro fakeregfile_32x46 + PLACED ( 40000 2160 ) N ;
END COMPONENTS
PINS 10 ;
    - clk_mesh + NET clk_mesh + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1215 ) N ;
    - clk_fabric + NET clk_fabric + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2295 ) N ;
    - snp0_valid + NET snp0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3375 ) N ;
    - snp0_ready + NET snp0_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4455 ) N ;
    - core_valid + NET core_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5535 ) N ;
    - core_ready + NET core_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 6615 ) N ;
    - l2_fill_valid + NET l2_fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 7695 ) N ;
    - l2_req_valid + NET l2_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 8775 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 9855 ) N ;
    - ahb_hready + NET ahb_hready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 10935 ) N ;
END PINS
NETS 20 ;
    - clk_mesh ( PIN clk_mesh ) ( clock_root1 A ) + USE SIGNAL ;
    - clock_root ( clock_root1 Y ) ( clock_tap_0 A ) + USE SIGNAL ;
    - clock_tap_0_clk ( clock_tap_0 Y ) ( clock_pad_0_clock_tap_0 A ) + USE SIGNAL ;
    - clock_pad_0_clock_tap_0_clk ( clock_pad_0_clock_tap_0 Y ) ( u_gate.u_icg CLK ) ( clkbuf_0 A ) ( clock_macro_0 A ) + USE SIGNAL ;
    - clock_gated_raw ( u_gate.u_icg GCLK ) ( clock_gate_buffer0 A ) + USE SIGNAL ;
    - clock_gated ( clock_gate_buffer0 Y ) ( core_in_q CLK ) ( core_out_q CLK ) ( u_macro wclk ) + USE SIGNAL ;
    - clkbuf_0_clk ( clkbuf_0 Y ) ( snoop_in_q CLK ) ( snoop_out_q CLK ) ( l2_in_q CLK ) ( l2_out_q CLK ) + USE SIGNAL ;
    - clock_macro_0_clk ( clock_macro_0 Y ) ( u_macro rclk ) + USE SIGNAL ;
    - clk_fabric ( PIN clk_fabric ) ( clkbuf_fabric A ) + USE SIGNAL ;
    - clkbuf_fabric_clk ( clkbuf_fabric Y ) ( ahb_in_q CLK ) ( ahb_out_q CLK ) + USE SIGNAL ;
    - snp0_valid ( PIN snp0_valid ) ( hold0 A ) + USE SIGNAL ;
    - hold0_y ( hold0 Y ) ( snoop_in_q D ) + USE SIGNAL ;
    - snp0_ready ( PIN snp0_ready ) ( snoop_out_q QN ) + USE SIGNAL ;
    - core_valid ( PIN core_valid ) ( core_in_q D ) + USE SIGNAL ;
    - core_out_n ( core_out_q QN ) ( logic_0 A ) + USE SIGNAL ;
    - core_ready ( PIN core_ready ) ( logic_0 Y ) + USE SIGNAL ;
    - l2_fill_valid ( PIN l2_fill_valid ) ( l2_in_q D ) + USE SIGNAL ;
    - l2_req_valid ( PIN l2_req_valid ) ( l2_out_q QN ) + USE SIGNAL ;
    - ahb_hsel ( PIN ahb_hsel ) ( ahb_in_q D ) + USE SIGNAL ;
    - ahb_hready ( PIN ahb_hready ) ( ahb_out_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
