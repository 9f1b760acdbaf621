# connections changed by the release 1.3 ECO: instance, pin, net before, net after ("-" is none)
# LOCK register and its next state
spare_west_1_nor2x1_4   A   spare_west_1_low  u_regport/_0281_
spare_west_1_nor2x1_4   B   spare_west_1_low  loading
spare_west_1_nor2x1_4   Y   -                 eco_lock_write_idle
spare_west_1_nand2x1_2  A   spare_west_1_low  eco_lock_write_idle
spare_west_1_nand2x1_2  B   spare_west_1_low  u_regport/net1200
spare_west_1_nand2x1_2  Y   -                 eco_lock_set_n
spare_west_1_invx2_14   A   spare_west_1_low  u_loader/_2217_
spare_west_1_invx2_14   Y   -                 eco_lock_reset
spare_west_1_aoi21x1_6  A1  spare_west_1_low  spare_west_1_sdfhx1_0_qn
spare_west_1_aoi21x1_6  A2  spare_west_1_low  eco_lock_set_n
spare_west_1_aoi21x1_6  B   spare_west_1_low  eco_lock_reset
spare_west_1_aoi21x1_6  Y   -                 eco_lock_next
spare_west_1_sdfhx1_0   D   spare_west_1_low  eco_lock_next
spare_west_1_invx2_13   A   spare_west_1_low  spare_west_1_sdfhx1_0_qn
spare_west_1_invx2_13   Y   -                 eco_lock
# stream held off while locked
spare_west_1_ao22x1_12  A1  spare_west_1_low  u_loader/_0075_
spare_west_1_ao22x1_12  A2  spare_west_1_low  u_loader/_0075_
spare_west_1_ao22x1_12  B1  spare_west_1_low  eco_lock
spare_west_1_ao22x1_12  B2  spare_west_1_low  eco_lock
spare_west_1_ao22x1_12  Y   -                 eco_ready_hold_n
u_loader/_8469_         A   u_loader/_0075_   eco_ready_hold_n
# single-frame write refused while locked
spare_west_0_nor2x1_5   A   spare_west_0_low  u_regport/_0278_
spare_west_0_nor2x1_5   B   spare_west_0_low  eco_lock
spare_west_0_nor2x1_5   Y   -                 eco_frame_hold_n
spare_west_0_invx2_14   A   spare_west_0_low  eco_frame_hold_n
spare_west_0_invx2_14   Y   -                 eco_frame_hold
u_regport/_1608_        A   u_regport/_0278_  eco_frame_hold
# LOCK read back at CONTROL[4]
spare_west_0_ao22x1_12  A1  spare_west_0_low  u_regport/_0274_
spare_west_0_ao22x1_12  A2  spare_west_0_low  eco_lock
spare_west_0_ao22x1_12  B1  spare_west_0_low  u_regport/_0261_
spare_west_0_ao22x1_12  B2  spare_west_0_low  u_regport/_0261_
spare_west_0_ao22x1_12  Y   -                 eco_rdata_lock
u_regport/_1581_        A2  u_regport/_0261_  eco_rdata_lock
# ID[7:0] from 0x01 to 0x02
spare_west_0_nor2x1_4   A   spare_west_0_low  u_regport/_0272_
spare_west_0_nor2x1_4   B   spare_west_0_low  u_regport/_0218_
spare_west_0_nor2x1_4   Y   -                 eco_id_bit1_n
spare_west_0_invx2_13   A   spare_west_0_low  eco_id_bit1_n
spare_west_0_invx2_13   Y   -                 eco_id_bit1
u_regport/_1595_        A2  u_regport/_0272_  eco_id_bit1
u_regport/_1598_        C   u_regport/_0218_  spare_west_0_low
