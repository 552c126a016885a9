# revision 0x02
disconnect u_regs.u_revision.g_bit\[0\].g_tie.u_tie/H
connect spare_revision_0/L u_regs.revision\[0\] before u_cdc.response_rdata\[16\]$_DFFE_PP_/D
disconnect u_regs.u_revision.g_bit\[1\].g_tie.u_tie/L
connect spare_revision_1/H u_regs.revision\[1\] before u_cdc.response_rdata\[17\]$_DFFE_PP_/D

# l2 request wait register
# The path from l2_req_ready is short of hold at FF through the inverter alone, so it also passes the cluster's XOR2
# and OR2, each with its other input still tied low, and its buffer.
connect spare_c08_inv0/A _015953_ after port:l2_req_ready after u_l2_if.out_valid_q$_SDFFE_PP0P_/QN
connect spare_c08_inv0/Y l2_req_wait_next
connect spare_c08_xor2/A l2_req_wait_next
connect spare_c08_xor2/Y l2_req_wait_delay_0
connect spare_c08_or2/A l2_req_wait_delay_0
connect spare_c08_or2/Y l2_req_wait_delay_1
connect spare_c08_buf/A l2_req_wait_delay_1
connect spare_c08_buf/Y l2_req_wait_delay_2
connect spare_c08_flop0/D l2_req_wait_delay_2

# word 12 select, from the address registers
# This synthesis has no net that is low for word 12 alone, so the select is decoded from the registers' outputs.
connect spare_c04_nor2/A u_cdc.acc_addr\[5\]$_SDFFE_PP0P_/QN
connect spare_c04_nor2/B u_cdc.acc_addr\[4\]$_SDFFE_PP0P_/QN
connect spare_c04_nor2/Y word_12_high
connect spare_c04_and2/A u_cdc.acc_addr\[3\]$_SDFFE_PP0P_/QN
connect spare_c04_and2/B u_cdc.acc_addr\[2\]$_SDFFE_PP0P_/QN
connect spare_c04_and2/Y word_12_low
connect spare_c04_nand2/A word_12_high
connect spare_c04_nand2/B word_12_low
connect spare_c04_nand2/Y word_12_select_n

# status bit 15 on word 12
connect spare_c00_nor2/A spare_c08_flop0/QN
connect spare_c00_nor2/B word_12_select_n
connect spare_c00_nor2/Y status_l2_req_wait
connect spare_c00_or2/A _039195_ before u_cdc.response_rdata\[15\]$_DFFE_PP_/D
connect spare_c00_or2/B status_l2_req_wait
connect spare_c00_or2/Y status_rdata_15
connect driver:u_cdc.response_rdata\[15\]$_DFFE_PP_/D/A2 status_rdata_15
connect driver:u_cdc.response_rdata\[15\]$_DFFE_PP_/D/A3 status_rdata_15
