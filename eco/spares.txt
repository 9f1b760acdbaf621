# spare cells taken by the release 1.3 ECO: instance, cell, location of the lower left corner (um), orientation, use
spare_west_1_sdfhx1_0   SDFHx1_ASAP7_75t_R   7.236  59.130 MX  LOCK register, QN is LOCK low
spare_west_1_nor2x1_4   NOR2x1_ASAP7_75t_R  10.584  59.130 MX  CONTROL write while LOADING is 0
spare_west_1_nand2x1_2  NAND2x1_ASAP7_75t_R  9.936  59.130 MX  LOCK set, low
spare_west_1_aoi21x1_6  AOI21x1_ASAP7_75t_R 11.232  59.130 MX  LOCK next state
spare_west_1_invx2_14   INVx2_ASAP7_75t_R   10.530  59.400 R0  cfgclk reset, high
spare_west_1_invx2_13   INVx2_ASAP7_75t_R   10.314  59.400 R0  LOCK, high
spare_west_1_ao22x1_12  AO22x1_ASAP7_75t_R   9.828  59.400 R0  ready low or LOCK, holds cfg_ready at 0
spare_west_0_ao22x1_12  AO22x1_ASAP7_75t_R   9.828  39.150 MX  LOCK into CONTROL[4] of the read data
spare_west_0_nor2x1_4   NOR2x1_ASAP7_75t_R  10.584  38.880 R0  ID bit 1, low
spare_west_0_invx2_13   INVx2_ASAP7_75t_R   10.314  39.150 MX  ID bit 1 at address 0x000
spare_west_0_nor2x1_5   NOR2x1_ASAP7_75t_R  10.908  38.880 R0  single-frame write refused, low
spare_west_0_invx2_14   INVx2_ASAP7_75t_R   10.530  39.150 MX  single-frame write refused while STOPPED is 0 or LOCK is 1
spare_west_0_tie_low    TIELOx1_ASAP7_75t_R  7.074  38.880 R0  ID bit 0 at address 0x000 tied low
