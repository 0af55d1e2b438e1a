# ==============================================================================
# cpl_error.changes
# ERROR.CPL_ERROR from spare cells of islands 00, 01, 02, 07 and 11
# ==============================================================================

# Names are the RTL's and synthesis netlist's, or queries on them, so that
# the list holds on any rebuild of release 2.1's layout. The code bits are
# taken where they run to the west edge, at the input of each cpl_data
# port buffer, and the completion accept after the hold buffers of
# tag_free_valid, whose delay the new register needs too.

# ------------------------------------------------------------------------------
# Taps named by synthesis numbers
# ------------------------------------------------------------------------------

# Driver and fan-in cone of each, as in release 2.1's routed database: the
# write handshake (_021895_), the ERROR write decode (_023142_), the staged
# core reset (_077829_/A), the ERROR read decode (_045166_), the port reset
# (_082809_/A1) and the complement of read_value[3] (_045181_)
tap _021895_     AND2x2_ASAP7_75t_R port:s_axil_wvalid u_csr_axil.s_axil_wready
tap _023142_     OR4x1_ASAP7_75t_SL u_csr_axil.write_ack u_csr_axil.write_address[0] u_csr_axil.write_address[10] u_csr_axil.write_address[11] u_csr_axil.write_address[1] u_csr_axil.write_address[2] u_csr_axil.write_address[3] u_csr_axil.write_address[4] u_csr_axil.write_address[5] u_csr_axil.write_address[6] u_csr_axil.write_address[7] u_csr_axil.write_address[8] u_csr_axil.write_address[9] u_csr_axil.write_request u_csr_axil.write_strobe
tap _077829_/A   BUFx2_ASAP7_75t_R u_reset_stage.core_stage[3]
tap _045166_     OR4x1_ASAP7_75t_R u_csr_axil.read_address[0] u_csr_axil.read_address[10] u_csr_axil.read_address[11] u_csr_axil.read_address[1] u_csr_axil.read_address[2] u_csr_axil.read_address[3] u_csr_axil.read_address[4] u_csr_axil.read_address[5] u_csr_axil.read_address[6] u_csr_axil.read_address[7] u_csr_axil.read_address[8] u_csr_axil.read_address[9]
tap _082809_/A1  INVx2_ASAP7_75t_R u_reset_stage.port_rst
tap _045181_     OA332x1_ASAP7_75t_R u_csr_axil.count_completed[3] u_csr_axil.count_issued[3] u_csr_axil.count_retired[3] u_csr_axil.count_spurious[3] u_csr_axil.read_address[0] u_csr_axil.read_address[10] u_csr_axil.read_address[11] u_csr_axil.read_address[1] u_csr_axil.read_address[2] u_csr_axil.read_address[3] u_csr_axil.read_address[4] u_csr_axil.read_address[5] u_csr_axil.read_address[6] u_csr_axil.read_address[7] u_csr_axil.read_address[8] u_csr_axil.read_address[9] u_csr_axil.spurious_info[3] u_reset_stage.port_rst

# ------------------------------------------------------------------------------
# Write data bit 3, island 01 (AXI clock)
# ------------------------------------------------------------------------------

# D = w_fire ? s_axil_wdata[3] : write_data[3], from an OAI22 on the flop's QN.
# The port buffer's output detours through island 07's buffer for hold.
net eco_wdata3_port
net eco_wdata3
net eco_wdata3_n
net eco_wfire_n
net eco_wdata3_d

disconnect spare_i01_buf_0 A
connect    spare_i01_buf_0 A port:s_axil_wdata[3]
connect    spare_i01_buf_0 Y eco_wdata3_port

disconnect spare_i07_buf_0 A
connect    spare_i07_buf_0 A eco_wdata3_port
connect    spare_i07_buf_0 Y eco_wdata3

# NOR2 with its B input left on the tie net, as an inverter
disconnect spare_i01_nor2_0 A
connect    spare_i01_nor2_0 A eco_wdata3
connect    spare_i01_nor2_0 Y eco_wdata3_n

disconnect spare_i01_inv_1 A
connect    spare_i01_inv_1 A _021895_
connect    spare_i01_inv_1 Y eco_wfire_n

disconnect spare_i01_oai22_0 A1
disconnect spare_i01_oai22_0 A2
disconnect spare_i01_oai22_0 B1
disconnect spare_i01_oai22_0 B2
connect    spare_i01_oai22_0 A1 eco_wfire_n
connect    spare_i01_oai22_0 A2 eco_wdata3_n
connect    spare_i01_oai22_0 B1 _021895_
connect    spare_i01_oai22_0 B2 spare_i01_sdff_0/QN
connect    spare_i01_oai22_0 Y eco_wdata3_d

disconnect spare_i01_sdff_0 D
connect    spare_i01_sdff_0 D eco_wdata3_d

# ------------------------------------------------------------------------------
# Code not zero, islands 02, 07 and 00
# ------------------------------------------------------------------------------

# Four NOR2 on pairs of code bits, an AND3 (AO32 with its B inputs tied) of
# three of them and a NAND2 with the fourth give code != 0
net eco_code_zero_0
net eco_code_zero_1
net eco_code_zero_2
net eco_code_zero_3
net eco_code_zero
net eco_code_any

disconnect spare_i02_nor2_0 A
disconnect spare_i02_nor2_0 B
connect    spare_i02_nor2_0 A driver(port:cpl_data[8])/A
connect    spare_i02_nor2_0 B driver(port:cpl_data[15])/A
connect    spare_i02_nor2_0 Y eco_code_zero_0

