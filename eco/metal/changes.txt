# revision 0x02
disconnect u_regs.u_revision.g_bit\[0\].g_tie.u_tie/H
connect spare_revision_0/L u_regs.revision\[0\]
disconnect u_regs.u_revision.g_bit\[1\].g_tie.u_tie/L
connect spare_revision_1/H u_regs.revision\[1\]

# l2 request wait register
# The path from l2_req_ready was 22 ps short of hold at FF through the inverter alone, so it also passes the
# cluster's XOR2 and OR2, each with its other input still tied low, and its buffer.
connect spare_c10_inv0/A _020383_
connect spare_c10_inv0/Y l2_req_wait_next
connect spare_c10_xor2/A l2_req_wait_next
connect spare_c10_xor2/Y l2_req_wait_delay_0
connect spare_c10_or2/A l2_req_wait_delay_0
connect spare_c10_or2/Y l2_req_wait_delay_1
connect spare_c10_buf/A l2_req_wait_delay_1
connect spare_c10_buf/Y l2_req_wait_delay_2
connect spare_c10_flop0/D l2_req_wait_delay_2

# status bit 15 on word 12
connect spare_c04_nor2/A spare_c10_flop0_scan
connect spare_c04_nor2/B _031299_
connect spare_c04_nor2/Y status_l2_req_wait
connect spare_c04_or2/A _039444_
connect spare_c04_or2/B status_l2_req_wait
connect spare_c04_or2/Y status_rdata_15
connect _080590_/A1 status_rdata_15
