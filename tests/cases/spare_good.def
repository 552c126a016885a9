# written by tests/cases/spare_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 59 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - clkbuf_mesh BUFx4f_ASAP7_75t_R + PLACED ( 2160 10800 ) N ;
    - clkbuf_fabric BUFx4f_ASAP7_75t_R + PLACED ( 2160 11070 ) FS ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 3240 10800 ) N ;
    - input_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 11340 ) N ;
    - reg_a SDFHx1_ASAP7_75t_R + PLACED ( 20000 9180 ) N ;
    - reg_c SDFHx1_ASAP7_75t_R + PLACED ( 30000 9180 ) N ;
    - reg_b SDFHx1_ASAP7_75t_R + PLACED ( 55000 15930 ) FS ;
    - logic_0 INVx1_ASAP7_75t_R + PLACED ( 21620 9180 ) N ;
    - spare_c00_inv0 INVx2_ASAP7_75t_L + PLACED ( 10000 9990 ) FS ;
    - spare_c00_inv1 INVx2_ASAP7_75t_L + PLACED ( 10216 9990 ) FS ;
    - spare_c00_buf BUFx2_ASAP7_75t_L + PLACED ( 10432 9990 ) FS ;
    - spare_c00_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 10702 9990 ) FS ;
    - spare_c00_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 11026 9990 ) FS ;
    - spare_c00_and2 AND2x2_ASAP7_75t_L + PLACED ( 11350 9990 ) FS ;
    - spare_c00_or2 OR2x2_ASAP7_75t_L + PLACED ( 11674 9990 ) FS ;
    - spare_c00_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 10000 10260 ) N ;
    - spare_c00_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 11350 10260 ) N ;
    - spare_c00_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 11998 10260 ) N ;
    - spare_c00_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 12538 10260 ) N ;
    - spare_c00_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 13078 10260 ) N ;
    - spare_c00_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 14428 10260 ) N ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_L + PLACED ( 14590 10260 ) N ;
    - spare_c01_inv0 INVx2_ASAP7_75t_L + PLACED ( 40000 9990 ) FS ;
    - spare_c01_inv1 INVx2_ASAP7_75t_L + PLACED ( 40216 9990 ) FS ;
    - spare_c01_buf BUFx2_ASAP7_75t_L + PLACED ( 40432 9990 ) FS ;
    - spare_c01_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 40702 9990 ) FS ;
    - spare_c01_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 41026 9990 ) FS ;
    - spare_c01_and2 AND2x2_ASAP7_75t_L + PLACED ( 41350 9990 ) FS ;
    - spare_c01_or2 OR2x2_ASAP7_75t_L + PLACED ( 41674 9990 ) FS ;
    - spare_c01_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 40000 10260 ) N ;
    - spare_c01_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 41350 10260 ) N ;
    - spare_c01_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 41998 10260 ) N ;
    - spare_c01_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 42538 10260 ) N ;
    - spare_c01_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 43078 10260 ) N ;
    - spare_c01_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 44428 10260 ) N ;
    - spare_c01_tielo TIELOx1_ASAP7_75t_L + PLACED ( 44590 10260 ) N ;
    - hold0 HB1xp67_ASAP7_75t_R + PLACED ( 21000 9450 ) FS ;
    - scan_out_end_0 BUFx2_ASAP7_75t_R + PLACED ( 45000 10530 ) FS ;
    - scan_out_end_15 BUFx2_ASAP7_75t_R + PLACED ( 56000 16200 ) N ;
    - u_regs.u_revision.g_bit\[0\].u_tie TIEHIx1_ASAP7_75t_R + PLACED ( 24000 5400 ) N ;
    - spare_revision_0 TIELOx1_ASAP7_75t_L + PLACED ( 24162 5400 ) N ;
    - u_regs.u_revision.g_bit\[1\].u_tie TIELOx1_ASAP7_75t_R + PLACED ( 24540 5400 ) N ;
    - spare_revision_1 TIEHIx1_ASAP7_75t_L + PLACED ( 24702 5400 ) N ;
    - u_regs.u_revision.g_bit\[2\].u_tie TIELOx1_ASAP7_75t_R + PLACED ( 25080 5400 ) N ;
    - spare_revision_2 TIEHIx1_ASAP7_75t_L + PLACED ( 25242 5400 ) N ;
    - u_regs.u_revision.g_bit\[3\].u_tie TIELOx1_ASAP7_75t_R + PLACED ( 25620 5400 ) N ;
    - spare_revision_3 TIEHIx1_ASAP7_75t_L + PLACED ( 25782 5400 ) N ;
    - u_regs.u_revision.g_bit\[4\].u_tie TIELOx1_ASAP7_75t_R + PLACED ( 26160 5400 ) N ;
    - spare_revision_4 TIEHIx1_ASAP7_75t_L + PLACED ( 26322 5400 ) N ;
    - u_regs.u_revision.g_bit\[5\].u_tie TIELOx1_ASAP7_75t_R + PLACED ( 26700 5400 ) N ;
    - spare_revision_5 TIEHIx1_ASAP7_75t_L + PLACED ( 26862 5400 ) N ;
    - u_regs.u_revision.g_bit\[6\].u_tie TIELOx1_ASAP7_75t_R + PLACED ( 27240 5400 ) N ;
    - spare_revision_6 TIEHIx1_ASAP7_75t_L + PLACED ( 27402 5400 ) N ;
    - u_regs.u_revision.g_bit\[7\].u_tie TIELOx1_ASAP7_75t_R + PLACED ( 27780 5400 ) N ;
    - spare_revision_7 TIEHIx1_ASAP7_75t_L + PLACED ( 27942 5400 ) N ;
    - u_regs.read_mux_0 AOI22x1_ASAP7_75t_R + PLACED ( 25000 5670 ) FS ;
    - u_regs.read_mux_1 AOI22x1_ASAP7_75t_R + PLACED ( 26000 5670 ) FS ;