disconnect spare_i07_nor2_0 A
disconnect spare_i07_nor2_0 B
connect    spare_i07_nor2_0 A driver(port:cpl_data[10])/A
connect    spare_i07_nor2_0 B driver(port:cpl_data[11])/A
connect    spare_i07_nor2_0 Y eco_code_zero_1

disconnect spare_i07_nor2_1 A
disconnect spare_i07_nor2_1 B
connect    spare_i07_nor2_1 A driver(port:cpl_data[12])/A
connect    spare_i07_nor2_1 B driver(port:cpl_data[14])/A
connect    spare_i07_nor2_1 Y eco_code_zero_2

disconnect spare_i00_nor2_0 A
disconnect spare_i00_nor2_0 B
connect    spare_i00_nor2_0 A driver(port:cpl_data[9])/A
connect    spare_i00_nor2_0 B driver(port:cpl_data[13])/A
connect    spare_i00_nor2_0 Y eco_code_zero_3

disconnect spare_i07_ao32_0 A1
disconnect spare_i07_ao32_0 A2
disconnect spare_i07_ao32_0 A3
connect    spare_i07_ao32_0 A1 eco_code_zero_0
connect    spare_i07_ao32_0 A2 eco_code_zero_1
connect    spare_i07_ao32_0 A3 eco_code_zero_2
connect    spare_i07_ao32_0 Y eco_code_zero

disconnect spare_i00_nand2_0 A
disconnect spare_i00_nand2_0 B
connect    spare_i00_nand2_0 A eco_code_zero
connect    spare_i00_nand2_0 B eco_code_zero_3
connect    spare_i00_nand2_0 Y eco_code_any

# ------------------------------------------------------------------------------
# CPL_ERROR register, island 00 (core clock)
# ------------------------------------------------------------------------------

# D = !core_rst & (q & !clear | accept & code != 0) as one AO32. The keep term
# comes from the AXI domain and passes three island buffers for hold.
net eco_cpl_error
net eco_cpl_error_keep
net eco_cpl_error_keep_1
net eco_cpl_error_keep_2
net eco_cpl_error_keep_3
net eco_cpl_error_d

disconnect spare_i00_inv_0 A
connect    spare_i00_inv_0 A spare_i00_sdff_0/QN
connect    spare_i00_inv_0 Y eco_cpl_error

# Not clearing: no ERROR write with strobe, or write data bit 3 low
disconnect spare_i00_or2_0 A
disconnect spare_i00_or2_0 B
connect    spare_i00_or2_0 A _023142_
connect    spare_i00_or2_0 B spare_i01_sdff_0/QN
connect    spare_i00_or2_0 Y eco_cpl_error_keep

disconnect spare_i00_buf_0 A
connect    spare_i00_buf_0 A eco_cpl_error_keep
connect    spare_i00_buf_0 Y eco_cpl_error_keep_1

disconnect spare_i02_buf_0 A
connect    spare_i02_buf_0 A eco_cpl_error_keep_1
connect    spare_i02_buf_0 Y eco_cpl_error_keep_2

disconnect spare_i11_buf_0 A
connect    spare_i11_buf_0 A eco_cpl_error_keep_2
connect    spare_i11_buf_0 Y eco_cpl_error_keep_3

disconnect spare_i00_ao32_0 A1
disconnect spare_i00_ao32_0 A2
disconnect spare_i00_ao32_0 A3
disconnect spare_i00_ao32_0 B1
disconnect spare_i00_ao32_0 B2
connect    spare_i00_ao32_0 A1 _077829_/A
connect    spare_i00_ao32_0 A2 eco_cpl_error
connect    spare_i00_ao32_0 A3 eco_cpl_error_keep_3
connect    spare_i00_ao32_0 B1 u_completion_queue.tag_free_valid/D
connect    spare_i00_ao32_0 B2 eco_code_any
connect    spare_i00_ao32_0 Y eco_cpl_error_d

disconnect spare_i00_sdff_0 D
connect    spare_i00_sdff_0 D eco_cpl_error_d

# ------------------------------------------------------------------------------
# Read data bit 3, island 00
# ------------------------------------------------------------------------------

# _045181_ is the complement of read_value[3], forced high by the port reset,
# _045166_ is high unless the read address is ERROR, and _082809_/A1 is the
# port reset that clears read_data. read_data[3] now loads
# read_value[3] | (address is ERROR) & CPL_ERROR & !port_rst.
net eco_read_error_n
net eco_read_cpl_n
net eco_read_data3

disconnect spare_i00_nor2_1 A
disconnect spare_i00_nor2_1 B
connect    spare_i00_nor2_1 A _045166_
connect    spare_i00_nor2_1 B _082809_/A1
connect    spare_i00_nor2_1 Y eco_read_error_n

disconnect spare_i00_nand2_1 A
disconnect spare_i00_nand2_1 B
connect    spare_i00_nand2_1 A eco_read_error_n
connect    spare_i00_nand2_1 B eco_cpl_error
connect    spare_i00_nand2_1 Y eco_read_cpl_n

# AOI21 with its B input left on the tie net, as a NAND2
disconnect spare_i00_aoi21_0 A1
disconnect spare_i00_aoi21_0 A2
connect    spare_i00_aoi21_0 A1 _045181_
connect    spare_i00_aoi21_0 A2 eco_read_cpl_n
connect    spare_i00_aoi21_0 Y eco_read_data3

disconnect u_csr_axil.read_data[3] D
connect    u_csr_axil.read_data[3] D eco_read_data3
