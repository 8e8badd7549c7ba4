# ERROR write-1-to-clear and ID version 2 on release 1.2's top, written by
# scripts/eco_changes.py from that top's final netlist and layout.
net eco_clear_first_n
net eco_clear_first
net eco_clear_second_n
net eco_clear_second
net eco_clear_seen_n
net eco_clear_edge_n
net eco_clear_gate
connect spare_06_flop0/QN eco_clear_first_n  # first stage
connect spare_06_inv0/A eco_clear_first_n
connect spare_06_inv0/Y eco_clear_first
connect spare_06_flop1/D eco_clear_first  # second stage
connect spare_06_flop1/QN eco_clear_second_n
connect spare_06_inv1/A eco_clear_second_n
connect spare_06_inv1/Y eco_clear_second
connect spare_07_flop0/D eco_clear_second  # clear_seen
connect spare_07_flop0/QN eco_clear_seen_n
connect spare_07_nand0/A eco_clear_second  # rising edge, inverted
connect spare_07_nand0/B eco_clear_seen_n
connect spare_07_nand0/Y eco_clear_edge_n
connect spare_07_nor0/A eco_clear_edge_n  # edge and reg_ready_core
connect spare_07_nor0/B _02983_
connect spare_07_nor0/Y eco_clear_gate
net eco_clear_gate_0
connect spare_07_buf0/A eco_clear_gate  # gate toward flags 1, 3
connect spare_07_buf0/Y eco_clear_gate_0
net eco_clear_gate_1
connect spare_07_buf1/A eco_clear_gate  # gate toward flags 4
connect spare_07_buf1/Y eco_clear_gate_1
net eco_flag_0_hold
net eco_clear_mask_0
connect spare_06_aoi/A1 eco_clear_gate  # flag 0: row[0].u_level_input.range_error$_DFFE_PP_
connect spare_06_aoi/A2 eco_clear_mask_0
connect spare_06_aoi/B _02374_
connect spare_06_aoi/Y eco_flag_0_hold
disconnect _20414_/B2  # was _09916_
connect _20414_/B2 eco_flag_0_hold
net eco_flag_1_hold
net eco_clear_mask_1
connect spare_08_aoi/A1 eco_clear_gate_0  # flag 1: row[1].u_level_input.range_error$_DFFE_PP_
connect spare_08_aoi/A2 eco_clear_mask_1
connect spare_08_aoi/B _02375_
connect spare_08_aoi/Y eco_flag_1_hold
disconnect _20423_/B2  # was net4049
connect _20423_/B2 eco_flag_1_hold
net eco_flag_2_hold
net eco_clear_mask_2
connect spare_07_aoi/A1 eco_clear_gate  # flag 2: row[0].u_level_input.header_error$_DFFE_PP_
connect spare_07_aoi/A2 eco_clear_mask_2
connect spare_07_aoi/B _02376_
connect spare_07_aoi/Y eco_flag_2_hold
disconnect _20463_/B1  # was _09920_
connect _20463_/B1 eco_flag_2_hold
net eco_flag_3_hold
net eco_clear_mask_3
connect spare_05_aoi/A1 eco_clear_gate_0  # flag 3: row[1].u_level_input.header_error$_DFFE_PP_
connect spare_05_aoi/A2 eco_clear_mask_3
connect spare_05_aoi/B _02377_
connect spare_05_aoi/Y eco_flag_3_hold
disconnect _20503_/B1  # was _09922_
connect _20503_/B1 eco_flag_3_hold
net eco_flag_4_hold
net eco_clear_mask_4
connect spare_17_aoi/A1 eco_clear_gate_1  # flag 4: u_context_loader.context_error$_DFFE_PP_
connect spare_17_aoi/A2 eco_clear_mask_4
connect spare_17_aoi/B _02378_
connect spare_17_aoi/Y eco_flag_4_hold
disconnect _20509_/B2  # was net4052
connect _20509_/B2 eco_flag_4_hold
net eco_access_write_n
net eco_clear_write
net eco_clear_request_n
net eco_clear_request
net eco_clear_request_wire
connect spare_09_nand0/A net8439  # access and write
connect spare_09_nand0/Y eco_access_write_n
connect spare_09_nor0/A eco_access_write_n  # and address 3
connect spare_09_nor0/B net13575
connect spare_09_nor0/Y eco_clear_write
connect spare_09_flop0/D eco_clear_write  # clear_request
connect spare_09_flop0/QN eco_clear_request_n
connect spare_09_inv0/A eco_clear_request_n
connect spare_09_inv0/Y eco_clear_request
connect spare_09_buf0/A eco_clear_request  # drives the wire to the core
connect spare_09_buf0/Y eco_clear_request_wire
connect spare_06_flop0/D eco_clear_request_wire
net eco_clear_mask_0_n
net eco_clear_mask_0_true
connect spare_04_flop0/QN eco_clear_mask_0_n
connect spare_04_inv0/A eco_clear_mask_0_n
connect spare_04_inv0/Y eco_clear_mask_0_true
connect spare_04_buf0/A eco_clear_mask_0_true  # drives the wire to the flag
connect spare_04_buf0/Y eco_clear_mask_0
net eco_clear_mask_1_n
net eco_clear_mask_1_true
connect spare_12_flop0/QN eco_clear_mask_1_n
connect spare_12_inv0/A eco_clear_mask_1_n
connect spare_12_inv0/Y eco_clear_mask_1_true
connect spare_12_buf0/A eco_clear_mask_1_true  # drives the wire to the flag
connect spare_12_buf0/Y eco_clear_mask_1
net eco_clear_mask_2_n
net eco_clear_mask_2_true
connect spare_04_flop1/QN eco_clear_mask_2_n
connect spare_04_inv1/A eco_clear_mask_2_n
connect spare_04_inv1/Y eco_clear_mask_2_true
connect spare_04_buf1/A eco_clear_mask_2_true  # drives the wire to the flag
connect spare_04_buf1/Y eco_clear_mask_2
net eco_clear_mask_3_n
net eco_clear_mask_3_true
connect spare_09_flop1/QN eco_clear_mask_3_n
connect spare_09_inv1/A eco_clear_mask_3_n
connect spare_09_inv1/Y eco_clear_mask_3_true
connect spare_09_buf1/A eco_clear_mask_3_true  # drives the wire to the flag
connect spare_09_buf1/Y eco_clear_mask_3
net eco_clear_mask_4_n
net eco_clear_mask_4_true
connect spare_12_flop1/QN eco_clear_mask_4_n
connect spare_12_inv1/A eco_clear_mask_4_n
connect spare_12_inv1/Y eco_clear_mask_4_true
connect spare_12_buf1/A eco_clear_mask_4_true  # drives the wire to the flag
connect spare_12_buf1/Y eco_clear_mask_4
net eco_clear_mask_1_data_0
connect spare_30_buf0/A port_input14090  # 190 um from the last stage
connect spare_30_buf0/Y eco_clear_mask_1_data_0
net eco_clear_mask_1_data_1
connect spare_14_buf0/A eco_clear_mask_1_data_0  # 157 um from the last stage
connect spare_14_buf0/Y eco_clear_mask_1_data_1
connect spare_12_flop0/D eco_clear_mask_1_data_1  # 159 um, 506 um of wire in all
net eco_clear_mask_4_data_0
connect spare_09_xor/A port_input14120  # 145 um from the last stage, B stays on its low tie
connect spare_09_xor/Y eco_clear_mask_4_data_0
net eco_clear_mask_4_data_1
connect spare_04_xor/A eco_clear_mask_4_data_0  # 65 um from the last stage, B stays on its low tie
connect spare_04_xor/Y eco_clear_mask_4_data_1
connect spare_12_flop1/D eco_clear_mask_4_data_1  # 79 um, 289 um of wire in all
net eco_clear_mask_2_data_0
connect spare_03_buf0/A port_input14112  # 206 um from the last stage
connect spare_03_buf0/Y eco_clear_mask_2_data_0
connect spare_04_flop1/D eco_clear_mask_2_data_0  # 141 um, 346 um of wire in all
net eco_clear_mask_3_data_0
connect spare_03_buf1/A port_input14118  # 206 um from the last stage
connect spare_03_buf1/Y eco_clear_mask_3_data_0
connect spare_09_flop1/D eco_clear_mask_3_data_0  # 207 um, 413 um of wire in all
net eco_clear_mask_0_data_0
connect spare_06_buf0/A net704  # 165 um from the last stage
connect spare_06_buf0/Y eco_clear_mask_0_data_0
connect spare_04_flop0/D eco_clear_mask_0_data_0  # 192 um, 357 um of wire in all
net eco_clear_write_data_0
connect spare_06_buf1/A net705  # 166 um from the last stage
connect spare_06_buf1/Y eco_clear_write_data_0
connect spare_09_nand0/B eco_clear_write_data_0  # 156 um, 322 um of wire in all
net eco_id_read_n
net eco_id_bit0_n
net eco_id_bit0
net eco_id_bit1_n
net eco_id_bit1
connect spare_04_nand0/A net8439  # access to address 0, inverted
connect spare_04_nand0/B net12025
connect spare_04_nand0/Y eco_id_read_n
connect spare_04_nand1/A net14313  # bit 0
connect spare_04_nand1/B eco_id_read_n
connect spare_04_nand1/Y eco_id_bit0_n
connect spare_04_nor0/A eco_id_bit0_n  # inverter, B stays on spare_04_low
connect spare_04_nor0/Y eco_id_bit0
disconnect u_reg_port.reg_rdata[0]$_DFFE_PP_/D  # was net14313
connect u_reg_port.reg_rdata[0]$_DFFE_PP_/D eco_id_bit0
connect spare_04_aoi/A1 net8439  # bit 1, inverted
connect spare_04_aoi/A2 net12025
connect spare_04_aoi/B _09664_
connect spare_04_aoi/Y eco_id_bit1_n
connect spare_04_nor1/A eco_id_bit1_n  # inverter, B stays on spare_04_low
connect spare_04_nor1/Y eco_id_bit1
disconnect u_reg_port.reg_rdata[1]$_DFFE_PP_/D  # was _09664_
connect u_reg_port.reg_rdata[1]$_DFFE_PP_/D eco_id_bit1
disconnect spare_09_flop0/CLK  # was clknet_leaf_46__09643_
connect spare_09_flop0/CLK clknet_leaf_10__09660_  # reg_clk leaf of u_reg_port.reg_rdata[27]$_DFFE_PP_
disconnect spare_04_flop0/CLK  # was clknet_leaf_47__09643_
connect spare_04_flop0/CLK clknet_leaf_2__09660_  # reg_clk leaf of u_reg_port.reg_rdata[10]$_DFFE_PP_
disconnect spare_12_flop0/CLK  # was clknet_leaf_46__09643_
connect spare_12_flop0/CLK clknet_leaf_11__09660_  # reg_clk leaf of u_reg_port.reg_rdata[6]$_DFFE_PP_
disconnect spare_04_flop1/CLK  # was clknet_leaf_47__09643_
connect spare_04_flop1/CLK clknet_leaf_2__09660_  # reg_clk leaf of u_reg_port.reg_rdata[4]$_DFFE_PP_
disconnect spare_09_flop1/CLK  # was clknet_leaf_46__09643_
connect spare_09_flop1/CLK clknet_leaf_10__09660_  # reg_clk leaf of u_reg_port.reg_rdata[27]$_DFFE_PP_
disconnect spare_12_flop1/CLK  # was clknet_leaf_46__09643_
connect spare_12_flop1/CLK clknet_leaf_12__09660_  # reg_clk leaf of u_reg_port.reg_rdata[7]$_DFFE_PP_
connect spare_06_flop0/SI _02447_  # after tile[0].u_slice.tu_buf$_DFFE_PP_
connect spare_06_flop0/SE net11163
disconnect tile[0].u_slice.tu_header[18]$_DFFE_PP_/SI
connect tile[0].u_slice.tu_header[18]$_DFFE_PP_/SI eco_clear_first_n  # before tile[0].u_slice.tu_header[18]$_DFFE_PP_
connect spare_06_flop1/SI _00148_  # after tile[0].u_slice.tu_header[20]$_DFFE_PP_
connect spare_06_flop1/SE net5998
disconnect tile[1].u_slice.tu_header[2]$_DFFE_PP_/SI
connect tile[1].u_slice.tu_header[2]$_DFFE_PP_/SI eco_clear_second_n  # before tile[1].u_slice.tu_header[2]$_DFFE_PP_
connect spare_07_flop0/SI _00142_  # after tile[0].u_slice.tu_header[14]$_DFFE_PP_
connect spare_07_flop0/SE net8294
disconnect tile[0].u_slice.tu_header[10]$_DFFE_PP_/SI
connect tile[0].u_slice.tu_header[10]$_DFFE_PP_/SI eco_clear_seen_n  # before tile[0].u_slice.tu_header[10]$_DFFE_PP_
connect spare_09_flop0/SI _00029_  # after u_reg_port.reg_rdata[28]$_DFFE_PP_
connect spare_09_flop0/SE net10194
disconnect u_reg_port.reg_rdata[27]$_DFFE_PP_/SI
connect u_reg_port.reg_rdata[27]$_DFFE_PP_/SI eco_clear_request_n  # before u_reg_port.reg_rdata[27]$_DFFE_PP_
connect spare_04_flop0/SI _00005_  # after u_reg_port.reg_rdata[4]$_DFFE_PP_
connect spare_04_flop0/SE net11408
disconnect u_reg_bridge.u_status_sync.sync_out[2]$_DFF_P_/SI
connect u_reg_bridge.u_status_sync.sync_out[2]$_DFF_P_/SI eco_clear_mask_0_n  # before u_reg_bridge.u_status_sync.sync_out[2]$_DFF_P_
connect spare_12_flop0/SI _00013_  # after u_reg_port.reg_rdata[12]$_DFFE_PP_
connect spare_12_flop0/SE net10194
disconnect u_reg_port.reg_rdata[6]$_DFFE_PP_/SI
connect u_reg_port.reg_rdata[6]$_DFFE_PP_/SI eco_clear_mask_1_n  # before u_reg_port.reg_rdata[6]$_DFFE_PP_
connect spare_04_flop1/SI _00038_  # after u_reg_bridge.u_error_sync.sync_out[2]$_DFF_P_
connect spare_04_flop1/SE net10193
disconnect u_reg_port.reg_rdata[2]$_DFFE_PP_/SI
connect u_reg_port.reg_rdata[2]$_DFFE_PP_/SI eco_clear_mask_2_n  # before u_reg_port.reg_rdata[2]$_DFFE_PP_
connect spare_09_flop1/SI _00020_  # after u_reg_port.reg_rdata[19]$_DFFE_PP_
connect spare_09_flop1/SE net10194
disconnect u_reg_port.reg_rdata[25]$_DFFE_PP_/SI
connect u_reg_port.reg_rdata[25]$_DFFE_PP_/SI eco_clear_mask_3_n  # before u_reg_port.reg_rdata[25]$_DFFE_PP_
connect spare_12_flop1/SI _00010_  # after u_reg_port.reg_rdata[9]$_DFFE_PP_
connect spare_12_flop1/SE net10194
disconnect u_reg_port.reg_rdata[7]$_DFFE_PP_/SI
connect u_reg_port.reg_rdata[7]$_DFFE_PP_/SI eco_clear_mask_4_n  # before u_reg_port.reg_rdata[7]$_DFFE_PP_