END COMPONENTS
PINS 7 ;
    - clk_mesh + NET clk_mesh + DIRECTION INPUT + USE SIGNAL ;
    - clk_fabric + NET clk_fabric + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 32 ;
    - clk_mesh ( PIN clk_mesh ) ( clkbuf_mesh A ) ;
    - clk_fabric ( PIN clk_fabric ) ( clkbuf_fabric A ) ;
    - scan_en ( PIN scan_en ) ( input_buffer A ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( reg_a SI ) ;
    - scan_in[15] ( PIN scan_in[15] ) ( reg_b SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_end_0 Y ) ;
    - scan_out[15] ( PIN scan_out[15] ) ( scan_out_end_15 Y ) ;
    - clknet_mesh ( clkbuf_mesh Y ) ( u_gate.u_icg CLK ) ( reg_a CLK ) ( spare_c00_flop0 CLK ) ( spare_c00_flop1 CLK ) ( spare_c01_flop0 CLK ) ;
    - clknet_fabric ( clkbuf_fabric Y ) ( reg_b CLK ) ( spare_c01_flop1 CLK ) ;
    - clknet_gated ( u_gate.u_icg GCLK ) ( reg_c CLK ) ;
    - next_a ( u_gate.u_icg ENA ) ( reg_a D ) ( logic_0 Y ) ;
    - scan_en_buffered ( u_gate.u_icg SE ) ( input_buffer Y ) ( reg_a SE ) ( reg_c SE ) ( reg_b SE ) ( spare_c00_flop0 SE ) ( spare_c00_flop1 SE ) ( spare_c01_flop0 SE ) ( spare_c01_flop1 SE ) ;
    - reg_a_q ( reg_a QN ) ( reg_c D ) ( logic_0 A ) ( hold0 A ) ;
    - reg_c_q ( reg_c QN ) ( reg_b D ) ( spare_c01_flop0 SI ) ;
    - reg_b_q ( reg_b QN ) ( spare_c01_flop1 SI ) ;
    - spare_c00_low ( spare_c00_inv0 A ) ( spare_c00_inv1 A ) ( spare_c00_buf A ) ( spare_c00_nand2 A ) ( spare_c00_nand2 B ) ( spare_c00_nor2 A ) ( spare_c00_nor2 B ) ( spare_c00_and2 A ) ( spare_c00_and2 B ) ( spare_c00_or2 A ) ( spare_c00_or2 B ) ( spare_c00_flop0 D ) ( spare_c00_xor2 A ) ( spare_c00_xor2 B ) ( spare_c00_aoi22 A1 ) ( spare_c00_aoi22 A2 ) ( spare_c00_aoi22 B1 ) ( spare_c00_aoi22 B2 ) ( spare_c00_oai22 A1 ) ( spare_c00_oai22 A2 ) ( spare_c00_oai22 B1 ) ( spare_c00_oai22 B2 ) ( spare_c00_flop1 D ) ( spare_c00_tielo L ) ;
    - spare_c01_low ( spare_c01_inv0 A ) ( spare_c01_inv1 A ) ( spare_c01_buf A ) ( spare_c01_nand2 A ) ( spare_c01_nand2 B ) ( spare_c01_nor2 A ) ( spare_c01_nor2 B ) ( spare_c01_and2 A ) ( spare_c01_and2 B ) ( spare_c01_or2 A ) ( spare_c01_or2 B ) ( spare_c01_flop0 D ) ( spare_c01_xor2 A ) ( spare_c01_xor2 B ) ( spare_c01_aoi22 A1 ) ( spare_c01_aoi22 A2 ) ( spare_c01_aoi22 B1 ) ( spare_c01_aoi22 B2 ) ( spare_c01_oai22 A1 ) ( spare_c01_oai22 A2 ) ( spare_c01_oai22 B1 ) ( spare_c01_oai22 B2 ) ( spare_c01_flop1 D ) ( spare_c01_tielo L ) ;
    - hold_net0 ( hold0 Y ) ( spare_c00_flop0 SI ) ;
    - spare_c00_flop0_scan ( spare_c00_flop0 QN ) ( spare_c00_flop1 SI ) ;
    - spare_c00_flop1_scan ( spare_c00_flop1 QN ) ( reg_c SI ) ;
    - spare_c01_flop0_scan ( spare_c01_flop0 QN ) ( scan_out_end_0 A ) ;
    - spare_c01_flop1_scan ( spare_c01_flop1 QN ) ( scan_out_end_15 A ) ;
    - u_regs.id_revision\[0\] ( u_regs.u_revision.g_bit\[0\].u_tie H ) ( u_regs.read_mux_0 A1 ) ;
    - u_regs.id_revision\[1\] ( u_regs.u_revision.g_bit\[1\].u_tie L ) ( u_regs.read_mux_0 A2 ) ;
    - u_regs.id_revision\[2\] ( u_regs.u_revision.g_bit\[2\].u_tie L ) ( u_regs.read_mux_0 B1 ) ;
    - u_regs.id_revision\[3\] ( u_regs.u_revision.g_bit\[3\].u_tie L ) ( u_regs.read_mux_0 B2 ) ;
    - u_regs.id_revision\[4\] ( u_regs.u_revision.g_bit\[4\].u_tie L ) ( u_regs.read_mux_1 A1 ) ;
    - u_regs.id_revision\[5\] ( u_regs.u_revision.g_bit\[5\].u_tie L ) ( u_regs.read_mux_1 A2 ) ;
    - u_regs.id_revision\[6\] ( u_regs.u_revision.g_bit\[6\].u_tie L ) ( u_regs.read_mux_1 B1 ) ;
    - u_regs.id_revision\[7\] ( u_regs.u_revision.g_bit\[7\].u_tie L ) ( u_regs.read_mux_1 B2 ) ;
    - u_regs.read_data_0 ( u_regs.read_mux_0 Y ) ;
    - u_regs.read_data_1 ( u_regs.read_mux_1 Y ) ;
END NETS
END DESIGN
